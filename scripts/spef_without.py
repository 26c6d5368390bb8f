#!/usr/bin/env python3
"""Copy a SPEF without the parasitics of chosen nets"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file of net names to leave out")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    lines = open(args.spef).read().split("\n")

    # Map the name indices, then drop each chosen net's section
    index = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            match = re.match(r"^(\*\d+) (\S+)$", line)
            if match:
                index[match.group(1)] = match.group(2).replace("\\", "")
            elif line.startswith("*D_NET") or line.startswith("*PORTS"):
                break
    if not index:
        sys.exit("spef_without: FAIL no name map in " + args.spef)
    kept = []
    dropped = set()
    skipping = False
    for line in lines:
        if line.startswith("*D_NET"):
            token = line.split()[1]
            name = index.get(token, token).replace("\\", "")
            skipping = name in names
            if skipping:
                dropped.add(name)
        if not skipping:
            kept.append(line)
        if skipping and line.startswith("*END"):
            skipping = False
    missing = sorted(name for name in names - dropped if not name.startswith("eco2_"))
    if missing:
        sys.exit(f"spef_without: FAIL released nets not in {args.spef}: {' '.join(missing)}")
    open(args.output, "w").write("\n".join(kept))
    print(f"spef_without: left out {len(dropped)} nets, wrote {args.output}")


if __name__ == "__main__":
    main()
