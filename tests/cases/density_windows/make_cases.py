# Writes the small layouts of the density window test: klayout -b -r make_cases.py -rd out=DIR

import os
import sys

import klayout.db as db

out = globals().get("out")
if not out or not os.path.isdir(out):
    sys.stderr.write("make_cases: give -rd out=DIR of an existing folder\n")
    sys.exit(1)

PITCH = 10.0


def nm(value):
    return int(round(value * 1000))


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.Box(nm(x1), nm(y1), nm(x2), nm(y2)))


def stripes(cell, layer, width, height, start, stop, vertical=True):
    # One stripe from start to stop in every pitch, across the whole chip
    length = width if vertical else height
    offset = 0.0
    while offset < length:
        if vertical:
            box(cell, layer, offset + start, 0, offset + stop, height)
        else:
            box(cell, layer, 0, offset + start, width, offset + stop)
        offset += PITCH


def build(name, width, height, metal1_block=None, metal2_block=None, topmetal2=True, pr_boundary=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiny_chip")
    box(top, layout.layer(189, 4), 0, 0, width, height)

    # Every layer at 40 % in any area whose edges lie on the 10 um pitch.
    # Activ is split between drawing and filler, Metal3 loses a slit from a
    # wider stripe and Metal4's filler overlaps its drawing, so the layer
    # sums and the merge are exercised as well.
    stripes(top, layout.layer(1, 0), width, height, 0, 2)
    stripes(top, layout.layer(1, 22), width, height, 2, 4)
    stripes(top, layout.layer(5, 0), width, height, 0, 4, vertical=False)
    stripes(top, layout.layer(8, 0), width, height, 0, 4)
    stripes(top, layout.layer(10, 0), width, height, 0, 4, vertical=False)
    stripes(top, layout.layer(30, 0), width, height, 0, 6)
    stripes(top, layout.layer(30, 24), width, height, 4, 6)
    stripes(top, layout.layer(50, 0), width, height, 0, 3)
    stripes(top, layout.layer(50, 22), width, height, 1, 4)
    stripes(top, layout.layer(67, 0), width, height, 0, 4, vertical=False)
    stripes(top, layout.layer(126, 0), width, height, 0, 4)
    if topmetal2:
        stripes(top, layout.layer(134, 22), width, height, 0, 4)

    if metal1_block:
        box(top, layout.layer(8, 0), *metal1_block)
    if metal2_block:
        box(top, layout.layer(10, 0), *metal2_block)
    if pr_boundary:
        box(top, layout.layer(189, 0), *pr_boundary)
    layout.write(os.path.join(out, name))


build("good.gds", 1200, 1000)
build("window_over.gds", 1200, 1000, metal2_block=(0, 0, 650, 600))
build("narrow.gds", 1000, 500, metal1_block=(900, 0, 1000, 500))
build("no_topmetal2.gds", 1200, 1000, topmetal2=False)
build("pr_boundary.gds", 1200, 1000, pr_boundary=(0, 0, 1000, 1000))

empty = db.Layout()
empty.create_cell("tiny_chip")
empty.write(os.path.join(out, "empty.gds"))
