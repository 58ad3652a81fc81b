#!/usr/bin/env python3
"""Check of the top's abstract against its routed DEF and pin order."""

import argparse
import re
import sys

SIGNAL_LAYER = "Metal2"
SUPPLY_LAYER = "TopMetal2"
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOLERANCE = 0.0015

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

failures = []


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def cannot_run(reason):
    print(f"FAIL lef: cannot run, {reason}")
    sys.exit(1)


def same(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def read_lef(path, macro_name):
    with open(path) as file:
        text = file.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S)
    if not macro or macro.group(1) != macro_name:
        cannot_run(f"{path} has no MACRO {macro_name}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (-?[0-9.]+) (-?[0-9.]+) ;", body, re.M)
    if not size:
        cannot_run(f"{path} gives no SIZE")

    # Pins: direction, use and shapes by layer
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1[ \t]*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, tuple(float(value) for value in line.split()[1:5])))
            elif line.startswith(("POLYGON", "PATH", "VIA")):
                cannot_run(f"pin {pin.group(1)} has a shape other than RECT: {line}")
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        pins[pin.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }

    # Obstructions by layer
    obstructions = {}
    section = re.search(r"^  OBS\n(.*?)^  END\b", body, re.M | re.S)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in line.split()[1:5]))
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": obstructions,
    }


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    nets_section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not design or not units or not die or not pins_section or not nets_section:
        cannot_run(f"{path} has no DESIGN, UNITS, DIEAREA, PINS or SPECIALNETS section")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    # Core: the rows' extent
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        cannot_run(f"{path} has no rows")
    row_height = None
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    row_ys = sorted({int(row[1]) for row in rows})
    if len(row_ys) > 1:
        row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y, count_x, step_x = int(x), int(y), int(count_x), int(step_x)
        core[0] = min(core[0], x / scale)
        core[1] = min(core[1], y / scale)
        core[2] = max(core[2], (x + count_x * step_x) / scale)
        core[3] = max(core[3], (y + (row_height or 0)) / scale)

    # Pins, each with its shapes placed
    pins = {}
    for entry in re.findall(r"^\s*- (.*?);\s*$", pins_section.group(1), re.M | re.S):
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            cannot_run(f"DEF pin {name} is not placed")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            corners = [ORIENTATIONS[orientation](int(x1), int(y1)), ORIENTATIONS[orientation](int(x2), int(y2))]
            shapes.append((layer, (
                (origin_x + min(corner[0] for corner in corners)) / scale,
                (origin_y + min(corner[1] for corner in corners)) / scale,
                (origin_x + max(corner[0] for corner in corners)) / scale,
                (origin_y + max(corner[1] for corner in corners)) / scale,
            )))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }

    # Straight special wires of each supply net on the supply layer, as rectangles
    straps = {}
    for net in re.finditer(r"^\s*- (\S+) (.*?);\s*$", nets_section.group(1), re.M | re.S):
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", net.group(2)):
            if layer != SUPPLY_LAYER:
                continue
            half = int(width) / 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            elif x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                cannot_run(f"a diagonal {layer} wire of {net.group(1)}")
            straps.setdefault(net.group(1), []).append(tuple(value / scale for value in box))
    return {"design": design.group(1), "die": die_box, "core": core, "pins": pins, "straps": straps}


def read_pin_order(path):
    order = {"south": [], "north": []}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7 or fields[0] not in order:
                cannot_run(f"unread line in {path}: {line.strip()}")
            order[fields[0]].append(fields[2])
    return order


