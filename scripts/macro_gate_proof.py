#!/usr/bin/env python3
# Gated macro wrapper equivalence

# Each wrapper of release 1.5 is proved sequentially equivalent to the same
# wrapper of release 1.4 by k-induction on a miter of the two. Both copies
# read the macro model unchanged, and the gated copy also reads the clock
# gate wrapper and the cell model of the integrated gate. The memory is
# mapped to registers whose words are made outputs, so the miter asserts
# that the read data and every memory word agree. That state correspondence
# is the induction invariant, so a pass holds for every reachable state and
# every input sequence, not only up to the depth.
#
# clk2fflogic turns the clock, the latch of the gate and the gated clock
# into logic sampled by one global clock. Every input, the clock and
# test_enable included, is free at each global step, so any order of clock
# and data edges is covered, with the data sampled just before an edge as
# in a zero-delay simulation. The first step has the clock low. The
# registers that clk2fflogic adds to find edges start unconstrained, and
# with the clock high they could show an edge at the first step in one copy
# and not the other, which no real circuit does. The latch of the gate
# starts in any state.

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

WRAPPERS = {
    "ire_sram_2p": "rtl/macros/fakeregfile_128x64.sv",
    "ire_sram_1p": "rtl/macros/fakeram7_64x28.sv",
}
GATE_FILES = ["rtl/ire_clock_gate.sv", "tb/cells/ICGx2_ASAP7_75t_L.sv"]
MEMORY_WORDS = "u_macro.memory[*]"


def run(command, log, cwd):
    with open(log, "w") as stream:
        return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode


def prepare(work, name, wrapper, files):
    # Flatten one copy, move it onto the global clock, then map its memory
    # to registers and expose the words. Mapping after clk2fflogic samples
    # the write port once rather than each of the words.
    script = work / f"{name}.ys"
    script.write_text(
        f"read_slang {' '.join(str(file) for file in files)} --top {wrapper}\n"
        f"hierarchy -check -top {wrapper}\n"
        "proc\n"
        "flatten\n"
        "memory_collect\n"
        "opt_clean\n"
        "clk2fflogic\n"
        "memory_map -formal\n"
        "opt_clean\n"
        f"rename {wrapper} {name}\n"
        f"expose w:{MEMORY_WORDS}\n"
        f"write_rtlil {name}.il\n"
        f"write_json {name}.json\n")
    if run(["yosys", "-q", "-s", script.name], work / f"{name}.yosys.log", work) != 0:
        raise RuntimeError(f"yosys failed on {name}, see {work / (name + '.yosys.log')}")
    module = json.loads((work / f"{name}.json").read_text())["modules"][name]
    return {port: (data["direction"], len(data["bits"])) for port, data in module["ports"].items()}


def escaped(name):
    return f"\\{name} " if not name.isidentifier() else name


