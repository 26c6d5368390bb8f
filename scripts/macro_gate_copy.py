#!/usr/bin/env python3
"""Copy of a routed netlist with one macro clock gate broken, for the gate
check's failing runs: its test enable tied to a net of its own, or its
enable taken from the macro's other port"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--edit", choices=["test-enable", "enable"], required=True)
args = parser.parse_args()

text = open(args.netlist).read()
gate = re.escape("\\u_accum.g_column[0].g_bank[0].u_macro.u_read_gate.u_icg ")
if args.edit == "test-enable":
    edited, count = re.subn(r"(" + gate + r"\s*\(.*?\.SE\()[^)]*\)", r"\1macro_gate_tied)", text, count=1, flags=re.S)
else:
    macro = re.search(re.escape("\\u_accum.g_column[0].g_bank[0].u_macro.u_macro ") + r"\s*\(.*?\);", text, re.S)
    write_enable = re.search(r"\.wen_in\(([^)]*)\)", macro.group(0)).group(1) if macro else None
    edited, count = re.subn(r"(" + gate + r"\s*\(.*?\.ENA\()[^)]*\)", lambda m: m.group(1) + write_enable + ")",
                            text, count=1, flags=re.S) if write_enable else (text, 0)
if count != 1:
    sys.exit(f"macro_gate_copy: the gate of u_accum.g_column[0].g_bank[0] was not found in {args.netlist}")
open(args.out, "w").write(edited)
print(f"macro_gate_copy: wrote {args.out} with the read gate's {args.edit} of u_accum.g_column[0].g_bank[0] changed")
