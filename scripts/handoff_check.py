#!/usr/bin/env python3
"""Hand-off constraints read as a chip would read them, against the top's sign-off run."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

failures = []


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def cannot_run(reason):
    print(f"FAIL handoff check: cannot run, {reason}", flush=True)
    sys.exit(1)


def sha256(path):
    if not os.path.isfile(path):
        cannot_run(f"{path} missing")
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The source constraints' hash that a hand-off constraints file names in its header
def source_hash(path):
    with open(path) as file:
        header = file.read(2000)
    match = re.search(r"^# from (\S+) \(sha256 ([0-9a-f]{64})\)", header, re.M)
    if not match:
        cannot_run(f"{path} names no source constraints in its header")
    return match.group(1), match.group(2)


# Grade that a hand-off constraints file was written at: the GRADE in its header, its clk_smp period
# (none in shift) and every set_max_delay bound, each of which is one clk_smp period
def written_grade(path):
    with open(path) as file:
        text = file.read()
    header = re.search(r"^# with GRADE=([0-9]+) ", text, re.M)
    if not header:
        cannot_run(f"{path} names no grade in its header")
    joined = re.sub(r"\\\n\s*", " ", text)
    period = re.search(r"^create_clock -name clk_smp -period ([0-9.]+) ", joined, re.M)
    bounds = [float(value) for value in re.findall(r"^set_max_delay\b.*\s([0-9.]+)$", joined, re.M)]
    return int(header.group(1)), float(period.group(1)) if period else None, bounds


def run_session(command, script, environment, log_path):
    with open(log_path, "w") as log:
        try:
            completed = subprocess.run(command + [script], env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, timeout=900)
        except subprocess.TimeoutExpired:
            log.write("time-out after 900 s\n")
            return None, "time-out after 900 s"
        log.write(completed.stdout)
    return completed.stdout, None if completed.returncode == 0 else f"exit status {completed.returncode}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", required=True, help="timer command, without the script")
    parser.add_argument("--session", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_session.tcl"))
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--constraints", default="altair_cgt", help="name of the grade's constraints, as in NAME.func.slow.sdc")
    parser.add_argument("--grade", type=int, required=True, help="speed grade of the constraints, in MHz")
    parser.add_argument("--period", type=float, required=True, help="the grade's clk_smp period in ns")
    parser.add_argument("--lane-models", required=True, help="folder of the lane models that the sign-off read")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF that the hand-off comes from")
    parser.add_argument("--def-input", default="build/altair_cgt/final.def",
                        help="the DEF's name among the inputs that the sign-off report records")
    parser.add_argument("--lane-models-input", default="build/cgt_lane/abstract",
                        help="the lane models' folder among the inputs that the sign-off report records")
    parser.add_argument("--report", required=True, help="the top's sign-off report")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--views", nargs="+", default=["signoff", "flat"])
    parser.add_argument("--sdc", action="append", default=[], help="MODE.CORNER=FILE in place of the hand-off's file")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--output")
    arguments = parser.parse_args()
    os.makedirs(arguments.logs, exist_ok=True)
    command = shlex.split(arguments.sta)
    handoff = arguments.handoff
    replaced = dict(entry.split("=", 1) for entry in arguments.sdc)

    # Sign-off figures and the inputs that its run read
    if not os.path.isfile(arguments.report):
        cannot_run(f"{arguments.report} missing; run the top's sign-off first")
    with open(arguments.report) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    inputs = report.get("inputs", {})
    items = {item["name"]: item["text"] for item in report.get("checks", {}).get("slack", {}).get("items", [])}

    def corner_name(mode, corner):
        names = [key for key in figures if re.fullmatch(rf"setup_slack_{mode}_{corner}_\w+_ns", key)]
        if len(names) != 1:
            cannot_run(f"{arguments.report} has {len(names)} setup figures for {mode} at {corner}")
        return re.fullmatch(rf"setup_slack_{mode}_({corner}_\w+)_ns", names[0]).group(1)

    def recorded_input(name):
        if name not in inputs:
            cannot_run(f"{arguments.report} records no input {name}")
        return inputs[name]

    sdc_files = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            sdc_files[mode, corner] = replaced.get(f"{mode}.{corner}",
                                                   os.path.join(handoff, f"{arguments.constraints}.{mode}.{corner}.sdc"))

    # The hand-off must stand for the layout, lane models and constraints that the sign-off read
    layout_same = recorded_input(arguments.def_input) == sha256(arguments.def_file)
    verdict("sign-off inputs layout", layout_same,
            f"{arguments.def_file} {'is' if layout_same else 'is not'} the layout of {arguments.report}")
    for corner in arguments.corners:
        model = os.path.join(arguments.lane_models, f"cgt_lane_{corner}.lib")
        model_same = recorded_input(f"{arguments.lane_models_input}/cgt_lane_{corner}.lib") == sha256(model)
        verdict(f"sign-off inputs lane model {corner}", model_same,
                f"{model} {'is' if model_same else 'is not'} the lane model that the sign-off read")
    for (mode, corner), path in sdc_files.items():
        source, digest = source_hash(path)
        constraints_same = recorded_input(f"constraints/{source}") == digest
        verdict(f"sign-off inputs constraints {mode} {corner}", constraints_same,
                f"{os.path.basename(path)} was written from "
                + (f"constraints/{source} as the sign-off read it" if constraints_same
                   else f"another constraints/{source} than the sign-off read"))

    # The sign-off run and every file must be of the grade's clk_smp period
    if "period_clk_smp_ns" not in figures:
        cannot_run(f"{arguments.report} has no figure period_clk_smp_ns")
    signed_period = figures["period_clk_smp_ns"]
    same_period = abs(signed_period - arguments.period) < 1e-6
    verdict("sign-off grade run", same_period,
            f"{arguments.report} timed clk_smp at {signed_period:g} ns, the {arguments.grade} MHz grade "
            f"at {arguments.period:g} ns")
    for (mode, corner), path in sdc_files.items():
        grade, period, bounds = written_grade(path)
        problems = []
        if grade != arguments.grade:
            problems.append(f"written at the {grade} MHz grade")
        if period is not None and abs(period - arguments.period) > 1e-6:
            problems.append(f"clk_smp at {period:g} ns")
        if not bounds:
            problems.append("no set_max_delay")
        problems += [f"a set_max_delay of {bound:g} ns" for bound in bounds if abs(bound - arguments.period) > 1e-6]
        found = [f"GRADE={grade}"] + ([f"clk_smp at {period:g} ns"] if period is not None else []) \
            + [f"{len(bounds)} set_max_delay at {arguments.period:g} ns"]
        verdict(f"sign-off grade {mode} {corner}", not problems,
                f"{os.path.basename(path)}: " + ", ".join(problems if problems else found))
    if failures:
        cannot_run("the sign-off run is of other inputs or another grade than the hand-off; renew one of them")

    # Each file stands alone
    for (mode, corner), path in sdc_files.items():
        with open(path) as file:
            helpers = [line.strip() for line in file if re.search(r"^\s*source\s|/opt/|at_mean_arrival|mean_clock_arrival", line)]
        verdict(f"stand-alone {mode} {corner}", not helpers,
                f"{os.path.basename(path)} sources nothing" if not helpers else f"{len(helpers)} lines need a helper: {helpers[0]}")

    # One session for each view, mode and corner
    rows = []
    for view in arguments.views:
        for mode in arguments.modes:
            for corner in arguments.corners:
                environment = {
                    "MODE": mode,
                    "CORNER": corner,
                    "VIEW": view,
                    "SDC": sdc_files[mode, corner],
                    "TOP_NETLIST": os.path.join(handoff, "altair_cgt.v"),
                    "TOP_SPEF": os.path.join(handoff, f"altair_cgt_{corner}.spef"),
                    "LANE_LIB": os.path.join(arguments.lane_models, f"cgt_lane_{corner}.lib"),
                    "LANE_NETLIST": os.path.join(handoff, "cgt_lane.v"),
                    "LANE_SPEF": os.path.join(handoff, f"cgt_lane_{corner}.spef"),
                }
                for name in ("SDC", "TOP_NETLIST", "TOP_SPEF") + (("LANE_LIB",) if view == "signoff" else ("LANE_NETLIST", "LANE_SPEF")):
                    if not os.path.isfile(environment[name]):
                        cannot_run(f"{environment[name]} missing")
                log_path = os.path.join(arguments.logs, f"{view}.{mode}.{corner}.log")
                text, problem = run_session(command, arguments.session, environment, log_path)
                session = f"{view} {mode} {corner}"
                session_failures = [line for line in (text or "").splitlines() if line.startswith("FAIL")]
                slack = re.search(r"^slack \S+ \S+ \S+ setup (-?[0-9.]+) hold (-?[0-9.]+)$", text or "", re.M)
                ports = re.search(r"^ports \S+ \S+ \S+ output_setup (-?[0-9.]+) output_hold (-?[0-9.]+)$", text or "", re.M)
                annotation = re.search(r"^annotation .*$", text or "", re.M)
                if problem or session_failures or not slack or not ports or not annotation:
                    reason = session_failures[0] if session_failures else problem or "no slack, port or annotation line"
                    verdict(f"session {session}", False, f"{reason} ({log_path})")
                    continue
                verdict(f"session {session}", True, f"read without error or unmatched object; {annotation.group(0)}")
                setup, hold = float(slack.group(1)), float(slack.group(2))
                output_setup, output_hold = float(ports.group(1)), float(ports.group(2))
                row = [view, mode, corner, setup, hold, output_setup, output_hold]

                # Against the sign-off, which reads the top with its lanes by their models
                if view == "signoff":
                    full = corner_name(mode, corner)
                    compared = [("setup", setup, figures[f"setup_slack_{mode}_{full}_ns"]),
                                ("hold", hold, figures[f"hold_slack_{mode}_{full}_ns"])]
                    for check, value in (("output_setup", output_setup), ("output_hold", output_hold)):
                        text_item = items.get(f"{check}/{mode}/{full}")
                        figure = re.match(r"(-?[0-9.]+) ns", text_item or "")
                        if not figure:
                            cannot_run(f"{arguments.report} has no item {check}/{mode}/{full}")
                        compared.append((check, value, float(figure.group(1))))
                    for check, value, signed in compared:
                        difference = value - signed
                        verdict(f"slack {mode} {corner} {check}", abs(difference) <= arguments.tolerance,
                                f"{value:.4f} ns here, {signed:.4f} ns at sign-off, {1000 * difference:+.2f} ps")
                        row.append(signed)
                rows.append(row)

    if failures:
        print(f"handoff check: {len(failures)} failures")
        sys.exit(1)
    if arguments.output:
        with open(arguments.output, "w") as file:
            file.write(f"# Hand-off constraints read in fresh timing sessions, written by scripts/handoff_check.py\n")
            file.write(f"# {arguments.grade} MHz grade, {arguments.constraints}.<mode>.<corner>.sdc against the sign-off run\n")
            file.write(f"# {arguments.report}; worst slack in ns; view signoff: top netlist with the lanes by\n")
            file.write("# the models that the sign-off read, view flat: both netlists and both levels' parasitics\n")
            file.write("view mode corner setup hold output_setup output_hold signoff_setup signoff_hold "
                       "signoff_output_setup signoff_output_hold\n")
            for row in rows:
                file.write(" ".join(f"{value:.4f}" if isinstance(value, float) else value for value in row) + "\n")
    print("handoff check: every session read clean, every compared slack within "
          f"{1000 * arguments.tolerance:.0f} ps of the sign-off")


if __name__ == "__main__":
    main()
