# Adds one fill shape against each of six checks: klayout -b -r spoil.py -rd input=IN.gds -rd output=OUT.gds

import klayout.db as db

layout = db.Layout()
layout.read(globals()["input"])
top = layout.cell("tiny")


def um(value):
    return int(round(value * 1000))


def fill(number, x1, y1, x2, y2):
    top.shapes(layout.layer(number, 22)).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))


fill(1, 12.0, 11.0, 13.5, 12.5)
fill(10, 50.0, 12.5, 52.0, 13.5)
fill(30, 60.0, 90.0, 66.0, 96.0)
fill(50, 60.001, 60.0, 62.001, 61.0)
fill(8, 150.0, 80.0, 152.0, 81.0)
fill(67, 160.0, 10.0, 162.0, 11.0)
layout.write(globals()["output"])
