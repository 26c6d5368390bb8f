#!/usr/bin/env python3
# Mutants of the second engineering change

import argparse
import concurrent.futures
import csv
import json
import re
import subprocess
import sys
import time
from pathlib import Path

MODULE = "rtl/ire_regs.sv"
SELECT = "eco2_mutant"
REGISTER = "drop_cause"


def stop(message):
    print(f"eco2-mutants: FAIL: {message}")
    sys.exit(1)


def added_lines(patch_path):
    """Line numbers and text of the lines that the patch adds to the module."""
    lines = []
    target = None
    new_line = 0
    for text in patch_path.read_text().splitlines():
        if text.startswith("+++ "):
            target = text[4:].split("\t")[0]
            continue
        if text.startswith("--- "):
            continue
        header = re.match(r"@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", text)
        if header:
            new_line = int(header.group(1))
            continue
        if target != f"b/{MODULE}" or new_line == 0:
            continue
        if text.startswith("+"):
            lines.append((new_line, text[1:]))
            new_line += 1
        elif text.startswith(" ") or text == "":
            new_line += 1
    return lines


def flipped(width, value, radix):
    """Each bit of a constant inverted, written as a literal of the same width."""
    for bit in range(width):
        changed = value ^ (1 << bit)
        yield bit, f"{width}'h{changed:0{(width + 3) // 4}X}" if radix == "h" else f"{width}'d{changed}"


class Mutant:
    def __init__(self, number, line, change, old=None, new=None, occurrence=0, kind="edit", bit=None):
        self.number = number
        self.line = line
        self.change = change
        self.old = old
        self.new = new
        self.occurrence = occurrence
        self.kind = kind
        self.bit = bit
        self.verdict = None
        self.caught_by = ""


def find_line(added, pattern):
    """The one added line that holds the pattern."""
    matches = [number for number, text in added if pattern in text]
    if len(matches) != 1:
        stop(f"the patch has {len(matches)} added lines holding {pattern!r}, not 1")
    return matches[0]


