#!/usr/bin/env python3
"""Timing model against the routed block"""

import argparse
import math
import os
import re
import sys

from timing_facts import FactsError, add_session_arguments, differ, read_facts, run_sessions

failures = []


def report(name, ok, detail):
    print(f"check_liberty: {'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_model(path):
    """Pins of the model's one cell, with their direction, limits and arcs"""
    text = open(path).read()
    units = dict(re.findall(r'^\s*(time_unit|capacitive_load_unit)\s*[:(]\s*"?([^";)]+)', text, re.M))
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    pins = {}
    starts = [match for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        head = body.split("timing()")[0]
        pin = {"arcs": re.findall(r'related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*(\w+)', body)}
        for key in ("direction", "max_transition", "max_capacitance", "capacitance", "clock"):
            found = re.search(rf'^\s*{key}\s*:\s*([^;]+);', head, re.M)
            if found:
                pin[key] = found.group(1).strip()
        pins[match.group(1)] = pin
    return units, cells, pins


def write_top(netlist, path):
    """A top with the block's ports and one instance of the block, for the
    model to stand in"""
    text = open(netlist).read(400000)
    header = re.search(r'^module\s+ire\s*\((.*?)\);(.*?)^\s*wire\s', text, re.M | re.S)
    if not header:
        raise FactsError(f"{netlist} has no module ire header that can be read")
    declarations = re.findall(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;', header.group(2), re.M)
    if not declarations:
        raise FactsError(f"{netlist} declares no ports")
    names = [name for _, _, name in declarations]
    lines = [f"module ire_top ({', '.join(names)});"]
    lines += [f" {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f" ire u_ire ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_session_arguments(parser)
    parser.add_argument("--model", required=True, help="Liberty model of the block")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--sdc", required=True, help="constraints with every port delay 0 against its clock")
    parser.add_argument("--undriven", required=True, help="the same without driving cells")
    parser.add_argument("--work", required=True, help="folder for the sessions' facts and logs")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--cap-tolerance", type=float, default=0.5, help="fF")
    args = parser.parse_args()

    label = "check_liberty"
    os.makedirs(args.work, exist_ok=True)
    stem = os.path.splitext(os.path.basename(args.model))[0]
    print(f"{label}: {args.model} against {args.netlist} at {args.corner}, "
          f"tolerance {args.tolerance} ps and {args.cap_tolerance} fF")

    # Read the model
    units, cells, pins = read_model(args.model)
    report("model cell", cells == ["ire"], f"cells {', '.join(cells) or 'none'}")
    report("model units", units.get("time_unit") == "1ps" and units.get("capacitive_load_unit") == "1,fF",
           f"time {units.get('time_unit')}, load {units.get('capacitive_load_unit')}")
    if failures:
        return 1

    # Time the block flat, the model in a top of its own, and the block
    # without drivers at each input's transition limit from the model
    top = os.path.join(args.work, f"{stem}_top.v")
    transitions = os.path.join(args.work, f"{stem}_transitions.sdc")
    with open(transitions, "w") as out:
        for name, pin in sorted(pins.items()):
            if pin.get("direction") == "input" and "max_transition" in pin:
                out.write(f"set_input_transition {pin['max_transition']} [get_ports {{{name}}}]\n")
    flat = {"PNR_SETTINGS": args.settings, "HANDOFF_JOB": "facts", "HANDOFF_CORNERS": args.corner,
            "HANDOFF_NETLIST": args.netlist, "HANDOFF_TOP": "ire", "HANDOFF_SPEF": args.spef}
    sessions = [
        {"name": "routed block", "out": os.path.join(args.work, f"{stem}_block.txt"),
         "env": {**flat, "HANDOFF_SDC": args.sdc}},
        {"name": "timing model", "out": os.path.join(args.work, f"{stem}_model.txt"),
         "env": {"PNR_SETTINGS": args.settings, "HANDOFF_JOB": "facts", "HANDOFF_CORNERS": args.corner,
                 "HANDOFF_NETLIST": top, "HANDOFF_TOP": "ire_top", "HANDOFF_MODEL": args.model,
                 "HANDOFF_LEF": args.lef, "HANDOFF_SDC": args.sdc}},
        {"name": "routed block at the model's transition limits",
         "out": os.path.join(args.work, f"{stem}_limits.txt"),
         "env": {**flat, "HANDOFF_SDC": f"{args.undriven} {transitions}"}},
    ]
    try:
        write_top(args.netlist, top)
        run_sessions(args.pnr, sessions, label)
        block, model, limits = (read_facts(session["out"]) for session in sessions)
    except FactsError as error:
        report("sessions", False, str(error))
        return 1

    # Ports
    ports = {name: figures["direction"] for name, figures in block["port"].items()}
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(ports) & set(pins) if pins[name].get("direction") != ports[name])
    report("ports", not (missing or extra or turned),
           f"{len(pins)} pins for {len(ports)} ports"
           + "".join(f"; {kind}: {', '.join(names[:5])}" for kind, names in
                     (("missing", missing), ("extra", extra), ("other direction", turned)) if names))

    # Arcs of every port that a clock times. An input bounded by a delay
    # alone (the resets) has no clock at the port, and the model holds the
    # bound as a setup arc against the clock with its latency.
    clocks = {name for name, pin in pins.items() if pin.get("clock") == "true"}
    bounded = []
    beyond = []
    compared = 0
    largest = (0.0, "none")
    for name, figures in sorted(block["port"].items()):
        if name in clocks or name not in model["port"]:
            continue
        other = model["port"][name]
        if figures["direction"] == "input":
            if math.isinf(figures["early_rise"]) and not math.isinf(figures["late_rise"]):
                bounded.append(f"{name} {figures['setup_rise']:.1f} in the block, "
                               f"{other['setup_rise']:.1f} with the model")
                continue
            fields = ["setup_rise", "setup_fall", "hold_rise", "hold_fall"]
        else:
            fields = ["late_rise", "late_fall", "early_rise", "early_fall"]
            if not math.isinf(figures["late_rise"]):
                fields += ["slew_rise", "slew_fall"]
        for field in fields:
            first, second = figures[field], other[field]
            if math.isinf(first) and math.isinf(second) and first == second:
                continue
            compared += 1
            if differ(first, second, args.tolerance):
                beyond.append(f"{name} {field} {first:.2f} in the block, {second:.2f} with the model")
            if abs(first - second) > largest[0]:
                largest = (abs(first - second), f"{name} {field}")
    report("port arcs", compared > 0 and not beyond,
           f"{compared} figures compared, largest difference {largest[0]:.2f} ps ({largest[1]})"
           + (f"; {len(beyond)} beyond: " + "; ".join(beyond[:5]) if beyond else ""))
    if bounded:
        print(f"{label}: note: not compared, bounded without clock latency: " + "; ".join(bounded))

    # Transition limit of each input: at the model's limit, the block's worst
    # pin on the port's net must be at its own limit
    beyond = []
    checked = 0
    for name, pin in sorted(pins.items()):
        if pin.get("direction") != "input" or "max_transition" not in pin:
            continue
        found = limits["limit"].get((name, "slew"))
        if found is None:
            continue
        checked += 1
        if abs(found[2]) > args.tolerance:
            beyond.append(f"{name} limit {pin['max_transition']} leaves {found[2]:.2f} ps in the block")
    report("input transition limits", checked > 0 and not beyond,
           f"{checked} inputs timed at their limit, tolerance {args.tolerance} ps"
           + (f"; {len(beyond)} beyond: " + "; ".join(beyond[:5]) if beyond else ""))

    # Load and transition limits of each output, against its driver's
    beyond = []
    unbounded = []
    checked = 0
    for name, pin in sorted(pins.items()):
        if pin.get("direction") != "output":
            continue
        for kind, key, tolerance in (("capacitance", "max_capacitance", args.cap_tolerance),
                                     ("slew", "max_transition", args.tolerance)):
            found = block["limit"].get((name, kind))
            if found is None:
                if key in pin:
                    unbounded.append(name)
                continue
            checked += 1
            if key not in pin:
                beyond.append(f"{name} has no {key} in the model, {found[0]:.2f} in the block")
            elif abs(float(pin[key]) - found[0]) > tolerance:
                beyond.append(f"{name} {key} {pin[key]} in the model, {found[0]:.2f} in the block")
    report("output limits", checked > 0 and not beyond,
           f"{checked} limits compared"
           + (f"; {len(beyond)} beyond: " + "; ".join(beyond[:5]) if beyond else ""))
    if unbounded:
        print(f"{label}: note: {len(set(unbounded))} outputs have limits in the model and none in the block "
              f"({', '.join(sorted(set(unbounded))[:3])} and more)")

    # Clock latency, shown for the hand-off notes
    for clock, (early, late) in sorted(block["latency"].items()):
        modelled = model["latency"].get(clock, (math.nan, math.nan))
        print(f"{label}: note: {clock} latency {early:.1f} to {late:.1f} ps in the block, "
              f"{modelled[0]:.1f} to {modelled[1]:.1f} ps with the model")

    if failures:
        print(f"{label}: FAIL {stem} at {args.corner}: {', '.join(failures)}")
        return 1
    print(f"{label}: PASS {stem} at {args.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
