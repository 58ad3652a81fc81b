#!/usr/bin/env python3
"""Bad input for the pin order: a copy of a DEF with the places of two pins swapped."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pins", nargs=2, required=True)
arguments = parser.parse_args()

with open(arguments.def_file) as file:
    text = file.read()

# Each pin's entry in the PINS section, up to its closing semicolon
places = {}
for name in arguments.pins:
    entry = re.search(r"^    - " + re.escape(name) + r" \+ NET .*?\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \) \w+) ;", text, re.M | re.S)
    if not entry:
        sys.exit(f"swap pins: no placed pin {name} in {arguments.def_file}")
    places[name] = entry

first, second = (places[name] for name in arguments.pins)
if first.group(1) == second.group(1):
    sys.exit("swap pins: both pins stand at one place already")
spans = sorted([(first.span(1), second.group(1)), (second.span(1), first.group(1))])
for (start, end), place in reversed(spans):
    text = text[:start] + place + text[end:]

with open(arguments.output, "w") as file:
    file.write(text)
print(f"swap pins: {arguments.pins[0]} and {arguments.pins[1]} swapped in {arguments.output}")