# Area of a union of rectangles inside a box, by compressed coordinates
def covered_area(rectangles, box):
    clipped = []
    for x1, y1, x2, y2 in rectangles:
        x1, y1, x2, y2 = max(x1, box[0]), max(y1, box[1]), min(x2, box[2]), min(y2, box[3])
        if x1 < x2 and y1 < y2:
            clipped.append((x1, y1, x2, y2))
    xs = sorted({value for rectangle in clipped for value in (rectangle[0], rectangle[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in clipped if x1 <= left and x2 >= right)
        top = None
        height = 0.0
        for y1, y2 in spans:
            if top is None or y1 > top:
                height += y2 - y1
                top = y2
            elif y2 > top:
                height += y2 - top
                top = y2
        area += (right - left) * height
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file)
    abstract = read_lef(arguments.lef, layout["design"])
    order = read_pin_order(arguments.pin_order)
    die_left, die_bottom, die_right, die_top = layout["die"]
    width, height = die_right - die_left, die_top - die_bottom

    # LEF coordinates count from the die's lower left corner
    def shift(box):
        return (box[0] - die_left, box[1] - die_bottom, box[2] - die_left, box[3] - die_bottom)

    # Outline
    verdict("outline", same(abstract["size"], (width, height)) and same(abstract["origin"], (0.0, 0.0)),
            f"SIZE {abstract['size'][0]} BY {abstract['size'][1]} um, die {width:.3f} x {height:.3f} um")

    # Signal pins: the same set, direction, layer and shape as in the DEF, on the south or north edge
    signal_lef = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    signal_def = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(signal_def) - set(signal_lef))
    extra = sorted(set(signal_lef) - set(signal_def))
    verdict("signal pins", not missing and not extra,
            f"{len(signal_lef)} in the LEF, {len(signal_def)} in the DEF, missing {missing[:3]}, extra {extra[:3]}")

    misplaced = []
    edge_of = {}
    for name in sorted(set(signal_lef) & set(signal_def)):
        lef_pin, def_pin = signal_lef[name], signal_def[name]
        shapes = lef_pin["shapes"]
        expected = [(layer, shift(box)) for layer, box in def_pin["shapes"]]
        if (lef_pin["direction"] != def_pin["direction"] or len(shapes) != 1 or len(expected) != 1
                or shapes[0][0] != SIGNAL_LAYER or expected[0][0] != SIGNAL_LAYER or not same(shapes[0][1], expected[0][1])):
            misplaced.append(f"{name} {lef_pin['direction']} {shapes} against {def_pin['direction']} {expected}")
            continue
        x1, y1, x2, y2 = shapes[0][1]
        if abs(y1) <= TOLERANCE:
            edge_of[name] = ("south", (x1 + x2) / 2)
        elif abs(y2 - height) <= TOLERANCE:
            edge_of[name] = ("north", (x1 + x2) / 2)
        else:
            misplaced.append(f"{name} at y {y1} to {y2} um is on neither the south nor the north edge")
    verdict("pin shapes", not misplaced,
            f"every signal pin one {SIGNAL_LAYER} rectangle at its DEF place on the south or north edge"
            if not misplaced else f"{len(misplaced)} differ, the first: {misplaced[0]}")

    # Order along each edge, as the pin order file gives it
    for edge in ("south", "north"):
        found = [name for name, _ in sorted(((name, x) for name, (side, x) in edge_of.items() if side == edge),
                                            key=lambda item: item[1])]
        difference = next((index for index, (a, b) in enumerate(zip(found, order[edge])) if a != b), None)
        ok = found == order[edge]
        detail = f"{len(found)} pins from the west as in {arguments.pin_order}"
        if not ok:
            if difference is not None:
                detail = f"{edge} {difference}: the LEF has {found[difference]}, the pin order {order[edge][difference]}"
            else:
                detail = f"{len(found)} pins in the LEF, {len(order[edge])} in {arguments.pin_order}"
        verdict(f"{edge} order", ok, detail)

    # Supply pins: every shape on a strap of its net or on the DEF's own pin shape, every strap there
    supply = {name: pin for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for net in ("VDD", "VSS"):
        if net not in supply:
            verdict(f"supply {net}", False, "no such pin in the LEF")
            continue
        straps = [shift(box) for box in layout["straps"].get(net, [])]
        pin_shapes = [shift(box) for layer, box in layout["pins"].get(net, {"shapes": []})["shapes"] if layer == SUPPLY_LAYER]
        shapes = supply[net]["shapes"]
        wrong_layer = [box for layer, box in shapes if layer != SUPPLY_LAYER]
        unknown = [box for layer, box in shapes
                   if layer == SUPPLY_LAYER and not any(same(box, other) for other in straps + pin_shapes)]
        uncovered = [box for box in straps if not any(same(box, other) for layer, other in shapes)]
        full_width = [box for box in straps if box[0] <= TOLERANCE and box[2] >= width - TOLERANCE]
        verdict(f"supply {net}", bool(straps) and not wrong_layer and not unknown and not uncovered,
                f"{len(shapes)} shapes, {len(straps)} {SUPPLY_LAYER} straps in the DEF ({len(full_width)} across the die), "
                f"{len(wrong_layer)} on another layer, {len(unknown)} on no strap, {len(uncovered)} straps not in the LEF")

    # Obstructions over the core on every layer the block uses
    core = [value - offset for value, offset in zip(layout["core"], (die_left, die_bottom, die_left, die_bottom))]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    for layer in BLOCKED_LAYERS:
        area = covered_area(abstract["obstructions"].get(layer, []), core)
        verdict(f"obstruction {layer}", area >= core_area * (1 - 1e-9),
                f"{100 * area / core_area:.2f}% of the core ({core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um) covered")

    if failures:
        print(f"lef: {len(failures)} failures")
        sys.exit(1)
    with open(arguments.output, "w") as file:
        file.write(f"# Check of {arguments.lef} against {arguments.def_file} and {arguments.pin_order}, "
                   "written by scripts/check_handoff_lef.py\n")
        file.write("every check passed\n")
    print("lef: every check passed")


if __name__ == "__main__":
    main()