def draw(added):
    """Every mutant of the added lines: operators, conditions, constant bits, register bits, the reset."""
    mutants = []

    def add(line, change, **fields):
        mutants.append(Mutant(len(mutants) + 1, line, change, **fields))

    def edit(pattern, old, new, change, occurrence=0):
        add(find_line(added, pattern), change, old=old, new=new, occurrence=occurrence)

    def condition(pattern, term, occurrence=0):
        edit(pattern, term, "1'b0", f"{term} stuck at 0", occurrence)
        edit(pattern, term, "1'b1", f"{term} stuck at 1", occurrence)
        edit(pattern, term, f"!{term}", f"{term} inverted", occurrence)

    # Word address of the register
    word = "10'h055"
    for bit, literal in flipped(10, 0x055, "h"):
        edit("localparam logic [9:0] DROP_CAUSE", word, literal, f"address word bit {bit} inverted")

    # Enable of the record
    enable = "assign drop_enabled"
    edit(enable, " & ", " | ", "& replaced by |")
    edit(enable, "event_drop", "!event_drop", "event_drop inverted")
    edit(enable, "drop_select[event_class]", "!drop_select[event_class]", "mask select inverted")
    for bit in range(3):
        edit(enable, "drop_select[event_class]", f"drop_select[event_class ^ 3'd{1 << bit}]",
             f"select index bit {bit} inverted")

    # Reset
    reset = "drop_cause <= '0;"
    add(find_line(added, "if (rst) begin"), "reset lost", old="if (rst)", new="if (1'b0)")
    for bit, literal in flipped(4, 0, "d"):
        edit(reset, "'0", literal, f"reset value bit {bit} inverted")

    # Clear, with a drop in its cycle or without one
    condition("if (int_clear[1])", "int_clear[1]")
    clear = "drop_enabled ? {1'b0, event_class} : 4'd0"
    condition(clear, "drop_enabled")
    edit(clear, "{1'b0, event_class}", "{1'b1, event_class}", "cleared record bit 3 inverted")
    for bit in range(3):
        edit(clear, "{1'b0, event_class}", f"{{1'b0, event_class ^ 3'd{1 << bit}}}",
             f"cleared record class bit {bit} inverted")
    for bit, literal in flipped(4, 0, "d"):
        edit(clear, "4'd0", literal, f"cleared value bit {bit} inverted")

    # Record of a drop outside a clear
    condition("else if (drop_enabled)", "drop_enabled")
    record = "int_status[1] ? {1'b1, drop_cause[2:0]}"
    condition(record, "int_status[1]")
    edit(record, "{1'b1,", "{1'b0,", "later-drop bit 3 inverted")
    for bit in range(3):
        edit(record, "drop_cause[2:0]", f"drop_cause[2:0] ^ 3'd{1 << bit}", f"kept class bit {bit} inverted")
    edit(record, "{1'b0, event_class}", "{1'b1, event_class}", "first record bit 3 inverted")
    for bit in range(3):
        edit(record, "{1'b0, event_class}", f"{{1'b0, event_class ^ 3'd{1 << bit}}}",
             f"first record class bit {bit} inverted")

    # Register bits
    declaration = find_line(added, f"logic [3:0]  {REGISTER};")
    for bit in range(4):
        add(declaration, f"{REGISTER}[{bit}] stuck at 0", kind="stuck0", bit=bit)
        add(declaration, f"{REGISTER}[{bit}] stuck at 1", kind="stuck1", bit=bit)
        add(declaration, f"{REGISTER}[{bit}] stored inverted", kind="invert", bit=bit)

    # Read multiplexer
    item = "DROP_CAUSE:    read_value"
    for bit, literal in flipped(28, 0, "d"):
        edit(item, "28'd0", literal, f"read bit {bit + 4} inverted")
    for bit in range(4):
        edit(item, "{28'd0, drop_cause}", f"{{28'd0, drop_cause ^ 4'd{1 << bit}}}",
             f"read of {REGISTER}[{bit}] inverted")
    return mutants


def apply_edit(text, mutant):
    """The line with one occurrence of the mutant's fragment replaced."""
    start = -1
    for _ in range(mutant.occurrence + 1):
        start = text.find(mutant.old, start + 1)
        if start < 0:
            stop(f"mutant {mutant.number}: {mutant.old!r} is not in line {mutant.line}")
    return text[:start] + mutant.new + text[start + len(mutant.old):]


def mux(choices, original):
    """A select on the mutant number between variants of one expression."""
    expression = f"({original})"
    for number, variant in reversed(choices):
        expression = f"({SELECT} == {number}) ? ({variant}) : {expression}"
    return expression


