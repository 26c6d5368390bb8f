#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import re
import sys
from collections import Counter

FLAVOR = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def masters_of_netlist(path):
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    for line in open(path):
        match = statement.match(line)
        if match and match.group(1) not in KEYWORDS:
            yield match.group(1)


def masters_of_def(path):
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            return
        elif inside and words[0] == "-":
            yield words[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="gate-level netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    print(f"check_slvt: reading {args.layout}", flush=True)
    try:
        reader = masters_of_def if args.layout.endswith(".def") else masters_of_netlist
        masters = Counter(reader(args.layout))
    except OSError as error:
        print(f"check_slvt: FAIL cannot read the layout: {error}")
        return 1

    # Sort the instances into flavors, leaving out macros and physical cells
    flavors = Counter()
    left_out = Counter()
    for master, count in masters.items():
        match = FLAVOR.match(master)
        if not match:
            left_out["macros"] += count
        elif PHYSICAL.match(match.group(1)):
            left_out[PHYSICAL.match(match.group(1)).group(1).lower() + "s"] += count
        else:
            flavors[match.group(2)] += count
    cells = sum(flavors.values())
    if cells == 0:
        print("check_slvt: FAIL no standard cells found")
        return 1

    for flavor in ("L", "SL", "R", "SRAM"):
        if flavors[flavor]:
            print(f"check_slvt: {flavor:4} {flavors[flavor]:7d} cells, {100.0 * flavors[flavor] / cells:5.1f}%")
    print("check_slvt: left out " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    share = 100.0 * flavors["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check_slvt: {verdict} SLVT share {share:.2f}% of {cells} standard cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
