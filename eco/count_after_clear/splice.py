#!/usr/bin/env python3
"""Splice the fix's routed nets into the patched DEF: every net named in the list takes its entry
from the routed scratch DEF, and every other line stays as the patched DEF has it."""

import argparse
import re
import sys


def net_entries(lines):
    """Entries of the NETS section by net name, each a list of lines, and the section's bounds."""
    start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    index = start + 1
    while index < end:
        match = re.match(r"^\s+- (\S+)", lines[index])
        if not match:
            sys.exit(f"splice: unparsed line {index + 1} in the NETS section: {lines[index].strip()}")
        name = match.group(1)
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[name] = lines[first:index + 1]
        order.append(name)
        index += 1
    return start, end, entries, order


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    return sorted(re.findall(r"\( (\S+ \S+) \)", text.split(" + ")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as file:
        changed = [line.split()[0] for line in file if line.strip() and not line.startswith("#")]
    with open(arguments.patched) as file:
        patched = file.read().split("\n")
    with open(arguments.routed) as file:
        routed = file.read().split("\n")

    start, end, patched_entries, order = net_entries(patched)
    _, _, routed_entries, _ = net_entries(routed)

    failures = []
    for name in changed:
        if name not in patched_entries:
            failures.append(f"{name} is not in the patched DEF")
        elif name not in routed_entries:
            failures.append(f"{name} is not among the routed nets")
        elif connections(patched_entries[name]) != connections(routed_entries[name]):
            failures.append(f"{name} connects other pins in the routed DEF")
        elif not any("ROUTED" in line for line in routed_entries[name]):
            failures.append(f"{name} has no routing in the routed DEF")
    if failures:
        for failure in failures:
            print(f"splice: {failure}")
        sys.exit(1)

    section = []
    for name in order:
        section.extend(routed_entries[name] if name in changed else patched_entries[name])
    output = patched[:start + 1] + section + patched[end:]
    with open(arguments.output, "w") as file:
        file.write("\n".join(output))
    print(f"splice: {len(changed)} nets from {arguments.routed}, {len(order) - len(changed)} kept from {arguments.patched}")


if __name__ == "__main__":
    main()