def generate(source, added, mutants):
    """The module with every mutant behind a select read from a plusarg."""
    lines = source.splitlines()
    numbers = {number for number, _ in added}
    by_line = {}
    for mutant in mutants:
        by_line.setdefault(mutant.line, []).append(mutant)

    # Find the register's process among the added lines
    block_start = None
    for number, text in added:
        if text.strip() == "always_ff @(posedge clk) begin":
            block_start = number
    if block_start is None:
        stop("the patch adds no always_ff process")
    indent = lines[block_start - 1][: len(lines[block_start - 1]) - len(lines[block_start - 1].lstrip())]
    block_end = None
    for number in range(block_start + 1, len(lines) + 1):
        if lines[number - 1] == f"{indent}end":
            block_end = number
            break
    if block_end is None or any(number not in numbers for number in range(block_start, block_end + 1)):
        stop("the register's process is not wholly added by the patch")
    body = lines[block_start:block_end - 1]

    replaced = {}
    body_variants = []
    for number, text in added:
        for mutant in by_line.get(number, []):
            if mutant.kind != "edit":
                continue
            if block_start < number < block_end:
                variant = list(body)
                variant[number - block_start - 1] = apply_edit(text, mutant)
                body_variants.append((mutant.number, variant))
        edits = [mutant for mutant in by_line.get(number, []) if mutant.kind == "edit"]
        if not edits or block_start < number < block_end:
            continue

        # A constant becomes a selected value, an assignment a selected expression
        constant = re.match(r"(\s*)localparam (logic \[\d+:\d+\]) (\w+)\s*=\s*(.+);$", text)
        assignment = re.match(r"(\s*)(assign \w+|\w+:\s+\w+)\s*=\s*(.+);$", text)
        if constant:
            space, kind, name, value = constant.groups()
            choices = [(mutant.number, re.match(r".*=\s*(.+);$", apply_edit(text, mutant)).group(1))
                       for mutant in edits]
            replaced[number] = f"{space}{kind} {name};\n{space}assign {name} = {mux(choices, value)};"
        elif assignment:
            space, target, value = assignment.groups()
            choices = [(mutant.number, re.match(r".*=\s*(.+);$", apply_edit(text, mutant)).group(1))
                       for mutant in edits]
            replaced[number] = f"{space}{target} = {mux(choices, value)};"
        else:
            stop(f"line {number} is neither a constant nor an assignment: {text.strip()}")

    # Register bits stuck or stored inverted, and the process selected by the mutant
    for mutant in mutants:
        if mutant.kind in ("stuck0", "stuck1"):
            value = "1'b1" if mutant.kind == "stuck1" else "1'b0"
            body_variants.append((mutant.number, body + [f"{indent}  {REGISTER}[{mutant.bit}] <= {value};"]))
        elif mutant.kind == "invert":
            pattern = re.compile(rf"({REGISTER} <= )(.+);$")
            variant = [pattern.sub(rf"\g<1>(\g<2>) ^ 4'd{1 << mutant.bit};", text) for text in body]
            if variant == body:
                stop(f"no assignment of {REGISTER} in its process")
            body_variants.append((mutant.number, variant))
    process = [lines[block_start - 1], f"{indent}  case ({SELECT})"]
    for number, variant in body_variants:
        process.append(f"{indent}    {number}: begin")
        process.extend(f"    {text}" for text in variant)
        process.append(f"{indent}    end")
    process.append(f"{indent}    default: begin")
    process.extend(f"    {text}" for text in body)
    process.append(f"{indent}    end")
    process.append(f"{indent}  endcase")
    process.append(lines[block_end - 1])
    replaced[block_start] = "\n".join(process)
    for number in range(block_start + 1, block_end + 1):
        replaced[number] = None

    # Read the mutant number once, ahead of every use
    ports_end = next((index for index, text in enumerate(lines) if text.strip() == ");"), None)
    if ports_end is None:
        stop("the module's port list has no end")
    select = [
        f"  int {SELECT} = 0;",
        "  initial begin",
        f'    if (!$value$plusargs("{SELECT}=%d", {SELECT})) begin',
        f"      {SELECT} = 0;",
        "    end",
        "  end",
    ]
    out = []
    for number, text in enumerate(lines, 1):
        if number in replaced:
            if replaced[number] is not None:
                out.append(replaced[number])
        else:
            out.append(text)
        if number == ports_end + 1:
            out.extend(select)
    return "\n".join(out) + "\n"


def judge(log_path, status):
    """A run passes when it exits 0 and ends with BENCH PASS, with no failure printed."""
    text = log_path.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        return False
    return not re.search(r"BENCH FAIL|%Error|Assertion failed", text)


def run(binary, plusargs, number, period, log_path, timeout):
    command = [str(binary), *plusargs.split(), f"+{SELECT}={number}", f"+period_ns={period}"]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "hang"
    return "pass" if judge(log_path, status) else "fail"


