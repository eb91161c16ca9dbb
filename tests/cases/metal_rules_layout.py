#!/usr/bin/env python3
"""Writes a GDS with one break of each rule of scripts/metal_rules.drc, beside shapes that keep the rules."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("metal_rules_case")


def box(layer, x, y, width, height):
    """A rectangle in nm, lower left corner first."""
    scale = int(round(0.001 / layout.dbu))
    top.shapes(layout.layer(layer, 0)).insert(db.Box(x * scale, y * scale, (x + width) * scale, (y + height) * scale))


# Spacing by edge length, one group of shapes a rule, 2 um apart
for row, layer in enumerate((19, 20, 30)):
    y = row * 2000

    # S.1: two sides 15 nm apart
    box(layer, 0, y, 18, 300)
    box(layer, 33, y, 18, 300)

    # S.2: a tip 20 nm from a side
    box(layer, 2000, y, 18, 300)
    box(layer, 2038, y + 100, 300, 18)

    # S.3: two 30 nm tips 25 nm apart
    box(layer, 4000, y, 30, 300)
    box(layer, 4000, y + 325, 30, 300)

    # S.4: two 18 nm tips 28 nm apart
    box(layer, 6000, y, 18, 300)
    box(layer, 6000, y + 328, 18, 300)

    # S.5: a 30 nm tip 28 nm from an 18 nm tip
    box(layer, 8000, y, 30, 300)
    box(layer, 8006, y + 328, 18, 300)

    # Kept: sides 18 nm apart, a tip 25 nm from a side, 18 nm tips 31 nm apart
    box(layer, 10000, y, 18, 300)
    box(layer, 10036, y, 18, 300)
    box(layer, 12000, y, 18, 300)
    box(layer, 12043, y + 100, 300, 18)
    box(layer, 14000, y, 18, 300)
    box(layer, 14000, y + 331, 18, 300)

# Widths across the routing direction: one at twice the minimum, and the
# minimum and three times it beside
for row, (layer, minimum, horizontal) in enumerate(((40, 24, True), (50, 24, False), (60, 32, True), (70, 32, False))):
    y = 8000 + row * 2000
    for column, multiple in enumerate((2, 1, 3)):
        x = column * 2000
        width = multiple * minimum
        if horizontal:
            box(layer, x, y, 500, width)
        else:
            box(layer, x, y, width, 500)

layout.write(sys.argv[1])
