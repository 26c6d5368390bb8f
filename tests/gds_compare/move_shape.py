"""Copy a GDS with one box moved"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--layer", default="20/0", help="GDS layer/datatype of the box")
    parser.add_argument("--shift", type=int, default=1, help="move in x, in database units")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    number, datatype = (int(field) for field in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"move-shape: {args.source} has no layer {args.layer}")

    # Move the top's first box on the layer, and nothing else
    box = next((shape for shape in top.shapes(index).each() if shape.is_box()), None)
    if box is None:
        sys.exit(f"move-shape: {top.name} has no box on {args.layer}")
    before = str(box.box)
    box.transform(db.Trans(args.shift, 0))
    print(f"move-shape: moved the box {before} of {top.name} on {args.layer} to {box.box}")

    layout.write(args.output)
    print(f"move-shape: wrote {args.output}")


if __name__ == "__main__":
    main()
