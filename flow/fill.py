#!/usr/bin/env python3
"""Metal, Activ and GatPoly fill for the final GDS.

Fill shapes (datatype 22) stand on fixed grids over the die. Every shape that
fill must keep clear of is taken as its bounding box, grown by the clearance
that the layout rules ask, and a grid position is kept only if no such box
overlaps it. The test runs on arrays of boxes, so the whole die takes about a
minute. A standard cell stands in by its outline, which holds its Metal1,
Activ, GatPoly and N-well.
"""
import argparse
import sys
import time

import klayout.db as db
import numpy as np

# FILL RULES
# Fill shapes of the IHP SG13G2 layout rules (filler widths 1 to 5 um on Metal1
# to Metal5, 5 to 10 um on the top metals; filler space 0.42 um to fill and
# metal on Metal1 to Metal5, 3 um on the top metals). Each layer is filled in
# passes from the largest shape down, each pass in the gaps that the earlier
# ones left, to reach the global density of 35% on Metal1 to Metal5. Fill keeps
# out of the macros' blocked layers (Metal1 to Metal4), and Activ and GatPoly
# fill keep out of every cell outline.
METALS = [
    # name, layer, fill sizes (width, height and, for a shifted grid, the
    # shift in steps) from the largest, space between fill shapes, space to
    # other metal (all um)
    ("Metal1", 8, [(2.0, 5.0), (1.0, 2.0), (1.0, 1.0)], 0.5, 0.5),
    # Metal2 keeps only the rule's 0.42 um and takes a second pass of the
    # smallest shape on a grid shifted by half a step: with 0.5 um it fell
    # short of 25% (M2Fil.h) in two windows over the centre's logic.
    ("Metal2", 10, [(5.0, 2.0), (2.0, 1.0), (1.0, 1.0), (1.0, 1.0, 0.5)], 0.42, 0.42),
    ("Metal3", 30, [(2.0, 5.0), (1.0, 2.0), (1.0, 1.0)], 0.5, 0.5),
    ("Metal4", 50, [(5.0, 2.0), (2.0, 1.0), (1.0, 1.0)], 0.5, 0.5),
    ("Metal5", 67, [(2.0, 5.0), (1.0, 2.0), (1.0, 1.0)], 0.5, 0.5),
    ("TopMetal1", 126, [(10.0, 5.0), (5.0, 5.0)], 3.0, 4.9),
    ("TopMetal2", 134, [(5.0, 10.0), (5.0, 5.0)], 3.0, 4.9),
]
MACRO_BLOCKED = {"Metal1", "Metal2", "Metal3", "Metal4"}
ACTIV = 1
GATPOLY = 5
ACTIV_FILL = (3.4, 3.4, 5.0)  # width, height, pitch
GATPOLY_FILL = (5.0, 1.4, 10.0, 2.5)  # width, height, pitch across, pitch up
CELL_CLEARANCE_UM = 1.1  # from a cell outline: N-well edge, Activ, GatPoly and Metal1
ACTIV_CLEARANCE_UM = 0.42
GATPOLY_CLEARANCE_UM = 1.1
EDGE_CLEARANCE_UM = 2.0  # from the die edge, where the chip's wires meet the pins
# Global density ranges of the layout rules, printed with --density.
DENSITY = {
    "Activ": (35.0, 55.0),
    "GatPoly": (15.0, None),
    "Metal1": (35.0, 60.0),
    "Metal2": (35.0, 60.0),
    "Metal3": (35.0, 60.0),
    "Metal4": (35.0, 60.0),
    "Metal5": (35.0, 60.0),
    "TopMetal1": (25.0, 70.0),
    "TopMetal2": (25.0, 70.0),
}
START = time.time()


def log(message):
    print(f"[{time.time() - START:6.1f} s] {message}", flush=True)


def boxes_of(layout, cell, layer, datatypes=(0, 2, 23), skip=()):
    """Bounding boxes (N x 4, database units) of a layer's shapes below cell."""
    found = []
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = cell.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells(list(skip))
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            found.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    return np.array(found, dtype=np.int64).reshape(-1, 4)


def grown(boxes, by):
    return boxes + np.array([-by, -by, by, by], dtype=np.int64)


