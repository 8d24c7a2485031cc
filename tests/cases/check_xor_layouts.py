#!/usr/bin/env python3
"""Layouts for the layer XOR check: a small sample and a metal-only change of it, or a copy
of any GDS with one standard cell moved by one site."""

import argparse
import sys

import klayout.db as db

SITE_UM = 0.054
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
ROW_UM = 0.27
CELLS = ["NAND2x1_ASAP7_75t_L", "INVx1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_L", "AOI22x1_ASAP7_75t_L",
         "TIELOx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_L"]
M2 = db.LayerInfo(20, 0)
V1 = db.LayerInfo(21, 0)
M3 = db.LayerInfo(30, 0)
V2 = db.LayerInfo(25, 0)


def sample(kit_gds, folder):
    kit = db.Layout()
    kit.read(kit_gds)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("sf_bank")
    masters = {}
    for name in CELLS:
        masters[name] = layout.create_cell(name)
        masters[name].copy_tree(kit.cell(name))

    # four rows of cells, every other row flipped
    for row in range(4):
        x = 0.0
        for column in range(12):
            master = masters[CELLS[(row * 5 + column) % len(CELLS)]]
            if row % 2:
                place = db.DCplxTrans(1, 0, True, x, (row + 1) * ROW_UM)
            else:
                place = db.DCplxTrans(1, 0, False, x, row * ROW_UM)
            top.insert(db.DCellInstArray(master.cell_index(), place))
            x += round(master.dbbox().width() / SITE_UM + 1) * SITE_UM

    # routing above M1
    m2 = layout.layer(M2)
    v1 = layout.layer(V1)
    for row in range(4):
        y = row * ROW_UM + 0.117
        top.shapes(m2).insert(db.DBox(0.2, y - 0.009, 5.0, y + 0.009))
        top.shapes(v1).insert(db.DBox(0.3, y - 0.009, 0.318, y + 0.009))
    layout.write(f"{folder}/base.gds")

    # A metal-only change: one wire and its via cut, a new wire and via on
    # M2, and a hop over M3.
    shapes = top.shapes(m2)
    shapes.erase(next(iter(shapes.each())))
    top.shapes(v1).erase(next(iter(top.shapes(v1).each())))
    top.shapes(m2).insert(db.DBox(1.0, 0.378, 2.5, 0.396))
    top.shapes(v1).insert(db.DBox(1.2, 0.378, 1.218, 0.396))
    top.shapes(layout.layer(V2)).insert(db.DBox(2.4, 0.378, 2.418, 0.396))
    top.shapes(layout.layer(M3)).insert(db.DBox(2.4, 0.2, 2.418, 0.8))
    layout.write(f"{folder}/metal.gds")
    print(f"sample layouts in {folder}: base.gds and metal.gds")


def move(source, target):
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{source} has {len(tops)} top cells")
    top = tops[0]
    instances = sorted((instance for instance in top.each_inst() if "_ASAP7_75t_" in instance.cell.name
                        and not instance.cell.name.startswith(PHYSICAL)),
                       key=lambda instance: (instance.cell.name, instance.dcplx_trans.disp.x, instance.dcplx_trans.disp.y))
    if not instances:
        sys.exit(f"{source} places no standard cell in {top.name}")
    instance = instances[len(instances) // 2]
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(SITE_UM, 0))
    layout.write(target)
    print(f"moved {instance.cell.name} at ({before.x:.3f}, {before.y:.3f}) by {SITE_UM} um east into {target}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
making = commands.add_parser("sample")
making.add_argument("kit_gds")
making.add_argument("folder")
moving = commands.add_parser("move")
moving.add_argument("source")
moving.add_argument("target")
arguments = parser.parse_args()
if arguments.command == "sample":
    sample(arguments.kit_gds, arguments.folder)
else:
    move(arguments.source, arguments.target)
