#!/usr/bin/env python3
"""Gate-level netlist reader for the scan and four-state runs"""

import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxzXZ_]+|\d+|\S")
FLOP = re.compile(r"^S?DF")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
FLAVOR = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")


def log(message):
    print(f"netlist: {message}", flush=True)


def kit_model_files():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not files:
        sys.exit(f"netlist: no cell models in {folder}")
    return files, os.path.join(folder, "empty.v")


# Read each cell's ports and their directions from the kit's models
def read_kit_models():
    files, _ = kit_model_files()
    models = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module (\w+) \(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            order = [port.strip() for port in match.group(2).split(",")]
            direction = {}
            for declared in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for port in declared.group(2).split(","):
                    direction[port.strip()] = declared.group(1)
            models[match.group(1)] = [(port, direction[port]) for port in order]
    return models


# Name the kit's model that a cell of any threshold flavor maps to
def base_model(master):
    match = FLAVOR.match(master)
    if not match:
        return None
    return f"{match.group(1)}_ASAP7_75t_R"


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.instances = []
        self.alias = {}
        self.buses = {}
        self.parse()

    def parse(self):
        tokens = TOKEN.findall(self.text)
        position = 0

        def name_at(index):
            token = tokens[index]
            name = token[1:] if token.startswith("\\") else token
            if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                return f"{name}[{tokens[index + 2]}]", index + 4
            return name, index + 1

        def bits_at(index):
            if tokens[index] == "{":
                bits = []
                index += 1
                while tokens[index] != "}":
                    more, index = bits_at(index)
                    bits.extend(more)
                    if tokens[index] == ",":
                        index += 1
                return bits, index + 1
            if "'" in tokens[index]:
                return [tokens[index]], index + 1
            name, index = name_at(index)
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
            return [name], index

        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                position += 1
                bus = None
                if tokens[position] == "[":
                    bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position].lstrip("\\")
                        if bus:
                            self.buses[name] = bus
                    position += 1
                position += 1
            elif word == "assign":
                left, position = bits_at(position + 1)
                right, position = bits_at(position + 1)
                for target, source in zip(left, right):
                    self.alias[target] = source
                position += 1
            elif word == "endmodule":
                position += 1
            else:
                master = word
                name, position = name_at(position + 1)
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        if tokens[position] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], position = bits_at(position)
                        position += 1
                    else:
                        position += 1
                position += 2
                self.instances.append((master, name, pins))

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


# Write each low and super-low threshold cell as a shell around the kit's
# model of the same function, which the kit gives for the regular flavor only
def write_cells(netlist, path):
    models = read_kit_models()
    _, empty = kit_model_files()
    physical = set(re.findall(r"^module (\w+);", open(empty).read(), re.M))
    masters = sorted({master for master, _, _ in netlist.instances})
    wrapped = 0
    missing = []
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for master in masters:
            if master in models or master in physical or not FLAVOR.match(master):
                continue
            base = base_model(master)
            if base in physical:
                out.write(f"\nmodule {master};\nendmodule\n")
                wrapped += 1
                continue
            if base not in models:
                missing.append(master)
                continue
            ports = models[base]
            out.write(f"\nmodule {master} ({', '.join(port for port, _ in ports)});\n")
            for port, direction in ports:
                out.write(f"  {direction} {port};\n")
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            out.write(f"  {base} u_model ({connections});\nendmodule\n")
            wrapped += 1
    if missing:
        sys.exit(f"netlist: no kit model for {', '.join(missing)}")
    log(f"{len(masters)} masters in {netlist.path}, {wrapped} mapped onto the kit's models in {path}")


def read_chain_list(path):
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = {"domain": words[2], "length": int(words[3]), "flops": []}
        else:
            chains[current]["flops"].append(words[0].replace("\\", ""))
    return chains


