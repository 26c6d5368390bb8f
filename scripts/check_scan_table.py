#!/usr/bin/env python3
"""Scan table of the integration notes against a layout's chain list"""

import argparse
import re
import sys


def fail(message):
    print(f"check_scan_table: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for line in lines:
        if not line.startswith("chain "):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[1].isdigit() or not fields[3].isdigit():
            fail(f"unparsed chain line in {path}: {line}")
        chains[int(fields[1])] = (fields[2], int(fields[3]))
    if not chains:
        fail(f"no chain in {path}")
    return chains


def format_table(chains):
    """Scan table of a chain list, in the integration notes' layout"""
    groups = {}
    for chain, (domain, length) in sorted(chains.items()):
        groups.setdefault((domain, length), []).append(chain)
    rows = [(", ".join(map(str, members)), domain, str(length), "inverted" if length % 2 else "true")
            for (domain, length), members in sorted(groups.items(), key=lambda item: item[1][0])]
    widths = [max(36, *(len(row[0]) for row in rows)), 8, 10, 22]
    border = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(f"{cell:{width}}" for cell, width in zip(cells, widths)).rstrip()

    lines = [border, line(("Chains", "Domain", "Flip-flops", "``scan_out`` against")),
             line(("", "", "", "``scan_in``")), border]
    lines += [line(row) for row in rows]
    lines.append(border)
    return "\n".join(lines)


def read_table(path, release, chains):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")

    # Find the table that follows the release's caption in the Scan section
    caption = re.compile(rf"^Release {re.escape(release)}\b")
    start = None
    for first in (index for index, line in enumerate(lines) if caption.match(line)):
        end = first
        while end + 1 < len(lines) and lines[end].strip() and not lines[end].endswith(":"):
            end += 1
        if lines[end].endswith(":"):
            start = end
            break
    if start is None:
        print(f"check_scan_table: {path} has no scan table of release {release}. Add a paragraph that "
              f"begins 'Release {release}' and ends with a colon, followed by the table. The chain list "
              f"gives this one:")
        print()
        print(format_table(chains))
        print()
        fail(f"no paragraph 'Release {release} ...:' ahead of a scan table in {path}")
    borders = [index for index in range(start + 1, len(lines)) if re.match(r"^=+( +=+)+$", lines[index])]
    if len(borders) < 3 or any(lines[index].strip() == "" for index in range(start + 2, borders[0])):
        fail(f"no table after the caption of release {release}")
    border = lines[borders[0]]
    columns = [match.span() for match in re.finditer(r"=+", border)]
    if len(columns) != 4:
        fail(f"the table of release {release} has {len(columns)} columns, not 4")

    # Read the body, joining lines whose first column is empty
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        cells = []
        for index, (begin, end) in enumerate(columns):
            stop = columns[index + 1][0] if index + 1 < len(columns) else len(line)
            cells.append(line[begin:stop].strip())
        if cells[0] == "" and rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        else:
            rows.append(cells)

    table = {}
    for chains, domain, flops, polarity in rows:
        if not flops.isdigit() or polarity not in ("true", "inverted"):
            fail(f"unparsed row of release {release}: {chains} | {domain} | {flops} | {polarity}")
        for chain in re.split(r",\s*", chains):
            if not chain.isdigit():
                fail(f"unparsed chain number '{chain}' in release {release}")
            if int(chain) in table:
                fail(f"chain {chain} stands twice in the table of release {release}")
            table[int(chain)] = (domain.strip("`"), int(flops), polarity)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc")
    parser.add_argument("--release")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--table", action="store_true", help="print the chain list's table and stop")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if args.table:
        print(format_table(chains))
        return
    if not args.doc or not args.release:
        parser.error("--doc and --release are needed unless --table is given")
    table = read_table(args.doc, args.release, chains)
    print(f"check_scan_table: {len(chains)} chains in {args.chains}, {len(table)} in the table of "
          f"release {args.release}")

    # Compare each chain's domain, length and parity
    errors = 0
    for chain in sorted(set(chains) | set(table)):
        if chain not in table:
            print(f"check_scan_table: chain {chain} is missing from the table")
            errors += 1
            continue
        if chain not in chains:
            print(f"check_scan_table: chain {chain} of the table is not in the layout")
            errors += 1
            continue
        domain, length = chains[chain]
        polarity = "inverted" if length % 2 else "true"
        if table[chain] != (domain, length, polarity):
            print(f"check_scan_table: chain {chain} is {domain}, {length} flops, {polarity}, "
                  f"the table gives {', '.join(map(str, table[chain]))}")
            errors += 1
    if errors:
        fail(f"{errors} chains differ from the table of release {args.release}")
    print(f"check_scan_table: PASS every chain's domain, length and parity as the table of release "
          f"{args.release} gives them")


if __name__ == "__main__":
    main()
