#!/usr/bin/env python3
"""Spare cell and scan chain tables of the integration notes, from the routed DEFs and chain lists."""

import argparse
import collections
import re
import sys

SPARE = re.compile(r"^(spare_([a-z0-9]+)_[0-9]+)_(.+)$")

# Reach of a whole group from every register (um)
REACH = 250.0

# Signal pins of the spare masters: output, inputs
SPARE_PINS = {
    "sg13g2_nand2_1": ("Y", ("A", "B")),
    "sg13g2_nor2_1": ("Y", ("A", "B")),
    "sg13g2_inv_1": ("Y", ("A",)),
    "sg13g2_a22oi_1": ("Y", ("A1", "A2", "B1", "B2")),
    "sg13g2_xnor2_1": ("Y", ("A", "B")),
    "sg13g2_a21oi_1": ("Y", ("A1", "A2", "B1")),
    "sg13g2_o21ai_1": ("Y", ("A1", "A2", "B1")),
    "sg13g2_buf_2": ("X", ("A",)),
    "sg13g2_sdfrbpq_1": ("Q", ("D", "RESET_B", "CLK", "SCD", "SCE")),
    "sg13g2_tielo": ("L_LO", ()),
    "sg13g2_tiehi": ("L_HI", ()),
    "sg13g2_antennanp": (None, ("A",)),
}


def components(def_file):
    """Instance name to (master, x, y) in microns, from a DEF's COMPONENTS section."""
    text = open(def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"spare_table: no units or COMPONENTS in {def_file}")
    scale = float(units.group(1))
    found = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            found[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    if not found:
        sys.exit(f"spare_table: no placed components read from {def_file}")
    return found


def connections(def_file):
    """Net name to its [(instance, pin)], ports as ("PIN", name), from a DEF's NETS section."""
    text = open(def_file).read()
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"spare_table: no NETS in {def_file}")
    found = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        match = re.match(r"\s*-\s+(\S+)(.*)$", head, re.S)
        if not match:
            sys.exit(f"spare_table: unread net in {def_file}: {entry.strip()[:80]}")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        found[match.group(1).replace("\\", "")] = [(name.replace("\\", ""), pin) for name, pin in pins]
    if len(found) != int(section.group(1)):
        sys.exit(f"spare_table: {len(found)} nets read from {def_file}, which declares {section.group(1)}")
    return found


def spare_uses(cells, nets):
    """Used spare cells of a fixed layout, each with the pins that it drives.

    A gate is used once its output drives a load or an input leaves its group's ties, a flop once
    D or RESET_B leaves the ties, a tie once it drives a cell outside its group, and a diode once it
    sits on a net. A flop's Q is not looked at, because its scan path may pass hold buffers.
    """
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    tie_nets = collections.defaultdict(set)
    for name, (master, x, y) in cells.items():
        match = SPARE.match(name)
        if match and master in ("sg13g2_tielo", "sg13g2_tiehi"):
            net = pin_net.get((name, SPARE_PINS[master][0]))
            if net:
                tie_nets[match.group(1)].add(net)

    used = {}
    for name, (master, x, y) in cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        if master not in SPARE_PINS:
            sys.exit(f"spare_table: {name} is a {master}, which is not a spare master")
        group, kind = match.group(1), match.group(3)
        output, inputs = SPARE_PINS[master]
        loads = []
        if output and (name, output) in pin_net:
            loads = [pin for pin in nets[pin_net[(name, output)]] if pin != (name, output)]
        off_ties = [pin for pin in inputs if pin_net.get((name, pin)) not in tie_nets[group]]
        if kind.startswith("tie"):
            loads = [pin for pin in loads if not pin[0].startswith(group + "_")]
            if loads:
                used[name] = (pin_net[(name, output)], loads)
        elif kind == "diode":
            if (name, "A") in pin_net:
                used[name] = (pin_net[(name, "A")], [])
        elif kind.startswith("flop_"):
            if "D" in off_ties or "RESET_B" in off_ties:
                used[name] = (pin_net.get((name, output)), loads)
        elif loads or off_ties:
            used[name] = (pin_net.get((name, output)), loads)
    return used