def main():
    parser = argparse.ArgumentParser(description="Mutants of the second engineering change, run "
                                     "from the project's root")
    parser.add_argument("--src", default="build/eco2/src", help="patched copy of the sources")
    parser.add_argument("--patch", default="eco/eco2/rtl.patch")
    parser.add_argument("--out", default="build/eco2/mutants")
    parser.add_argument("--run", action="append", dest="runs",
                        help="plusargs of a bench run, in the order tried (default: drop_cause, regs)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds before a run counts as hung")
    args = parser.parse_args()
    runs = args.runs or ["+test=drop_cause", "+test=regs"]
    source = Path(args.src).resolve()
    out = Path(args.out).resolve()
    patch_path = Path(args.patch)

    # Read the change and check it against the patched copy
    if not patch_path.is_file():
        stop(f"{patch_path} is missing")
    module_path = source / MODULE
    if not module_path.is_file():
        stop(f"{module_path} is missing")
    added = added_lines(patch_path)
    if not added:
        stop(f"{patch_path} adds no line to {MODULE}")
    module = module_path.read_text()
    module_lines = module.splitlines()
    for number, text in added:
        if number > len(module_lines) or module_lines[number - 1] != text:
            stop(f"line {number} of {module_path} is not the patch's added line {text.strip()!r}")
    mutants = draw(added)
    print(f"eco2-mutants: {len(mutants)} mutants of {len(added)} added lines of {MODULE}")

    # Build the bench once over the generated module
    design = json.loads((source / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    generated = out / "ire_regs.sv"
    out.mkdir(parents=True, exist_ok=True)
    generated.write_text(generate(module, added, mutants))
    files = [str(generated) if Path(name).resolve() == module_path.resolve() else name
             for name in design["files"]]
    if str(generated) not in files:
        stop(f"design.json names no {MODULE} of {source}")
    bench = design["bench"]
    # Compile without optimization, which takes a fraction of the time on
    # the bench's coroutines and leaves each run well under a second
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               "--timescale", bench.get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench["top"],
               "-Mdir", str(out / "obj"), *bench["files"], *files]
    print(f"eco2-mutants: building the bench in {out / 'obj'}")
    start = time.time()
    with open(out / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    binary = out / "obj" / f"V{bench['top']}"
    if status != 0 or not binary.is_file():
        stop(f"the build failed, see {out / 'build.log'}")
    print(f"eco2-mutants: built in {time.time() - start:.0f} s")

    # The unmutated copy must pass every run
    logs = out / "runs"
    logs.mkdir(exist_ok=True)
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        verdict = run(binary, plusargs, 0, period, logs / f"0.{name}.log", args.timeout)
        print(f"eco2-mutants: no mutant, {name}: {verdict}")
        if verdict != "pass":
            stop(f"the unmutated copy does not pass {name}, see {logs / f'0.{name}.log'}")

    # Each mutant until one run catches it
    def trial(mutant):
        for plusargs in runs:
            name = plusargs.replace("+", "").replace(" ", ",")
            verdict = run(binary, plusargs, mutant.number, period,
                          logs / f"{mutant.number}.{name}.log", args.timeout)
            if verdict != "pass":
                return mutant, f"caught ({verdict})", name
        return mutant, "survived", ""

    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for mutant, verdict, name in pool.map(trial, mutants):
            mutant.verdict = verdict
            mutant.caught_by = name
            print(f"eco2-mutants: {mutant.number:3d} line {mutant.line:3d} {mutant.change:42s} "
                  f"{verdict} {name}")
    with open(out / "mutants.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["number", "line", "change", "verdict", "run"])
        for mutant in mutants:
            writer.writerow([mutant.number, mutant.line, mutant.change, mutant.verdict, mutant.caught_by])
    survivors = [mutant for mutant in mutants if mutant.verdict == "survived"]
    print(f"eco2-mutants: {len(mutants) - len(survivors)} of {len(mutants)} caught in "
          f"{time.time() - start:.0f} s, see {out / 'mutants.csv'}")
    if survivors:
        stop(f"{len(survivors)} mutants survived: " +
             ", ".join(f"{mutant.number} ({mutant.change})" for mutant in survivors))
    print("eco2-mutants: PASS")


if __name__ == "__main__":
    main()
