#!/usr/bin/env python3
"""Abstract against the routed DEF"""

import argparse
import re
import sys
from collections import Counter, defaultdict

failures = []

COVERED_LAYERS = [f"M{index}" for index in range(1, 9)]
SUPPLY_LAYER = "M9"


def report(name, ok, detail):
    print(f"check_lef: {'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_lef(path):
    """Size, pins and obstructions of the one macro, in um"""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": defaultdict(list)}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro["name"]:
                raise ValueError(f"{path} line {number}: a second macro {words[1]}")
            macro["name"] = words[1]
        elif keyword == "SIZE" and macro["name"]:
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            rect = tuple(float(word) for word in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            elif section == "obs":
                macro["obstructions"][layer].append(rect)
            else:
                raise ValueError(f"{path} line {number}: a shape outside a pin or obstruction")
        elif keyword == "END" and len(words) > 1 and section == "pin" and pin is not None \
                and words[1] in macro["pins"]:
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
    if not macro["name"] or not macro["size"]:
        raise ValueError(f"{path} holds no macro with a size")
    return macro


def read_def(path):
    """Die, pins and the supply nets' special wires, in um"""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    specials = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and die and pins_section and specials and nets):
        raise ValueError(f"{path} lacks units, die area, pins, special nets or nets")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "pins": {}, "stripes": defaultdict(list)}

    # Signal wires and vias on the supply layer
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    supply_vias = {name for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", vias.group(1) if vias else "", re.M | re.S)
                   if re.search(rf"\b{SUPPLY_LAYER}\b", body)}
    design["signal_on_supply_layer"] = len(re.findall(rf"(?:ROUTED|FIXED|COVER|NEW) {SUPPLY_LAYER}\b", nets.group(1)))
    design["signal_on_supply_layer"] += sum(len(re.findall(rf"\) {re.escape(name)}\b", nets.group(1)))
                                            for name in supply_vias)

    for entry in pins_section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and place and shapes):
            raise ValueError(f"{path}: pin {name.group(1)} lacks a direction, place or shape")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            raise ValueError(f"{path}: pin {name.group(1)} is turned {orient}, which this check does not read")
        design["pins"][name.group(1)] = {
            "direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
            "shapes": [(layer, ((x + int(x1)) / scale, (y + int(y1)) / scale,
                                (x + int(x2)) / scale, (y + int(y2)) / scale))
                       for layer, x1, y1, x2, y2 in shapes],
        }

    # Straight stripes of each supply net on the supply layer
    for net in re.split(r"^\s*-\s+", specials.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", net):
            if layer != SUPPLY_LAYER:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            if x1 == x2:
                rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            design["stripes"][name].append(tuple(value / scale for value in rect))
    return design


def side(rect, width, height):
    x1, y1, x2, y2 = rect
    edges = [name for name, touches in (("west", x1 <= 0), ("east", x2 >= width),
                                         ("south", y1 <= 0), ("north", y2 >= height)) if touches]
    return edges[0] if len(edges) == 1 else "inside" if not edges else "+".join(edges)


def same(first, second):
    return all(abs(a - b) < 0.0015 for a, b in zip(first, second))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def layer_spacing(paths, layer):
    """Largest spacing of a routing layer in the technology LEF, in um"""
    for path in paths:
        layer_block = None
        values = []
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) == 2 and layer_block is None:
                layer_block = words[1] == layer
            elif words[:1] == ["END"] and layer_block is not None and len(words) == 2:
                if layer_block:
                    break
                layer_block = None
            elif layer_block and words[:1] in (["SPACING"], ["WIDTH"]) and len(words) > 1:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"[\d.]+", word)]
                values += numbers[1:] if words[0] == "WIDTH" else numbers[:1]
        if layer_block and values:
            return max(values)
    raise ValueError(f"no spacing for {layer} in {', '.join(paths)}")