# Follow each chain from its scan_out back to its scan_in through flops,
# buffers and inverters
def trace_chains(netlist, count):
    models = read_kit_models()
    drivers = {}
    for master, name, pins in netlist.instances:
        base = base_model(master) or master
        if base not in models:
            continue
        cell = FLAVOR.match(master).group(1)
        for pin, direction in models[base]:
            if direction == "output" and pins.get(pin):
                drivers[netlist.resolve(pins[pin][0])] = (cell, name, pins)
    traced = {}
    for chain in range(count):
        start = f"scan_in[{chain}]"
        net = netlist.resolve(f"scan_out[{chain}]")
        flops = []
        inversions = 0
        problem = None
        while net != start:
            if net.startswith("scan_in["):
                problem = f"the chain starts at {net}"
                break
            if net not in drivers:
                problem = f"net {net} has no cell driver"
                break
            cell, name, pins = drivers[net]
            if FLOP.match(cell) and "SI" in pins:
                flops.append(name)
                inversions += "QN" in pins and netlist.resolve(pins["QN"][0]) == net
                net = netlist.resolve(pins["SI"][0])
            elif INVERTER.match(cell):
                inversions += 1
                net = netlist.resolve(pins["A"][0])
            elif BUFFER.match(cell):
                net = netlist.resolve(pins["A"][0])
            else:
                problem = f"the chain passes through {cell} {name}"
                break
            if len(flops) > 100000:
                problem = "the chain does not end"
                break
        flops.reverse()
        traced[chain] = {"flops": flops, "parity": inversions % 2, "problem": problem}
    return traced


# Write a copy in which two flops of different chains take each other's
# scan input
def swap_links(netlist, chains, path):
    first, second = [chain for chain in sorted(chains) if chains[chain]["domain"] == "clk_core"][:2]
    names = (chains[first]["flops"][100], chains[second]["flops"][200])
    found = {}
    for master, name, pins in netlist.instances:
        if name in names:
            found[name] = pins["SI"][0]
    pattern = re.compile(r"(\\?(%s|%s)\s*\([^;]*?\.SI\()([^)]+)(\))" % tuple(re.escape(n) for n in names), re.S)

    def exchange(match):
        other = names[1] if match.group(2) == names[0] else names[0]
        return match.group(1) + escape(found[other]) + match.group(4)

    text, replaced = pattern.subn(exchange, netlist.text)
    if replaced != 2:
        sys.exit(f"netlist: found {replaced} of the two scan inputs to swap")
    open(path, "w").write(text)
    log(f"swapped the scan inputs of {names[0]} (chain {first}) and {names[1]} (chain {second}) in {path}")


# Write a net name as the netlist spells it
def escape(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["cells", "chains", "swap"])
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain list written by the stitching")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    log(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)
    log(f"{len(netlist.instances)} instances")

    if args.command == "cells":
        write_cells(netlist, args.out)
        return 0

    listed = read_chain_list(args.chains)
    if args.command == "swap":
        swap_links(netlist, listed, args.out)
        return 0

    # Compare the traced chains with the list and write the bench's table
    traced = trace_chains(netlist, len(listed))
    domains = {"clk_core": 0, "clk_pkt": 1, "hclk": 2}
    faults = 0
    with open(args.out, "w") as out:
        for chain in sorted(listed):
            expected = listed[chain]
            found = traced[chain]
            note = found["problem"]
            if note is None and found["flops"] != expected["flops"]:
                differ = sum(1 for a, b in zip(found["flops"], expected["flops"]) if a != b)
                note = f"traced {len(found['flops'])} flops, listed {expected['length']}, {differ} differ in order"
            if note is None and expected["length"] != len(expected["flops"]):
                note = f"the list gives {expected['length']} but names {len(expected['flops'])}"
            faults += note is not None
            log(f"chain {chain} {expected['domain']}: listed {expected['length']}, traced "
                f"{len(found['flops'])}, parity {found['parity']}" + (f", {note}" if note else ""))
            out.write(f"{chain} {domains[expected['domain']]} {expected['length']} {found['parity']} "
                      f"{0 if note is None else 1}\n")
    log(f"{faults} chains differ from the list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
