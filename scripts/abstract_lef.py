#!/usr/bin/env python3
"""Hand-off abstract with open supply straps"""

import argparse
import re
import sys


def nanometres(word):
    return round(float(word) * 1000)


def layer_spacing(tech_lefs, layer):
    """Widest spacing that the technology gives a layer, in nm"""
    for path in tech_lefs:
        text = open(path).read()
        block = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}\s*$", text, re.M | re.S)
        if not block or not re.search(r"^\s*TYPE ROUTING\s*;", block.group(1), re.M):
            continue
        values = []
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", block.group(1), re.S)
        if table:
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1)):
                values += [float(word) for word in row.split()[1:]]
        values += [float(word) for word in re.findall(r"^\s*SPACING\s+([\d.]+)", block.group(1), re.M)]
        if values:
            return round(max(values) * 1000)
    raise ValueError(f"no routing layer {layer} with a spacing in {', '.join(tech_lefs)}")


def subtract(rect, cut):
    """Parts of a rectangle outside another"""
    x1, y1, x2, y2 = rect
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [rect]
    parts = []
    if cx1 > x1:
        parts.append((x1, y1, cx1, y2))
    if cx2 < x2:
        parts.append((cx2, y1, x2, y2))
    middle_x1, middle_x2 = max(x1, cx1), min(x2, cx2)
    if cy1 > y1:
        parts.append((middle_x1, y1, middle_x2, cy1))
    if cy2 < y2:
        parts.append((middle_x1, cy2, middle_x2, y2))
    return parts


def text_of(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as the layout wrote it")
    parser.add_argument("--lefs", required=True, help="list of the layout's LEF files, technology first")
    parser.add_argument("--out", required=True, help="abstract to write")
    args = parser.parse_args()

    try:
        lines = open(args.lef).read().splitlines()
        tech_lefs = [line.strip() for line in open(args.lefs) if line.strip()]
    except OSError as error:
        print(f"abstract: FAIL {error}")
        return 1

    # Read the outline, the supply pins' shapes and where the obstruction starts
    size = None
    supply = []
    pin_use = None
    layer = None
    section = None
    obs_start = obs_end = None
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (nanometres(words[1]), nanometres(words[3]))
        elif words[0] == "PIN":
            section, pin_use = "pin", "SIGNAL"
        elif words[0] == "USE" and section == "pin":
            pin_use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section == "pin" and pin_use in ("POWER", "GROUND"):
            supply.append((layer, tuple(nanometres(word) for word in words[-4:])))
        elif words[0] == "OBS":
            section, obs_start = "obs", index
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section, obs_end = None, index
    if size is None or obs_start is None or obs_end is None or not supply:
        print(f"abstract: FAIL {args.lef} lacks a size, an obstruction or supply pins")
        return 1

    # Group the obstruction's rectangles by layer, in their order
    obstructions = {}
    order = []
    for line in lines[obs_start + 1:obs_end]:
        words = line.replace(";", " ").split()
        if words and words[0] == "LAYER":
            layer = words[1]
            if layer not in obstructions:
                obstructions[layer] = []
                order.append(layer)
        elif words and words[0] == "RECT":
            obstructions[layer].append(tuple(nanometres(word) for word in words[-4:]))

    # Open each supply strap from edge to edge along its length, with the
    # layer's widest spacing on both sides, so that the chip's grid can run
    # onto it on the same layer or drop onto it from above
    width, height = size
    for supply_layer in sorted({layer for layer, _ in supply}):
        try:
            spacing = layer_spacing(tech_lefs, supply_layer)
        except (OSError, ValueError) as error:
            print(f"abstract: FAIL {error}")
            return 1
        openings = []
        for layer, (x1, y1, x2, y2) in supply:
            if layer != supply_layer:
                continue
            if y2 - y1 >= x2 - x1:
                openings.append((max(0, x1 - spacing), 0, min(width, x2 + spacing), height))
            else:
                openings.append((0, max(0, y1 - spacing), width, min(height, y2 + spacing)))
        pieces = obstructions.get(supply_layer, [])
        for opening in openings:
            pieces = [part for piece in pieces for part in subtract(piece, opening)]
        obstructions[supply_layer] = sorted(pieces, key=lambda rect: (rect[0], rect[1]))
        print(f"abstract: {supply_layer} obstruction opened along {len(openings)} supply pins with "
              f"{text_of(spacing)} um on each side, {len(pieces)} rectangles left")

    body = []
    for layer in order:
        body.append(f"    LAYER {layer} ;")
        body += [f"     RECT  {' '.join(text_of(value) for value in rect)} ;" for rect in obstructions[layer]]
    with open(args.out, "w") as out:
        out.write("\n".join(lines[:obs_start + 1] + body + lines[obs_end:]) + "\n")
    print(f"abstract: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