def covered(rects, box):
    """Whether the rectangles cover the box, by the rectangles' own grid"""
    xs = sorted({box[0], box[2]} | {value for rect in rects for value in (rect[0], rect[2])
                                    if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for rect in rects for value in (rect[1], rect[3])
                                    if box[1] < value < box[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="list of the layout's LEF files, with the technology")
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef)
        design = read_def(args.def_file)
        spacing = layer_spacing([line.strip() for line in open(args.lefs) if line.strip()], SUPPLY_LAYER)
    except (OSError, ValueError, IndexError) as error:
        report("read", False, str(error))
        return 1
    print(f"check_lef: {args.lef} against {args.def_file}")

    # Outline
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report("outline", macro["name"] == "ire" and (x0, y0) == (0, 0) and same(macro["size"], (width, height)),
           f"macro {macro['name']} of {macro['size'][0]} by {macro['size'][1]} um, die {width} by {height} um")

    # Signal pins in name, direction, side, layer and place
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    def_signals = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    missing = sorted(set(def_signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(def_signals))
    report("signal pin names", not missing and not extra,
           f"{len(lef_signals)} in the abstract, {len(def_signals)} in the DEF"
           + (f"; missing {', '.join(missing[:5])}" if missing else "")
           + (f"; extra {', '.join(extra[:5])}" if extra else ""))
    differing = []
    counts = Counter()
    for name in sorted(set(lef_signals) & set(def_signals)):
        lef_pin, def_pin = lef_signals[name], def_signals[name]
        if lef_pin["direction"] != def_pin["direction"]:
            differing.append(f"{name} is {lef_pin['direction']} against {def_pin['direction']}")
            continue
        if len(lef_pin["shapes"]) != len(def_pin["shapes"]):
            differing.append(f"{name} has {len(lef_pin['shapes'])} shapes against {len(def_pin['shapes'])}")
            continue
        for (lef_layer, lef_rect), (def_layer, def_rect) in zip(sorted(lef_pin["shapes"]), sorted(def_pin["shapes"])):
            lef_side, def_side = side(lef_rect, width, height), side(def_rect, width, height)
            if lef_layer != def_layer or lef_side != def_side or not same(lef_rect, def_rect):
                differing.append(f"{name} {lef_layer} {lef_side} {lef_rect} against "
                                 f"{def_layer} {def_side} {def_rect}")
            else:
                counts[(def_side, def_layer)] += 1
    report("signal pin shapes", not differing and bool(counts),
           f"{sum(counts.values())} shapes alike in layer, side and place"
           + (f"; {len(differing)} differ: " + "; ".join(differing[:3]) if differing else ""))
    for edge in ("north", "south", "west", "east", "inside"):
        layers = {layer: count for (where, layer), count in sorted(counts.items()) if where == edge}
        if layers:
            print(f"check_lef: {edge:5} " + ", ".join(f"{layer} {count}" for layer, count in layers.items())
                  + f", {sum(layers.values())} in all")

    # Obstruction of the layers under the supply layer over the whole outline
    box = (0.0, 0.0, width, height)
    open_layers = [layer for layer in COVERED_LAYERS if not covered(macro["obstructions"].get(layer, []), box)]
    report("obstructions", not open_layers,
           f"{COVERED_LAYERS[0]} to {COVERED_LAYERS[-1]} obstructed over the outline"
           if not open_layers else f"{', '.join(open_layers)} not obstructed over the whole outline")
    others = sorted(layer for layer in macro["obstructions"] if layer not in COVERED_LAYERS + [SUPPLY_LAYER])
    print(f"check_lef: note: also obstructed: {', '.join(others) or 'nothing'}")

    # Supply pins: the supply layer's straps of each supply net, and nothing else
    for use in ("POWER", "GROUND"):
        names = [name for name, pin in macro["pins"].items() if pin["use"] == use]
        def_names = [name for name, pin in design["pins"].items() if pin["use"] == use]
        if len(names) != 1 or names != def_names:
            report(f"{use.lower()} pin", False, f"{names or 'none'} in the abstract, {def_names or 'none'} in the DEF")
            continue
        name = names[0]
        shapes = macro["pins"][name]["shapes"]
        stripes = design["stripes"].get(name, [])
        def_shapes = [rect for layer, rect in design["pins"][name]["shapes"] if layer == SUPPLY_LAYER]
        wrong_layer = [layer for layer, _ in shapes if layer != SUPPLY_LAYER]
        unmatched = [rect for _, rect in shapes
                     if not any(same(rect, stripe) for stripe in stripes)
                     or not any(same(rect, other) for other in def_shapes)]
        report(f"{use.lower()} pin", bool(shapes) and not wrong_layer and not unmatched
               and len(shapes) == len(stripes) == len(def_shapes),
               f"{name} has {len(shapes)} shapes, {len(stripes)} {SUPPLY_LAYER} straps in the DEF"
               + (f"; on {', '.join(sorted(set(wrong_layer)))}" if wrong_layer else "")
               + (f"; {len(unmatched)} match no strap" if unmatched else ""))

        # Each supply pin free of the obstruction on its own layer, and on the
        # supply layer by that layer's spacing
        pins_covered = [shape for layer, shape in shapes
                        if any(overlaps(rect, shape) for rect in macro["obstructions"].get(layer, []))]
        pins_near = [shape for layer, shape in shapes if layer == SUPPLY_LAYER and shape not in pins_covered
                     and any(overlaps(rect, grown(shape, spacing - 0.0005))
                             for rect in macro["obstructions"].get(layer, []))]
        report(f"{use.lower()} pin clearance", bool(shapes) and not pins_covered and not pins_near,
               f"{len(pins_covered)} of the {len(shapes)} {name} pins covered by the {SUPPLY_LAYER} obstruction, "
               f"{len(pins_near)} more within its spacing of {spacing:g} um")

    # The supply layer open only along the supply pins, edge to edge
    openings = []
    for name, pin in macro["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if layer == SUPPLY_LAYER and y2 - y1 >= x2 - x1:
                openings.append((x1 - spacing, 0.0, x2 + spacing, height))
            elif layer == SUPPLY_LAYER:
                openings.append((0.0, y1 - spacing, width, y2 + spacing))
    closed = covered(macro["obstructions"].get(SUPPLY_LAYER, []) + openings, box)
    report("supply layer obstruction", closed,
           f"{SUPPLY_LAYER} obstructed over the outline but along {len(openings)} supply pins" if closed
           else f"{SUPPLY_LAYER} open away from the {len(openings)} supply pins")
    report("supply layer contents", design["signal_on_supply_layer"] == 0,
           f"{design['signal_on_supply_layer']} signal wires or vias on {SUPPLY_LAYER} in the DEF")

    if failures:
        print(f"check_lef: FAIL: {', '.join(failures)}")
        return 1
    print("check_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
