#!/usr/bin/env python3
"""Netlist difference of an engineering change"""

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from collections import defaultdict


# Read the pin directions of the cells and macros
def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not pins:
        sys.exit("eco_diff: FAIL no cells in the LEF files")
    return pins


def bus_width(pins, master, pin):
    indices = [int(m.group(1)) for name in pins.get(master, {})
               for m in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)] if m]
    return (max(indices), min(indices)) if indices else None


IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*;", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, text, lef_pins, modules):
        self.name = name
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        for kind, high, low, ident in DECLARATION.findall(text):
            ident = plain(ident)
            bits = self.bits_of(ident, high, low)
            if high != "":
                self.ranges[ident] = (int(high), int(low))
            if kind == "input":
                self.inputs += bits
            elif kind == "output":
                self.outputs += bits
        self.cells = {}
        body = text[text.index(";") + 1:]
        for master, cell, connections in INSTANCE.findall(body):
            if master in ("input", "output", "inout", "wire", "module", "assign"):
                continue
            cell = plain(cell)
            self.cells[cell] = (master, self.connect(master, connections, lef_pins, modules))
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if direction(master, pin, lef_pins, modules) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_diff: FAIL net {net} of {name} has two drivers")
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))

    @staticmethod
    def bits_of(ident, high, low):
        if high == "":
            return [ident]
        step = -1 if int(high) >= int(low) else 1
        return [f"{ident}[{i}]" for i in range(int(high), int(low) + step, step)]

    def expand(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in split_concatenation(expression[1:-1]):
                bits += self.expand(part)
            return bits
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        match = re.fullmatch(r"([\w$]+)\s*\[(\d+)\]", expression)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        match = re.fullmatch(r"([\w$]+)\s*\[(\d+):(\d+)\]", expression)
        if match:
            return self.bits_of(match.group(1), match.group(2), match.group(3))
        if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", expression):
            sys.exit(f"eco_diff: FAIL constant {expression} in {self.name} is not handled")
        if expression in self.ranges:
            high, low = self.ranges[expression]
            return self.bits_of(expression, high, low)
        return [expression] if expression else []

    def connect(self, master, connections, lef_pins, modules):
        pins = {}
        for pin, expression in CONNECTION.findall(connections.strip()):
            bits = self.expand(expression)
            if master in modules:
                formal = modules[master].port_bits(pin)
            else:
                width = bus_width(lef_pins, master, pin)
                formal = [pin] if width is None else \
                    [f"{pin}[{i}]" for i in range(width[0], width[1] - 1, -1)]
            if len(formal) != len(bits) and bits:
                sys.exit(f"eco_diff: FAIL {master}.{pin} has {len(formal)} bits, connected to {len(bits)}")
            for formal_bit, bit in zip(formal, bits):
                pins[formal_bit] = bit
        return pins

    def port_bits(self, port):
        if port in self.ranges:
            high, low = self.ranges[port]
            return self.bits_of(port, high, low)
        return [port]


def split_concatenation(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def direction(master, pin, lef_pins, modules):
    if master in modules:
        base = re.sub(r"\[\d+\]$", "", pin)
        module = modules[master]
        return "OUTPUT" if pin in module.outputs or base in module.outputs else "INPUT"
    if master not in lef_pins:
        sys.exit(f"eco_diff: FAIL cell {master} is in no LEF file")
    if pin not in lef_pins[master]:
        sys.exit(f"eco_diff: FAIL cell {master} has no pin {pin}")
    return lef_pins[master][pin]


def read_netlist(path, lef_pins):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        modules[match.group(1)] = Module(match.group(1), match.group(0), lef_pins, modules)
    if not modules:
        sys.exit(f"eco_diff: FAIL no module in {path}")
    return modules


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith("INV")


# Name a cell by its function, without drive strength and threshold flavour
def function_of(master):
    return re.sub(r"x(p?\d+)(p\d+)?f?_ASAP7_75t_\w+$", "", master)


SYMMETRIC = re.compile(r"(N?AND|N?OR|XN?OR|MAJ)\d*$")


class Cones:
    """Structural signatures of the next-state cones of a module's registers,
    with register outputs and module inputs as leaves and buffers passed over"""

    def __init__(self, module):
        self.module = module
        self.memo = {}
        self.registers = {cell: pins for cell, (master, pins) in module.cells.items() if is_register(master)}

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = "loop"
        if net in self.module.inputs:
            result = "port:" + net
        elif net not in self.module.driver:
            result = "undriven:" + net
        else:
            cell, pin = self.module.driver[net]
            master, pins = self.module.cells[cell]
            if is_register(master):
                result = f"reg:{cell}:{pin}"
            elif is_buffer(master):
                result = self.signature(pins["A"])
            else:
                inputs = [(p, self.signature(n)) for p, n in pins.items() if p != pin
                          and direction(master, p, LEF_PINS, {}) == "INPUT"]
                function = function_of(master)
                if SYMMETRIC.match(function):
                    inputs = sorted(s for _, s in inputs)
                else:
                    groups = defaultdict(list)
                    for p, s in inputs:
                        groups[re.sub(r"\d+$", "", p)].append(s)
                    inputs = sorted((g, sorted(s)) for g, s in groups.items())
                text = f"{function}.{pin}({inputs})"
                result = "cell:" + hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = result
        return result

    def register_signatures(self):
        result = {}
        for cell, pins in self.registers.items():
            result[cell] = self.signature(pins["D"]) if "D" in pins else "no-D"
        return result

    def cone_cells(self, net, cells):
        """Gather the cells of a cone, leaves left out"""
        if net in self.module.inputs or net not in self.module.driver:
            return
        cell, _ = self.module.driver[net]
        master, pins = self.module.cells[cell]
        if is_register(master) or cell in cells:
            return
        cells.add(cell)
        for pin, input_net in pins.items():
            if direction(master, pin, LEF_PINS, {}) == "INPUT":
                self.cone_cells(input_net, cells)


LEF_PINS = {}


# Read the output functions of the cells
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    if not functions:
        sys.exit("eco_diff: FAIL no cell functions in the Liberty files")
    return functions


# Turn a Liberty function into an SMT-LIB term over its input pins
def smt_term(function, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|\d", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            if take() != ")":
                raise ValueError(function)
        elif token in ("0", "1"):
            term = "true" if token == "1" else "false"
        elif token in inputs:
            term = inputs[token]
        else:
            raise ValueError(f"{function}: unknown pin {token}")
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = disjunction()
    if position != len(tokens):
        raise ValueError(function)
    return term


class Formula:
    """SMT-LIB definitions of a module's cones, with leaves shared by name"""

    def __init__(self, module, prefix, functions, leaves):
        self.module = module
        self.prefix = prefix
        self.functions = functions
        self.leaves = leaves
        self.defined = {}
        self.lines = []

    def leaf(self, name):
        symbol = "|leaf:" + name + "|"
        if symbol not in self.leaves:
            self.leaves[symbol] = f"(declare-const {symbol} Bool)"
        return symbol

    def term(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            if current in self.module.inputs or current not in self.module.driver:
                self.defined[current] = self.leaf("port:" + current)
                stack.pop()
                continue
            cell, pin = self.module.driver[current]
            master, pins = self.module.cells[cell]
            if is_register(master):
                self.defined[current] = self.leaf(f"reg:{cell}:{pin}")
                stack.pop()
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"eco_diff: FAIL no function for {master}/{pin}")
            inputs = {p: n for p, n in pins.items() if p != pin and direction(master, p, LEF_PINS, {}) == "INPUT"}
            missing = [n for n in inputs.values() if n not in self.defined]
            if missing:
                stack += missing
                continue
            symbol = f"|{self.prefix}:{current}|"
            body = smt_term(function, {p: self.defined[n] for p, n in inputs.items()})
            self.lines.append(f"(define-fun {symbol} () Bool {body})")
            self.defined[current] = symbol
            stack.pop()
        return self.defined[net]


# Prove or refute the equality of each candidate's old and new next state
def prove_equal(candidates, released, patched, functions, budget_ms):
    leaves = {}
    old = Formula(released, "old", functions, leaves)
    new = Formula(patched, "new", functions, leaves)
    checks = []
    for register in candidates:
        old_term = old.term(released.cells[register][1]["D"])
        new_term = new.term(patched.cells[register][1]["D"])
        checks.append(f"(push 1)\n(assert (not (= {old_term} {new_term})))\n(check-sat)\n(pop 1)")
    script = "\n".join([f"(set-option :timeout {budget_ms})"] + list(leaves.values()) +
                       old.lines + new.lines + checks) + "\n"
    result = subprocess.run(["z3", "-smt2", "-in"], input=script, capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(candidates) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        sys.exit(f"eco_diff: FAIL the solver gave {len(answers)} answers for {len(candidates)} "
                 f"registers: {result.stdout[:200]} {result.stderr[:200]}")
    return dict(zip(candidates, answers))


def main():
    parser = argparse.ArgumentParser(description="Netlist difference of an engineering change")
    parser.add_argument("--released", required=True, help="released netlist with the module kept")
    parser.add_argument("--patched", required=True, help="patched netlist with the module kept")
    parser.add_argument("--routed", required=True, help="netlist of the routed released layout")
    parser.add_argument("--module", required=True, help="the changed module")
    parser.add_argument("--instance", required=True, help="its instance in the top")
    parser.add_argument("--top", default="ire")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files for the cell functions")
    parser.add_argument("--budget-ms", type=int, default=20000, help="solver time for each register")
    parser.add_argument("--scan-swap", required=True, help="pairs of plain and scan flops")
    parser.add_argument("--expect", nargs="+", help="registers, by their RTL names, that must come out as new or changed")
    parser.add_argument("--output", required=True, help="difference, as printed")
    parser.add_argument("--patch", required=True, help="edits for the layout stage")
    args = parser.parse_args()

    LEF_PINS.update(read_lef_pins(args.lef))
    released = read_netlist(args.released, LEF_PINS)
    patched = read_netlist(args.patched, LEF_PINS)
    print(f"eco_diff: read {args.released} and {args.patched}")
    routed = read_netlist(args.routed, LEF_PINS)[args.top]
    print(f"eco_diff: read {args.routed}, {len(routed.cells)} cells")
    for netlist, path in ((released, args.released), (patched, args.patched)):
        if args.module not in netlist or args.top not in netlist:
            sys.exit(f"eco_diff: FAIL {path} lacks module {args.module} or {args.top}")

    # Compare every register's next-state cone
    old_cones = Cones(released[args.module])
    new_cones = Cones(patched[args.module])
    old_signatures = old_cones.register_signatures()
    new_signatures = new_cones.register_signatures()
    new_registers = sorted(set(new_signatures) - set(old_signatures))
    lost_registers = sorted(set(old_signatures) - set(new_signatures))
    differing = sorted(r for r in set(new_signatures) & set(old_signatures)
                       if new_signatures[r] != old_signatures[r])
    print(f"eco_diff: {len(new_signatures)} registers in {args.module}, {len(new_registers)} new, "
          f"{len(differing)} whose next-state cone differs in structure, {len(lost_registers)} gone")

    # Keep as changed only the cones that the solver does not prove equal.
    # An unknown answer counts as a change.
    answers = prove_equal(differing, released[args.module], patched[args.module],
                          read_functions(args.liberty), args.budget_ms)
    changed = sorted(r for r in differing if answers[r] != "unsat")
    unknown = sorted(r for r in differing if answers[r] == "unknown")
    print(f"eco_diff: {len(differing) - len(changed)} of them proved equal, {len(changed)} changed"
          + (f", {len(unknown)} undecided and taken as changed" if unknown else ""))
    if lost_registers:
        sys.exit(f"eco_diff: FAIL registers gone from {args.module}: {' '.join(lost_registers)}")

    # The module's outputs must come from the same logic, since only the
    # registers' data inputs are reconnected
    for port in released[args.module].outputs:
        if port not in patched[args.module].outputs:
            sys.exit(f"eco_diff: FAIL output {port} is gone")
        if old_cones.signature(port) != new_cones.signature(port):
            sys.exit(f"eco_diff: FAIL output {port} changes outside a register")

    if args.expect:
        expected = sorted(set(args.expect))
        found = sorted(set(r.split("$")[0] for r in new_registers + changed))
        if found != expected:
            print("eco_diff: FAIL the registers differ from the expected list")
            print("  not expected: " + " ".join(sorted(set(found) - set(expected))))
            print("  missing:      " + " ".join(sorted(set(expected) - set(found))))
            sys.exit(1)
        print(f"eco_diff: the {len(found)} registers are those expected")

    # Gather the new cones' cells in the patched module
    module = patched[args.module]
    cells = set()
    for register in new_registers + changed:
        new_cones.cone_cells(module.cells[register][1]["D"], cells)
    cells = sorted(cells)

    # Find what drives each input of the module in the patched top, through
    # buffers and inverters, and copy the inverters
    top = patched[args.top]
    instance_pins = top.cells[args.instance][1]
    routed_registers = {c for c, (m, _) in routed.cells.items() if is_register(m)}
    swap = dict(zip(args.scan_swap.split()[0::2], args.scan_swap.split()[1::2]))
    inside = {}
    for cell in cells:
        for pin, net in module.cells[cell][1].items():
            inside.setdefault(net, set()).add(cell)
    for register in new_registers + changed:
        inside.setdefault(module.cells[register][1]["D"], set()).add(register)

    leaves = {}
    top_cells = {}

    def routed_net(source):
        if source[0] == "register":
            return routed.cells[source[1]][1][source[2]]
        if source[0] in ("port", "routed"):
            return source[1]
        return None

    def routed_inverse(source):
        """An existing net of the routed layout that holds the inverse"""
        net = routed_net(source)
        if net is None:
            return None
        same, seen = [net], {net}
        while same:
            current = same.pop()
            for cell, pin in routed.loads.get(current, []):
                master, pins = routed.cells[cell]
                if pin != "A":
                    continue
                if is_inverter(master):
                    return pins["Y"]
                if is_buffer(master) and pins["Y"] not in seen:
                    seen.add(pins["Y"])
                    same.append(pins["Y"])
        return None

    def top_source(net, depth=0):
        if depth > 8:
            sys.exit(f"eco_diff: FAIL {net} of {args.top} runs through over 8 inverters and buffers")
        if net in top.inputs:
            if net not in routed.inputs:
                sys.exit(f"eco_diff: FAIL port {net} is not in the routed netlist")
            return ("port", net)
        if net not in top.driver:
            sys.exit(f"eco_diff: FAIL {net} of {args.top} has no driver")
        cell, pin = top.driver[net]
        master, pins = top.cells[cell]
        if is_register(master) or master.startswith("fake"):
            if cell not in routed.cells or routed.cells[cell][0] != master and not is_register(master):
                sys.exit(f"eco_diff: FAIL {master} {cell} is not in the routed netlist")
            return ("register", cell, pin)
        if is_buffer(master):
            return top_source(pins["A"], depth + 1)
        if is_inverter(master):
            source = top_source(pins["A"], depth + 1)
            copy = routed_inverse(source)
            if copy:
                return ("routed", copy)
            name = f"eco1_top_{cell.strip('_')}"
            top_cells[name] = (master, {"A": source, "Y": ("net", "eco1_top_net_" + cell.strip("_"))})
            return ("net", "eco1_top_net_" + cell.strip("_"))
        sys.exit(f"eco_diff: FAIL {net} of {args.top} comes from logic ({master} {cell}); "
                 "copy of top-level logic is not supported")

    def module_net(net):
        """Where a net of the patched module lies in the changed layout"""
        if net in module.inputs:
            if net not in leaves:
                leaves[net] = top_source(instance_pins[net])
            return leaves[net]
        cell, pin = module.driver[net]
        master = module.cells[cell][0]
        if is_register(master) and cell not in new_registers:
            name = f"{args.instance}.{cell}"
            if name not in routed_registers:
                sys.exit(f"eco_diff: FAIL register {name} is not in the routed netlist")
            return ("register", name, pin)
        return ("net", "eco1_net_" + net.strip("_").replace("[", "_").replace("]", ""))

    # Name the copies: new registers keep their RTL names, logic takes eco1_
    added = {}
    for cell in cells:
        master, pins = module.cells[cell]
        added["eco1_" + cell.strip("_")] = (master, {p: module_net(n) for p, n in pins.items()})
    for register in new_registers:
        master, pins = module.cells[register]
        if master not in swap:
            sys.exit(f"eco_diff: FAIL no scan twin for {master}")
        added[f"{args.instance}.{register}"] = (swap[master], {
            "D": module_net(pins["D"]),
            "QN": ("net", "eco1_net_" + pins["QN"].strip("_").replace("[", "_").replace("]", "")),
            "CLK": ("clock", "clk_core")})
    added.update(top_cells)

    # Reconnect the changed registers' data pins, then sweep the released
    # cells that drive nothing any more
    reconnect = {f"{args.instance}.{r}": module_net(module.cells[r][1]["D"]) for r in changed}
    for name in reconnect:
        if name not in routed.cells:
            sys.exit(f"eco_diff: FAIL register {name} is not in the routed netlist")
    loads = defaultdict(set)
    for net, items in routed.loads.items():
        loads[net] = set(items)
    for port in routed.outputs:
        loads[port].add(("port", port))
    for name in reconnect:
        old = routed.cells[name][1]["D"]
        loads[old].discard((name, "D"))
    removed = []
    frontier = [routed.cells[name][1]["D"] for name in reconnect]
    while frontier:
        net = frontier.pop()
        if loads[net] or net not in routed.driver:
            continue
        cell, _ = routed.driver[net]
        if cell in removed:
            continue
        master, pins = routed.cells[cell]
        outputs = [n for p, n in pins.items() if direction(master, p, LEF_PINS, {}) == "OUTPUT"]
        if any(loads[n] for n in outputs):
            continue
        if is_register(master) or master.startswith(("TAPCELL", "ICG", "fake")):
            sys.exit(f"eco_diff: FAIL {master} {cell} would be swept")
        removed.append(cell)
        for pin, input_net in pins.items():
            if direction(master, pin, LEF_PINS, {}) == "INPUT":
                loads[input_net].discard((cell, pin))
                frontier.append(input_net)
    removed.sort()

    # Print the difference and write it with the edits
    def show(source):
        kind = source[0]
        if kind == "register":
            return f"{source[1]}/{source[2]}"
        if kind == "port":
            return f"port {source[1]}"
        return source[1]

    lines = [f"Difference of {args.module} ({args.instance})", ""]
    lines.append(f"New registers ({len(new_registers)}):")
    lines += [f"  {args.instance}.{r}  {module.cells[r][0]} -> {swap[module.cells[r][0]]}" for r in new_registers]
    lines.append(f"Registers with a changed next state ({len(changed)}):")
    lines += [f"  {args.instance}.{r}" for r in changed]
    lines.append(f"Cells added ({len(added)}):")
    lines += [f"  {name}  {master}" for name, (master, _) in sorted(added.items())]
    lines.append(f"Released cells removed ({len(removed)}):")
    lines += [f"  {cell}  {routed.cells[cell][0]}" for cell in removed]
    lines.append(f"Leaves of the new cones ({len(leaves)} module inputs):")
    lines += [f"  {args.instance}/{port} <- {show(source)}" for port, source in sorted(leaves.items())]
    lines.append(f"Nets reconnected ({len(reconnect)} data pins):")
    lines += [f"  {name}/D: {routed.cells[name][1]['D']} -> {show(source)}"
              for name, source in sorted(reconnect.items())]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.output, "w") as handle:
        handle.write(text)

    with open(args.patch, "w") as handle:
        def field(source):
            return " ".join(source)
        for name, (master, pins) in sorted(added.items()):
            handle.write(f"cell {name} {master}\n")
            for pin, source in sorted(pins.items()):
                handle.write(f"pin {name} {pin} {field(source)}\n")
        for name, source in sorted(reconnect.items()):
            handle.write(f"reconnect {name} D {field(source)}\n")
        for cell in removed:
            handle.write(f"remove {cell} {routed.cells[cell][0]}\n")
        handle.write(f"end {len(added)} {len(reconnect)} {len(removed)}\n")
    print(f"eco_diff: {len(added)} cells added, {len(removed)} removed, {len(reconnect)} data pins reconnected")


if __name__ == "__main__":
    main()
