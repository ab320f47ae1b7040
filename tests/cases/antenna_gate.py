#!/usr/bin/env python3
"""Writes the test layout of the antenna check: one gate with a Metal2 line, with or without a diode on Metal1."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("length", type=float, help="length of the 0.2 um Metal2 line in um")
parser.add_argument("output", help="GDS file to write")
parser.add_argument("--diode", action="store_true", help="join a diode to the gate on Metal1")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_gate")


def draw(layer, left, bottom, right, top):
    cell.shapes(layout.layer(layer, 0)).insert(db.DBox(left, bottom, right, top))


# Gate of 0.2 um by 1 um, its poly pad, contact, Metal1 and the via to Metal2
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = 1, 5, 6, 8, 19, 10
draw(ACTIV, 0, 0, 2, 1)
draw(GATPOLY, 0.9, -0.3, 1.1, 1.5)
draw(GATPOLY, 0.8, 1.5, 1.2, 1.9)
draw(CONT, 0.92, 1.62, 1.08, 1.78)
draw(METAL1, 0.8, 1.55, 4.0, 1.85)
draw(VIA1, 3.7, 1.62, 3.89, 1.81)
draw(METAL2, 3.6, 1.55, 3.6 + args.length, 1.75)

# An n+ diode of 1 um2 beside the gate, joined on Metal1
if args.diode:
    draw(ACTIV, 2.5, 2.5, 3.5, 3.5)
    draw(CONT, 2.92, 2.92, 3.08, 3.08)
    draw(METAL1, 2.8, 1.55, 3.2, 3.2)

layout.write(args.output)
