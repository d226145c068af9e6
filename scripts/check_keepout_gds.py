#!/usr/bin/env python3
"""Keep-out corner of the final GDS."""

import sys
from collections import Counter
from pathlib import Path

NAME = "check_keepout_gds"
DESIGN = "nakara_cir"
SHOWN = 10

# The die outline is written on prBoundary.boundary (189/4, DIEAREA in the flow's layer
# map), so the top cell's full-die box on it is exempt. A shape on that layer elsewhere,
# such as a placed cell's own boundary, still counts.
BOUNDARY = (189, 4)


def finish(verdict, message):
    print(f"{NAME}: {verdict} {message}")
    sys.exit(0 if verdict == "PASS" else 1)


def read_box_file(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            numbers = [int(field) for field in fields[1:]]
        except ValueError:
            finish("FAIL", f"unread line {number} of {path}: {line}")
        sizes = {"dbu_per_micron": 1, "die": 4, "keepout": 4}
        if fields[0] not in sizes or len(numbers) != sizes[fields[0]] or fields[0] in values:
            finish("FAIL", f"unread line {number} of {path}: {line}")
        values[fields[0]] = numbers
    for key in ("dbu_per_micron", "die", "keepout"):
        if key not in values:
            finish("FAIL", f"no {key} line in {path}")
    return values


def to_gds(values, scale, label):
    converted = []
    for value in values:
        exact = value * scale
        if abs(exact - round(exact)) > 1e-6:
            finish("FAIL", f"{label} coordinate {value} is off the GDS grid")
        converted.append(round(exact))
    return converted


def strictly_inside(x, y, box):
    return box.left < x < box.right and box.bottom < y < box.top


def overlaps_inside(polygon, keepout, db):
    # Test area shapes by their common area, so that shapes abutting the edge pass
    if polygon.area() > 0:
        if polygon.is_box():
            return polygon.bbox().overlaps(keepout)
        return not (db.Region(polygon) & db.Region(keepout)).is_empty()

    # Test zero-area shapes edge by edge. A segment clipped to the closed box either lies on
    # one side of it or has its midpoint in the inside.
    for edge in polygon.each_edge():
        if edge.is_degenerate():
            if strictly_inside(edge.p1.x, edge.p1.y, keepout):
                return True
            continue
        clipped = edge.clipped(keepout)
        if clipped and strictly_inside((clipped.p1.x + clipped.p2.x) / 2, (clipped.p1.y + clipped.p2.y) / 2, keepout):
            return True
    return False


def main():
    if len(sys.argv) not in (3, 4):
        print(f"usage: {NAME}.py GDS KEEPOUT_BOX [TOP_CELL]")
        finish("FAIL", "wrong arguments")
    gds_path = Path(sys.argv[1])
    box_path = Path(sys.argv[2])
    top_name = sys.argv[3] if len(sys.argv) == 4 else DESIGN
    for path in (gds_path, box_path):
        if not path.is_file():
            finish("FAIL", f"missing {path}")
    try:
        import klayout.db as db
    except ImportError as error:
        finish("FAIL", f"no klayout module in {sys.executable}: {error}")

    # Read the keep-out from the database
    box = read_box_file(box_path)
    print(f"{NAME}: keep-out from {box_path.name}: die {box['die']}, keep-out {box['keepout']} "
          f"at {box['dbu_per_micron'][0]} units per micron")

    # Read the layout
    print(f"{NAME}: reading {gds_path}")
    layout = db.Layout()
    try:
        layout.read(str(gds_path))
    except Exception as error:
        finish("FAIL", f"unreadable GDS {gds_path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        finish("FAIL", f"no cell {top_name} in {gds_path.name}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        finish("FAIL", f"top cells {tops} in {gds_path.name}, expected only {top_name}")
    print(f"{NAME}: top cell {top_name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
          f"grid {layout.dbu} um")

    # Convert the die and the keep-out to the GDS grid
    scale = 1.0 / (box["dbu_per_micron"][0] * layout.dbu)
    die = db.Box(*to_gds(box["die"], scale, "die"))
    keepout = db.Box(*to_gds(box["keepout"], scale, "keep-out"))
    if keepout.area() <= 0 or not die.contains(keepout.p1) or not die.contains(keepout.p2):
        finish("FAIL", f"keep-out {keepout.to_dtype(layout.dbu)} is empty or off the die {die.to_dtype(layout.dbu)}")
    if not die.contains(top.bbox().p1) or not die.contains(top.bbox().p2):
        finish("FAIL", f"layout extent {top.dbbox()} reaches beyond the die {die.to_dtype(layout.dbu)} "
               "of the database")
    print(f"{NAME}: keep-out {keepout.to_dtype(layout.dbu)} um")

    # Query every layer through the whole hierarchy
    offenders = []
    per_layer = Counter()
    exempt = 0
    undecided = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = f"{info.layer}/{info.datatype}"
        shapes = top.begin_shapes_rec_touching(index, keepout)
        while not shapes.at_end():
            shape = shapes.shape()
            cell = shapes.cell().name
            trans = shapes.trans()
            if shape.is_text():
                point = trans * shape.text.trans.disp
                inside = strictly_inside(point.x, point.y, keepout)
                extent = db.Box(point, point)
            elif shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
                polygon = shape.polygon.transformed(trans)
                inside = overlaps_inside(polygon, keepout, db)
                extent = polygon.bbox()
                if (inside and (info.layer, info.datatype) == BOUNDARY and shapes.cell_index() == top.cell_index()
                        and extent == die and polygon.is_box()):
                    exempt += 1
                    inside = False
            else:
                undecided.append(f"{layer} {shape} in {cell}")
                shapes.next()
                continue
            if inside:
                per_layer[layer] += 1
                if len(offenders) < SHOWN:
                    offenders.append(f"{layer} {extent.to_dtype(layout.dbu)} in {cell}")
            shapes.next()
        if per_layer[layer]:
            print(f"{NAME}: layer {layer}: {per_layer[layer]} shapes inside the keep-out")
    print(f"{NAME}: {exempt} die boundary box exempt on {BOUNDARY[0]}/{BOUNDARY[1]}")

    # Report
    if undecided:
        for line in undecided[:SHOWN]:
            print(f"  undecided {line}")
        finish("FAIL", f"{len(undecided)} shapes of unknown type touch the keep-out")
    total = sum(per_layer.values())
    if total:
        for line in offenders:
            print(f"  {line}")
        layers = ", ".join(f"{layer} ({count})" for layer, count in per_layer.most_common(SHOWN))
        finish("FAIL", f"{total} shapes on {len(per_layer)} layers inside the keep-out, first {layers}; "
               f"first shape {offenders[0]}")
    finish("PASS", f"no shape inside the keep-out {keepout.to_dtype(layout.dbu)} um "
           f"on {len(layout.layer_indexes())} layers of {gds_path.name}")


if __name__ == "__main__":
    main()
