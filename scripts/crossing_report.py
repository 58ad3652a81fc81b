#!/usr/bin/env python3
"""Crossing report: worst slack per clock pair from the flat timing tables, and every timing exception with its reason."""

import argparse
import csv
import os
import pathlib
import re
import subprocess
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
COLUMNS = ["grade", "mode", "corner", "stage", "section", "launch", "capture", "check", "slack_ns", "startpoint", "endpoint", "relation_ns"]

# Crossings among the functional clocks are timed at one clk_smp period of the grade at most
FUNCTIONAL_CLOCKS = {"clk_smp", "clk_d2", "clk_d4"}
CHECKS = {"setup", "hold", "recovery", "removal", "max_delay", "min_delay"}

# SDC commands that take paths out of timing or bend it, and clocks made on inner pins
EXCEPTIONS = ["set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "set_clock_sense", "set_sense", "set_data_check",
              "create_generated_clock"]

# A bare label of a few words names the group below it and gives no reason
REASON_WORDS = 5


class CannotRun(Exception):
    pass


def read_grade(root):
    """Grade named by GRADE, with its clk_smp period and crossing bound in ns, as constraints/grades.tcl gives them."""
    if "GRADE" not in os.environ:
        raise CannotRun("GRADE is not set, so the grade of the report is unknown")
    grades_file = root / "constraints" / "grades.tcl"
    if not grades_file.exists():
        raise CannotRun(f"{grades_file} missing")
    script = f"source {{{grades_file}}}\nputs [list $grade $smp_period $crossing_bound]\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"tclsh could not read {grades_file}: {error}")
    fields = result.stdout.split()
    if result.returncode != 0 or len(fields) != 3:
        message = (result.stderr.strip().split("\n") or [""])[0]
        raise CannotRun(f"{grades_file} gives no grade for GRADE={os.environ['GRADE']}: {message}")
    try:
        return fields[0], float(fields[1]), float(fields[2])
    except ValueError:
        raise CannotRun(f"{grades_file} gives '{result.stdout.strip()}', not a grade, a period and a bound")


