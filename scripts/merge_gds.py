# GDS of a routed level: its DEF with the layouts of the cells and macros merged in
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # DEF with every macro taken from the layouts, never drawn from its LEF. The reader takes LEF and
    # layout paths from the DEF's folder, so relative ones are made absolute first.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = arguments.map
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in arguments.gds]
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = True
    layout = db.Layout()
    layout.read(arguments.def_file, options)

    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"merge: {len(top_cells)} top cells in {arguments.def_file}")
    top = top_cells[0]

    # Every cell and macro that the top places must have a layout; deeper cells stay as the kit has
    # them, which leaves some of the SRAMs' bit-cell frames empty
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_instances() == 0:
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge: {len(missing)} cells without a layout: {' '.join(sorted(missing)[:10])}")

    layout.write(arguments.out)
    print(f"merge: {arguments.out}, top cell {top.name}, {len(list(top.called_cells()))} cells")


if __name__ == "__main__":
    main()
