#!/usr/bin/env python3
"""Macro clock gates of a routed netlist.

Each macro clock pin must hang on the output of a clock gate of its own,
which drives that pin alone, whose enable is the signal of the macro's own
enable pin of that port, and whose test enable and clock are the scan_en
and clk_core ports, each through buffers and pairs of inverters alone.
"""

import argparse
import collections
import sys

from routed_netlist import connections, read_cells

PORTS = {
    "fakeregfile_128x64": [("rclk", "ren_in"), ("wclk", "wen_in")],
    "fakeram7_64x28": [("clk", "ce_in")],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    if not cells:
        sys.exit(f"check_macro_gates: FAIL no cell read from {args.netlist}")
    drivers, loads = connections(cells)

    def source(net):
        """The port or cell output that a net comes from through buffers and
        inverters, and whether an odd count of inverters lies between"""
        inverted = False
        for _ in range(64):
            if net not in drivers:
                break
            master, pins = cells[drivers[net]]
            if not master.startswith(("BUF", "INV")):
                return drivers[net], inverted
            inverted ^= master.startswith("INV")
            net = pins.get("A")
        return net, inverted

    macros = [(name, master) for name, (master, pins) in cells.items() if master in PORTS]
    if not macros:
        sys.exit("check_macro_gates: FAIL no macro found")
    failures = collections.defaultdict(list)
    count = 0
    for name, master in sorted(macros):
        pins = cells[name][1]
        for clock_pin, enable_pin in PORTS[master]:
            count += 1
            where = f"{name}/{clock_pin}"
            net = pins.get(clock_pin)
            gate = drivers.get(net)
            if gate is None or not cells[gate][0].startswith("ICG"):
                failures["gated"].append(where)
                continue
            if loads[net] != [(name, clock_pin)]:
                failures["own gate"].append(where)
            gate_pins = cells[gate][1]
            if source(gate_pins.get("ENA")) != source(pins.get(enable_pin)):
                failures["enable"].append(where)
            if source(gate_pins.get("SE")) != ("scan_en", False):
                failures["test enable"].append(where)
            if source(gate_pins.get("CLK")) != ("clk_core", False):
                failures["clock"].append(where)
    print(f"check_macro_gates: {len(macros)} macros, {count} clock pins in {args.netlist}")
    verdicts = {
        "gated": "each macro clock pin hangs on a clock gate",
        "own gate": "each gate drives its macro pin alone",
        "enable": "each gate's enable is the macro's own enable of that port, buffers aside",
        "test enable": "each gate's test enable is scan_en through buffers and inverter pairs",
        "clock": "each gate's clock is clk_core through buffers and inverter pairs",
    }
    for key, text in verdicts.items():
        if failures[key]:
            print(f"check_macro_gates: FAIL {key}: {len(failures[key])} pins, first {failures[key][0]}")
        else:
            print(f"check_macro_gates: PASS {key}: {text}")
    sys.exit(1 if any(failures.values()) else 0)


if __name__ == "__main__":
    main()
