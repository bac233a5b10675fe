#!/usr/bin/env python3
# Antenna fixture for the stricter deck

import sys
from pathlib import Path

import klayout.db as db

TOP = "antenna_fixture"

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
RECOG_DIODE = (99, 31)

# Metal1 and Metal2 of 0.3 um by 60 um each give the 0.065 um2 gate a ratio of about 550
RUN = 60.0
WIDTH = 0.3


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def square(cell, layout, layer, x, y, half):
    box(cell, layout, layer, x - half, y - half, x + half, y + half)


def transistor(cell, layout):
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(cell, layout, GATPOLY, 0.435, -0.2, 0.565, 1.8)
    box(cell, layout, GATPOLY, 0.34, 1.49, 0.66, 1.81)
    square(cell, layout, CONT, 0.5, 1.65, 0.08)


def diode(cell, layout, x, y):
    box(cell, layout, ACTIV, x - 0.3, y - 0.3, x + 0.3, y + 0.3)
    box(cell, layout, RECOG_DIODE, x - 0.35, y - 0.35, x + 0.35, y + 0.35)
    square(cell, layout, CONT, x, y, 0.08)
    square(cell, layout, METAL1, x, y, 0.15)


def stack(cell, layout, x, y, cuts):
    for cut, metal in cuts:
        square(cell, layout, cut, x, y, 0.095)
        square(cell, layout, metal, x, y, 0.15)


def layout_with(diode_on_metal1):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    transistor(top, layout)

    # Draw the gate's Metal1 run and its Metal2 run back
    y = 1.65
    end = 0.5 + RUN
    box(top, layout, METAL1, 0.35, y - WIDTH / 2, end + 0.15, y + WIDTH / 2)
    stack(top, layout, end, y, [(VIA1, METAL2)])
    box(top, layout, METAL2, 0.35, y - WIDTH / 2, end + 0.15, y + WIDTH / 2)

    # Join the diode on Metal1, or from the Metal2 run's far end up through Metal3 only
    if diode_on_metal1:
        diode(top, layout, RUN / 2, y)
    else:
        stack(top, layout, 0.5, y, [(VIA2, METAL3)])
        box(top, layout, METAL3, 0.35, y - 0.15, 0.65, y + 5.0)
        diode(top, layout, 0.5, y + 4.85)
        stack(top, layout, 0.5, y + 4.85, [(VIA1, METAL2), (VIA2, METAL3)])
    return layout


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_fixture.py FOLDER")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    # Write both layouts
    for name, on_metal1, what in (("high_diode.gds", False, "diode joined through Metal3 only"),
                                  ("low_diode.gds", True, "diode joined on Metal1")):
        path = folder / name
        layout_with(on_metal1).write(str(path))
        print(f"fixture: {path} (top cell {TOP}, {what})", flush=True)


if __name__ == "__main__":
    main()
