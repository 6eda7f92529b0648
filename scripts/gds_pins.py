#!/usr/bin/env python3
"""Copy the top cell's pin shapes onto the drawing datatype of their metal layer.

The flow streams port pins on the pin datatype (16) only, so a rule deck that
reads the drawing datatype (20) sees no metal under a pin, and a parent's
wires can stop short of it.
"""

import argparse
import sys

import klayout.db as db

# sky130 metal layers: li1, met1 to met5
METALS = (67, 68, 69, 70, 71, 72)
PIN = 16
DRAWING = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL  no cell {args.top} in {args.gds_in}")
        return 1
    copied = 0
    for metal in METALS:
        pin = layout.find_layer(metal, PIN)
        if pin is None:
            continue
        drawing = layout.layer(metal, DRAWING)
        for shape in top.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    if copied == 0:
        print(f"FAIL  no pin shapes in {args.top}")
        return 1
    layout.write(args.gds_out)
    print(f"{copied} pin shapes copied to the drawing datatype in {args.gds_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