def registers(cells, nets):
    """Origins of the standard-cell registers (a CLK and a D pin), spare flops aside."""
    pins = collections.defaultdict(set)
    for members in nets.values():
        for name, pin in members:
            pins[name].add(pin)
    found = {}
    for name, (master, x, y) in cells.items():
        if {"CLK", "D"} <= pins[name] and not SPARE.match(name):
            found[name] = (x, y)
    if not found:
        sys.exit("spare_table: no registers in the fixed layout")
    return found


def group_reach(places, groups):
    """For each register, its nearest group with every cell within the distance (um)."""
    nearest = {}
    for name, (x, y) in places.items():
        best = None
        for group, members in groups.items():
            far = max(abs(mx - x) + abs(my - y) for master, mx, my in members.values())
            if best is None or far < best[0]:
                best = (far, group)
        nearest[name] = best
    return nearest


def chains(chain_file):
    """Chains as (scan_in, scan_out, [(kind, name, clock)]), in shift order from scan_in."""
    result = []
    current = None
    for line in open(chain_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5:
            current = (words[2], words[3], [])
            result.append(current)
        elif words[0] in ("flop", "lockup") and len(words) == 3 and current is not None:
            current[2].append((words[0], words[1].replace("\\", ""), words[2]))
        elif words[0] == "end":
            current = None
        else:
            sys.exit(f"spare_table: unread line in {chain_file}: {line.strip()}")
    if not result:
        sys.exit(f"spare_table: no chains in {chain_file}")
    return result


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    return "\n".join(lines) + "\n"


def chain_number(index, scan_in):
    match = re.search(r"\[(\d+)\]", scan_in)
    return int(match.group(1)) if match else index


def chain_order(elements):
    """Runs of flops on one clock, with the lockup latches between them."""
    parts = []
    run_clock = None
    run_length = 0
    for kind, name, clock in elements:
        if kind == "lockup":
            parts.append(f"{run_length} on ``{run_clock}``")
            parts.append("lockup latch")
            run_clock = None
            run_length = 0
            continue
        if run_clock is not None and clock != run_clock:
            parts.append(f"{run_length} on ``{run_clock}``")
            run_length = 0
        run_clock = clock
        run_length += 1
    if run_length:
        parts.append(f"{run_length} on ``{run_clock}``")
    return ", ".join(parts)


def fix_tables(fix_def, top_groups):
    """Tables of the top's spare cells on a fixed layout: groups, used cells and the reach that remains."""
    cells = components(fix_def)
    groups = collections.defaultdict(dict)
    for name, entry in cells.items():
        match = SPARE.match(name)
        if match:
            groups[match.group(1)][match.group(3)] = entry
    base = {(group, kind) for group, members in top_groups.items() for kind in members}
    fixed = {(group, kind) for group, members in groups.items() for kind in members}
    if fixed != base:
        differ = sorted("_".join(cell) for cell in fixed ^ base)
        sys.exit(f"spare_table: the spare cells of {fix_def} are not the top's, {len(differ)} differ: {', '.join(differ[:4])}")
    nets = connections(fix_def)
    used = spare_uses(cells, nets)

    def pin_text(pin):
        return f"port ``{pin[1]}``" if pin[0] == "PIN" else f"``{pin[0]}/{pin[1]}``"

    # Groups with their used and free cells
    group_rows = []
    for group in sorted(groups):
        members = groups[group]
        totals = collections.Counter()
        taken = collections.Counter()
        for kind in members:
            role = "gate"
            if kind.startswith(("flop", "tie")):
                role = kind[:4]
            elif kind == "diode":
                role = "diode"
            totals[role] += 1
            taken[role] += f"{group}_{kind}" in used
        corner = "({:.0f}, {:.0f})".format(min(m[1] for m in members.values()), min(m[2] for m in members.values()))
        group_rows.append([f"``{group}``", corner, taken["gate"], totals["gate"] - taken["gate"],
                           f"{taken['flop']} of {totals['flop']}", f"{taken['tie']} of {totals['tie']}"])

    # Used cells
    used_rows = []
    for name in sorted(used, key=lambda name: (SPARE.match(name).group(1), name)):
        net, loads = used[name]
        if net is None:
            drives = "nothing"
        elif not loads:
            drives = f"``{net}``, no load"
        else:
            drives = f"``{net}`` to " + ", ".join(pin_text(pin) for pin in sorted(loads))
        used_rows.append([f"``{name}``", f"``{cells[name][0]}``", f"``{SPARE.match(name).group(1)}``", drives])

    # Reach of whole groups, with every group and with the free ones only
    places = registers(cells, nets)
    used_groups = {SPARE.match(name).group(1) for name in used}
    free = {group: members for group, members in groups.items() if group not in used_groups}
    if not free:
        sys.exit("spare_table: every group of the top holds a used cell")
    every = group_reach(places, groups)
    remaining = group_reach(places, free)
    reach_rows = []
    for label, nearest in (("every group, as on the base", every), ("free groups only", remaining)):
        register = max(nearest, key=lambda name: (nearest[name][0], name))
        distance, group = nearest[register]
        beyond = sum(1 for entry in nearest.values() if entry[0] > REACH)
        reach_rows.append([label, len(nearest), beyond, "{:.1f}".format(distance), f"``{register}``", f"``{group}``"])
    moved = sum(1 for name in places if remaining[name][0] > every[name][0])
    blocks = collections.Counter(name.split(".")[0] for name in places if remaining[name][0] > REACH)
    if blocks:
        beyond_text = "The registers beyond {:.0f} um with the free groups only, by block: {}.".format(
            REACH, ", ".join(f"``{block}`` {count}" for block, count in sorted(blocks.items())))
    else:
        beyond_text = "No register is beyond {:.0f} um with the free groups only.".format(REACH)

    out = []
    out.append("Spare groups of the top on A1, with the cells that the fix uses:\n")
    out.append(table(["group", "south-west corner (um)", "gates used", "gates free", "flops used", "ties used"], group_rows))
    out.append("Spare cells that A1 uses, with the net that each drives and its loads:\n")
    out.append(table(["cell", "master", "group", "drives"], used_rows))
    used_text = ", ".join(f"``{group}``" for group in sorted(used_groups))
    out.append("Reach of whole groups from the top's registers on A1 (Manhattan distance between cell origins, "
               f"every cell of the group), with the groups that hold a used cell ({used_text}) left out. "
               f"{moved} registers have their nearest whole group farther away than on the base.\n")
    out.append(table(["groups counted", "registers", "beyond {:.0f} um".format(REACH), "farthest (um)", "register",
                      "its nearest group"], reach_rows))
    out.append(beyond_text + "\n")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--fix-def", help="final DEF of a metal-only fix of the top, whose used spares are marked")
    parser.add_argument("--source", required=True, help="build named in the tables' note")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    levels = [
        ("cgt_lane", components(arguments.lane_def), chains(arguments.lane_chains)),
        ("altair_cgt", components(arguments.top_def), chains(arguments.top_chains)),
    ]
    out = []
    target = "spare-table-a1" if arguments.fix_def else "spare-table"
    out.append(f".. Generated by scripts/spare_table.py (make {target}) from {arguments.source}; not edited by hand.\n")

    top_groups = {}
    rows = []
    kind_rows = []
    flop_rows = []
    chain_rows = []
    for level, cells, level_chains in levels:
        groups = collections.defaultdict(dict)
        for name, (master, x, y) in cells.items():
            match = SPARE.match(name)
            if match:
                groups[match.group(1)][match.group(3)] = (master, x, y)
        if not groups:
            sys.exit(f"spare_table: no spare cells in the {level} DEF")
        if level == "altair_cgt":
            top_groups = groups
        by_area = collections.defaultdict(list)
        for group, members in groups.items():
            by_area[SPARE.match(group + "_x").group(2)].append((group, members))
        for area in sorted(by_area):
            entries = sorted(by_area[area])
            flops = collections.Counter()
            for group, members in entries:
                for kind in members:
                    if kind.startswith("flop_"):
                        flops[kind[len("flop_"):]] += 1
            places = ", ".join(
                "({:.0f}, {:.0f})".format(min(m[1] for m in members.values()), min(m[2] for m in members.values()))
                for group, members in entries)
            rows.append([f"``{level}``", area, len(entries),
                         ", ".join(f"{count} ``{clock}``" for clock, count in sorted(flops.items())), places])

        # Cells by kind
        kinds = collections.Counter()
        for members in groups.values():
            for kind, (master, x, y) in members.items():
                kinds[master] += 1
        for master in sorted(kinds):
            kind_rows.append([f"``{level}``", f"``{master}``", kinds[master]])

        # Spare flops with their chains
        positions = {}
        for index, (scan_in, scan_out, elements) in enumerate(level_chains):
            number = chain_number(index, scan_in)
            shift = 0
            for kind, name, clock in elements:
                if kind == "flop":
                    shift += 1
                    positions[name] = (number, shift, clock, sum(1 for e in elements if e[0] == "flop"))
        for group in sorted(groups):
            for kind in sorted(groups[group]):
                if not kind.startswith("flop_"):
                    continue
                name = f"{group}_{kind}"
                if name not in positions:
                    sys.exit(f"spare_table: {name} is in no chain of {level}")
                number, shift, clock, length = positions[name]
                master, x, y = groups[group][kind]
                tree = "``clk_smp`` at the root" if kind == "flop_root" else f"``{clock}``"
                chain_text = str(number)
                if level == "cgt_lane":
                    chain_text = "2l" if number == 0 else "2l+1"
                flop_rows.append([f"``{level}``", f"``{name}``", tree, chain_text, f"{shift} of {length}",
                                  "({:.1f}, {:.1f})".format(x, y)])

        # Chain table
        for index, (scan_in, scan_out, elements) in enumerate(level_chains):
            number = chain_number(index, scan_in)
            flops = sum(1 for e in elements if e[0] == "flop")
            spares = sum(1 for e in elements if e[0] == "flop" and SPARE.match(e[1]))
            if level == "cgt_lane":
                label = "0, 2, 4, 6" if number == 0 else "1, 3, 5, 7"
                ports = f"``scan_in[2l{'' if number == 0 else '+1'}]`` to ``scan_out[2l{'' if number == 0 else '+1'}]``"
            else:
                label = str(number)
                ports = f"``{scan_in}`` to ``{scan_out}``"
            chain_rows.append([label, ports, flops, spares, chain_order(elements)])

    out.append("Spare groups by area, with each group's flops and the south-west corner of its cells (um):\n")
    out.append(table(["level", "area", "groups", "flops", "groups at"], rows))
    out.append("Spare cells by kind:\n")
    out.append(table(["level", "cell", "count"], kind_rows))
    out.append("Spare flops, each with its tree, its chain and its place in shift order from ``scan_in``:\n")
    out.append(table(["level", "flop", "tree", "chain", "shift position", "origin (um)"], flop_rows))
    out.append("Chains, in shift order from ``scan_in``:\n")
    out.append(table(["chains", "ports", "flops", "spare flops", "order from ``scan_in``"], chain_rows))
    if arguments.fix_def:
        out.extend(fix_tables(arguments.fix_def, top_groups))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
