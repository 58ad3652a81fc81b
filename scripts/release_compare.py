#!/usr/bin/env python3
"""Before-and-after tables of two builds: sign-off slacks by mode and corner, flat timing, clocks,
utilization, area, power, IR drop, cells and chains, as reStructuredText."""

import argparse
import collections
import json
import os
import re
import sys

# Level and grade of each configuration, whose name is the level, the product's suffix and the grade
CONFIGS = [("cgt_lane", "_125"), ("altair_cgt", "_125"), ("cgt_lane", ""), ("altair_cgt", "")]
CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
GRADES = ["125", "115"]

Side = collections.namedtuple("Side", "name build signoff suffix")


def config_name(side, level, grade):
    return f"{level}{side.suffix}{grade}"


# Inputs of one side
def report_path(side, config):
    return os.path.join(side.signoff, config, "report.json")


def flat_path(side, grade, mode, corner):
    return os.path.join(side.build, "checks", f"finish_{grade}", "flat_timing", f"{mode}.{corner}.tsv")


def clock_path(side, grade, mode, corner):
    return os.path.join(side.build, "checks", f"finish_{grade}", "logs", f"clocks.{mode}.{corner}.log")


def utilization_path(side, level):
    return os.path.join(side.build, "checks", "finish_125", "logs", f"utilization.{level}.log")


def inputs(side):
    """Every file that the tables read, with the status file that each own check writes once it has finished."""
    paths = [report_path(side, config_name(side, level, grade)) for level, grade in CONFIGS]
    for grade in GRADES:
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                paths += [flat_path(side, grade, mode, corner), os.path.join(
                    side.build, "checks", f"finish_{grade}", "logs", f"flat_timing.{mode}.{corner}.log.status")]
    for mode in ("func", "shift"):
        paths += [clock_path(side, "125", mode, "slow"), clock_path(side, "125", mode, "slow") + ".status"]
    for level in ("cgt_lane", "altair_cgt"):
        paths += [utilization_path(side, level), utilization_path(side, level) + ".status",
                  os.path.join(side.build, level, "final.def"), os.path.join(side.build, level, "scan_chains.txt")]
    return paths


def read(path):
    if not os.path.exists(path):
        sys.exit(f"release_compare: {path} is missing")
    return open(path).read()


def report(side, config):
    return json.loads(read(report_path(side, config)))["figures"]


def figure(figures, config, name):
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        sys.exit(f"release_compare: {config} has no {name}")
    return value


def flat_worst(side, grade, mode, corner):
    """Worst setup and hold slack of a flat timing table."""
    worst = {}
    lines = read(flat_path(side, grade, mode, corner)).splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if row["check"] in ("setup", "hold") and row["slack_ns"]:
            slack = float(row["slack_ns"])
            if row["check"] not in worst or slack < worst[row["check"]]:
                worst[row["check"]] = slack
    if set(worst) != {"setup", "hold"}:
        sys.exit(f"release_compare: no setup or hold row in the {grade} {mode} {corner} table of {side.build}")
    return worst


def clock_lines(side, grade, mode, corner):
    text = read(clock_path(side, grade, mode, corner))
    insertion = {}
    for clock, low, high in re.findall(r"^(?:PASS|FAIL) insertion (\S+) \S+: \d+ registers, ([0-9.]+) to ([0-9.]+) ns", text, re.M):
        insertion[clock] = (float(low), float(high))
    skew = {}
    for clock, value in re.findall(r"^(?:PASS|FAIL) skew (\S+) \S+: ([0-9.]+) ns, limit", text, re.M):
        skew[clock] = float(value)
    between = [float(v) for v in re.findall(r"^(?:PASS|FAIL) skew \S+ to \S+ \S+: ([0-9.]+) ns over", text, re.M)]
    if not insertion or not skew:
        sys.exit(f"release_compare: no insertion or skew in the {grade} {mode} {corner} clock log of {side.build}")
    return insertion, skew, max(between) if between else None


def utilization(side, level):
    text = read(utilization_path(side, level))
    match = re.search(r"utilization \S+ finish: ([0-9.]+)% over", text)
    if not match:
        sys.exit(f"release_compare: no utilization figure for {level} in {side.build}")
    return float(match.group(1))


def components(side, level):
    text = read(os.path.join(side.build, level, "final.def"))
    names = re.findall(r"^\s*-\s+(\S+)\s+(sg13g2_\S+)", text, re.M)
    cells = [(name, master) for name, master in names if not master.startswith(("sg13g2_fill", "sg13g2_decap"))]
    spares = [name for name, master in cells if name.startswith("spare_")]
    return len(cells), len(spares)


def chains(side, level):
    lengths = re.findall(r"^chain \d+ \S+ \S+ (\d+)$", read(os.path.join(side.build, level, "scan_chains.txt")), re.M)
    if not lengths:
        sys.exit(f"release_compare: no chains of {level} in {side.build}")
    return [int(length) for length in lengths]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    return "\n".join(lines) + "\n"


