#!/usr/bin/env python3
"""Copy of a layout with a clock buffer that drives nothing"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Add an unloaded buffer beside a clock tree's root")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--root", default="clkbuf_0_clk_core")
    parser.add_argument("--master", default="BUFx24_ASAP7_75t_L")
    parser.add_argument("--name", default="unloaded_root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()

    # Place the buffer on the root's spot
    root = re.search(rf"^\s*- {re.escape(arguments.root)} \S+ .*?\+ PLACED \( (\d+) (\d+) \) (\w+)", text, re.M)
    if not root:
        print(f"clock_cell_copy: no placed {arguments.root} in {arguments.def_file}")
        return 1
    x, y, orient = root.groups()
    component = f"    - {arguments.name} {arguments.master} + PLACED ( {x} {y} ) {orient} ;\n"
    text, count = re.subn(r"^(END COMPONENTS)", component + r"\1", text, count=1, flags=re.M)

    # Hang its input on the root's input net and give its output a net alone
    root_net = re.search(rf"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*?)\s+\( {re.escape(arguments.root)} A \)", text, re.M)
    if count != 1 or not root_net:
        print(f"clock_cell_copy: no component section or no net into {arguments.root}")
        return 1
    start = root_net.end()
    text = text[:start] + f" ( {arguments.name} A )" + text[start:]
    net = f"    - {arguments.name}_net ( {arguments.name} Y ) + USE CLOCK ;\n"
    text, count = re.subn(r"^(END NETS)", net + r"\1", text, count=1, flags=re.M)
    if count != 1:
        print("clock_cell_copy: no net section")
        return 1
    open(arguments.out, "w").write(text)
    print(f"clock_cell_copy: {arguments.out} holds {arguments.name} ({arguments.master}) on {root_net.group(1)}, driving nothing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
