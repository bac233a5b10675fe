#!/usr/bin/env python3
# Base layer XOR fixture

import sys
from pathlib import Path

import klayout.db as db

GRID = 5  # dbu, the kit's 5 nm grid
TOP = "xor_fixture"

ACTIV, GATPOLY, CONT, NWELL, PSD = (1, 0), (5, 0), (6, 0), (31, 0), (14, 0)
ACTIV_FILL, METAL1_FILL = (1, 22), (8, 22)
METAL1, METAL1_PIN, METAL1_TEXT = (8, 0), (8, 2), (8, 25)
VIA1, METAL2 = (19, 0), (10, 0)
BOUNDARY, TEXT = (189, 4), (63, 0)


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.Box(left, bottom, right, top))


def inverter(layout):
    cell = layout.create_cell("fixture_inv")
    box(cell, layout, NWELL, -310, 1720, 1270, 3780)
    box(cell, layout, PSD, -130, 2080, 1090, 3150)
    box(cell, layout, ACTIV, 0, 300, 960, 1040)
    box(cell, layout, ACTIV, 0, 2210, 960, 3020)
    box(cell, layout, GATPOLY, 415, 100, 545, 3240)
    for y in (520, 2480):
        box(cell, layout, CONT, 120, y, 280, y + 160)
        box(cell, layout, CONT, 680, y, 840, y + 160)
    box(cell, layout, METAL1, 640, 440, 900, 2780)
    box(cell, layout, METAL1_PIN, 640, 1200, 900, 1600)
    cell.shapes(layout.layer(*METAL1_TEXT)).insert(db.Text("Y", db.Trans(db.Vector(770, 1400))))
    return cell


def spare(layout):
    cell = layout.create_cell("fixture_spare")
    box(cell, layout, NWELL, -310, 1720, 1750, 3780)
    box(cell, layout, ACTIV, 0, 300, 1440, 1040)
    box(cell, layout, ACTIV, 0, 2210, 1440, 3020)
    box(cell, layout, GATPOLY, 415, 100, 545, 3240)
    box(cell, layout, GATPOLY, 895, 100, 1025, 3240)
    box(cell, layout, CONT, 120, 520, 280, 680)
    box(cell, layout, CONT, 1160, 2480, 1320, 2640)
    return cell


def via1(layout):
    cell = layout.create_cell("fixture_via1")
    box(cell, layout, METAL1, -145, -95, 145, 95)
    box(cell, layout, VIA1, -95, -95, 95, 95)
    box(cell, layout, METAL2, -95, -145, 95, 145)
    return cell


def base_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    row = inverter(layout)
    top.insert(db.CellInstArray(row.cell_index(), db.Trans(), db.Vector(1440, 0), db.Vector(0, 3780), 4, 2))
    top.insert(db.CellInstArray(spare(layout).cell_index(), db.Trans(db.Vector(6240, 0))))
    via = via1(layout)
    for x in (770, 2210, 3650):
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(x, 1900))))
    box(top, layout, METAL2, 675, 1755, 3745, 2045)
    box(top, layout, ACTIV_FILL, 9000, 500, 10000, 1500)
    box(top, layout, METAL1_FILL, 9000, 2500, 10000, 3500)
    box(top, layout, BOUNDARY, 0, 0, 10400, 7560)
    top.shapes(layout.layer(*TEXT)).insert(db.Text("xor_fixture", db.Trans(db.Vector(200, 7200))))
    return layout


def write(layout, folder, name, what):
    path = folder / name
    layout.write(str(path))
    print(f"fixture: {path} ({what})", flush=True)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_fixture.py FOLDER")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    # Write the base
    write(base_layout(), folder, "base.gds", f"top cell {TOP}")

    # Add one Metal2 wire and one Via1
    layout = base_layout()
    top = layout.cell(TOP)
    box(top, layout, METAL2, 3555, 2045, 3845, 5800)
    box(top, layout, VIA1, 3605, 5560, 3795, 5750)
    write(layout, folder, "metal.gds", "one Metal2 wire and one Via1 added")

    # Move the spare cell's first GatPoly by one grid step
    layout = base_layout()
    poly = layout.cell("fixture_spare").shapes(layout.layer(*GATPOLY))
    shape = next(iter(poly.each()))
    poly.replace(shape, shape.box.moved(GRID, 0))
    write(layout, folder, "base_moved.gds", f"a GatPoly of fixture_spare moved by {GRID} nm")

    # Add a layer that the kit does not name
    layout = base_layout()
    box(layout.cell(TOP), layout, (255, 0), 0, 0, 1000, 1000)
    write(layout, folder, "unknown_layer.gds", "a shape on 255/0")

    # Drop the Activ fill
    layout = base_layout()
    layout.clear_layer(layout.layer(*ACTIV_FILL))
    write(layout, folder, "no_activ_fill.gds", "without Activ.filler")


if __name__ == "__main__":
    main()
