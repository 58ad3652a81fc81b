#!/usr/bin/env python3
"""The A1 top's LEF and pin order against the base's: the same pins with the same shapes, in any
order of the LEF's PIN blocks, and the same pin order, comment lines aside."""

import argparse
import re
import sys


def lef_parts(path):
    text = open(path).read()
    pins = re.findall(r"(  PIN (\S+)\n.*?\n  END \2\n)", text, re.S)
    if not pins:
        sys.exit(f"same views: no PIN block in {path}")
    rest = re.sub(r"  PIN (\S+)\n.*?\n  END \1\n", "", text, flags=re.S)
    return rest, sorted(block for block, _ in pins)


def order(path):
    return [line for line in open(path).read().splitlines() if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, required=True, help="base, then A1")
    parser.add_argument("--pin-order", nargs=2, required=True, help="base, then A1")
    arguments = parser.parse_args()
    failed = False
    (base_rest, base_pins), (fix_rest, fix_pins) = (lef_parts(path) for path in arguments.lef)
    if base_rest != fix_rest or base_pins != fix_pins:
        differing = sorted(set(base_pins) ^ set(fix_pins))
        names = sorted({re.match(r"  PIN (\S+)", block).group(1) for block in differing})
        print(f"FAIL same views LEF: {len(names)} pins differ {names[:5]}, rest of the LEF {'equal' if base_rest == fix_rest else 'differs'}")
        failed = True
    else:
        print(f"PASS same views LEF: {len(fix_pins)} pins and the rest of the LEF equal the base's")
    base_order, fix_order = (order(path) for path in arguments.pin_order)
    if base_order != fix_order:
        print(f"FAIL same views pin order: {sum(a != b for a, b in zip(base_order, fix_order))} lines differ")
        failed = True
    else:
        print(f"PASS same views pin order: {len(fix_order)} lines equal the base's")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
