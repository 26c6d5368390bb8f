#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

failures = []


def report(name, ok, detail):
    print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def settings_text(path):
    """A settings file's text behind the text of every file it sources, at any depth"""
    text = open(path).read()
    for included in re.findall(r"^source (\S+\.tcl)\s*$", text, re.M):
        text = settings_text(included) + "\n" + text
    return text


def read_settings(path):
    text = settings_text(path)
    text = text.replace("$::env(FLOW_HOME)", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{.*\}|\S+)\s*$", text, re.M):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    platform = settings["platform"]
    settings["lefs"] = [path.replace("$platform", platform)
                        for path in re.findall(r"\$platform/lef/\S+\.lef", text)]
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    site = False
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE":
                site = True
            elif words[0] == "SIZE" and name is None and site:
                masters["site"] = (float(words[1]), float(words[3]))
                site = False
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "clock_nets": set(), "rows": [], "blockages": []}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        statement += [word.replace("\\", "") for word in words]
        if statement[-1] != ";":
            continue
        parse_statement(design, section, statement)
        statement = []
    return design


def parse_statement(design, section, words):
    name = words[1]
    if section == "COMPONENTS":
        item = {"master": words[2], "status": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                item["status"] = word
                item["x"] = int(words[index + 2])
                item["y"] = int(words[index + 3])
                item["orient"] = words[index + 5]
            elif word == "HALO":
                item["halo"] = [int(value) for value in words[index + 1:index + 5]]
        design["components"][name] = item
    elif section == "PINS":
        item = {"layers": set(), "placed": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                item["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                item["placed"] = (int(words[index + 2]), int(words[index + 3]))
            elif word == "USE":
                item["use"] = words[index + 1]
        design["pins"][name] = item
    elif section == "NETS":
        terms = []
        for index, word in enumerate(words):
            if word == "(":
                terms.append((words[index + 1], words[index + 2]))
            elif word == "USE" and words[index + 1] == "CLOCK":
                design["clock_nets"].add(name)
        design["nets"][name] = terms
    elif section == "BLOCKAGES":
        design["blockages"].append(words)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def check_outline(settings, design, masters):
    units = design["units"]
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    site_width, row_height = (int(round(value * units)) for value in masters["site"])
    x1 = max(row[0] + row[2] * site_width for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + row_height
    width = (x1 - x0) / units
    height = (y1 - y0) / units
    aspect = width / height
    target = float(settings["aspect_ratio"])
    report("aspect ratio", abs(aspect - target) <= 0.02 * target,
           f"core {width:.3f} x {height:.3f} um, {aspect:.3f} against {target}")

    cell_area = 0.0
    macro_area = 0.0
    spare_area = 0.0
    for name, item in design["components"].items():
        master = masters[item["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" not in master["class"] and not item["master"].startswith(("FILLER", "DECAP")):
            cell_area += area
            if name.startswith("spare_"):
                spare_area += area
    utilization = (cell_area + macro_area) / (width * height)
    low = float(settings["core_utilization"]) - 0.02
    high = float(settings["utilization_max"])
    report("utilization", low <= utilization <= high,
           f"{100 * utilization:.1f}% of {width * height:.0f} um2 "
           f"({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros), "
           + (f"{100 * (cell_area - spare_area + macro_area) / (width * height):.1f}% without the "
              f"{spare_area:.1f} um2 of spare cells, " if spare_area else "")
           + f"allowed {100 * low:.0f}% to {100 * high:.0f}%")
    return (x0, y0, x1, y1)


def find_macros(settings, design):
    accum = {}
    slot = {}
    group = []
    for name, item in design["components"].items():
        if item["master"] == settings["regfile_master"]:
            match = re.search(settings["accum_pattern"], name)
            if match:
                accum[(int(match.group(1)), int(match.group(2)))] = name
                continue
            match = re.search(settings["slot_pattern"], name)
            if match:
                slot[int(match.group(1))] = name
                continue
        if item["master"] in (settings["regfile_master"], settings["group_master"]):
            if re.search(settings["group_pattern"], name) and item["master"] == settings["group_master"]:
                group.append(name)
            else:
                report("macro groups", False, f"{name} is in no group of the plan")
    report("macro count", len(accum) == 16 and len(slot) == 4 and len(group) == 1,
           f"{len(accum)} accumulator, {len(slot)} slot and {len(group)} group macros")
    return accum, slot, group


def check_macros(settings, design, masters, core, accum, slot, group):
    units = design["units"]
    components = design["components"]
    left_accum = [int(bank) for bank in settings["accum_left_banks"].split()]
    left_slot = [int(bank) for bank in settings["slot_left_banks"].split()]
    width = int(round(masters[settings["regfile_master"]]["size"][0] * units))
    channel_min = float(settings["channel_min"])

    wrong = []
    for (column, bank), name in accum.items():
        expected = "FN" if bank in left_accum else "N"
        if components[name]["orient"] != expected:
            wrong.append(f"{name} is {components[name]['orient']}, not {expected}")
    for bank, name in slot.items():
        expected = "FN" if bank in left_slot else "N"
        if components[name]["orient"] != expected:
            wrong.append(f"{name} is {components[name]['orient']}, not {expected}")
    report("macro orientation", not wrong,
           "; ".join(wrong) if wrong else "left stacks MY with pins east, right stacks R0 with pins west")

    channels = []
    problems = []
    for column in range(4):
        left = [components[accum[(column, bank)]] for bank in range(4) if bank in left_accum
                and (column, bank) in accum]
        right = [components[accum[(column, bank)]] for bank in range(4) if bank not in left_accum
                 and (column, bank) in accum]
        if not left or not right:
            problems.append(f"column {column} lacks a stack")
            continue
        if len({item["x"] for item in left}) != 1 or len({item["x"] for item in right}) != 1:
            problems.append(f"column {column} stacks are not aligned")
        channel = (left[0]["x"] + width, right[0]["x"])
        if (channel[1] - channel[0]) / units < channel_min:
            problems.append(f"column {column} channel is {(channel[1] - channel[0]) / units:.2f} um")
        channels.append(channel)
    order = [int(column) for column in settings.get("field_column_order", "0 1 2 3").split()]
    if len(channels) == 4:
        for west, east in zip(order, order[1:]):
            if channels[east][0] < channels[west][1]:
                problems.append(f"column {east} is not east of column {west}")
    field_north = max(components[name]["y"] for name in accum.values())
    if "field_slot_column" in settings:
        column = int(settings["field_slot_column"])
        lefts = [components[name] for bank, name in slot.items() if bank in left_slot]
        rights = [components[name] for bank, name in slot.items() if bank not in left_slot]
        if len(lefts) != 2 or len(rights) != 2 or len({item["x"] for item in lefts}) != 1 \
                or len({item["x"] for item in rights}) != 1:
            problems.append("the slot tile is not two aligned stacks")
        else:
            channel = (lefts[0]["x"] + width, rights[0]["x"])
            if (channel[1] - channel[0]) / units < channel_min:
                problems.append(f"slot channel is {(channel[1] - channel[0]) / units:.2f} um")
            west, east = order[column - 1], order[column]
            if len(channels) == 4 and not channels[west][1] < lefts[0]["x"] < channels[east][0]:
                problems.append(f"the slot tile is not between columns {west} and {east}")
        for name in slot.values():
            if components[name]["y"] > field_north:
                problems.append(f"{name} is not in the field")
        for name in group:
            if components[name]["y"] <= field_north:
                problems.append(f"{name} is not in the north band")
    else:
        for pair in range(2):
            members = sorted(slot.items())[2 * pair:2 * pair + 2]
            lefts = [components[name] for bank, name in members if bank in left_slot]
            rights = [components[name] for bank, name in members if bank not in left_slot]
            if len(lefts) != 1 or len(rights) != 1 or lefts[0]["x"] + width >= rights[0]["x"]:
                problems.append(f"slot pair {pair} does not face a channel")
        for name in list(slot.values()) + group:
            if components[name]["y"] <= field_north:
                problems.append(f"{name} is not in the north band")
    report("macro tiles", not problems,
           "; ".join(problems) if problems else
           "channels " + ", ".join(f"{(right - left) / units:.2f}" for left, right in channels) + " um")

    site_width, row_height = (int(round(value * units)) for value in masters["site"])
    off_grid = []
    for name in list(accum.values()) + list(slot.values()) + group:
        item = components[name]
        if (item["x"] - core[0]) % site_width or (item["y"] - core[1]) % row_height or item["status"] != "FIXED":
            off_grid.append(name)
    report("macro grid", not off_grid,
           f"{len(off_grid)} macros off the site grid or not fixed" if off_grid else
           "every macro fixed on the site and row grid")
    return channels


def check_halos(settings, design, masters):
    units = design["units"]
    halo = int(round(float(settings["macro_halo"]) * units))
    boxes = []
    missing = []
    for name, item in design["components"].items():
        master = masters[item["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        if item["halo"] is None or min(item["halo"]) < halo:
            missing.append(name)
        width, height = (int(round(value * units)) for value in master["size"])
        boxes.append((item["x"] - halo, item["y"] - halo, item["x"] + width + halo, item["y"] + height + halo))
    intruders = []
    for name, item in design["components"].items():
        master = masters[item["master"]]
        if master["class"].startswith("BLOCK") or item["status"] is None:
            continue
        width, height = (int(round(value * units)) for value in master["size"])
        for box in boxes:
            if item["x"] < box[2] and item["x"] + width > box[0] and item["y"] < box[3] and item["y"] + height > box[1]:
                intruders.append(name)
                break
    row_height = int(round(masters["site"][1] * units))
    rows = []
    for x, y, count, step in design["rows"]:
        for box in boxes:
            if x < box[2] and x + count * step > box[0] and y < box[3] and y + row_height > box[1]:
                rows.append((x, y))
                break
    report("keep-outs", not missing and not intruders and not rows,
           f"{len(missing)} macros without a halo of {halo / units} um, {len(intruders)} cells and "
           f"{len(rows)} rows inside a halo" + (f" (first {intruders[0]})" if intruders else ""))


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(settings, design, channels):
    die = design["die"]
    pins = design["pins"]
    sides = {}
    problems = []
    for name, item in pins.items():
        if item.get("use") in ("POWER", "GROUND"):
            continue
        if item["placed"] is None:
            problems.append(f"{name} is not placed")
            continue
        sides[name] = pin_side(item["placed"], die)

    def base(name):
        return re.sub(r"\[\d+\]$", "", name)

    def bit(name):
        return int(re.search(r"\[(\d+)\]$", name).group(1))

    clock_sides = {"clk_core": "north", "rst_core_n": "north", "clk_pkt": "west", "rst_pkt_n": "west",
                   "hclk": "east", "hresetn": "east"}
    pt_out_low = min((pins[name]["placed"][1] for name in sides if base(name) == "pt_out"), default=None)
    for name, side in sides.items():
        port = base(name)
        if port in clock_sides:
            expected = clock_sides[port]
        elif port.startswith("in_") or port == "tick_us":
            expected = "north"
        elif port.startswith("eg_") or port.startswith("scan_"):
            expected = "south"
        elif port == "pt_in":
            expected = "west"
        elif port == "pt_out" or port.startswith("h") or port == "irq":
            expected = "east"
        else:
            problems.append(f"{name} has no planned side")
            continue
        if side != expected:
            problems.append(f"{name} is on the {side} edge, not the {expected}")
        if (port.startswith("h") or port == "irq") and pt_out_low is not None \
                and pins[name]["placed"][1] >= pt_out_low:
            problems.append(f"{name} is not south of pt_out")
        if port in ("in_payload", "eg_payload") and channels:
            left, right = channels[bit(name) // 64]
            if not left <= pins[name]["placed"][0] <= right:
                problems.append(f"{name} is not over channel {bit(name) // 64}")
    report("pin sides", not problems,
           "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")
           if problems else f"{len(sides)} signal pins on their planned edges")


def check_stages(settings, design, core):
    units = design["units"]
    pattern = settings["place_stages_at_pins"].split()[1]
    west = core[0] + float(settings["west_strip"]) * units
    east = core[2] - float(settings["east_strip"]) * units
    stages = [(name, item) for name, item in design["components"].items() if fnmatch.fnmatchcase(name, pattern)]
    inside = [name for name, item in stages if west <= item["x"] < east]
    report("stages at the edges", stages and not inside,
           f"{len(inside)} of {len(stages)} {pattern} registers stand between the strips"
           + (f" (first {inside[0]})" if inside else f", strips {settings['west_strip']} and "
              f"{settings['east_strip']} um"))


def check_layers(settings, design):
    problems = []
    for key in ("signal_layers", "clock_layers"):
        low, high = (layer_number(layer) for layer in settings[key].split("-"))
        if low is None or high is None or low < 1 or high > 7:
            problems.append(f"{key} is {settings[key]}")
    for layer in settings["pin_layers_vertical"].split() + settings["pin_layers_horizontal"].split():
        if not 1 <= (layer_number(layer) or 0) <= 7:
            problems.append(f"pin layer {layer}")
    for name, item in design["pins"].items():
        numbers = {layer_number(layer) for layer in item["layers"]}
        if item.get("use") in ("POWER", "GROUND"):
            if item["layers"] != {"M9"}:
                problems.append(f"supply pin {name} on {sorted(item['layers'])}")
        elif not all(number and 1 <= number <= 7 for number in numbers):
            problems.append(f"{name} on {sorted(item['layers'])}")
    report("routing layers", not problems,
           "; ".join(problems[:5]) if problems else
           f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, supply pins on M9")


def check_chains(settings, design, masters, path):
    components = design["components"]
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = {"domain": words[2], "length": int(words[3]), "flops": []}
        else:
            chains[current]["flops"].append(words[0].replace("\\", ""))

    plan = settings["scan_chains"]
    planned = {}
    for domain, indices in re.findall(r"(\w+) \{([\d ]+)\}", plan):
        for index in indices.split():
            planned[int(index)] = domain
    limit = int(settings["scan_chain_max"])

    # Index every pin's net and every net's driver
    pin_net = {}
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("use") != "POWER":
                    driver.setdefault(net, ("PIN", pin))
            elif inst in components:
                direction = masters[components[inst]["master"]]["pins"].get(pin)
                if direction == "OUTPUT":
                    driver[net] = (inst, pin)

    def clock_root(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            master = components[inst]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((inst, "CLK"))
                continue
            inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT" and (inst, p) in pin_net]
            if len(inputs) != 1:
                return None
            net = pin_net[(inst, inputs[0])]
        return None

    # Follow a net back through repair buffers and inverter pairs to the pin
    # that drives it
    def source_through_buffers(net):
        inversions = 0
        for _ in range(64):
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                break
            master = components[source[0]]["master"]
            if master.startswith(("INV", "CKINV")):
                inversions += 1
            elif not master.startswith(("BUF", "HB")):
                break
            net = pin_net.get((source[0], "A"))
        return source if inversions % 2 == 0 else None

    domain_of = {}
    for name, item in components.items():
        if item["master"].startswith("SDFH"):
            domain_of[name] = clock_root(pin_net.get((name, "CLK")))

    def samples_other_domain(name):
        frontier = [pin_net.get((name, "D"))]
        for _ in range(3):
            following = []
            for net in frontier:
                source = driver.get(net)
                if source is None or source[0] == "PIN":
                    continue
                inst = source[0]
                if inst in domain_of:
                    if domain_of[inst] != domain_of[name]:
                        return True
                    continue
                master = masters[components[inst]["master"]]
                following += [pin_net.get((inst, p)) for p, d in master["pins"].items() if d == "INPUT"]
            frontier = following
        return False

    problems = []
    if sorted(chains) != sorted(planned):
        problems.append(f"chains {sorted(chains)} against the planned {sorted(planned)}")
    seen = defaultdict(int)
    for index, chain in sorted(chains.items()):
        flops = chain["flops"]
        for flop in flops:
            seen[flop] += 1
        domains = {domain_of.get(flop) for flop in flops}
        if domains != {planned.get(index)}:
            problems.append(f"chain {index} holds {sorted(str(d) for d in domains)}, not {planned.get(index)}")
        if len(flops) > limit or len(flops) != chain["length"] or not flops:
            problems.append(f"chain {index} holds {len(flops)} flops")
        if not flops or source_through_buffers(pin_net.get((flops[0], "SI"))) != ("PIN", f"scan_in[{index}]"):
            problems.append(f"chain {index} does not start at scan_in[{index}]")
        for before, after in zip(flops, flops[1:]):
            if source_through_buffers(pin_net.get((after, "SI"))) != (before, "QN"):
                problems.append(f"chain {index} is broken between {before} and {after}")
                break
        if flops and source_through_buffers(pin_net.get(("PIN", f"scan_out[{index}]"))) != (flops[-1], "QN"):
            problems.append(f"chain {index} does not end at scan_out[{index}]")
        if flops and samples_other_domain(flops[-1]):
            problems.append(f"chain {index} ends on a synchronizer's first stage {flops[-1]}")
    # Spare flip-flops stand off the chains until a change links them in
    spares = [name for name in domain_of if name.startswith("spare_") and seen[name] == 0]
    missing = [name for name in domain_of if seen[name] != 1 and name not in spares]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain or on several (first {missing[0]})")
    unswapped = [name for name, item in components.items()
                 if item["master"].startswith("DFF") and not item["master"].startswith("DFFASRHQN")]
    if unswapped:
        problems.append(f"{len(unswapped)} flops are not scan flops (first {unswapped[0]})")
    lengths = [len(chain["flops"]) for chain in chains.values()]
    report("scan chains", not problems,
           "; ".join(problems[:5]) if problems else
           f"{len(chains)} chains, one domain each, {min(lengths)} to {max(lengths)} flops (limit {limit})"
           + (f", {len(spares)} spare flip-flops off the chains" if spares else ""))


def check_clock_cells(design, masters):
    """Every buffer, inverter and clock gate of a clock net must reach a pin"""
    pin_net = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pin_net[term] = net
    clock_cells = {}
    for name, item in design["components"].items():
        pins = masters[item["master"]]["pins"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        on_clock = any(pin_net.get((name, pin)) in design["clock_nets"] for pin in inputs)
        drives_clock = any(pin_net.get((name, pin)) in design["clock_nets"] for pin in outputs)
        kind = re.match(r"(BUF|INV|CKINV|ICG|HB)", item["master"])
        if outputs and ((on_clock and kind) or drives_clock):
            clock_cells[name] = outputs

    # Mark live each cell whose output reaches a port or a cell other than
    # a clock cell, or a live one, until nothing changes
    live = set()
    changed = True
    while changed:
        changed = False
        for name, outputs in clock_cells.items():
            if name in live:
                continue
            for pin in outputs:
                net = pin_net.get((name, pin))
                loads = [term for term in design["nets"].get(net, []) if term != (name, pin)]
                if any(inst == "PIN" or inst not in clock_cells or inst in live for inst, _ in loads):
                    live.add(name)
                    changed = True
                    break
    dead = sorted(set(clock_cells) - live)
    report("clock cells", not dead,
           f"{len(clock_cells)} buffers, inverters and gates on {len(design['clock_nets'])} clock nets"
           + (f", {len(dead)} reaching no pin: {', '.join(dead[:10])}" if dead else ", each reaching a pin"))


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the floorplan and scan plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    print(f"check_floorplan: reading {arguments.def_file}")
    masters = read_lefs(settings["lefs"])
    design = read_def(arguments.def_file)
    unknown = {item["master"] for item in design["components"].values()} - set(masters)
    if "site" not in masters:
        unknown.add("the site")
    if unknown:
        report("masters", False, f"no LEF for {sorted(unknown)}")
        return 1

    core = check_outline(settings, design, masters)
    accum, slot, group = find_macros(settings, design)
    channels = check_macros(settings, design, masters, core, accum, slot, group) if accum else []
    check_halos(settings, design, masters)
    check_pins(settings, design, channels)
    check_layers(settings, design)
    if "place_stages_at_pins" in settings:
        check_stages(settings, design, core)
    check_clock_cells(design, masters)
    if arguments.chains:
        check_chains(settings, design, masters, arguments.chains)

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed: {', '.join(failures)}")
        return 1
    print("check_floorplan: every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
