#!/usr/bin/env python3
"""Copy of a layout with one Metal5 box added to its top cell, a bad input for the mask list."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
top.shapes(layout.layer(67, 0)).insert(db.Box(200000, 1500000, 202000, 1502000))
layout.write(sys.argv[2])
