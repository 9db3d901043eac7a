# Writes the small layouts of the grid check test: klayout -b -r make_cases.py -rd out=DIR

import os
import sys

import klayout.db as db

out = globals().get("out")
if not out or not os.path.isdir(out):
    sys.stderr.write("make_cases: give -rd out=DIR of an existing folder\n")
    sys.exit(1)


def nm(value):
    return int(round(value * 1000))


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.Box(nm(x1), nm(y1), nm(x2), nm(y2)))


def place(parent, child, x, y, rotation=0, mirror=False):
    parent.insert(db.CellInstArray(child.cell_index(), db.Trans(rotation, mirror, nm(x), nm(y))))


def build(outside=False, label=False, origin=False, array=False):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = {name: layout.layer(number, datatype) for name, (number, datatype) in {
        "metal1": (8, 0), "metal1_pin": (8, 2), "metal1_text": (8, 25), "metal2": (10, 0),
        "metal4_text": (50, 25),
        "topmetal2": (134, 0), "boundary": (189, 4)}.items()}
    top = layout.create_cell("tiny_top")
    box(top, layer["boundary"], 0, 0, 200, 100)

    # Standard cell, 2.4 x 3.78 um, with its pin label
    std = layout.create_cell("tiny_cell")
    box(std, layer["metal1"], 0.0, -0.22, 2.4, 0.22)
    box(std, layer["metal1"], 0.0, 3.56, 2.4, 4.0)
    box(std, layer["metal1_pin"], 0.4, 0.7, 0.76, 3.0)
    std.shapes(layer["metal1_text"]).insert(
        db.Text("A", db.Trans(db.Vector(nm(0.583 if label else 0.58), nm(1.85)))))

    # Memory with a pin off the grid in a cell of its own, as in the kit's
    # RM_IHPSG13_1P_BLDRV, and a label off the grid in the memory cell
    driver = layout.create_cell("tiny_sram_driver")
    box(driver, layer["metal1"], 0.0, 0.0, 3.0, 0.5)
    box(driver, layer["metal1_pin"], 0.103, 1.0, 0.4, 1.6)
    sram = layout.create_cell("tiny_sram")
    box(sram, layer["boundary"], 0, 0, 30, 20)
    box(sram, layer["metal2"], 1.0, 1.0, 29.0, 1.5)
    sram.shapes(layer["metal4_text"]).insert(db.Text("Q", db.Trans(db.Vector(nm(12.003), nm(18.0)))))
    place(sram, driver, 2.0, 5.0)
    place(sram, driver, 2.0, 10.0)

    # Partition with two memories, placed twice, and one memory in the top
    part = layout.create_cell("tiny_part")
    box(part, layer["boundary"], 0, 0, 80, 40)
    box(part, layer["metal2"], 2.0, 30.0, 78.0, 30.5)
    place(part, sram, 5.0, 5.0)
    place(part, sram, 75.0, 5.0, rotation=1)
    place(part, std, 40.0, 20.0)
    place(top, part, 10.0, 10.0)
    place(top, part, 10.0, 90.0, mirror=True)
    place(top, sram, 120.0, 60.0, rotation=2)

    # Rows of cells, one of them flipped, a rotated cell and an array
    for column in range(20):
        place(top, std, 100.0 + column * 2.4, 10.0)
        place(top, std, 100.0 + column * 2.4, 17.56, mirror=True)
    place(top, std, 160.0, 30.0, rotation=1)
    # An array pitch of 2.401 um puts four of every six columns off the grid
    pitch = 2.401 if array else 2.4
    top.insert(db.CellInstArray(std.cell_index(), db.Trans(nm(100.0), nm(40.0)),
                                db.Vector(nm(pitch), 0), db.Vector(0, nm(3.78)), 6, 2))

    # A cell in the file that nothing places
    spare = layout.create_cell("tiny_spare")
    box(spare, layer["metal1"], 0.0, 0.0, 1.0, 1.0)

    if outside:
        box(top, layer["topmetal2"], 20.0, 97.503, 60.0, 100.0)
    if origin:
        place(top, std, 150.003, 50.0)
    return layout


cases = {
    "clean": build(),
    "outside": build(outside=True),
    "label": build(label=True),
    "origin": build(origin=True),
    "array": build(array=True),
}
for name, layout in cases.items():
    layout.write(os.path.join(out, f"{name}.gds"))
print(f"make_cases: {len(cases)} layouts in {out}")
