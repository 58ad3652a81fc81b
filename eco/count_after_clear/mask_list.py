#!/usr/bin/env python3
"""Mask list of a metal-only change: two layouts compared layer by layer, every cell on its own
shapes with the vias that it places, and on its placements of other cells, with each differing GDS
layer named by the kit's map."""

import argparse
import sys

import klayout.db as db


def layer_names(map_file):
    """First name that the kit's LEF/DEF map gives each GDS layer number."""
    names = {}
    with open(map_file) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#") and fields[0] != "NAME":
                names.setdefault(int(fields[2]), fields[0])
    return names


WIRING = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def via_cells(layout):
    """Cells that the DEF reader makes of vias: no instances, shapes on wiring layers only."""
    found = set()
    for cell in layout.each_cell():
        if cell.child_instances() > 0:
            continue
        layers = {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        if layers and layers <= WIRING:
            found.add(cell.cell_index())
    return found


def placements(cell, layout, vias):
    found = []
    for instance in cell.each_inst():
        if instance.cell_index not in vias:
            found.append((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size()))
    return sorted(found)


def wiring(layout, cell, index, vias):
    """A cell's own shapes on one layer with those of the vias that it places."""
    region = db.Region(cell.shapes(index))
    placed = [instance.cell_index for instance in cell.each_inst() if instance.cell_index in vias]
    if placed:
        iterator = db.RecursiveShapeIterator(layout, cell, index)
        iterator.max_depth = 1
        iterator.unselect_all_cells()
        iterator.select_cells(list(set(placed)))
        iterator.shape_flags = db.Shapes.SAll
        nested = db.Region(iterator)
        region += nested - db.Region(cell.shapes(index))
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--allowed", nargs="+", required=True, help="layer names that may differ")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.map)
    before = db.Layout()
    before.read(arguments.before)
    after = db.Layout()
    after.read(arguments.after)

    failures = []
    before_cells = {cell.name: cell for cell in before.each_cell()}
    after_cells = {cell.name: cell for cell in after.each_cell()}
    for name in sorted(set(before_cells) ^ set(after_cells)):
        failures.append(f"cell {name} is in one layout only")

    layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    differing = {}
    vias = {id(before): via_cells(before), id(after): via_cells(after)}
    for name in sorted(set(before_cells) & set(after_cells)):
        if placements(before_cells[name], before, vias[id(before)]) != placements(after_cells[name], after, vias[id(after)]):
            failures.append(f"cell {name} places other cells than vias differently")
        for layer, datatype in layers:
            regions = []
            for layout, cell in ((before, before_cells[name]), (after, after_cells[name])):
                index = layout.find_layer(layer, datatype)
                regions.append(wiring(layout, cell, index, vias[id(layout)]) if index is not None else db.Region())
            difference = regions[0] ^ regions[1]
            if not difference.is_empty():
                key = (layer, datatype)
                area = difference.area() * after.dbu * after.dbu
                cells, total = differing.get(key, (set(), 0.0))
                cells.add(name)
                differing[key] = (cells, total + area)

    lines = ["# layers that differ between the two layouts; written by eco/count_after_clear/mask_list.py",
             f"# before {arguments.before}", f"# after {arguments.after}", "layer\tgds\tcells\tdiffering_area_um2"]
    masks = set()
    for (layer, datatype), (cells, area) in sorted(differing.items()):
        name = names.get(layer, f"layer {layer}")
        masks.add(name)
        lines.append(f"{name}\t{layer}/{datatype}\t{' '.join(sorted(cells))}\t{area:.3f}")
        if name not in arguments.allowed:
            failures.append(f"{name} ({layer}/{datatype}) differs in {' '.join(sorted(cells))}")
    lines.append(f"# masks: {' '.join(name for name in arguments.allowed if name in masks)}")
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[3:]))
    if failures:
        for failure in failures:
            print(f"FAIL mask list: {failure}")
        sys.exit(1)
    print(f"PASS mask list: {len(masks)} masks differ, all among {' '.join(arguments.allowed)}")


if __name__ == "__main__":
    main()
