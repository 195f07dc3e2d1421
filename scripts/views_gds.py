import argparse
import filecmp
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
FILL_DATATYPE = 22
SEAL_RING = "sealring"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--reference", required=True, help="the GDS that the gds target builds")
    parser.add_argument("--ports", required=True, help="die and bond pads of the final database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def report(line):
        with open(args.report, "a") as output:
            print(line, file=output)
        print(line)

    def fail(message):
        report(f"FAIL gds: {message}")
        sys.exit(1)

    die = None
    pads = []
    try:
        with open(args.ports) as stream:
            for line in stream:
                words = line.split()
                if words and words[0] == "die":
                    die = [float(value) for value in words[1:5]]
                elif words and words[0] == "pad":
                    pads.append((words[1], [float(value) for value in words[2:6]]))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.ports}: {error}")
    if die is None or not pads:
        fail(f"{args.ports} has no die or no bond pads")

    try:
        if not filecmp.cmp(args.gds, args.reference, shallow=False):
            fail(f"{args.gds} differs from {args.reference}")
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError) as error:
        fail(f"cannot read {args.gds}: {error}")

    # one top cell, every cell drawn, on the die
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, not {args.top} alone")
    top = layout.top_cell()
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        fail(f"{len(ghosts)} cells referenced but not drawn, as {ghosts[:5]}")
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > layout.dbu for a, b in zip(outline, die)):
        fail(f"outline {outline}, the die is {die}")

    # seal ring and fill
    if not layout.has_cell(SEAL_RING) or layout.cell(SEAL_RING).parent_cells() == 0:
        fail(f"no {SEAL_RING} cell placed")
    filled = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILL_DATATYPE and not top.begin_shapes_rec(index).at_end():
            filled.append(info.layer)
    if not filled:
        fail(f"no fill on datatype {FILL_DATATYPE}")

    # each bond pad drawn in full on TopMetal2
    metal = layout.find_layer(*TOP_METAL2)
    if metal is None:
        fail(f"no layer {TOP_METAL2}")
    for net, (left, bottom, right, top_edge) in pads:
        pad = db.DBox(left, bottom, right, top_edge).to_itype(layout.dbu)
        drawn = db.Region(top.begin_shapes_rec_touching(metal, pad)) & db.Region(pad)
        drawn.merge()
        if drawn.area() != pad.area():
            fail(f"bond pad of {net} at {left} {bottom} is not drawn in full on TopMetal2")

    report(f"PASS gds: {args.top} alone on top, {outline[2] - outline[0]:.2f} x {outline[3] - outline[1]:.2f} um,"
           f" seal ring, fill on {len(filled)} layers, {len(pads)} bond pads on TopMetal2, the gds target's file")


if __name__ == "__main__":
    main()
