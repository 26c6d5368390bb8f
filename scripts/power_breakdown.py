#!/usr/bin/env python3
"""Power breakdown of a routed layout on the sign-off's workload.

Reads the sign-off's figures (report.json), the per-instance power that
flow/power_breakdown.tcl wrote at the typical corner (with each register's
clock pin apart) and at the slow corner, and the routed netlist, and prints
tables in reStructuredText: by kind, by unit, each clock's tree, registers
with their clock pins apart, the accumulator lanes, the macros by table, and
leakage by threshold voltage at both corners.

Kinds come from the netlist: a clock tree is every buffer, inverter and
clock gate that a clock port reaches through buffers, inverters and gates;
registers are the kit's flip-flops; hold, port and repair buffers and spares
go by the names that the layout stages give them. Logic cells without a
unit in their name are given the unit of the nearest register or macro that
they feed, by a walk backwards from every register's and macro's inputs at
once; cells that feed only output ports count as port logic.

The script fails if a table would not add up to the figures it read: the
instance table's sum must match the sign-off's power less the macros' fixed
figure of the limits (the [power] macro_mw that the sign-off adds to the
macro power), within 0.2% or 0.2 mW, whichever is more. The macros' output
switching, about 0.14 mW, is in the sign-off's table and not in this one.
"""

import argparse
import collections
import json
import re
import sys

from routed_netlist import connections, is_output, read_cells