def grid_fill(area, width, height, step_x, step_y, keep_out):
    """Boxes of width x height on a grid over area that overlap no keep-out box."""
    x0, y0, x1, y1 = area
    nx = (x1 - x0 - width) // step_x + 1
    ny = (y1 - y0 - height) // step_y + 1
    if nx <= 0 or ny <= 0:
        return np.zeros((0, 4), dtype=np.int64)
    a, c, b, d = keep_out[:, 0], keep_out[:, 1], keep_out[:, 2], keep_out[:, 3]
    # Column i overlaps [a, b) when x0 + i*step_x < b and x0 + i*step_x + width > a.
    i_low = np.clip((a - width - x0) // step_x + 1, 0, None)
    i_high = np.clip(-((x0 - b) // step_x) - 1, None, nx - 1)
    j_low = np.clip((c - height - y0) // step_y + 1, 0, None)
    j_high = np.clip(-((y0 - d) // step_y) - 1, None, ny - 1)
    hit = (i_low <= i_high) & (j_low <= j_high)
    i_low, i_high, j_low, j_high = i_low[hit], i_high[hit], j_low[hit], j_high[hit]
    count = np.zeros((ny + 1, nx + 1), dtype=np.int32)
    np.add.at(count, (j_low, i_low), 1)
    np.add.at(count, (j_low, i_high + 1), -1)
    np.add.at(count, (j_high + 1, i_low), -1)
    np.add.at(count, (j_high + 1, i_high + 1), 1)
    covered = count.cumsum(axis=0).cumsum(axis=1)[:ny, :nx]
    rows, columns = np.nonzero(covered == 0)
    left = x0 + columns.astype(np.int64) * step_x
    bottom = y0 + rows.astype(np.int64) * step_y
    return np.stack([left, bottom, left + width, bottom + height], axis=1)


def insert(layout, top, layer, boxes, name):
    shapes = top.shapes(layout.layer(layer, 22))
    for left, bottom, right, top_edge in boxes.tolist():
        shapes.insert(db.Box(left, bottom, right, top_edge))
    log(f"{name}: {len(boxes)} fill shapes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="master name of a macro")
    parser.add_argument("--density", action="store_true", help="print each layer's global density")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        print(f"fill: no cell {args.top} in {args.input}")
        return 1
    micron = lambda value: int(round(value / layout.dbu))
    log(f"read {args.input}")

    # OUTLINES
    # Vias are cells of their own (VIA*); every other instance is a standard
    # cell or a macro.
    die = top.bbox()
    edge = micron(EDGE_CLEARANCE_UM)
    inside = (die.left + edge, die.bottom + edge, die.right - edge, die.top - edge)
    outlines, macro_outlines, placed = [], [], set()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA"):
            continue
        box = inst.bbox()
        outlines.append((box.left, box.bottom, box.right, box.top))
        placed.add(inst.cell_index)
        if name in args.macro:
            macro_outlines.append((box.left, box.bottom, box.right, box.top))
    outlines = np.array(outlines, dtype=np.int64).reshape(-1, 4)
    macro_outlines = np.array(macro_outlines, dtype=np.int64).reshape(-1, 4)
    macro_cells = [layout.cell(name).cell_index() for name in args.macro if layout.cell(name)]
    if len(macro_cells) != len(args.macro):
        print("fill: a macro named on the command line is not in the layout")
        return 1
    standard = [index for index in placed if index not in macro_cells]
    cell_keep_out = grown(outlines, micron(CELL_CLEARANCE_UM))
    log(f"{len(outlines)} cells and macros, {len(macro_outlines)} macros")

    # ACTIV AND GATPOLY
    # Fill stays clear of every cell and macro outline. Top-level Activ and
    # GatPoly, if any, keep their own clearance.
    width, height, pitch = (micron(v) for v in ACTIV_FILL)
    activ = grown(boxes_of(layout, top, ACTIV, skip=placed), micron(ACTIV_CLEARANCE_UM))
    activ_fill = grid_fill(inside, width, height, pitch, pitch, np.vstack([cell_keep_out, activ]))
    insert(layout, top, ACTIV, activ_fill, "Activ")
    width, height, pitch_x, pitch_y = (micron(v) for v in GATPOLY_FILL)
    poly = grown(boxes_of(layout, top, GATPOLY, skip=placed), micron(GATPOLY_CLEARANCE_UM))
    poly_fill = grid_fill(inside, width, height, pitch_x, pitch_y,
                          np.vstack([cell_keep_out, poly, grown(activ_fill, micron(GATPOLY_CLEARANCE_UM))]))
    insert(layout, top, GATPOLY, poly_fill, "GatPoly")

    # METALS
    # Standard cells draw Metal1 only, inside their outlines, so they stand in
    # by outline; wires, vias and macros are read shape by shape.
    for name, layer, sizes, space_fill, space_other in METALS:
        if name in MACRO_BLOCKED:
            keep_out = [grown(boxes_of(layout, top, layer, skip=standard + macro_cells), micron(space_other)),
                        grown(macro_outlines, micron(space_other))]
        else:
            keep_out = [grown(boxes_of(layout, top, layer, skip=standard), micron(space_other))]
        if name == "Metal1":
            keep_out.append(cell_keep_out)
        keep_out = np.vstack(keep_out)
        for width, height, *shift in sizes:
            w, h, gap = micron(width), micron(height), micron(space_fill)
            offset = int(round((shift[0] if shift else 0.0) * (w + gap)))
            area = (inside[0] + offset, inside[1] + offset, inside[2], inside[3])
            fill = grid_fill(area, w, h, w + gap, h + gap, keep_out)
            insert(layout, top, layer, fill, f"{name} {width:g} x {height:g} um")
            keep_out = np.vstack([keep_out, grown(fill, gap)])

    # DENSITY
    if args.density:
        die_area = db.Region(die).area()
        for name, layer in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + [(m[0], m[1]) for m in METALS]:
            region = db.Region()
            for datatype in (0, 22):
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    region.insert(top.begin_shapes_rec(index))
            low, high = DENSITY[name]
            limits = f"{low:g} to {high:g}" if high is not None else f"at least {low:g}"
            log(f"density {name:10s} {100.0 * region.area() / die_area:6.2f}% ({limits})")

    layout.write(args.output)
    log(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
