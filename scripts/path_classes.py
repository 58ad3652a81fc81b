#!/usr/bin/env python3
"""Worst slack and near endpoints by path class, from the sign-off's timing tables."""

import argparse
import pathlib
import re
import sys

# Path classes, in the order of the tables
CLASSES = [
    ("sram_read", "SRAM reads"),
    ("sram_write", "SRAM address and write data"),
    ("lane_port", "lane ports"),
    ("block_port", "block ports (beams, SYNC, scan)"),
    ("reset", "resets (recovery, removal, reset bounds)"),
    ("configuration", "configuration logic (parser, table port)"),
    ("crossing", "other crossings between clocks"),
    ("other", "other register paths"),
]

SRAM_PIN = re.compile(r"u_macro/[AB]_")
LANE_PIN = re.compile(r"^u_lane\d/")
CONFIGURATION = re.compile(r"^(u_config_parser|u_table_port)\.|\.u_table_port\.")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def read_table(path):
    slacks = []
    clock_of = {}
    ports = set()
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) < 7:
                sys.exit(f"{path}: slack line with {len(fields)} fields: {line[:120]}")
            slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
        elif fields[0] == "sink":
            clock_of.setdefault(instance_of(fields[2]), fields[1])
        elif fields[0] == "port":
            ports.add(fields[1])
    if not slacks:
        sys.exit(f"{path}: no slack lines")
    return slacks, clock_of, ports


def classify(check, endpoint, startpoint, clock_of, ports, level):
    if check in ("recovery", "removal") or re.search(r"rst_|reset", startpoint):
        return "reset"
    if SRAM_PIN.search(startpoint) and "DOUT" in startpoint:
        return "sram_read"
    if SRAM_PIN.search(endpoint):
        return "sram_write"
    if level == "top" and (LANE_PIN.match(endpoint) or LANE_PIN.match(startpoint)):
        return "lane_port"
    for pin in (endpoint, startpoint):
        if pin in ports or pin.split("[")[0] in {port.split("[")[0] for port in ports}:
            if level == "lane" and not pin.startswith(("in_", "scan_")):
                return "lane_port"
            return "block_port"
    if CONFIGURATION.search(endpoint) or CONFIGURATION.search(startpoint):
        return "configuration"
    launch = clock_of.get(instance_of(startpoint))
    capture = clock_of.get(instance_of(endpoint))
    if launch and capture and launch != capture:
        return "crossing"
    return "other"


def summarize(folder, kind, near, level):
    table = folder / "sta.tsv"
    if not table.is_file():
        sys.exit(f"missing timing table {table}")
    slacks, clock_of, ports = read_table(table)
    rows = {}
    for path_type, check, slack, endpoint, startpoint in slacks:
        if path_type != kind:
            continue
        name = classify(check, endpoint, startpoint, clock_of, ports, level)
        worst, count, example = rows.get(name, (None, 0, ""))
        if worst is None or slack < worst:
            worst, example = slack, f"{startpoint} to {endpoint}"
        rows[name] = (worst, count + (slack < near), example)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a sign-off run's folder, with timing/MODE/CORNER")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--near", type=float, default=1.0, help="setup endpoints under this slack are counted, ns")
    parser.add_argument("--near-hold", type=float, default=0.1, help="hold endpoints under this slack are counted, ns")
    arguments = parser.parse_args()
    timing = pathlib.Path(arguments.run) / "timing" / arguments.mode
    corners = {corner: next(iter(sorted(timing.glob(corner + "_*"))), None) for corner in ("slow", "fast")}
    for corner, folder in corners.items():
        if folder is None:
            sys.exit(f"no {corner} corner under {timing}")
    setup = summarize(corners["slow"], "max", arguments.near, arguments.level)
    hold = summarize(corners["fast"], "min", arguments.near_hold, arguments.level)
    print(f"{'class':44s} {'setup slow':>10s} {'< ' + str(arguments.near):>6s} {'hold fast':>10s} {'< ' + str(arguments.near_hold):>6s}  worst setup path")
    for name, title in CLASSES:
        if name not in setup and name not in hold:
            continue
        setup_worst, setup_near, example = setup.get(name, (None, 0, ""))
        hold_worst, hold_near, _ = hold.get(name, (None, 0, ""))
        show = lambda value: "-" if value is None else f"{value:+.3f}"
        print(f"{title:44s} {show(setup_worst):>10s} {setup_near:6d} {show(hold_worst):>10s} {hold_near:6d}  {example}")


if __name__ == "__main__":
    main()
