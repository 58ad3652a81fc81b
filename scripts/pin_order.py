#!/usr/bin/env python3
"""Pin order of the routed top, from its DEF, against the specified order."""

import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"pin order: {message}", file=sys.stderr)
    sys.exit(1)


# Order from the west that the Altair-CGT specification (Floorplan, Top) and the interface
# specification give: beam 0 at the west, each beam's input group and then its output group in the
# channelizer's bit order, the clock, SYNC and reset group between beams 1 and 2; on the north edge
# each lane's two chains over that lane, and the scan clock, enables and the top's chains between
# lanes 1 and 2
def specified_order():
    def beam(number):
        return ([f"in{number}_data[{bit}]" for bit in range(96)] + [f"in{number}_sof", f"in{number}_valid", f"in{number}_type"]
                + [f"out{number}_data[{bit}]" for bit in range(48)] + [f"out{number}_sof", f"out{number}_valid"])

    def lane(number):
        return [f"scan_in[{2 * number}]", f"scan_in[{2 * number + 1}]", f"scan_out[{2 * number}]", f"scan_out[{2 * number + 1}]"]

    clock_group = ["clk_smp", "sync", "rst_n", "clk_d2_out", "clk_d4_out"]
    scan_group = ["scan_clk", "scan_en", "test_mode", "scan_in[8]", "scan_in[9]", "scan_out[8]", "scan_out[9]"]
    return {
        "south": beam(0) + beam(1) + clock_group + beam(2) + beam(3),
        "north": lane(0) + lane(1) + scan_group + lane(2) + lane(3),
    }


# Every difference between the layout's order and the specified one, as lines
def order_differences(edges):
    differences = []
    for edge, expected in specified_order().items():
        found = [entry[2] for entry in edges[edge]]
        for name in sorted(set(expected) - set(found)):
            differences.append(f"{edge}: {name} is not on this edge")
        for name in sorted(set(found) - set(expected)):
            differences.append(f"{edge}: {name} does not belong on this edge")
        if set(found) == set(expected):
            for index, (want, have) in enumerate(zip(expected, found)):
                if want != have:
                    differences.append(f"{edge} {index}: {have} stands where the specification puts {want}")
    return differences


def read_pins(path):
    with open(path) as file:
        text = file.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die_box = [int(value) for value in die.groups()]

    # One entry per pin, up to its closing semicolon
    entries = re.findall(r"^\s*- (.*?);\s*$", section.group(2), re.M | re.S)
    if len(entries) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and lists {len(entries)}")

    pins = []
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        pins.append({
            "name": name,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1).lower() if direction else None,
            "layer": layer,
            "place": place,
        })
    return scale, die_box, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    scale, (die_left, die_bottom, die_right, die_top), pins = read_pins(arguments.def_file)

    # Signal pins by edge; the supply pins are the straps of the grid, in the LEF
    edges = {"south": [], "north": []}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["layer"] or not pin["place"] or not pin["direction"]:
            fail(f"pin {pin['name']} has no layer, placement or direction")
        orientation = pin["place"].group(3)
        if orientation not in ORIENTATIONS:
            fail(f"pin {pin['name']} has an unknown orientation {orientation}")
        origin_x = int(pin["place"].group(1))
        origin_y = int(pin["place"].group(2))
        corners = [ORIENTATIONS[orientation](int(pin["layer"].group(2 + 2 * i)), int(pin["layer"].group(3 + 2 * i)))
                   for i in range(2)]
        left = origin_x + min(corner[0] for corner in corners)
        right = origin_x + max(corner[0] for corner in corners)
        bottom = origin_y + min(corner[1] for corner in corners)
        top = origin_y + max(corner[1] for corner in corners)

        if bottom == die_bottom:
            edge = "south"
        elif top == die_top:
            edge = "north"
        else:
            fail(f"pin {pin['name']} at ({left / scale}, {bottom / scale}) um is on neither the south nor the north edge")
        edges[edge].append((
            (left + right) / 2 / scale,
            (bottom + top) / 2 / scale,
            pin["name"],
            pin["direction"],
            pin["layer"].group(1),
        ))

    # Order from the west; two pins at one place would be a fault of the layout
    for edge, entries in edges.items():
        entries.sort()
        for index in range(1, len(entries)):
            if abs(entries[index][0] - entries[index - 1][0]) < 1e-6:
                fail(f"pins {entries[index - 1][2]} and {entries[index][2]} stand at one x ({entries[index][0]} um) on the {edge} edge")

    differences = order_differences(edges)
    if differences:
        for line in differences[:20]:
            print(f"pin order: {line}", file=sys.stderr)
        fail(f"{len(differences)} differences from the specified order in {arguments.def_file}")

    lines = [
        f"# Pin order of the routed layout {arguments.def_file}, written by scripts/pin_order.py",
        f"# die {(die_right - die_left) / scale:.3f} x {(die_top - die_bottom) / scale:.3f} um; positions are pin centres in um",
        "# edge index pin direction layer x y",
    ]
    for edge, entries in edges.items():
        for index, (x, y, name, direction, layer) in enumerate(entries):
            lines.append(f"{edge} {index} {name} {direction} {layer} {x:.3f} {y:.3f}")

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"pin order: {len(edges['south'])} south and {len(edges['north'])} north pins in {arguments.output}, in the specified order")


if __name__ == "__main__":
    main()