def write_miter(path, released, gated):
    inputs = {port: width for port, (direction, width) in gated.items() if direction == "input"}
    outputs = {port: width for port, (direction, width) in released.items() if direction == "output"}

    # Check that the two copies have the same state and ports
    words = [port for port in outputs if port.startswith("u_macro.memory[")]
    if not words or "read_data" not in outputs:
        raise RuntimeError("the released copy shows no memory words or no read data")
    for port, width in outputs.items():
        if gated.get(port) != ("output", width):
            raise RuntimeError(f"the gated copy lacks output {port} of width {width}")
    for port, (direction, width) in released.items():
        if direction == "input" and inputs.get(port) != width:
            raise RuntimeError(f"the gated copy lacks input {port} of width {width}")

    lines = ["module miter ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {port}" for port, width in inputs.items()))
    lines.append(");")
    lines.append("")
    names = {port: port.replace("u_macro.memory[", "word_").rstrip("]") for port in outputs}
    for side, ports in (("released", released), ("gated", gated)):
        for port, width in outputs.items():
            lines.append(f"  logic [{width - 1}:0] {side}_{names[port]};")
        connections = [f".{escaped(port)}({port})" for port, (direction, _) in ports.items() if direction == "input"]
        connections += [f".{escaped(port)}({side}_{names[port]})" for port in outputs]
        lines.append(f"  {side} u_{side} (\n    " + ",\n    ".join(connections) + "\n  );")
        lines.append("")

    equal = [f"released_{names[port]} == gated_{names[port]}" for port in outputs]
    lines.append("  always @* begin")
    lines.append("    if ($initstate) begin")
    lines.append("      assume (!clk);")
    for condition in equal:
        lines.append(f"      assume ({condition});")
    lines.append("    end")
    for condition in equal:
        lines.append(f"    assert ({condition});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return len(words), outputs["read_data"]


def prove(work, depth, timeout):
    # Split the k-induction into its base case, a bounded check from the
    # equal start states, and its step, which assumes the assertions for
    # depth - 1 steps from any state. ABC finds the base case in seconds where
    # yices took many minutes. The memory words' hdlname attributes are
    # dropped so that a counterexample can be written back as waves.
    (work / "miter.sby").write_text(
        "[tasks]\n"
        "base\n"
        "step\n"
        "\n"
        "[options]\n"
        "base: mode bmc\n"
        "step: mode prove\n"
        f"depth {depth}\n"
        f"timeout {timeout}\n"
        "multiclock off\n"
        "\n"
        "[engines]\n"
        "base: abc bmc3\n"
        "step: smtbmc --induction yices\n"
        "\n"
        "[script]\n"
        "read_rtlil released.il\n"
        "read_rtlil gated.il\n"
        "read_verilog -formal -sv miter.sv\n"
        "prep -top miter\n"
        "setattr -unset hdlname\n"
        "setattr -unset hdlname w:*\n"
        "\n"
        "[files]\n"
        "released.il\n"
        "gated.il\n"
        "miter.sv\n")
    lines = (work / "miter.sv").read_text().splitlines()
    verdicts = {}
    for task in ("base", "step"):
        folder = work / f"miter_{task}"
        shutil.rmtree(folder, ignore_errors=True)
        started = time.monotonic()
        code = run(["sby", "-f", "miter.sby", task], work / f"sby_{task}.log", work)
        log = (folder / "logfile.txt").read_text() if (folder / "logfile.txt").exists() else ""
        status = (folder / "status").read_text().split()[0] if (folder / "status").exists() else "NONE"
        if task == "base":
            verdicts[task] = status if code in (0, 2) else f"{status} (sby exit {code})"
        else:
            # The step alone ends as UNKNOWN, so read the engine's own word
            verdicts[task] = "PASS" if code == 4 and "returned pass for induction" in log else f"{status} (sby exit {code})"
        print(f"macro-gate:   {task}: {verdicts[task]}, {time.monotonic() - started:.0f} s", flush=True)

        # Show the assertions that a counterexample breaks
        for match in re.finditer(r"failed assertion \S+ at miter\.sv:(\d+)\S* step (\d+)", log):
            print(f"macro-gate:   step {match.group(2)}: {lines[int(match.group(1)) - 1].strip()}", flush=True)
        if verdicts[task] != "PASS":
            break

    traces = sorted((work / "miter_base").glob("engine_*/trace*.vcd"))
    if verdicts.get("base") == "FAIL" and traces:
        return "refuted", traces
    if verdicts.get("base") == "PASS" and verdicts.get("step") == "PASS":
        return "proved", traces
    return "undecided " + ", ".join(f"{task} {verdict}" for task, verdict in verdicts.items()), traces


def check(name, wrapper, released_dir, gated_wrapper, gated_dir, out, depth, timeout):
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    macro = WRAPPERS[wrapper]
    started = time.monotonic()

    print(f"macro-gate: {name}: reading {wrapper} of both releases", flush=True)
    released = prepare(work, "released", wrapper,
                       [released_dir / "rtl" / f"{wrapper}.sv", released_dir / macro])
    gated = prepare(work, "gated", wrapper,
                    [gated_wrapper, *(gated_dir / file for file in GATE_FILES), gated_dir / macro])
    words, width = write_miter(work / "miter.sv", released, gated)
    print(f"macro-gate: {name}: miter of {words} memory words and {width} read data bits", flush=True)

    verdict, traces = prove(work, depth, timeout)
    seconds = time.monotonic() - started
    print(f"macro-gate: {name}: {verdict}, {seconds:.0f} s", flush=True)
    return verdict, traces, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", type=Path, required=True, help="patched copy of release 1.4")
    parser.add_argument("--gated", type=Path, required=True, help="patched copy of release 1.5")
    parser.add_argument("--broken", type=Path, default=ROOT / "tests" / "macro_gate")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--only", choices=["good", "broken"])
    arguments = parser.parse_args()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    released_dir = arguments.released.resolve()
    gated_dir = arguments.gated.resolve()
    failures = []
    results = []

    # Prove both gated wrappers
    if arguments.only != "broken":
        for wrapper in WRAPPERS:
            verdict, _, seconds = check(wrapper, wrapper, released_dir, gated_dir / "rtl" / f"{wrapper}.sv",
                                             gated_dir, out, arguments.depth, arguments.timeout)
            results.append((wrapper, verdict if verdict == "proved" else f"not proved ({verdict})", seconds))
            if verdict != "proved":
                failures.append(f"{wrapper} was not proved equivalent")

    # Break a copy of each gated wrapper and see the proof fail
    patches = sorted(arguments.broken.glob("*.patch")) if arguments.only != "good" else []
    if arguments.only != "good" and not patches:
        failures.append(f"no broken copies in {arguments.broken}")
    for patch in patches:
        name = patch.stem
        wrapper = next((wrapper for wrapper in WRAPPERS if f"{wrapper}.sv" in patch.read_text()), None)
        if wrapper is None:
            failures.append(f"{patch.name} names no wrapper")
            continue
        copy = out / "copies" / name / f"{wrapper}.sv"
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(gated_dir / "rtl" / f"{wrapper}.sv", copy)
        applied = subprocess.run(["patch", "--fuzz=0", "--no-backup-if-mismatch", "--quiet", str(copy)],
                                 stdin=open(patch), capture_output=True, text=True)
        if applied.returncode != 0:
            failures.append(f"{patch.name} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
            continue
        verdict, traces, seconds = check(f"broken/{name}", wrapper, released_dir, copy, gated_dir, out,
                                              arguments.depth, arguments.timeout)
        refuted = verdict == "refuted"
        if refuted:
            print(f"macro-gate: broken/{name}: counterexample {traces[0].relative_to(out)}", flush=True)
        results.append((f"broken/{name}", verdict if refuted else f"not refuted ({verdict})", seconds))
        if not refuted:
            failures.append(f"broken copy {name} did not fail with a counterexample")

    # Report
    print("macro-gate: results")
    for name, verdict, seconds in results:
        print(f"  {name:40} {verdict:24} {seconds:6.0f} s")
    if not results:
        failures.append("nothing was checked")
    for failure in failures:
        print(f"macro-gate: FAIL: {failure}")
    passed = len(results) - sum(1 for name, verdict, _ in results if verdict.startswith("not"))
    print(f"macro-gate: {passed} passed, {len(results) - passed} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"macro-gate: FAIL: {error}")
        sys.exit(1)
