#!/usr/bin/env python3
"""Map the windows of sign-off DRC runs onto the die's window grid.

Sign-off's drc check clips the GDS into windows and runs the kit's deck on a
drawn subset of them. This script reads the clipped window*.gds files of one
or more drc folders (one for each seed), places each window on the grid of
20 x 13 windows by the median centre of its small shapes (below 2 um, so
that straps and rails that cross the clip do not count), and prints how many
distinct windows each draw adds to the union. With --mark NAME=X,Y it also
tells whether the window holding the point (in um) was drawn.

It reads the windows only and judges nothing; the verdict is sign-off's.
A folder without windows, or a window without shapes, stops it with an error.

Run it with a Python that has the klayout module ($PYTHON_EXE):
    drc_windows.py --die 192.132,128.79 [--mark eco01_0=156.5,71.8] DIR ...
"""
import argparse
import glob
import os
import sys

import klayout.db as kdb

COLUMNS, ROWS = 20, 13


def window_cell(path, width, height):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            if box.width() < 2 and box.height() < 2:
                xs.append(box.center().x)
                ys.append(box.center().y)
            shapes.next()
    if not xs:
        sys.exit(f"drc_windows: {path} holds no shapes")
    xs.sort()
    ys.sort()
    return int(xs[len(xs) // 2] // width), int(ys[len(ys) // 2] // height)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", required=True, help="die width,height in um")
    parser.add_argument("--mark", action="append", default=[], help="NAME=X,Y in um")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    die_w, die_h = (float(v) for v in args.die.split(","))
    width, height = die_w / COLUMNS, die_h / ROWS
    marks = {}
    for mark in args.mark:
        name, xy = mark.split("=")
        x, y = (float(v) for v in xy.split(","))
        marks[name] = (int(x // width), int(y // height))
    union = set()
    for folder in args.folders:
        files = glob.glob(os.path.join(folder, "window*.gds"))
        if not files:
            sys.exit(f"drc_windows: {folder} holds no window*.gds")
        cells = {window_cell(path, width, height) for path in files}
        new = cells - union
        union |= cells
        drawn = [name for name, cell in marks.items() if cell in cells]
        print(f"drc_windows: {folder}: {len(files)} windows, {len(cells)} distinct, "
              f"{len(new)} new, union {len(union)} of {COLUMNS * ROWS}"
              + (f"; marked windows drawn: {', '.join(drawn) or 'none'}" if marks else ""))
    for name, cell in marks.items():
        state = "in the union" if cell in union else "not drawn"
        print(f"drc_windows: {name} lies in window column {cell[0]}, row {cell[1]}: {state}")


if __name__ == "__main__":
    main()
