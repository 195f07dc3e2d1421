import argparse
import collections
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# GDS layer numbers of the kit's layer map (sg13g2.map), every datatype allowed
ALLOWED = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
           67: "Metal5"}
TILE = 100.0
SHAPE_EVENTS = ["polygon", "box", "path", "text"]


class Failure(Exception):
    pass


def read_names(path):
    names = {}
    try:
        for properties in ElementTree.parse(path).getroot().iter("properties"):
            source, name = properties.findtext("source", ""), properties.findtext("name", "")
            layer, _, datatype = source.partition("@")[0].partition("/")
            if layer.isdigit() and datatype.isdigit() and name:
                names.setdefault((int(layer), int(datatype)), name)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer names of {path}: {error}")
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells, not one")
    top = tops[0]
    ghosts = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()]
    if ghosts:
        raise Failure(f"{path} references cells that it does not define: {' '.join(sorted(set(ghosts))[:5])}")
    return layout, top


def layer_specs(layout, path):
    specs = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise Failure(f"{path} has a layer without a GDS number: {info}")
        specs[(info.layer, info.datatype)] = index
    return specs


def check_shapes(layout, top, specs, path):
    """Returns the layers that hold texts. Shapes without area are refused, since the XOR cannot see them."""
    text_layers = set()
    odd = db.Shapes.SEdges | db.Shapes.SEdgePairs | db.Shapes.SPoints | db.Shapes.SUserObjects
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        for spec, layer in specs.items():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            if any(True for _ in shapes.each(odd)):
                raise Failure(f"{path}: cell {cell.name} holds shapes on {spec[0]}/{spec[1]} that are not polygons")
            if any(shape.path_width == 0 for shape in shapes.each(db.Shapes.SPaths)):
                raise Failure(f"{path}: cell {cell.name} holds a path of zero width on {spec[0]}/{spec[1]}")
            if any(True for _ in shapes.each(db.Shapes.STexts)):
                text_layers.add(spec)
    return text_layers


class Suspects:
    """Boxes of every shape and instance that the hierarchical comparison finds on one side only, by cell and layer."""

    def __init__(self, layouts, specs):
        self.layouts = layouts
        self.specs = specs
        self.cells = (None, None)
        self.layer = None
        self.boxes = collections.defaultdict(list)

    def begin_cell(self, cell_a, cell_b):
        self.cells = (cell_a.cell_index() if cell_a else None, cell_b.cell_index() if cell_b else None)

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, side, shape):
        self.add(side, self.layer, shape.bbox())

    def instance(self, side, array):
        layout = self.layouts[side]
        for spec, indexes in self.specs.items():
            if indexes[side] is not None:
                box = array.bbox_per_layer(layout, indexes[side])
                if not box.empty():
                    self.add(side, spec, box)

    # A text or a cell of texts only has a box of no area, which a region
    # drops, so every box is enlarged by one database unit. A cell of one file
    # only is seen by its instances in the parent cells.
    def add(self, side, spec, box):
        if self.cells[side] is not None:
            self.boxes[(side, self.cells[side], spec)].append(box.enlarged(1, 1))

    def regions(self, tops):
        """Maps the boxes of every cell into the top cells through all their placements."""
        regions = collections.defaultdict(db.Region)
        for side, layout in enumerate(self.layouts):
            by_spec = collections.defaultdict(list)
            for (box_side, cell, spec), boxes in self.boxes.items():
                if box_side == side:
                    by_spec[spec].append((cell, boxes))
            for spec, cells in by_spec.items():
                scratch = layout.insert_layer(db.LayerInfo())
                layout.start_changes()
                for cell, boxes in cells:
                    shapes = layout.cell(cell).shapes(scratch)
                    for box in boxes:
                        shapes.insert(box)
                layout.end_changes()
                regions[spec].insert(tops[side].begin_shapes_rec(scratch))
                layout.delete_layer(scratch)
        return regions


def hierarchy_differences(layouts, tops, specs):
    suspects = Suspects(layouts, specs)
    diff = db.LayoutDiff()
    diff.on_begin_cell(suspects.begin_cell)
    diff.on_begin_layer(suspects.begin_layer)
    for side, letter in enumerate("ab"):
        for kind in SHAPE_EVENTS:
            getattr(diff, f"on_{kind}_in_{letter}_only")(lambda shape, prop, side=side: suspects.shape(side, shape))
        getattr(diff, f"on_instance_in_{letter}_only")(lambda array, prop, side=side: suspects.instance(side, array))
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
    diff.compare(tops[0], tops[1], flags)
    return suspects.regions(tops)


def flat_texts(layout, top, layer, region):
    texts = collections.Counter()
    shapes = db.RecursiveShapeIterator(layout, top, layer, region, False)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y, text.trans.rot, text.trans.is_mirror())] += 1
        shapes.next()
    return texts


