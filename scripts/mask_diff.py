#!/usr/bin/env python3
"""Layers that differ between two GDS files of one block"""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def log(message):
    print(f"mask_diff: {message}", flush=True)


def layer_names(tech):
    """Layer names by GDS layer and datatype, from the technology's layer map"""
    text = open(tech).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError(f"{tech} has no layer map")
    return names


def shape_keys(cell, layer_index):
    keys = Counter()
    for shape in cell.shapes(layer_index).each():
        if shape.is_text():
            keys[f"text {shape.text}"] += 1
        else:
            keys[str(shape.polygon)] += 1
    return keys


def describe(layout):
    """Own shapes of every cell by layer, and the top's instances"""
    cells = {}
    for cell in layout.each_cell():
        per_layer = {}
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            keys = shape_keys(cell, layer_index)
            if keys:
                per_layer[(info.layer, info.datatype)] = keys
        cells[cell.name] = per_layer
    return cells


def cell_layers(layout, name, memo):
    """Layers that a cell and its children draw on"""
    if name in memo:
        return memo[name]
    cell = layout.cell(name)
    layers = set()
    for layer_index in layout.layer_indexes():
        if not cell.shapes(layer_index).is_empty():
            info = layout.get_info(layer_index)
            layers.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        layers |= cell_layers(layout, layout.cell(child).name, memo)
    memo[name] = layers
    return layers


def instances(layout, top):
    keys = Counter()
    for instance in top.each_inst():
        keys[(instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb)] += 1
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the start layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", help="comma-separated layers that must differ, and no others")
    parser.add_argument("--output", help="write the table of layers here")
    args = parser.parse_args()

    names = layer_names(args.tech)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            raise ValueError(f"{path} has no cell {args.top}")
        layouts.append(layout)
        log(f"read {path}: {layout.cells()} cells")
    before, after = layouts

    # Shapes drawn in the cells themselves, top included
    changed = Counter()
    cells_before, cells_after = describe(before), describe(after)
    for name in sorted(set(cells_before) | set(cells_after)):
        own_before, own_after = cells_before.get(name, {}), cells_after.get(name, {})
        for layer in set(own_before) | set(own_after):
            difference = (own_before.get(layer, Counter()) - own_after.get(layer, Counter())) + \
                (own_after.get(layer, Counter()) - own_before.get(layer, Counter()))
            if difference:
                changed[layer] += sum(difference.values())
                if name != args.top:
                    log(f"cell {name} differs on {names.get(layer, layer)}")

    # Instances in the top, such as cells and vias, by the layers they draw
    placed_before = instances(before, before.cell(args.top))
    placed_after = instances(after, after.cell(args.top))
    memo_before, memo_after = {}, {}
    moved = Counter()
    for key, count in ((placed_before - placed_after) + (placed_after - placed_before)).items():
        name = key[0]
        layers = cell_layers(before, name, memo_before) if before.cell(name) else set()
        layers |= cell_layers(after, name, memo_after) if after.cell(name) else set()
        for layer in layers:
            changed[layer] += count
        moved[name] += count
    for name, count in sorted(moved.items()):
        log(f"{count} placements of {name} differ")

    # One row a layer of the map, masks first
    rows = []
    for layer in sorted(set(names) | set(changed)):
        name = names.get(layer, f"{layer[0]}/{layer[1]}")
        rows.append((name, f"{layer[0]}/{layer[1]}", changed.get(layer, 0)))
    differing = [name for name, _, count in rows if count]
    lines = [f"Layers of {args.after} against {args.before}", "",
             f"{'Layer':12} {'GDS':8} {'Shapes that differ':>18}"]
    lines += [f"{name:12} {number:8} {count:18d}" for name, number, count in rows]
    lines += ["", f"Differing layers: {', '.join(differing) if differing else 'none'}"]
    print("\n".join(lines))
    if args.output:
        with open(args.output, "w") as chan:
            chan.write("\n".join(lines) + "\n")

    if args.expect is not None:
        expected = {name for name in args.expect.split(",") if name}
        unexpected = sorted(set(differing) - expected)
        unchanged = sorted(expected - set(differing))
        if unexpected or unchanged:
            log(f"FAIL layers differ beyond the plan: {unexpected}; planned but unchanged: {unchanged}")
            sys.exit(1)
        log(f"PASS the layers that differ are the planned {', '.join(sorted(expected))}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, RuntimeError) as error:
        log(f"FAIL could not compare: {error}")
        sys.exit(1)
