"""Compare two GDS files as layout"""

import argparse
import struct
import sys
from collections import Counter

import klayout.db as db
import numpy as np

DATE_RECORDS = (0x01, 0x05)
ENDLIB = 0x04
SHAPE_KINDS = ("polygon", "box", "path", "text", "edge", "edge_pair")
FIRST = 5


class CompareError(Exception):
    pass


def log(message):
    print(f"gds-compare: {message}", flush=True)


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if not tops or all(top.bbox().empty() for top in tops):
        raise CompareError(f"{path} holds no layout")
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell() for index in layout.layer_indexes())
    instances = sum(cell.child_instances() for cell in layout.each_cell())
    log(f"read {path}: top {' '.join(top.name for top in tops)}, {layout.cells()} cells, "
        f"{instances} instances, {shapes} shapes, {layout.layers()} layers")
    return layout


def date_fields(data):
    """Offsets of the 24 date bytes of every BGNLIB and BGNSTR record"""
    offsets = []
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if kind in DATE_RECORDS:
            if length != 28:
                raise CompareError(f"record {kind} of {length} bytes at byte {offset}")
            offsets.append(offset + 4)
        if kind == ENDLIB:
            return offsets
        if length < 4:
            raise CompareError(f"record of {length} bytes at byte {offset}")
        offset += length
    raise CompareError("no ENDLIB record")


def compare_bytes(reference, candidate):
    with open(reference, "rb") as handle:
        before = handle.read()
    with open(candidate, "rb") as handle:
        after = handle.read()
    if len(before) != len(after):
        # Dates have a fixed size, so masking them can't make these equal
        return f"bytes differ (sizes {len(before)} and {len(after)}), differ with dates masked"
    differing = np.flatnonzero(np.frombuffer(before, np.uint8) != np.frombuffer(after, np.uint8))
    if differing.size == 0:
        return "bytes equal"
    masked = np.zeros(len(before), bool)
    for offset in date_fields(before):
        masked[offset:offset + 24] = True
    outcome = "equal" if masked[differing].all() else "differ"
    return f"bytes differ in {differing.size}, {outcome} with BGNLIB/BGNSTR dates masked"


def compare_layouts(reference, candidate):
    """Shapes by cell and layer, instances by cell and master, and the rest"""
    shapes, instances, others = Counter(), Counter(), []
    where = {"cell": "", "layer": ""}
    diff = db.LayoutDiff()

    # Name each difference by the cell and layer being compared
    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        where["layer"] = (info.layer, info.datatype)

    def shape(side):
        return lambda *_: shapes.update([(where["layer"], where["cell"], side)])

    def instance(side, layout):
        return lambda placed, _: instances.update([(where["cell"], layout.cell(placed.cell_index).name, side)])

    def one(text):
        return lambda item: others.append(f"{text} {item.name if isinstance(item, db.Cell) else item}")

    def two(text):
        return lambda item_a, item_b: others.append(f"{text}: {item_a} and {item_b}")

    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for kind in SHAPE_KINDS:
        getattr(diff, f"on_{kind}_in_a_only")(shape("-"))
        getattr(diff, f"on_{kind}_in_b_only")(shape("+"))
    diff.on_instance_in_a_only(instance("-", reference))
    diff.on_instance_in_b_only(instance("+", candidate))
    diff.on_cell_in_a_only(one("cell only in reference"))
    diff.on_cell_in_b_only(one("cell only in candidate"))
    diff.on_layer_in_a_only(one("layer only in reference"))
    diff.on_layer_in_b_only(one("layer only in candidate"))
    diff.on_dbu_differs(two("database units differ"))
    diff.on_cell_name_differs(two("cell names differ"))
    diff.on_layer_name_differs(two("layer names differ"))

    # Verbose reports every shape and instance, texts with their strings,
    # orientation and font, and properties. Nothing is left out or merged.
    equal = diff.compare(reference, candidate, db.LayoutDiff.Verbose)
    found = bool(shapes or instances or others)
    if equal == found:
        raise CompareError(f"layout diff said {'equal' if equal else 'different'} but found {'some' if found else 'none'}")
    return shapes, instances, others


def describe(shapes, instances, others):
    """Log every difference and sum them up, first differing layers first"""
    for text in others:
        log(text)
    layers = {}
    for (layer, cell, side), count in sorted(shapes.items()):
        log(f"{cell} {layer[0]}/{layer[1]}: {count} shapes in {'reference' if side == '-' else 'candidate'} only")
        counts = layers.setdefault(f"{cell} {layer[0]}/{layer[1]}", {"-": 0, "+": 0})
        counts[side] += count
    for (cell, master, side), count in sorted(instances.items()):
        log(f"{cell}: {count} instances of {master} in {'reference' if side == '-' else 'candidate'} only")
    parts = [f"{name} -{counts['-']} +{counts['+']}" for name, counts in layers.items()][:FIRST]
    if len(layers) > FIRST:
        parts.append(f"{len(layers) - FIRST} more cell layers")
    if instances:
        parts.append(f"{sum(instances.values())} instances")
    if others:
        parts.append(f"{len(others)} other differences")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="GDS of the earlier build")
    parser.add_argument("candidate", help="GDS of the build to judge")
    parser.add_argument("--name", default="gds", help="label of the verdict line")
    args = parser.parse_args()

    try:
        reference = read_layout(args.reference)
        candidate = read_layout(args.candidate)
        shapes, instances, others = compare_layouts(reference, candidate)
        raw = compare_bytes(args.reference, args.candidate)
    except (CompareError, OSError, RuntimeError) as error:
        log(f"ERROR {args.name} {error}")
        sys.exit(2)

    log(raw)
    if shapes or instances or others:
        summary = describe(shapes, instances, others)
        log(f"FAIL {args.name} layout differs (- reference only, + candidate only): {summary}; {raw}; "
            "verdict by layout diff")
        sys.exit(1)
    log(f"PASS {args.name} layout equal; {raw}; verdict by layout diff")


if __name__ == "__main__":
    main()
