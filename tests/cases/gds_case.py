#!/usr/bin/env python3
"""Writes a copy of a GDS with one shape of one layer moved, for the tests of
the GDS comparison."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--layer", required=True, help="layer/datatype")
    parser.add_argument("--shift", nargs=2, type=float, default=[0.1, 0.0], metavar=("DX", "DY"), help="um")
    args = parser.parse_args()
    layer, datatype = (int(value) for value in args.layer.split("/"))

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"{args.input} has no layer {args.layer}")

    # when only cells draw the layer, the first instance that draws it is flattened
    if top.shapes(index).is_empty():
        instance = next((instance for instance in top.each_inst() if not instance.cell.shapes(index).is_empty()), None)
        if instance is None:
            sys.exit(f"no instance in {top.name} draws layer {args.layer}")
        print(f"flattened {instance.cell.name} at {instance.dcplx_trans} ({instance.size()} placements) "
              f"into {top.name}")

        # The hierarchy is updated once at end_changes, since an update after
        # every new shape takes minutes on this die.
        layout.start_changes()
        instance.flatten(1)
        layout.end_changes()

    shape = next(iter(top.shapes(index).each()))
    before = shape.dbbox()
    shape.transform(db.DTrans(*args.shift))
    shift = f"({args.shift[0]:g}, {args.shift[1]:g}) um"
    print(f"moved the shape at {before} on {args.layer} by {shift} to {shape.dbbox()}")
    layout.write(args.output)


if __name__ == "__main__":
    main()
