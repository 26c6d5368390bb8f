#!/usr/bin/env python3
"""Figures of an engineering change from the DEFs before and after"""

import argparse
import hashlib
import re
import sys


def read_def(path):
    components = {}
    nets = {}
    sections = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^DIEAREA .*?;", text, re.M)
    sections["outline"] = match.group(0) if match else None
    for name in ("PINS", "SPECIALNETS", "BLOCKAGES", "ROWS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        sections[name.lower()] = hashlib.sha1(match.group(1).encode()).hexdigest() if match else None
    sections["rows"] = hashlib.sha1("\n".join(re.findall(r"^ROW .*", text, re.M)).encode()).hexdigest()

    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit(f"eco_figures: FAIL no COMPONENTS in {path}")
    for entry in match.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[fields[1]] = (fields[2], place.groups() if place else None)

    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        sys.exit(f"eco_figures: FAIL no NETS in {path}")
    for entry in re.split(r";\s*\n", match.group(1)):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        wires = entry[entry.index("+ ROUTED"):] if "+ ROUTED" in entry else ""
        nets[name] = hashlib.sha1(wires.encode()).hexdigest()
    return components, nets, sections


def main():
    parser = argparse.ArgumentParser(description="Figures of an engineering change")
    parser.add_argument("--before", required=True, help="DEF of the released layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--output", help="file for the figures")
    args = parser.parse_args()

    old_cells, old_nets, old_sections = read_def(args.before)
    new_cells, new_nets, new_sections = read_def(args.after)
    print(f"eco_figures: {len(old_cells)} cells before, {len(new_cells)} after")

    def kind(name, master):
        return "fill" if master.startswith("FILLER") else "logic"

    added = sorted(n for n in new_cells if n not in old_cells)
    removed = sorted(n for n in old_cells if n not in new_cells)
    common = [n for n in new_cells if n in old_cells]
    moved = sorted(n for n in common if old_cells[n][1] != new_cells[n][1])
    resized = sorted(n for n in common if old_cells[n][0] != new_cells[n][0])
    rerouted = sorted(n for n in set(old_nets) | set(new_nets) if old_nets.get(n) != new_nets.get(n))

    lines = []
    for label, names, cells in (("added", added, new_cells), ("removed", removed, old_cells)):
        fill = sum(1 for n in names if kind(n, cells[n][0]) == "fill")
        lines.append(f"cells {label}: {len(names) - fill}, and {fill} fill cells")
    lines.append(f"cells moved: {len(moved)}")
    lines.append(f"cells resized: {len(resized)}")
    lines.append(f"nets rerouted: {len(rerouted)} (wires changed, new and removed nets counted)")
    for section in ("outline", "pins", "specialnets", "blockages", "rows"):
        same = old_sections[section] == new_sections[section]
        lines.append(f"{section}: {'unchanged' if same else 'CHANGED'}")
    for name in moved[:20]:
        lines.append(f"  moved {name} {old_cells[name]} -> {new_cells[name]}")
    for name in resized[:20]:
        lines.append(f"  resized {name} {old_cells[name][0]} -> {new_cells[name][0]}")
    lines.append("New cells and their places (um):")
    for name in added:
        master, place = new_cells[name]
        if kind(name, master) == "fill" or place is None:
            continue
        lines.append(f"  {name} {master} {int(place[1]) / 1000:.3f} {int(place[2]) / 1000:.3f} {place[3]}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    if moved or resized or any(old_sections[s] != new_sections[s] for s in old_sections):
        print("eco_figures: FAIL released cells moved or resized, or the outline, pins, grid or rows changed")
        sys.exit(1)


if __name__ == "__main__":
    main()
