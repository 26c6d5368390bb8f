"""Picture of an engineering change on the routed block"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def read_sizes(lef_list):
    sizes = {}
    for path in open(lef_list).read().split():
        master = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                master = fields[1]
            elif master and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[master] = (float(fields[1]), float(fields[3]))
                master = None
    return sizes


def read_components(def_path):
    units = 1000
    die = None
    cells = []
    placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as chan:
        for line in chan:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = placed.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name, master, int(x) / units, int(y) / units, orient))
    return die, cells


def read_wires(def_path, names):
    """Wire segments of the named nets, by layer"""
    segments = []
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"eco_picture: FAIL no NETS in {def_path}")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        for path in re.findall(r"(?:ROUTED|NEW) (M\d+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \)| \w+)*)", statement):
            layer, body = path
            last = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", body):
                point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                if last is not None and point != last:
                    segments.append((layer, last, point))
                last = point
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", help="DEF of the layout that the change starts from")
    parser.add_argument("--prefix", help="highlight the cells whose names begin so, in place of --before")
    parser.add_argument("--cells", help="highlight the spares that a file of 'instance pin net' lines names, "
                        "in place of --before")
    parser.add_argument("--window", help="draw only x0,y0,x1,y1 in um")
    parser.add_argument("--nets", help="draw the wires of the nets that this file lists, one a line")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the changed layout")
    parser.add_argument("--lefs", required=True, help="file listing the LEFs of the layout")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    die, cells = read_components(args.def_path)
    if sum(bool(option) for option in (args.before, args.prefix, args.cells)) != 1:
        raise SystemExit("eco_picture: FAIL give one of --before, --prefix and --cells")
    if args.cells:
        named = {line.split()[0] for line in open(args.cells) if line.strip() and not line.startswith("#")}
        added = {cell[0] for cell in cells if cell[0] in named and cell[0].startswith("spare_")}
    elif args.prefix:
        added = {cell[0] for cell in cells if cell[0].startswith(args.prefix)}
    else:
        _, released = read_components(args.before)
        released = {cell[0] for cell in released}
        added = {cell[0] for cell in cells if cell[0] not in released and not cell[1].startswith("FILLER")}
    if die is None or not cells or not added:
        raise SystemExit("eco_picture: FAIL no die, no cells or no added cells read")

    # Draw macros, cells and the added cells on layers of their own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ire")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "macro", "cell", "added", "wire"], 1)}
    outline = db.Region(db.Box(*[round(value / layout.dbu) for value in die]))
    top.shapes(layers["die"]).insert(outline - outline.sized(-500))
    found = 0
    for name, master, x, y, orient in cells:
        if master not in sizes:
            raise SystemExit(f"eco_picture: FAIL no size for {master}")
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "macro" if master.startswith("fake") else "cell"
        if name in added:
            kind = "added"
            found += 1
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    print(f"eco_picture: {len(cells)} components, {found} added cells highlighted")
    if args.nets:
        names = {line.strip() for line in open(args.nets) if line.strip()}
        segments = read_wires(args.def_path, names)
        if not segments:
            raise SystemExit("eco_picture: FAIL the listed nets have no wires")
        for layer, (x0, y0), (x1, y1) in segments:
            half = 0.06
            top.shapes(layers["wire"]).insert(db.DBox(min(x0, x1) - half, min(y0, y1) - half,
                                                      max(x0, x1) + half, max(y0, y1) + half))
        print(f"eco_picture: {len(segments)} wire segments of {len(names)} nets drawn")

    # Render with the added cells in red over grey cells and blue macros
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for kind, color, pattern in (("die", 0x000000, 0), ("macro", 0x4060c0, 0),
                                 ("cell", 0xc8c8c8, 0), ("added", 0xe00000, 0), ("wire", 0x008000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[kind] + 1}/0@{index + 1}"
        properties.source_layer_index = layers[kind]
        properties.source_cellview = index
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        properties.width = 3 if kind == "added" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if args.window:
        x0, y0, x1, y1 = (float(value) for value in args.window.split(","))
        view.zoom_box(db.DBox(x0, y0, x1, y1))
    else:
        x0, y0, x1, y1 = die
        view.zoom_fit()
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.output, args.width, height)
    print(f"eco_picture: wrote {args.output}")


if __name__ == "__main__":
    main()