def compare(reference, revised, names, threads, full):
    start = time.time()
    layouts, tops = zip(read_layout(reference), read_layout(revised))
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        raise Failure(f"database units differ: {layouts[0].dbu} um in {reference}, {layouts[1].dbu} um in {revised}")
    dbu = layouts[0].dbu
    if tops[0].name != tops[1].name:
        print(f"note: top cells {tops[0].name} and {tops[1].name}")
    found = [layer_specs(layout, path) for layout, path in zip(layouts, (reference, revised))]
    text_layers = set()
    for layout, top, specs, path in zip(layouts, tops, found, (reference, revised)):
        text_layers |= check_shapes(layout, top, specs, path)
    specs = {spec: (found[0].get(spec), found[1].get(spec)) for spec in sorted(set(found[0]) | set(found[1]))}
    read_time = time.time() - start

    # The hierarchies are compared first, and the flat XOR runs only in the
    # tiles that hold a shape or an instance found on one side only, because
    # the flattened layers are identical everywhere else. A layer of one file
    # only is XORed over the whole die.
    start = time.time()
    suspects = hierarchy_differences(layouts, tops, specs)
    die = db.Region(tops[0].bbox()) + db.Region(tops[1].bbox())
    for spec, indexes in specs.items():
        if full or None in indexes:
            suspects[spec] = die.dup()
    specs = {spec: tuple(layouts[side].layer(*spec) for side in (0, 1)) for spec in specs}
    hierarchy_time = time.time() - start

    # tiled XOR
    start = time.time()
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(TILE, TILE)
    xor = {}
    for number, (spec, indexes) in enumerate(specs.items()):
        xor[spec] = db.Region()
        if suspects[spec].is_empty():
            continue
        suspects[spec].merge()
        processor.input(f"a{number}", layouts[0], tops[0].cell_index(), indexes[0])
        processor.input(f"b{number}", layouts[1], tops[1].cell_index(), indexes[1])
        processor.input(f"s{number}", suspects[spec])
        processor.output(f"x{number}", xor[spec])
        difference = f"a{number} ^ b{number}"
        processor.queue(f"s{number}.is_empty ? 0 : _output(x{number}, _tile ? ({difference}) & _tile : {difference})")
    if any(not region.is_empty() for region in suspects.values()):
        processor.execute("layer XOR")
    xor_time = time.time() - start

    # texts in the same places
    start = time.time()
    text_differences = {}
    for spec in sorted(text_layers):
        if suspects[spec].is_empty():
            continue
        texts = [flat_texts(layouts[side], tops[side], specs[spec][side], suspects[spec]) for side in (0, 1)]
        unmatched = (texts[0] - texts[1]) + (texts[1] - texts[0])
        if unmatched:
            points = db.Box()
            for _, x, y, _, _ in unmatched:
                points += db.Point(x, y)
            text_differences[spec] = (sum(unmatched.values()), points)
    text_time = time.time() - start

    failed, differing = [], []
    print(f"{'result':8} {'layer':8} {'name':22} {'XOR um2':>12}  {'XOR bounding box um':36} texts")
    for spec, region in xor.items():
        region.merge()
        area = region.area() * dbu * dbu
        text_count, text_box = text_differences.get(spec, (0, db.Box()))
        box = region.bbox() + text_box
        if region.is_empty() and not text_count:
            result = "same"
        elif spec[0] in ALLOWED:
            result = "allowed"
        else:
            result = "FAIL"
            failed.append(spec)
        if result != "same":
            differing.append(spec)
        name = names.get(spec, ALLOWED.get(spec[0], "-"))
        where = str(box.to_dtype(dbu)) if not box.empty() else "-"
        print(f"{result:8} {spec[0]:>3}/{spec[1]:<4} {name:22} {area:12.4f}  {where:36} {text_count}")
    print(f"times: read {read_time:.1f} s, hierarchy {hierarchy_time:.1f} s, "
          f"XOR {xor_time:.1f} s on {threads} threads, texts {text_time:.1f} s")
    return failed, differing, specs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="release 2.0's GDS")
    parser.add_argument("revised", help="the metal revision's GDS")
    parser.add_argument("--layer-names", help="the kit's layer properties (.lyp), for the report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--full", action="store_true", help="XOR every layer over the whole die")
    args = parser.parse_args()

    start = time.time()
    try:
        names = read_names(args.layer_names) if args.layer_names else {}
        failed, differing, specs = compare(args.reference, args.revised, names, args.threads, args.full)
    except (Failure, RuntimeError) as error:
        print(f"FAIL compare_gds: {error}")
        sys.exit(1)
    allowed = ", ".join(f"{name} {layer}" for layer, name in ALLOWED.items())
    if failed:
        listed = " ".join(f"{names.get(spec, '-')} {spec[0]}/{spec[1]}" for spec in failed)
        print(f"FAIL compare_gds: {len(failed)} of {len(specs)} layers differ outside {allowed}: {listed} "
              f"({time.time() - start:.1f} s)")
        sys.exit(1)
    print(f"PASS compare_gds: {len(specs)} layers compared, {len(differing)} differ, none outside {allowed} "
          f"({time.time() - start:.1f} s)")


if __name__ == "__main__":
    main()
