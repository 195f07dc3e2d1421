#!/usr/bin/env python3
"""TopMetal2 space beside wide lines in a GDS: the kit's TM2.bR (5.0 um beside a
line wider than 5.0 um, over a parallel run of more than 50.0 um).

    scripts/topmetal2_space.py GDS [--top CELL]

The kit's deck pairs TopMetal2 with its own wide part in a shielded
separation check. KLayout 0.30 then takes the second line of a pair as
shielded by its own copy in the first layer, so a space between two wide lines
is never reported. This check runs the same pairing without shielding."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="gravina_pda")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL topmetal2 space: {arguments.gds}: cannot read ({error})")
        return 1
    if not layout.has_cell(arguments.top):
        print(f"FAIL topmetal2 space: {arguments.gds}: no cell {arguments.top}")
        return 1
    top = layout.cell(arguments.top)

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    def dbu(um):
        return round(um / layout.dbu)

    metal = region(TOPMETAL2) - region(INDUCTOR)
    if metal.is_empty():
        print(f"FAIL topmetal2 space: {arguments.gds}: no TopMetal2 shapes in {arguments.top}")
        return 1
    metal.merge()
    wide = metal.sized(-dbu(WIDE_UM / 2)).sized(dbu(WIDE_UM / 2))

    # each pair comes once from either side, so markers are counted by place
    pairs = metal.separation_check(wide, dbu(SPACE_UM), False, db.Region.Euclidian, None, dbu(RUN_UM) + 1, None, False)
    markers = sorted({pair.bbox() for pair in pairs.each()}, key=lambda box: (box.left, box.bottom))
    for box in markers:
        place = box.to_dtype(layout.dbu)
        print(f"FAIL TM2.bR at ({place.center().x:.2f}, {place.center().y:.2f}): "
              f"space {min(place.width(), place.height()):.2f} um over {max(place.width(), place.height()):.2f} um")

    lines = len(list(wide.each()))
    if markers:
        print(f"FAIL topmetal2 space: {len(markers)} markers, {lines} TopMetal2 lines wider than {WIDE_UM} um")
        return 1
    print(f"PASS topmetal2 space: no space under {SPACE_UM} um over more than {RUN_UM} um beside "
          f"{lines} TopMetal2 lines wider than {WIDE_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
