#!/usr/bin/env python3
"""Writes a GDS of TopMetal2 line pairs for the TopMetal2 space check. Two
pairs break TM2.bR and three keep it.

    tests/cases/topmetal2_case.py OUTPUT"""

import sys

import klayout.db as db

# (x, y, width, height) in um
LINES = [
    # two 10 um lines 4 um apart over 100 um: marker at (50, 12)
    (0, 0, 100, 10), (0, 14, 100, 10),
    # a 10 um and a 4 um line 4.5 um apart over 60 um: marker at (230, 12.25)
    (200, 0, 60, 10), (200, 14.5, 60, 4),
    # two 10 um lines 4 um apart over 40 um
    (400, 0, 40, 10), (400, 14, 40, 10),
    # two 4 um lines 3 um apart over 200 um
    (600, 0, 200, 4), (600, 7, 200, 4),
    # two 10 um lines 5 um apart over 100 um
    (900, 0, 100, 10), (900, 15, 100, 10),
]


def main(output):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gravina_pda")
    layer = layout.layer(134, 0)
    for x, y, width, height in LINES:
        top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))
    layout.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
