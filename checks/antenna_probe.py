#!/usr/bin/env python3
"""Antenna probe layout"""

import sys

import klayout.db as db

# Layers of the kit's antenna deck
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# A 0.13 x 0.5 um gate under a 150 um Metal2 wire, a ratio of about 460
WIRE_LENGTH = 150.0
PITCH = 400.0


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def gate_with_wire(cell, layout, x):
    box(cell, layout, ACTIV, x, 0.0, x + 2.0, 0.5)
    box(cell, layout, GATPOLY, x + 0.9, -0.2, x + 1.03, 1.3)
    box(cell, layout, GATPOLY, x + 0.8, 0.9, x + 1.2, 1.3)
    box(cell, layout, CONT, x + 0.92, 1.02, x + 1.08, 1.18)
    box(cell, layout, METAL1, x + 0.8, 0.9, x + 1.4, 1.3)
    box(cell, layout, VIA1, x + 1.1, 1.0, x + 1.29, 1.19)
    box(cell, layout, METAL2, x + 1.0, 1.0, x + 1.0 + WIRE_LENGTH, 1.2)


def diode(cell, layout, x, y):
    box(cell, layout, ACTIV, x, y, x + 1.0, y + 1.0)
    box(cell, layout, CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(cell, layout, METAL1, x + 0.3, y + 0.3, x + 0.7, y + 0.7)


def main():
    output = sys.argv[1]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_probe")

    # Draw a gate with no diode
    print("antenna probe: bare gate at x = 0 um")
    gate_with_wire(top, layout, 0.0)

    # Draw a gate whose diode joins the wire only on Metal3
    x = PITCH
    print(f"antenna probe: diode joined on Metal3 at x = {x:.0f} um")
    gate_with_wire(top, layout, x)
    diode(top, layout, x + WIRE_LENGTH - 0.5, 3.0)
    box(top, layout, VIA1, x + WIRE_LENGTH - 0.1, 3.4, x + WIRE_LENGTH + 0.09, 3.59)
    box(top, layout, METAL2, x + WIRE_LENGTH - 0.2, 3.3, x + WIRE_LENGTH + 0.2, 3.7)
    box(top, layout, VIA2, x + WIRE_LENGTH - 0.1, 3.4, x + WIRE_LENGTH + 0.09, 3.59)
    box(top, layout, VIA2, x + WIRE_LENGTH - 0.1, 1.0, x + WIRE_LENGTH + 0.09, 1.19)
    box(top, layout, METAL3, x + WIRE_LENGTH - 0.2, 0.9, x + WIRE_LENGTH + 0.2, 3.7)

    # Draw a gate whose diode joins it on Metal1
    x = 2 * PITCH
    print(f"antenna probe: diode joined on Metal1 at x = {x:.0f} um")
    gate_with_wire(top, layout, x)
    diode(top, layout, x + 0.7, 2.0)
    box(top, layout, METAL1, x + 0.8, 0.9, x + 1.2, 2.7)

    layout.write(output)
    print(f"antenna probe: wrote {output}")


if __name__ == "__main__":
    main()
