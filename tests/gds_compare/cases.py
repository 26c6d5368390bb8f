"""Small layouts that the GDS comparison must judge equal or different"""

import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db


def build(dbu=0.001):
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("top")
    inverter = layout.create_cell("inv")
    metal, pin = layout.layer(20, 0), layout.layer(20, 251)
    inverter.shapes(metal).insert(db.Box(0, 0, 100, 400))
    inverter.shapes(pin).insert(db.Text("A", db.Trans(50, 50)))
    top.shapes(metal).insert(db.Box(1000, 1000, 1200, 1100))
    top.shapes(metal).insert(db.Path([db.Point(0, 2000), db.Point(3000, 2000)], 50))
    top.shapes(pin).insert(db.Text("clk", db.Trans(1100, 1050)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(500, 0)))
    return layout


def first(layout, cell, kind, number=20, datatype=0):
    shapes = layout.cell(cell).shapes(layout.find_layer(number, datatype))
    return next(shape for shape in shapes.each() if getattr(shape, "is_" + kind)())


def move(shape):
    shape.transform(db.Trans(1, 0))


def rename_text(layout):
    first(layout, "top", "text", 20, 251).text_string = "clk_n"


def move_instance(layout):
    instance = next(layout.cell("top").each_inst())
    instance.trans = db.Trans(501, 0)


def rotate_instance(layout):
    instance = next(layout.cell("top").each_inst())
    instance.trans = db.Trans(db.Trans.R180, 500, 0)


def grow_text(layout):
    first(layout, "top", "text", 20, 251).text_size = 40


def add_property(layout):
    first(layout, "top", "box").set_property(1, "net")


def widen_path(layout):
    first(layout, "top", "path").path_width = 52


# Name, change to the layout, exit code, word of the verdict and text that
# the output must hold
CASES = [
    ("same", None, 0, "PASS", "; bytes equal;"),
    ("dates", None, 0, "PASS", "equal with BGNLIB/BGNSTR dates masked"),
    ("top-box", lambda layout: move(first(layout, "top", "box")), 1, "FAIL", "top 20/0 -1 +1;"),
    ("cell-box", lambda layout: move(first(layout, "inv", "box")), 1, "FAIL", "inv 20/0 -1 +1;"),
    ("text-string", rename_text, 1, "FAIL", "top 20/251 -1 +1;"),
    ("text-place", lambda layout: move(first(layout, "top", "text", 20, 251)), 1, "FAIL", "top 20/251 -1 +1;"),
    ("text-size", grow_text, 1, "FAIL", "top 20/251 -1 +1;"),
    ("cell-text", lambda layout: move(first(layout, "inv", "text", 20, 251)), 1, "FAIL", "inv 20/251 -1 +1;"),
    ("path-width", widen_path, 1, "FAIL", "top 20/0 -1 +1;"),
    ("duplicate", lambda layout: layout.cell("top").shapes(layout.find_layer(20, 0)).insert(
        db.Box(1000, 1000, 1200, 1100)), 1, "FAIL", "top 20/0 -0 +1;"),
    ("property", add_property, 1, "FAIL", "top 20/0 -1 +1;"),
    ("instance-place", move_instance, 1, "FAIL", "2 instances;"),
    ("instance-turn", rotate_instance, 1, "FAIL", "2 instances;"),
    ("cell-name", lambda layout: layout.rename_cell(layout.cell("inv").cell_index(), "inv2"), 1, "FAIL",
     "cell only in candidate inv2"),
    ("extra-layer", lambda layout: layout.cell("top").shapes(layout.layer(21, 0)).insert(
        db.Box(0, 0, 10, 10)), 1, "FAIL", "layer only in candidate 21/0"),
    ("dbu", None, 1, "FAIL", "database units differ"),
    ("empty", lambda layout: [layout.cell(name).clear() for name in ("top", "inv")], 2, "ERROR", "holds no layout"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder for the cases' GDS files")
    parser.add_argument("--script", default=str(Path(__file__).parents[2] / "scripts/gds_compare.py"))
    args = parser.parse_args()
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    # Write the reference without dates, so that only the dates case has them
    plain = db.SaveLayoutOptions()
    plain.gds2_write_timestamps = False
    reference = folder / "reference.gds"
    build().write(str(reference), plain)
    (folder / "garbage.gds").write_bytes(b"\x00\x06\x00\x02\x02\x58" + b"not a layout" * 10)

    runs = [case + (folder / f"{case[0]}.gds",) for case in CASES]
    runs += [("missing", None, 2, "ERROR", "Unable to open file", folder / "missing.gds"),
             ("garbage", None, 2, "ERROR", "cannot read", folder / "garbage.gds")]
    failures = 0
    for name, change, code, word, text, path in runs:
        if name not in ("missing", "garbage"):
            layout = build(0.0005 if name == "dbu" else 0.001)
            if change:
                change(layout)
            options = db.SaveLayoutOptions()
            options.gds2_write_timestamps = name == "dates"
            layout.write(str(path), options)
        result = subprocess.run([sys.executable, args.script, str(reference), str(path), "--name", name],
                                capture_output=True, text=True)
        verdicts = [line for line in result.stdout.splitlines() if line.startswith(f"gds-compare: {word} {name} ")]
        if result.returncode == code and verdicts and text in result.stdout:
            print(f"cases: {name} gave {word} as it must")
        else:
            print(f"cases: {name} gave exit {result.returncode}, expected {code}, {word} and '{text}'")
            print(result.stdout + result.stderr)
            failures += 1

    if failures:
        print(f"cases: {failures} of {len(runs)} cases FAILED")
        sys.exit(1)
    print(f"cases: all {len(runs)} cases judged as they must")


if __name__ == "__main__":
    main()