def read_table(path, grade, mode, corner):
    if not path.exists():
        raise CannotRun(f"{path} missing (run the flat timing first)")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise CannotRun(f"{path}: header {header} is not {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise CannotRun(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
            row = dict(zip(COLUMNS, fields))
            if row["grade"] != grade:
                raise CannotRun(f"{path}:{number}: a table of the {row['grade']} MHz grade in a report of the {grade} MHz grade")
            if row["mode"] != mode or row["corner"] != corner or row["check"] not in CHECKS:
                raise CannotRun(f"{path}:{number}: unexpected mode, corner or check in {fields[:7]}")
            try:
                row["slack"] = float(row["slack_ns"])
            except ValueError:
                raise CannotRun(f"{path}:{number}: slack '{row['slack_ns']}' is no number")
            row["relation"] = None
            if row["relation_ns"]:
                try:
                    row["relation"] = float(row["relation_ns"])
                except ValueError:
                    raise CannotRun(f"{path}:{number}: relation '{row['relation_ns']}' is no number")
            if crossing_row(row) and row["relation"] is None:
                raise CannotRun(f"{path}:{number}: no relation for {row['launch']} to {row['capture']} {row['check']}")
            rows.append(row)
    if not rows:
        raise CannotRun(f"{path}: no rows")
    return rows


def crossing_row(row):
    """A setup or max_delay row of data between two different functional clocks."""
    return (row["section"] == "pair" and row["check"] in ("setup", "max_delay") and row["launch"] != row["capture"]
            and row["launch"] in FUNCTIONAL_CLOCKS and row["capture"] in FUNCTIONAL_CLOCKS)


def sdc_commands(path):
    """Each command of an SDC file with its line number, joined over continuation lines, and the comment lines."""
    lines = path.read_text().split("\n")
    items = []
    index = 0
    while index < len(lines):
        first = index
        text = lines[index]
        while text.endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text[:-1] + " " + lines[index].strip()
        items.append((first + 1, index + 1, text))
        index += 1
    return items


def reason_of(items, position):
    """The comment block right above the command's group of lines, else a comment on its line or right after it."""
    above = []
    look = position - 1
    while look >= 0 and items[look][2].strip() and not items[look][2].lstrip().startswith("#"):
        look -= 1
    while look >= 0 and items[look][2].lstrip().startswith("#"):
        above.insert(0, items[look][2].lstrip()[1:].strip())
        look -= 1
    if above:
        if len(above) > 1 and not above[0].endswith((".", ":")):
            above[0] += "."
        return " ".join(above)
    text = items[position][2]
    inline = re.search(r";\s*#(.*)$", text)
    if inline:
        return inline.group(1).strip()
    after = []
    look = position + 1
    while look < len(items) and items[look][2].lstrip().startswith("#"):
        after.append(items[look][2].lstrip()[1:].strip())
        look += 1
    return " ".join(after)


def read_exceptions(paths):
    exceptions = []
    for path in paths:
        if not path.exists():
            raise CannotRun(f"{path} missing")
        items = sdc_commands(path)
        for position, (line, last, text) in enumerate(items):
            command = text.strip().split(" ", 1)[0] if text.strip() else ""
            if command in EXCEPTIONS:
                if command == "create_generated_clock" and re.search(r"\[get_ports [^\]]*\]\s*(;.*)?$", text):
                    continue
                command_text = re.sub(r"\s*;\s*#.*$", "", text.strip())
                exceptions.append({"file": path, "line": line, "command": command_text, "reason": reason_of(items, position)})
            elif any(name in text for name in EXCEPTIONS) and not text.lstrip().startswith("#"):
                raise CannotRun(f"{path}:{line}: an exception inside another command, which this report does not read: {text.strip()}")
    return exceptions


def revision(root):
    try:
        commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        inputs = ["constraints", "scripts/checks_common.tcl", "scripts/level_views.tcl", "scripts/flat_session.tcl",
                  "scripts/flat_timing.tcl", "scripts/crossing_report.py"]
        dirty = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--", *inputs], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise CannotRun("no git revision of the repository")
    return commit + (" with uncommitted changes to the constraints or to the scripts of the report" if dirty else "")


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            text = str(cell) if str(cell) else " "
            lines.append(("   * - " if column == 0 else "     - ") + text)
    lines.append("")
    return lines


def literal(text):
    return "``" + text.replace("``", "` `") + "``"


def slack_cell(slack):
    return f"{slack:.3f}" + ("" if slack >= 0 else " (negative)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, type=pathlib.Path, help="folder of the flat timing tables, MODE.CORNER.tsv")
    parser.add_argument("--sdc", required=True, nargs="+", type=pathlib.Path, help="constraint files whose exceptions are listed")
    parser.add_argument("--output", required=True, type=pathlib.Path, help="reStructuredText report")
    arguments = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent

    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures += 1

    try:
        grade, period, bound = read_grade(root)
        tables = {(mode, corner): read_table(arguments.tables / f"{mode}.{corner}.tsv", grade, mode, corner) for mode in MODES for corner in CORNERS}
        stages = {row["stage"] for rows in tables.values() for row in rows}
        if len(stages) != 1:
            raise CannotRun(f"the tables come from different stages {sorted(stages)}")
        stage = stages.pop()
        exceptions = read_exceptions(arguments.sdc)
        commit = revision(root)
    except CannotRun as reason:
        print(f"FAIL crossing report: cannot run, {reason}")
        return 1

    title = f"Crossing report, {grade} MHz grade"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Written by scripts/crossing_report.py from the flat timing of the layouts at the flow's {stage} stage, at revision {commit}, "
                 "and from the constraint files listed under Exceptions. Slack is in ns. The flat timing reads each lane's "
                 "netlist and parasitics under the top, one mode and corner in each session, with the 5% on-chip variation "
                 f"of the constraints. The constraints are those of the {grade} MHz grade (clk_smp {period:.3f} ns), "
                 f"whose crossing bound of one clk_smp period, {bound:.3f} ns, constraints/grades.tcl gives.")
    lines.append("")

    # Lanes' crossing registers
    lines += ["Lanes' crossing registers", "-------------------------", ""]
    lines.append("The input register launches on clk_d4 and the serializer captures on the next clk_smp edge. "
                 "Fast-corner hold on this pair is the known risk of the clock plan.")
    lines.append("")
    rows = []
    for corner in CORNERS:
        crossing = [row for row in tables[("func", corner)] if row["section"].startswith("crossing ")]
        lanes = sorted({row["section"].split(" ", 1)[1] for row in crossing})
        if not lanes:
            print(f"FAIL crossing report: cannot run, no crossing register rows at {corner}")
            return 1
        for lane in lanes:
            found = {row["check"]: row for row in crossing if row["section"] == f"crossing {lane}"}
            if "setup" not in found or "hold" not in found:
                print(f"FAIL crossing report: cannot run, {lane} lacks setup or hold at {corner}")
                return 1
            rows.append([lane, corner, slack_cell(found["setup"]["slack"]), slack_cell(found["hold"]["slack"]),
                         literal(found["hold"]["startpoint"]) + " to " + literal(found["hold"]["endpoint"])])
    lines += list_table(["lane", "corner", "setup", "hold", "worst hold path"], rows, [10, 8, 10, 10, 62])

    # Counter clear
    clear = [row for corner in CORNERS for row in tables[("func", corner)] if row["section"] == "clear"]
    if not clear:
        print("FAIL crossing report: cannot run, the functional tables have no counter clear rows")
        return 1
    lines += ["Counter clear", "-------------", ""]
    lines.append("The parser's clear register launches on clk_d4 and the status counters on clk_smp capture on "
                 f"the next clk_smp edge, timed at one clk_smp period ({bound:.3f} ns) with no "
                 "exception.")
    lines.append("")
    rows = []
    for corner in CORNERS:
        found = {row["check"]: row for row in tables[("func", corner)] if row["section"] == "clear"}
        if "setup" not in found or "hold" not in found or found["setup"]["relation"] is None:
            print(f"FAIL crossing report: cannot run, the clear register lacks setup, hold or relation at {corner}")
            return 1
        relation = found["setup"]["relation"]
        verdict(f"counter clear timed at one clk_smp period at {corner}", relation <= bound + 0.0005,
                f"{relation:.3f} ns, bound {bound:.3f} ns at the {grade} MHz grade")
        rows.append([corner, f"{relation:.3f}", slack_cell(found["setup"]["slack"]), slack_cell(found["hold"]["slack"]),
                     literal(found["setup"]["startpoint"]) + " to " + literal(found["setup"]["endpoint"])])
    lines += list_table(["corner", "timed at", "setup", "hold", "worst setup path"], rows, [8, 10, 10, 10, 62])

    # Clock pairs, a matrix per mode and corner
    lines += ["Clock pairs", "-----------", ""]
    lines.append("Each cell holds the worst setup and hold slack of the paths launched by the row's clock and captured "
                 "by the column's, port delays included. An empty cell has no path. Between two functional clocks "
                 "the cell also gives the longest time from launching to capturing edge over the pair's paths "
                 f"(timed at), which must be one clk_smp period ({bound:.3f} ns) or less. A setup check "
                 "bounded by a max_delay shows as max_delay.")
    lines.append("")
    for mode in MODES:
        for corner in CORNERS:
            pairs = [row for row in tables[(mode, corner)] if row["section"] == "pair"]
            launches = sorted({row["launch"] for row in pairs})
            captures = sorted({row["capture"] for row in pairs})
            lines += [f"{mode} mode, {corner} corner", "~" * len(f"{mode} mode, {corner} corner"), ""]
            matrix = []
            for launch in launches:
                cells = [launch]
                for capture in captures:
                    found = {row["check"]: row["slack"] for row in pairs if row["launch"] == launch and row["capture"] == capture}
                    relations = [row["relation"] for row in pairs if row["launch"] == launch and row["capture"] == capture
                                 and crossing_row(row)]
                    parts = [f"{check} {slack_cell(found[check])}" for check in ("setup", "max_delay", "hold") if check in found]
                    if relations:
                        parts.append(f"timed at {max(relations):.3f}")
                    cells.append(", ".join(parts))
                matrix.append(cells)
            lines += list_table(["launch / capture"] + captures, matrix)

    # Resets
    lines += ["Resets", "------", ""]
    lines.append("Recovery and removal at the registers' reset pins, and the bound on the asynchronous reset pin "
                 "(max_delay), which starts on no clock.")
    lines.append("")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for row in tables[(mode, corner)]:
                if row["section"] == "reset":
                    rows.append([mode, corner, row["launch"], row["capture"], row["check"], slack_cell(row["slack"]),
                                 literal(row["endpoint"])])
    lines += list_table(["mode", "corner", "launch", "capture", "check", "slack", "endpoint"], rows)

    # Exceptions with their reasons
    lines += ["Exceptions", "----------", ""]
    lines.append("Every exception, case analysis and clock made on an inner pin in the constraint files, with the "
                 "comment that gives its reason.")
    lines.append("")
    rows = []
    missing = []
    for exception in exceptions:
        name = f"{exception['file'].relative_to(root) if exception['file'].is_absolute() and root in exception['file'].parents else exception['file']}:{exception['line']}"
        if len(exception["reason"].split()) < REASON_WORDS:
            missing.append(name)
        rows.append([name, literal(exception["command"]), exception["reason"] or "(none)"])
    lines += list_table(["file", "exception", "reason"], rows, [22, 38, 40])

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    print(f"report: {arguments.output}")

    # Verdicts
    for mode in MODES:
        for corner in CORNERS:
            negative = [row for row in tables[(mode, corner)] if row["slack"] < 0]
            worst = min(tables[(mode, corner)], key=lambda row: row["slack"])
            verdict(f"slack {mode} {corner}", not negative,
                    f"{len(negative)} of {len(tables[(mode, corner)])} rows negative, worst {worst['slack']:.3f} ns "
                    f"({worst['check']} {worst['launch']} to {worst['capture']})")
    for mode in MODES:
        for corner in CORNERS:
            crossings = [row for row in tables[(mode, corner)] if crossing_row(row)]
            long = [row for row in crossings if row["relation"] > bound + 0.0005]
            verdict(f"crossing relation {mode} {corner}", not long,
                    f"{len(crossings)} pairs of functional clocks, {len(long)} timed above {bound:.3f} ns "
                    + ", ".join(f"{row['launch']} to {row['capture']} at {row['relation']:.3f}" for row in long))
    verdict("exception reasons", not missing and bool(exceptions),
            f"{len(exceptions)} exceptions, {len(missing)} without a reason {missing[:3]}")
    if failures:
        print(f"crossing report: {failures} failures")
        return 1
    print("crossing report: every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
