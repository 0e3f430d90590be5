#!/usr/bin/env python3
"""Writes a small GDS that a strict antenna deck must refuse: two gates, each on a Metal1 plate of 60 um2.

Gate a has no diode at all, so the kit's deck flags it too. Gate b reaches an N+ diffusion, but only through a
Metal2 bridge, so the diode does not protect it while Metal1 is etched: a deck that counts a diode that only a
higher metal joins passes it, and a strict deck flags it at Metal1. The layers are those of the kit's layer table
(Activ 1, GatPoly 5, Cont 6, Metal1 8, Via1 19, Metal2 10).

usage: antenna_case.py OUT.gds
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def gate(cell, layout, x, with_diode):
    # transistor: poly across an active stripe, then out to a contacted poly pad
    box(cell, layout, ACTIV, x, 0.0, x + 1.0, 1.0)
    box(cell, layout, GATPOLY, x + 0.4, -0.3, x + 0.53, 2.0)
    box(cell, layout, GATPOLY, x + 0.25, 1.6, x + 0.75, 2.1)
    box(cell, layout, CONT, x + 0.41, 1.76, x + 0.57, 1.92)
    # Metal1 plate of 6 x 10 um on the gate
    box(cell, layout, METAL1, x + 0.2, 1.6, x + 6.2, 11.6)
    if with_diode:
        # diffusion with a contact and its own Metal1 island, joined to the plate only through Metal2
        box(cell, layout, ACTIV, x + 8.0, 0.0, x + 9.0, 1.0)
        box(cell, layout, CONT, x + 8.42, 0.42, x + 8.58, 0.58)
        box(cell, layout, METAL1, x + 8.2, 0.2, x + 8.8, 1.6)
        box(cell, layout, VIA1, x + 8.4, 1.2, x + 8.6, 1.4)
        box(cell, layout, VIA1, x + 5.6, 11.0, x + 5.8, 11.2)
        box(cell, layout, METAL2, x + 5.5, 1.1, x + 8.7, 1.5)
        box(cell, layout, METAL2, x + 5.5, 1.1, x + 5.9, 11.3)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    gate(top, layout, 0.0, with_diode=False)
    gate(top, layout, 20.0, with_diode=True)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
