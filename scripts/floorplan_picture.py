"""Floorplan picture of the routed block"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Macro units, found by master and instance name. The frame and macro labels
# take the groups of the name pattern.
UNITS = [
    {"name": "accumulator", "master": "fakeregfile_128x64",
     "pattern": r"u_accum\.g_column\[(\d+)\]\.g_bank\[(\d+)\]\..*",
     "frame": "tile {0}", "label": "bank {1}", "fill": 0xa9c6ea, "line": 0x1f4e8c, "title_inside": True,
     "legend": "accumulator u_accum"},
    {"name": "slot", "master": "fakeregfile_128x64",
     "pattern": r"u_slot_table\.g_bank\[(\d+)\]\..*",
     "frame": "slot table", "label": "slot {0}", "fill": 0xa6dcc0, "line": 0x17693f, "title_inside": False,
     "legend": "slot table u_slot_table"},
    {"name": "group", "master": "fakeram7_64x28",
     "pattern": r"u_group_table\..*",
     "frame": "group table", "label": "", "fill": 0xf5cf94, "line": 0x9a5a05, "title_inside": False,
     "legend": "group table u_group_table"},
]

# Port groups by interface, matched on the port name without its bit index.
# The few single ports get wider ticks, so that they show beside the buses.
PIN_GROUPS = [
    ("ingress in_*", r"in_(payload|header|valid|ready)", 0x2a9d2a, 0.45),
    ("egress eg_*", r"eg_(payload|header|valid|credit)", 0xd62728, 0.45),
    ("pass-through pt_*", r"pt_(in|out)", 0x8a4fc8, 0.45),
    ("AHB h* and irq", r"h(sel|addr|trans|write|size|wdata|ready|rdata|readyout|resp)|irq", 0xf07d0a, 0.45),
    ("scan_*", r"scan_(in|out|en)", 0x7a5230, 0.45),
    ("clocks, resets, tick_us", r"clk_core|clk_pkt|hclk|rst_core_n|rst_pkt_n|hresetn|tick_us", 0xe0189a, 0.9),
]

DENSITY_LEVELS = [(0.10, 0xf2f2f2), (0.30, 0xe4e4e4), (0.50, 0xd2d2d2), (0.70, 0xbdbdbd)]
DENSITY_BIN = 2.16
CHANNEL_COLOR = 0x8a4fc8

# KLayout's own stroke font that scales with the text size
TEXT_FONT = 2

# DEF orientations as KLayout transformations
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


def fail(message):
    sys.exit(f"floorplan_picture: FAIL {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")


def read_lefs(lef_list):
    need_file(lef_list)
    paths = open(lef_list).read().split()
    if not paths:
        fail(f"no LEF named in {lef_list}")
    sizes = {}
    sites = {}
    macro_pins = {}
    for path in paths:
        need_file(path)
        master = site = pin = None
        signal = True
        in_port = False
        for line in open(path):
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "SITE" and master is None:
                site = fields[1]
            elif keyword == "MACRO":
                master, site = fields[1], None
                macro_pins[master] = []
            elif keyword == "SIZE" and site:
                sites[site] = (float(fields[1]), float(fields[3]))
            elif keyword == "SIZE" and master:
                sizes[master] = (float(fields[1]), float(fields[3]))
            elif keyword == "CLASS" and master and not pin and fields[1] != "BLOCK":
                del macro_pins[master]
            elif keyword == "ORIGIN" and master and (float(fields[1]) or float(fields[2])):
                fail(f"{path}: macro {master} has an origin off 0 0")
            elif keyword == "PIN" and master:
                pin, signal = fields[1], True
            elif keyword == "USE" and pin:
                signal = fields[1] in ("SIGNAL", "CLOCK")
            elif keyword == "PORT" and pin:
                in_port = True
            elif keyword == "RECT" and in_port and signal and master in macro_pins:
                x0, y0, x1, y1 = (float(value) for value in fields[1:5])
                macro_pins[master].append(db.DBox(x0, y0, x1, y1))
            elif keyword == "END" and len(fields) == 1:
                in_port = False
            elif keyword == "END" and pin and fields[1] == pin:
                pin = None
            elif keyword == "END" and master and fields[1] == master:
                master = None
            elif keyword == "END" and site and fields[1] == site:
                site = None
    print(f"floorplan_picture: read {len(paths)} LEFs, {len(sizes)} masters")
    return sizes, sites, macro_pins


def def_statements(chan, end):
    statement = ""
    for line in chan:
        if line.startswith(end):
            return
        statement += " " + line.strip()
        if statement.endswith(";"):
            yield statement.strip()
            statement = ""


def read_def(def_path):
    need_file(def_path)
    units = None
    die = None
    rows = []
    components = []
    pins = []
    placed = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as chan:
        for line in chan:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.DBox(*[value / units for value in numbers[:4]])
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((fields[2], int(fields[3]) / units, int(fields[4]) / units,
                             int(fields[7]), int(fields[11]) / units))
            elif line.startswith("COMPONENTS"):
                for statement in def_statements(chan, "END COMPONENTS"):
                    match = placed.match(statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
            elif line.startswith("PINS"):
                pins = list(def_statements(chan, "END PINS"))
    if units is None or die is None or not rows or not components or not pins:
        fail(f"{def_path} lacks units, die area, rows, placed components or pins")
    print(f"floorplan_picture: read {def_path}, {len(components)} placed components, {len(pins)} pins")
    return units, die, rows, components, pins


def place(box_size, x, y, orient):
    if orient not in ORIENTATIONS:
        fail(f"unknown orientation {orient}")
    turn = db.DTrans(ORIENTATIONS[orient])
    turned = turn * db.DBox(0, 0, *box_size)
    return db.DTrans(x - turned.left, y - turned.bottom) * turn


def pin_sides(box, pins):
    sides = {}
    for pin in pins:
        for side, touches, span in (("west", abs(pin.left - box.left) < 1e-3, (pin.bottom, pin.top)),
                                    ("east", abs(pin.right - box.right) < 1e-3, (pin.bottom, pin.top)),
                                    ("south", abs(pin.bottom - box.bottom) < 1e-3, (pin.left, pin.right)),
                                    ("north", abs(pin.top - box.top) < 1e-3, (pin.left, pin.right))):
            if touches:
                low, high = sides.get(side, span)
                sides[side] = (min(low, span[0]), max(high, span[1]))
    return sides


def find_macros(components, sizes, macro_pins):
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        if master not in macro_pins:
            continue
        unit = None
        for candidate in UNITS:
            match = re.fullmatch(candidate["pattern"], name)
            if match and master == candidate["master"]:
                unit = (candidate, match.groups())
        if unit is None:
            fail(f"macro {name} of {master} belongs to no unit")
        trans = place(sizes[master], x, y, orient)
        box = trans * db.DBox(0, 0, *sizes[master])
        sides = pin_sides(box, [trans * pin for pin in macro_pins[master]])
        macros.append({"name": name, "unit": unit[0], "groups": unit[1], "box": box,
                       "orient": orient, "sides": sides})
    for unit in UNITS:
        count = sum(1 for macro in macros if macro["unit"] is unit)
        if count == 0:
            fail(f"no macro of unit {unit['name']} ({unit['master']} {unit['pattern']})")
        print(f"floorplan_picture: unit {unit['name']}, {count} macros of {unit['master']}")
    return macros


def find_channels(macros):
    # Pair each macro whose pins face east with the nearest one to its east
    # whose pins face west, and merge the pairs that share an x span
    spans = {}
    for left in macros:
        if list(left["sides"]) != ["east"]:
            continue
        best = None
        for right in macros:
            if list(right["sides"]) != ["west"] or right["box"].left < left["box"].right:
                continue
            if min(left["box"].top, right["box"].top) <= max(left["box"].bottom, right["box"].bottom):
                continue
            if best is None or right["box"].left < best["box"].left:
                best = right
        if best:
            key = (round(left["box"].right, 3), round(best["box"].left, 3))
            bottom = max(left["box"].bottom, best["box"].bottom)
            top = min(left["box"].top, best["box"].top)
            low, high = spans.get(key, (bottom, top))
            spans[key] = (min(low, bottom), max(high, top))
    channels = [db.DBox(x0, y0, x1, y1) for (x0, x1), (y0, y1) in sorted(spans.items())]
    for channel in channels:
        print(f"floorplan_picture: channel from x {channel.left:.3f} to {channel.right:.3f}, "
              f"y {channel.bottom:.3f} to {channel.top:.3f}, {channel.width():.3f} um wide")
    return channels


def classify_pins(statements, units, die):
    location = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    layer_box = re.compile(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    pins = []
    for statement in statements:
        name = statement.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        found = location.search(statement)
        boxes = layer_box.findall(statement)
        if not found or not boxes:
            fail(f"cannot parse pin {name}: {statement[:120]}")
        x, y, orient = int(found.group(1)) / units, int(found.group(2)) / units, found.group(3)
        if orient not in ORIENTATIONS:
            fail(f"cannot parse pin {name}: orientation {orient}")
        trans = db.DTrans(x, y) * db.DTrans(ORIENTATIONS[orient])
        box = db.DBox()
        for _, *corners in boxes:
            box += trans * db.DBox(*[int(value) / units for value in corners])
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        groups = [index for index, (_, pattern, *_) in enumerate(PIN_GROUPS) if re.fullmatch(pattern, base)]
        if len(groups) != 1:
            fail(f"pin {name} matches {len(groups)} interface groups")
        distances = {"west": box.left - die.left, "east": die.right - box.right,
                     "south": box.bottom - die.bottom, "north": die.top - box.top}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1.0:
            fail(f"pin {name} lies {distances[edge]:.3f} um inside the die edge")
        pins.append((name, groups[0], edge, box))
    for index, (label, *_) in enumerate(PIN_GROUPS):
        edges = sorted({edge for _, group, edge, _ in pins if group == index})
        count = sum(1 for pin in pins if pin[1] == index)
        print(f"floorplan_picture: pins {label}, {count} on {', '.join(edges) or 'no edge'}")
    return pins


class Canvas:
    """Shapes on styled layers, drawn in the order the layers were made"""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, line=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if line is None else line, pattern, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)

    def text(self, layer, string, x, y, height, align="left", vertical=False):
        text = db.DText(string, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, x, y))
        text.font = TEXT_FONT
        text.size = height
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[align]
        text.valign = db.VAlign.VAlignBottom
        self.top.shapes(layer).insert(text)

    def save(self, path, view_box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-point-mode", "false")
        index = view.show_layout(self.layout, False)
        for layer, fill, line, pattern, line_width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{layer + 1}/0@{index + 1}"
            properties.fill_color = fill
            properties.frame_color = line
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * view_box.height() / view_box.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, view_box, False)
        return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lefs", required=True, help="file listing the LEFs of the layout")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes, sites, macro_pins = read_lefs(args.lefs)
    units, die, rows, components, pin_statements = read_def(args.def_path)
    macros = find_macros(components, sizes, macro_pins)
    channels = find_channels(macros)
    pins = classify_pins(pin_statements, units, die)

    # Find the core from the rows, and the strips beside the macro field
    for site, *_ in rows:
        if site not in sites:
            fail(f"no LEF size for site {site}")
    core = db.DBox()
    for site, x, y, count, step in rows:
        core += db.DBox(x, y, x + count * step, y + sites[site][1])
    field = db.DBox()
    for macro in macros:
        field += macro["box"]
    strips = [db.DBox(core.left, core.bottom, field.left, core.top),
              db.DBox(field.right, core.bottom, core.right, core.top)]
    print(f"floorplan_picture: core {core.width():.3f} x {core.height():.3f} um, "
          f"strips {strips[0].width():.3f} and {strips[1].width():.3f} um wide")

    canvas = Canvas()

    # Shade the standard cell density in bins
    area = {}
    counted = 0
    for _, master, x, y, orient in components:
        if master.startswith("FILLER") or master in macro_pins:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        key = (int((x + width / 2 - core.left) / DENSITY_BIN), int((y + height / 2 - core.bottom) / DENSITY_BIN))
        area[key] = area.get(key, 0.0) + width * height
        counted += 1
    density_layers = [canvas.layer(color) for _, color in DENSITY_LEVELS]
    shaded = [db.Region() for _ in DENSITY_LEVELS]
    for (column, row), cell_area in area.items():
        share = cell_area / DENSITY_BIN ** 2
        level = max((index for index, (floor, _) in enumerate(DENSITY_LEVELS) if share >= floor), default=None)
        if level is not None:
            x = core.left + column * DENSITY_BIN
            y = core.bottom + row * DENSITY_BIN
            shaded[level].insert(db.Box(db.DBox(x, y, x + DENSITY_BIN, y + DENSITY_BIN).to_itype(0.001)))
    for layer, region in zip(density_layers, shaded):
        canvas.region(layer, region.merged())
    print(f"floorplan_picture: {counted} standard cells in {len(area)} bins of {DENSITY_BIN} um")

    # Hatch the channels and the pass-through strips
    channel_layer = canvas.layer(CHANNEL_COLOR, pattern=9)
    strip_layer = canvas.layer(CHANNEL_COLOR, pattern=5)
    for channel in channels:
        canvas.box(channel_layer, channel)
    strip_ink = canvas.layer(0x5a2a90, width=0)
    for strip, stage in zip(strips, ("pass-through first stage", "pass-through second stage")):
        canvas.box(strip_layer, strip)
        canvas.text(strip_ink, stage, strip.center().x + 1.2, strip.bottom + 4.0, 2.4, vertical=True)

    # Draw the macros with their pin edges, and frame each unit's groups
    fills = {unit["name"]: canvas.layer(unit["fill"], unit["line"]) for unit in UNITS}
    edges = {unit["name"]: canvas.layer(unit["line"]) for unit in UNITS}
    labels = {unit["name"]: canvas.layer(unit["line"], width=0) for unit in UNITS}
    frame_layer = canvas.layer(0x404040, pattern=1, width=2)
    frames = {}
    bar = 0.9
    for macro in macros:
        box = macro["box"]
        unit = macro["unit"]
        canvas.box(fills[unit["name"]], box)
        for side, (low, high) in macro["sides"].items():
            canvas.box(edges[unit["name"]], {
                "west": db.DBox(box.left, low, box.left + bar, high),
                "east": db.DBox(box.right - bar, low, box.right, high),
                "south": db.DBox(low, box.bottom, high, box.bottom + bar),
                "north": db.DBox(low, box.top - bar, high, box.top)}[side])
        if unit["label"]:
            label = unit["label"].format(*macro["groups"])
            if box.height() > box.width():
                center = box.center()
                canvas.text(labels[unit["name"]], label, center.x + 1.0, center.y, 2.0, "center", vertical=True)
            else:
                canvas.text(labels[unit["name"]], label, box.center().x, box.center().y - 1.0, 2.0, "center")
        key = (unit["name"], unit["frame"].format(*macro["groups"]))
        frames[key] = frames.get(key, db.DBox()) + box

    # Name each tile inside its channel, and each table over its frame
    ink = canvas.layer(0x202020, width=0)
    for (unit_name, title), box in sorted(frames.items()):
        unit = next(unit for unit in UNITS if unit["name"] == unit_name)
        canvas.box(frame_layer, box.enlarged(0.6, 0.6))
        inside = [channel for channel in channels if box.left < channel.center().x < box.right]
        if unit["title_inside"] and inside:
            canvas.text(labels[unit_name], title, inside[0].center().x, box.top - 4.0, 2.6, "center")
        else:
            canvas.text(labels[unit_name], title, box.left, box.top + 1.6, 2.6)

    # Draw each port as a tick out of its die edge
    tick = 3.0
    pin_layers = [canvas.layer(color) for _, _, color, _ in PIN_GROUPS]
    for _, group, edge, box in pins:
        along = PIN_GROUPS[group][3]
        length = tick + 3 * (along - PIN_GROUPS[0][3])
        if edge in ("north", "south"):
            center = box.center().x
            y0 = die.top if edge == "north" else die.bottom - length
            shape = db.DBox(center - along / 2, y0, center + along / 2, y0 + length)
        else:
            center = box.center().y
            x0 = die.right if edge == "east" else die.left - length
            shape = db.DBox(x0, center - along / 2, x0 + length, center + along / 2)
        canvas.box(pin_layers[group], shape)

    # Outline the die and the core
    outline = canvas.layer(0x000000)
    die_region = db.Region(die.to_itype(0.001))
    canvas.region(outline, die_region - die_region.sized(-300))
    core_line = canvas.layer(0x909090)
    core_region = db.Region(core.to_itype(0.001))
    canvas.region(core_line, core_region - core_region.sized(-100))

    # Title over the die
    margin = tick + 3.0
    canvas.text(ink, args.title, die.left, die.top + margin, 3.4)

    # Legend under the die, three columns
    row_height = 4.2
    text_height = 2.2
    swatch = (4.5, 2.6)
    legend_top = die.bottom - margin - 2.0
    column_x = [die.left, die.left + die.width() * 0.37, die.left + die.width() * 0.69]

    def entry(column, row, layers, label):
        x = column_x[column]
        y = legend_top - row * row_height
        for layer in layers:
            canvas.box(layer, db.DBox(x, y - swatch[1], x + swatch[0], y))
        canvas.text(ink, label, x + swatch[0] + 1.5, y - swatch[1] + 0.2, text_height)

    macro_counts = {unit["name"]: sum(1 for macro in macros if macro["unit"] is unit) for unit in UNITS}
    for row, unit in enumerate(UNITS):
        entry(0, row, [fills[unit["name"]]], f"{unit['legend']} ({macro_counts[unit['name']]})")
    x, y = column_x[0], legend_top - 3 * row_height
    canvas.box(fills[UNITS[0]["name"]], db.DBox(x, y - swatch[1], x + swatch[0], y))
    canvas.box(edges[UNITS[0]["name"]], db.DBox(x, y - swatch[1], x + bar, y))
    canvas.text(ink, "macro pin edge", x + swatch[0] + 1.5, y - swatch[1] + 0.2, text_height)
    entry(0, 4, [frame_layer], "tile and table outlines")

    entry(1, 0, [channel_layer], f"tile channels ({len(channels)})")
    entry(1, 1, [strip_layer], f"pass-through strips ({len(strips)})")
    x, y = column_x[1], legend_top - 2 * row_height
    for index, layer in enumerate(density_layers):
        canvas.box(layer, db.DBox(x + index * swatch[0] / 2, y - swatch[1], x + (index + 1) * swatch[0] / 2, y))
    lowest = int(DENSITY_LEVELS[0][0] * 100)
    highest = int(DENSITY_LEVELS[-1][0] * 100)
    canvas.text(ink, f"cell density {lowest}% to {highest}%+", x + 2 * swatch[0] + 1.5,
                y - swatch[1] + 0.2, text_height)
    y = legend_top - 3 * row_height
    canvas.box(outline, db.DBox(x, y - 1.4, x + 20.0, y - 1.0))
    canvas.box(outline, db.DBox(x, y - 2.4, x + 0.3, y))
    canvas.box(outline, db.DBox(x + 19.7, y - 2.4, x + 20.0, y))
    canvas.text(ink, "20 um", x + 21.5, y - swatch[1] + 0.2, text_height)

    for row, (label, *_) in enumerate(PIN_GROUPS):
        count = sum(1 for pin in pins if pin[1] == row)
        entry(2, row, [pin_layers[row]], f"{label} ({count})")

    # Render
    bottom = legend_top - len(PIN_GROUPS) * row_height
    view_box = db.DBox(die.left - margin, bottom, die.right + margin, die.top + margin + 5.5)
    height = canvas.save(args.output, view_box, args.width)
    if not os.path.isfile(args.output):
        fail(f"no picture written to {args.output}")
    print(f"floorplan_picture: wrote {args.output}, {args.width} x {height} px, "
          f"{os.path.getsize(args.output) // 1024} kB")


if __name__ == "__main__":
    main()
