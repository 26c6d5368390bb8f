"""Stream a routed DEF to GDS with the cells' layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lefs", required=True, help="file listing the LEF files, technology first")
    parser.add_argument("--cells", required=True, help="file listing the cells' GDS files")
    parser.add_argument("--allow-empty", default="^$", help="pattern of cells that may have no layout")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map. The LEF files are given by
    # full path, since the technology file's own paths count from the DEF's
    # folder and a DEF read from elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = read_list(args.lefs)
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"stream: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: the DEF has no cell {args.top}")

    # Empty every cell that the DEF placed, so that only the kit's layouts
    # fill them. Vias and the top stay as the DEF drew them.
    placed = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA"):
            continue
        cell.clear()
        placed.add(cell.name)
    print(f"stream: {len(placed)} cell masters placed")

    # Merge the cells' layouts by name
    for path in read_list(args.cells):
        print(f"stream: merging {path}")
        layout.read(path)

    # Every placed master needs a layout, but those that may stay empty
    allowed = re.compile(args.allow_empty)
    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            if allowed.match(name):
                print(f"stream: {name} has no layout and stays empty")
            else:
                missing.append(name)
    if missing:
        sys.exit("stream: no layout for " + " ".join(missing))

    # Keep the design's own tree and write it
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)
    output.write(args.output)
    print(f"stream: wrote {args.output}")


if __name__ == "__main__":
    main()