def change(before, after, digits=3):
    return f"{after - before:+.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="build folder of the earlier release")
    parser.add_argument("--after", required=True, help="build folder of the later release")
    parser.add_argument("--before-signoff", help="sign-off folder of the earlier build (BEFORE/signoff)")
    parser.add_argument("--after-signoff", help="sign-off folder of the later build (AFTER/signoff)")
    parser.add_argument("--before-suffix", default="", help="product suffix of the earlier configurations (_compact)")
    parser.add_argument("--after-suffix", default="", help="product suffix of the later configurations")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    parser.add_argument("--sources", required=True, help="the two builds, as the generated file's first line names them")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    before_name, after_name = arguments.names
    sides = [
        Side(before_name, arguments.before, arguments.before_signoff or os.path.join(arguments.before, "signoff"),
             arguments.before_suffix),
        Side(after_name, arguments.after, arguments.after_signoff or os.path.join(arguments.after, "signoff"),
             arguments.after_suffix),
    ]

    # Look for every input before reading any. A build that is still being written then fails with the
    # whole list, and a check that is still running (no status file yet) is never read half done.
    missing = [(side.name, path) for side in sides for path in inputs(side) if not os.path.exists(path)]
    if missing:
        lines = [f"  {name}: {path}" for name, path in missing]
        sys.exit("release_compare: {} inputs are missing\n{}".format(len(missing), "\n".join(lines)))

    out = [f".. Generated by scripts/release_compare.py from {arguments.sources}.\n"]

    # Sign-off slack
    rows = []
    for level, grade in CONFIGS:
        configs = [config_name(side, level, grade) for side in sides]
        figures = [report(side, config) for side, config in zip(sides, configs)]
        label = " and ".join(f"``{config}``" for config in dict.fromkeys(configs))
        for mode in ("func", "shift"):
            for corner, key in CORNERS:
                values = []
                for check in ("setup", "hold"):
                    name = f"{check}_slack_{mode}_{key}_ns"
                    values.append([figure(f, config, name) for f, config in zip(figures, configs)])
                rows.append([label, mode, corner,
                             f"{values[0][0]:+.3f}", f"{values[0][1]:+.3f}", change(*values[0]),
                             f"{values[1][0]:+.3f}", f"{values[1][1]:+.3f}", change(*values[1])])
    out.append("Sign-off slack by configuration, mode and corner (ns):\n")
    out.append(table(["configuration", "mode", "corner", f"setup {before_name}", f"setup {after_name}", "change",
                      f"hold {before_name}", f"hold {after_name}", "change"], rows))

    # Flat timing
    rows = []
    for grade in GRADES:
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                worst = [flat_worst(side, grade, mode, corner) for side in sides]
                rows.append([grade, mode, corner,
                             f"{worst[0]['setup']:+.3f}", f"{worst[1]['setup']:+.3f}", change(worst[0]["setup"], worst[1]["setup"]),
                             f"{worst[0]['hold']:+.3f}", f"{worst[1]['hold']:+.3f}", change(worst[0]["hold"], worst[1]["hold"])])
    out.append("Flat timing across the levels, worst setup and hold slack (ns):\n")
    out.append(table(["grade", "mode", "corner", f"setup {before_name}", f"setup {after_name}", "change",
                      f"hold {before_name}", f"hold {after_name}", "change"], rows))

    # Clocks
    rows = []
    for mode in ("func", "shift"):
        read_both = [clock_lines(side, "125", mode, "slow") for side in sides]
        for clock in read_both[1][0]:
            if clock not in read_both[0][0]:
                continue
            (low0, high0), (low1, high1) = read_both[0][0][clock], read_both[1][0][clock]
            rows.append([mode, f"``{clock}`` insertion, slow", f"{low0:.3f} to {high0:.3f}", f"{low1:.3f} to {high1:.3f}"])
        for clock in read_both[1][1]:
            if clock in read_both[0][1]:
                rows.append([mode, f"``{clock}`` skew, slow", f"{read_both[0][1][clock]:.3f}", f"{read_both[1][1][clock]:.3f}"])
        if read_both[0][2] is not None and read_both[1][2] is not None:
            rows.append([mode, "worst skew between domains, slow", f"{read_both[0][2]:.3f}", f"{read_both[1][2]:.3f}"])
    out.append("Clocks, flat, at the 125 MHz grade's constraints (ns):\n")
    out.append(table(["mode", "figure", before_name, after_name], rows))

    # Area, power and chains
    rows = []
    for level in ("cgt_lane", "altair_cgt"):
        configs = [config_name(side, level, "_125") for side in sides]
        figures = [report(side, config) for side, config in zip(sides, configs)]
        use = [utilization(side, level) for side in sides]
        rows.append([f"``{level}``", "utilization", f"{use[0]:.2f}%", f"{use[1]:.2f}%", change(use[0], use[1], 2)])
        for name, label, digits in (("cell_area_um2", "cell area, um2", 0), ("wire_length_um", "wire length, um", 0),
                                    ("power_mw", "power at the workload, 125 MHz, mW", 1), ("ir_drop_pct", "static IR drop, %", 3)):
            values = [figure(f, config, name) for f, config in zip(figures, configs)]
            rows.append([f"``{level}``", label, f"{values[0]:.{digits}f}", f"{values[1]:.{digits}f}", change(*values, digits)])
        counts = [components(side, level) for side in sides]
        rows.append([f"``{level}``", "cells, spares among them", f"{counts[0][0]}, {counts[0][1]}",
                     f"{counts[1][0]}, {counts[1][1]}", change(counts[0][0], counts[1][0], 0)])
        lengths = [chains(side, level) for side in sides]
        rows.append([f"``{level}``", "scan chains, flops", ", ".join(map(str, lengths[0])), ", ".join(map(str, lengths[1])),
                     change(max(lengths[0]), max(lengths[1]), 0)])
    out.append("Area, power and chains (sign-off at 125 MHz; utilization from the own check; cells from the routed DEF, fill left out):\n")
    out.append(table(["level", "figure", before_name, after_name, "change"], rows))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
