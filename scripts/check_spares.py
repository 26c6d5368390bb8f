#!/usr/bin/env python3
"""Spare cells against their plan"""

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import Counter, defaultdict

failures = []

FUNCTIONS = [
    ("TIELO", "tie low"), ("TIEHI", "tie high"), ("INV", "inverter"), ("BUF", "buffer"),
    ("NAND", "nand"), ("NOR", "nor"), ("AND", "and"), ("OR", "or"), ("AOI", "and-or-invert"),
    ("OAI", "or-and-invert"), ("AO22", "multiplexer"), ("AO", "and-or"), ("OA", "or-and"),
    ("XOR", "xor"), ("XNOR", "xnor"), ("SDF", "scan flip-flop"),
]


def report(name, ok, detail):
    print(f"check_spares: {'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def function(master):
    for prefix, label in FUNCTIONS:
        if master.startswith(prefix):
            return label
    return master


def tcl_sets(path, settings):
    """The set commands of a settings file and of the files it sources,
    with braced values over several lines"""
    text = open(path).read()
    settings["text"] = settings.get("text", "") + text
    position = 0
    for match in re.finditer(r"^source (\S+)\s*$", text, re.M):
        tcl_sets(match.group(1), settings)
    while True:
        match = re.compile(r"^set (\w+) ", re.M).search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    break
            value = text[start + 1:index]
            position = index + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            position = end
        settings[match.group(1)] = value
    return settings


def tcl_list(text):
    """A Tcl list of words and braced sublists"""
    items = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", text):
        items.append(match.group(1) if match.group(1) is not None else match.group(2))
    return items


def read_lef_pins(paths):
    pins = defaultdict(dict)
    sizes = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins, sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    cells = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"unread component statement: {statement.strip()[:80]}")
        name = words[1].replace("\\", "")
        status = place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = word
                if word != "UNPLACED":
                    place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        cells[name] = {"master": words[2], "status": status, "place": place}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        head = statement.split("+")[0].split("\n  NEW")[0]
        words = head.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"unread net statement: {statement.strip()[:80]}")
        nets[words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                           for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for match in re.finditer(r"PLACEMENT[^;]*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(1) if section else ""):
        blockages.append(tuple(int(value) / units for value in match.groups()))
    halos = {}
    for match in re.finditer(r"^\s*- (\S+) \S+ \+ FIXED \( \d+ \d+ \) \S+ \+ HALO (\d+) (\d+) (\d+) (\d+)", text, re.M):
        halos[match.group(1).replace("\\", "")] = tuple(int(value) / units for value in match.groups()[1:])
    return units, die, cells, nets, blockages, halos


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--table", help="write the table of the spare cells here once every check passes")
    parser.add_argument("--connections", help="pins and nets of an engineering change made on the spares")
    parser.add_argument("--start", help="DEF of the layout that the change started from")
    args = parser.parse_args()
    plan_pins = read_connections(args.connections) if args.connections else {}
    used = {inst for inst, _ in plan_pins if inst.startswith("spare_")}

    settings = tcl_sets(args.settings, {})
    for key in ("spare_tie", "spare_group", "spare_clusters", "spare_spread", "spare_reach", "accum_pattern",
                "accum_left_banks", "west_strip", "east_strip", "core_margin", "mouth_depth"):
        if key not in settings:
            sys.exit(f"check_spares: FAIL settings: {args.settings} sets no {key}")
    group = tcl_list(settings["spare_group"])
    group_cells = Counter({group[index]: int(group[index + 1]) for index in range(0, len(group), 2)})
    group_cells[settings["spare_tie"]] += 1
    clusters = tcl_list(settings["spare_clusters"])
    regions = {clusters[index]: (clusters[index + 1].split(), int(clusters[index + 2]))
               for index in range(0, len(clusters), 3)}
    spread = int(settings["spare_spread"])
    reach = float(settings["spare_reach"])
    platform = settings["platform"].replace("$::env(FLOW_HOME)", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    lefs = [path.replace("$platform", platform)
            for path in re.findall(r"\$platform/lef/\S+\.lef", settings["text"])]
    if not lefs:
        sys.exit(f"check_spares: FAIL settings: no LEFs in {args.settings}")
    pins, sizes_all = read_lef_pins(lefs)
    sizes = {master: size for master, size in sizes_all.items() if master.startswith("fake")}
    units, die, cells, nets, blockages, halos = read_def(args.def_path)
    print(f"check_spares: {args.def_path}, {len(cells)} components, {len(nets)} nets")

    spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}
    standard_cells = sum(1 for cell in cells.values()
                         if not cell["master"].startswith(("FILLER", "DECAP", "TAPCELL", "fake")))
    print(f"check_spares: {len(spares)} spare cells, {standard_cells - len(spares)} other standard cells "
          f"(fill and taps aside)")

    # Count by group and function
    groups = defaultdict(Counter)
    for name, cell in spares.items():
        match = re.match(r"spare_(\w+?)_(\d+)_(\w+)$", name)
        if not match:
            report("names", False, f"{name} is not named spare_REGION_GROUP_INDEX")
            continue
        groups[(match.group(1), int(match.group(2)))][cell["master"]] += 1
    expected_groups = {(region, index) for region, (_, count) in regions.items() for index in range(count)}
    expected_groups |= {("spread", index) for index in range(spread)}
    missing = sorted(expected_groups - set(groups))
    extra = sorted(set(groups) - expected_groups)
    report("groups", not missing and not extra,
           f"{len(groups)} groups, {len(expected_groups)} planned"
           + (f"; missing {missing[:5]}" if missing else "") + (f"; not planned {extra[:5]}" if extra else ""))
    wrong = [key for key, counts in sorted(groups.items()) if counts != group_cells]
    if wrong:
        region, index = wrong[0]
        found = groups[wrong[0]]
        difference = {master: found[master] - group_cells[master] for master in sorted(set(found) | set(group_cells))
                      if found[master] != group_cells[master]}
    report("group contents", not wrong,
           f"each group holds {sum(group_cells.values())} cells as planned" if not wrong else
           f"{len(wrong)} groups differ from the plan, first spare_{region}_{index}: {dict(difference)}")
    by_function = Counter()
    for cell in spares.values():
        by_function[function(cell["master"])] += 1
    planned = Counter()
    for master, count in group_cells.items():
        planned[function(master)] += count * len(expected_groups)
    report("count by function", by_function == planned,
           ", ".join(f"{label} {by_function[label]}/{planned[label]}" for label in sorted(planned)))

    # Ties, loads and placement
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    untied, loaded, unplaced, bad_clock = [], [], [], []
    if args.connections:
        astray = [f"{inst}/{pin} on {pin_net.get((inst, pin))}, planned {net}"
                  for (inst, pin), net in sorted(plan_pins.items()) if pin_net.get((inst, pin)) != net]
        report("used as planned", not astray,
               f"{len(plan_pins)} pins of {len(used)} spares and the released cells on their planned nets"
               if not astray else f"{len(astray)} pins off their planned nets, first {astray[0]}")
    for name, cell in sorted(spares.items()):
        master = cell["master"]
        if master not in pins:
            report("pins", False, f"{master} of {name} is in none of the LEFs")
            continue
        if cell["status"] != "FIXED":
            unplaced.append(name)
        is_group_tie = name.endswith("_tie")
        for pin, direction in pins[master].items():
            net = pin_net.get((name, pin))
            if (name, pin) in plan_pins:
                continue
            if direction == "INPUT":
                if master.startswith("SDF") and pin == "CLK":
                    if not net or "clk_core" not in net:
                        bad_clock.append(f"{name}/{pin} on {net}")
                    continue
                own_tie = name.rsplit("_", 1)[0] + "_tie"
                drivers = [inst for inst, _ in nets.get(net, []) if inst.endswith("_tie")]
                if not net or drivers != [own_tie] or not cells[own_tie]["master"].startswith("TIELO"):
                    untied.append(f"{name}/{pin} on {net}")
            else:
                others = [connection for connection in nets.get(net, []) if connection != (name, pin)]
                if is_group_tie:
                    prefix = name[:-len("tie")]
                    foreign = [inst for inst, _ in others if not inst.startswith(prefix)]
                    if foreign:
                        loaded.append(f"{name}/{pin} drives {foreign[0]}")
                elif others:
                    loaded.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
    report("inputs tied", not untied, "every input on its own group's TIELOx1, flip-flop clocks aside"
           + (" and planned pins aside" if plan_pins else "")
           if not untied else f"{len(untied)} inputs not on a spare tie cell, first {untied[0]}")
    report("clocks", not bad_clock, "every spare flip-flop on a clk_core net"
           if not bad_clock else f"{len(bad_clock)} flip-flop clocks off clk_core, first {bad_clock[0]}")
    report("outputs open", not loaded, "no spare output drives a cell, and each tie cell only its group"
           if not loaded else f"{len(loaded)} outputs loaded, first {loaded[0]}")
    report("fixed", not unplaced, "every spare cell is FIXED"
           if not unplaced else f"{len(unplaced)} not FIXED, first {unplaced[0]}")

    # Every spare where the start layout has it, with the same cell
    if args.start:
        start_cells = read_def(args.start)[2]
        start_spares = {name for name in start_cells if name.startswith("spare_")}
        moved = [name for name in sorted(start_spares | set(spares))
                 if name not in spares or name not in start_cells
                 or (spares[name]["master"], spares[name]["place"]) !=
                 (start_cells[name]["master"], start_cells[name]["place"])]
        report("places", not moved, f"{len(spares)} spares with the cells and places of {os.path.basename(args.start)}"
               if not moved else f"{len(moved)} spares differ from the start layout, first {moved[0]}")

    # Distance from each cluster's registers
    registers = {name: cell for name, cell in cells.items()
                 if re.match(r"(SDF|DFF|ICG)", cell["master"]) and not name.startswith("spare_") and cell["place"]}
    for region, (patterns, _) in regions.items():
        points = [cell["place"][:2] for name, cell in registers.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        members = [(name, cell["place"][:2]) for name, cell in spares.items()
                   if name.startswith(f"spare_{region}_") and cell["place"]]
        if not points or not members:
            report(f"reach {region}", False, f"{len(points)} registers, {len(members)} spares")
            continue
        worst_name, worst = max(((name, min(math.dist(place, point) for point in points))
                                 for name, place in members), key=lambda item: item[1])
        report(f"reach {region}", worst <= reach,
               f"{len(members)} spares within {worst:.1f} um of the region's {len(points)} registers "
               f"(at most {reach:g}; farthest {worst_name})")

    # Keep-outs: the accumulator's tile channels from mouth to mouth, the
    # macros' halos, the placement blockages and the pass-through strips
    columns = defaultdict(list)
    pattern = re.compile(settings["accum_pattern"])
    left_banks = settings["accum_left_banks"].split()
    macros = []
    halo_boxes = []
    for name, cell in cells.items():
        if cell["master"] not in sizes or not cell["place"]:
            continue
        x, y = cell["place"][:2]
        width, height = sizes[cell["master"]]
        macros.append((x, y, x + width, y + height))
        left, bottom, right, top = halos.get(name, (0, 0, 0, 0))
        halo_boxes.append((x - left, y - bottom, x + width + right, y + height + top))
        match = pattern.search(name)
        if match:
            columns[match.group(1)].append((match.group(2), macros[-1]))
    if len(columns) != 4:
        report("keep-outs", False, f"found {len(columns)} accumulator columns, not 4")
    else:
        mouth = float(settings["mouth_depth"])
        boxes = []
        for column, banks in sorted(columns.items()):
            left = max(box[2] for bank, box in banks if bank in left_banks)
            right = min(box[0] for bank, box in banks if bank not in left_banks)
            bottom = min(box[1] for _, box in banks)
            top = max(box[3] for box in macros if abs(box[2] - left) < 1e-3 or abs(box[0] - right) < 1e-3)
            boxes.append((left, bottom - mouth, right, top + mouth))
        boxes += halo_boxes + blockages
        margin = float(settings["core_margin"])
        west = margin + float(settings["west_strip"])
        east = die[2] / units - margin - float(settings["east_strip"])
        inside = []
        for name, cell in sorted(spares.items()):
            if not cell["place"]:
                continue
            width, height = sizes_all.get(cell["master"], (0, 0))
            x0, y0 = cell["place"][:2]
            x1, y1 = x0 + width, y0 + height
            if x0 < west or x1 > east or any(bx0 < x1 and x0 < bx1 and by0 < y1 and y0 < by1
                                              for bx0, by0, bx1, by1 in boxes):
                inside.append(name)
        report("keep-outs", not inside, "no spare in a tile channel, a pass-through strip, a macro's halo "
               f"or one of the {len(blockages)} placement blockages"
               if not inside else f"{len(inside)} spares in a keep-out, first {inside[0]}")

    if failures:
        print(f"check_spares: FAIL {len(failures)} of the checks: {', '.join(failures)}")
        sys.exit(1)
    print("check_spares: PASS every check")
    if args.table:
        write_table(args.table, args.def_path, spares, regions, used)


def read_connections(path):
    """Pins and their nets, one 'instance pin net' a line"""
    planned = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            raise ValueError(f"{path}:{number}: not 'instance pin net': {line.strip()}")
        if (words[0], words[1]) in planned:
            raise ValueError(f"{path}:{number}: {words[0]}/{words[1]} is listed twice")
        planned[(words[0], words[1])] = words[2]
    if not planned:
        raise ValueError(f"{path} lists no pin")
    return planned


def write_table(path, def_path, spares, regions, used):
    """Spare cells by instance, with function, place, region and use"""
    rows = []
    for name, cell in sorted(spares.items(), key=lambda item: spare_order(item[0])):
        region = name.split("_")[1]
        x, y, orient = cell["place"]
        rows.append((name, function(cell["master"]), cell["master"], f"{x:.3f}", f"{y:.3f}", orient,
                     region if region in regions else "spread", "used" if name in used else "free"))
    header = ("Instance", "Function", "Cell", "X (um)", "Y (um)", "Orient", "Region", "Use")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["Lyndon-IRE spare cells", "",
             f"Written by check_spares.py from {os.path.basename(def_path)}. Places are the cells' lower left corners.",
             "Every input of a free spare is tied low by its group's TIELOx1 (instance *_tie), flip-flop clocks aside,",
             "which are on clk_core, and its outputs are open.",
             f"{len(used)} spares are used by an engineering change, {len(spares) - len(used)} are free.", ""]
    lines.append("  ".join(f"{word:{width}}" for word, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{word:{width}}" for word, width in zip(row, widths)).rstrip())
    with open(path, "w") as chan:
        chan.write("\n".join(lines) + "\n")
    print(f"check_spares: wrote {path} with {len(rows)} spare cells")


def spare_order(name):
    parts = name.split("_")
    return (parts[1], int(parts[2]), -1 if parts[3] == "tie" else int(parts[3]))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"check_spares: FAIL could not read the inputs: {error}")
        sys.exit(1)
