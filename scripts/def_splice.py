#!/usr/bin/env python3
"""Splice the routing of chosen nets from one DEF into another"""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def log(message):
    print(f"def_splice: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


# Split a DEF into the text before NETS, the net entries by name and the rest
def read_nets(path):
    lines = open(path).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    entries = []
    current = None
    for line in lines[start + 1:end]:
        match = NET_START.match(line)
        if match:
            current = [match.group(1), [line]]
            entries.append(current)
        elif current is None:
            fail(f"{path}: a line before the first net: {line!r}")
        else:
            current[1].append(line)
    for name, body in entries:
        if not body[-1].rstrip().endswith(";"):
            fail(f"{path}: net {name} does not end with ';'")
    return lines[:start + 1], entries, lines[end:]


def connections(body):
    text = " ".join(body)
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--into", required=True, help="DEF whose nets are kept")
    parser.add_argument("--from", dest="source", required=True, help="DEF with the new routing")
    parser.add_argument("--nets", required=True, help="file of net names to take from --from")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    if not wanted:
        fail(f"{args.nets} names no net")
    head, entries, tail = read_nets(args.into)
    _, routed, _ = read_nets(args.source)
    routed = {name: body for name, body in routed}
    log(f"{len(entries)} nets in {args.into}, {len(routed)} regular nets in {args.source}")

    # Take each chosen net's entry, which must join the same pins
    index = {name: position for position, (name, _) in enumerate(entries)}
    for name in wanted:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in index else escaped
        if key not in index:
            fail(f"net {name} is not in {args.into}")
        if key not in routed:
            fail(f"net {name} is not a regular net of {args.source}")
        body = routed[key]
        if connections(body) != connections(entries[index[key]][1]):
            fail(f"net {name} joins other pins in {args.source}")
        if "+ ROUTED" not in " ".join(body):
            fail(f"net {name} has no routing in {args.source}")
        entries[index[key]][1] = body
    log(f"took the routing of {len(wanted)} nets")

    with open(args.output, "w") as out:
        out.write("\n".join(head) + "\n")
        for _, body in entries:
            out.write("\n".join(body) + "\n")
        out.write("\n".join(tail))
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