CLOCKS = ("clk_core", "clk_pkt", "hclk")


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def read_table(path):
    rows = {}
    with open(path) as f:
        head = f.readline().rstrip("\n").split("\t")
        if head[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            fail(f"{path} has no instance table header")
        for line in f:
            parts = line.rstrip("\n").split("\t")
            if len(parts) != len(head):
                fail(f"{path}: line with {len(parts)} fields: {line[:80]}")
            name, cell = parts[0], parts[1]
            values = [float(x) for x in parts[2:5]]
            clock_pin = None if len(parts) < 6 or parts[5] == "-" else float(parts[5])
            rows[name] = (cell, *values, clock_pin)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_netlist(path):
    cells = read_cells(path)
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def sequential(master):
    return master.startswith(("SDF", "DFF", "ASYNC", "DHL", "DLL"))


def clock_cell(master):
    return master.startswith(("BUF", "INV", "ICG", "CKINV"))


def unit_of(name):
    match = re.match(r"(u_accum\.g_lane\[\d+\])", name)
    if match:
        return match.group(1)
    match = re.match(r"(u_\w+)\.", name)
    return match.group(1) if match else None


def vt_of(cell):
    if cell.startswith("fake"):
        return "macro"
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return vt
    return "other"


def table_of(name):
    for prefix, table in (("u_accum.", "accumulator banks"), ("u_slot_table.", "slot table"),
                          ("u_group_table.", "group table")):
        if name.startswith(prefix):
            return table
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--typical", required=True, help="instance table at the typical corner")
    parser.add_argument("--slow", required=True, help="instance table at the slow corner")
    parser.add_argument("--netlist", required=True, help="the routed netlist")
    parser.add_argument("--macro-mw", type=float, required=True,
                        help="the limits' fixed macro power that the sign-off adds")
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True, help="name of the run, for the caption")
    args = parser.parse_args()

    report = json.load(open(args.report))
    figures = report["figures"]
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{args.report} has no figure {key}")
    typical = read_table(args.typical)
    slow = read_table(args.slow)
    cells = read_netlist(args.netlist)
    if set(typical) != set(slow):
        fail("the two instance tables name different instances")

    def mw(watts):
        return watts * 1e3

    total = sum(sum(row[1:4]) for row in typical.values())
    expected = figures["power_mw"] - args.macro_mw
    if abs(mw(total) - expected) > max(0.002 * expected, 0.2):
        fail(f"instances sum to {mw(total):.3f} mW, the sign-off's power less the fixed macro figure "
             f"is {expected:.3f} mW")

    # Clock trees: buffers, inverters and gates that each clock port reaches
    drivers, loads = connections(cells)
    clock_of = {}
    domain = {}
    for clock in CLOCKS:
        queue = [clock]
        seen = {clock}
        while queue:
            net = queue.pop()
            for name, pin in loads.get(net, []):
                master = cells[name][0]
                if sequential(master) or master.startswith("fake"):
                    if pin in ("CLK", "clk", "rclk", "wclk"):
                        domain[name] = clock
                    continue
                if not clock_cell(master) or (master.startswith("ICG") and pin != "CLK"):
                    continue
                clock_of[name] = clock
                for out_pin, out_net in cells[name][1].items():
                    if is_output(master, out_pin) and out_net not in seen:
                        seen.add(out_net)
                        queue.append(out_net)

    # Kind of each instance
    def kind(name, cell):
        if cell.startswith("fake"):
            return "macros"
        if name.startswith("spare_"):
            return "spares"
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            return "fill and taps"
        if name in clock_of:
            return "clock gates" if cell.startswith("ICG") else "clock trees"
        if sequential(cell):
            return "registers"
        if name.startswith("hold"):
            return "hold buffers"
        if re.match(r"(input|output)\d+$", name):
            return "port buffers"
        if name.startswith(("rebuffer", "load_slew", "split", "wire", "max_length", "place", "repair")):
            return "repair buffers"
        if cell.startswith("TIE"):
            return "ties"
        return "logic"

    kinds = {name: kind(name, row[0]) for name, row in typical.items()}

    # Unit of each logic cell: its name's, else the nearest sequential sink's
    units = {}
    frontier = []
    for name, (master, pins) in cells.items():
        if name not in typical:
            continue
        unit = unit_of(name)
        if unit and kinds[name] in ("registers", "macros", "logic", "clock gates"):
            units[name] = unit
        if sequential(master) or master.startswith("fake"):
            for pin, net in pins.items():
                if not is_output(master, pin) and pin not in ("CLK", "clk", "rclk", "wclk"):
                    frontier.append((net, unit or "top"))
    while frontier:
        following = []
        for net, unit in frontier:
            driver = drivers.get(net)
            if driver is None or driver in units or kinds.get(driver) not in ("logic", "repair buffers", "hold buffers"):
                continue
            units[driver] = unit
            master, pins = cells[driver]
            for pin, in_net in pins.items():
                if not is_output(master, pin):
                    following.append((in_net, unit))
        frontier = following

    def add(table, key, row, slow_leakage):
        entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += row[1]
        entry[2] += row[2]
        entry[3] += row[3]
        entry[4] += slow_leakage
        entry[5] += row[1] + row[2] + row[3]

    by_kind, by_unit, by_vt, trees, lanes, macros, registers = ({} for _ in range(7))
    register_clock = collections.defaultdict(float)
    for name, row in typical.items():
        slow_leakage = slow[name][3]
        kind_name = kinds[name]
        add(by_kind, kind_name, row, slow_leakage)
        if kind_name != "fill and taps":
            add(by_vt, vt_of(row[0]), row, slow_leakage)
        if kind_name in ("clock trees", "clock gates"):
            add(trees, f"{clock_of[name]} {kind_name[6:]}", row, slow_leakage)
        if kind_name == "macros":
            add(macros, table_of(name), row, slow_leakage)
        unit = units.get(name)
        if kind_name in ("logic", "registers", "macros", "clock gates", "repair buffers", "hold buffers"):
            add(by_unit, unit or "ports and top", row, slow_leakage)
        if kind_name == "registers":
            key = f"{unit or 'top'} ({domain.get(name, 'no clock')})"
            add(registers, key, row, slow_leakage)
            if row[4] is None:
                fail(f"register {name} has no clock-pin figure")
            register_clock[key] += row[4]
        if unit and unit.startswith("u_accum.g_lane"):
            add(lanes, f"{unit} {kind_name}", row, slow_leakage)

    def table(title, rows, extra=None):
        head = ["", "cells", "internal", "switching", "leakage TT", "leakage SS", "total"]
        if extra:
            head.insert(6, extra[0])
        lines = [title, "", ".. list-table::", "   :header-rows: 1", ""]
        lines.append("   * - " + "\n     - ".join(head))
        ordered = sorted(rows.items(), key=lambda item: -item[1][5])
        for key, entry in ordered:
            values = [key, str(entry[0])] + [f"{mw(v):.3f}" for v in entry[1:4]] + [f"{mw(entry[4]):.3f}"]
            if extra:
                values.append(f"{mw(extra[1][key]):.3f}")
            values.append(f"{mw(entry[5]):.3f}")
            lines.append("   * - " + "\n     - ".join(values))
        sums = [sum(entry[i] for entry in rows.values()) for i in range(6)]
        values = ["sum", str(sums[0])] + [f"{mw(v):.3f}" for v in sums[1:4]] + [f"{mw(sums[4]):.3f}"]
        if extra:
            values.append(f"{mw(sum(extra[1].values())):.3f}")
        values.append(f"{mw(sums[5]):.3f}")
        lines.append("   * - " + "\n     - ".join(values))
        return "\n".join(lines) + "\n"

    title = args.title
    print(title)
    print("=" * len(title))
    print()
    print(f"Generated by ``scripts/power_breakdown.py`` from run {args.run}: the sign-off's power report")
    print("and the per-instance power of ``flow/power_breakdown.tcl`` on the same workload activity,")
    print("at TT (the sign-off's corner) and SS (0.63 V, 100 C; the macros have one view, their")
    print("typical one, at both). Figures in mW.")
    print()
    print(f"The sign-off's figures: power {figures['power_mw']:.2f}, internal {figures['internal_power_mw']:.2f},")
    print(f"switching {figures['switching_power_mw']:.2f}, leakage {figures['leakage_power_mw']:.3f}, clock "
          f"{figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f},")
    print(f"combinational {figures['combinational_power_mw']:.2f}, macro {figures['macro_power_mw']:.2f}. "
          f"The macro figure holds {args.macro_mw:.2f} mW that the limits fix")
    print(f"for the macros and the sign-off adds; the instances sum to {mw(total):.2f} mW.")
    print()
    print(table("By kind\n-------", by_kind))
    print(table("By unit\n-------\n\nLogic, registers, macros, gates and repair buffers; logic without a unit in its\n"
                "name counts to the register or macro that it feeds nearest.", by_unit))
    print(table("Clock trees\n-----------\n\nBuffers, inverters and clock gates that each clock reaches.", trees))
    print(table("Registers\n---------\n\nBy unit and clock; the clock-pin column is each register's internal power\n"
                "with every other pin held still.", registers, ("clock pin", register_clock)))
    print(table("Accumulator lanes\n-----------------", lanes))
    print(table("Macros by table\n---------------", macros))
    print(table("By threshold voltage\n--------------------\n\nEvery cell but fill and taps.", by_vt))


if __name__ == "__main__":
    main()
