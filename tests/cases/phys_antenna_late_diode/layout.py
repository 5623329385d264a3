#!/usr/bin/env python3
"""Antenna test layout: one gate on a large Metal2 plate, with a diffusion joined on Metal1 or Metal3.

    python3 layout.py OUT.gds [--late]

The gate is 1 um2 and the plate 250 um2. Joined on Metal1, the diffusion protects the gate at every
layer. With --late it is joined only through Metal3, which the kit's deck counts as protection at
Metal2 as well, and a strict reading must not: the gate is then at a ratio of about 250 on Metal2.
"""

import argparse

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out")
    parser.add_argument("--late", action="store_true", help="join the diffusion through Metal3 only")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x0, y0, x1, y1))

    # Draw the gate and its contact to Metal1
    box("Activ", 0.0, 0.0, 1.0, 1.0)
    box("GatPoly", 0.0, -0.5, 1.0, 1.5)
    box("GatPoly", 0.0, 1.5, 1.0, 2.5)
    box("Cont", 0.34, 1.84, 0.5, 2.0)
    box("Metal1", 0.2, 1.7, 0.8, 2.3)

    # Join the plate through Via1
    box("Via1", 0.36, 1.86, 0.55, 2.05)
    box("Metal2", 0.0, 1.5, 10.0, 26.5)

    # Draw the diffusion and its contact 20 um away
    box("Activ", 20.0, 0.0, 22.0, 2.0)
    box("Cont", 20.92, 0.92, 21.08, 1.08)
    box("Metal1", 20.7, 0.7, 21.3, 1.3)
    if args.late:
        # Join it through Metal3 only
        box("Via1", 20.9, 0.9, 21.09, 1.09)
        box("Metal2", 20.7, 0.7, 21.3, 1.3)
        box("Via2", 20.9, 0.9, 21.09, 1.09)
        box("Metal3", 5.0, 0.7, 21.3, 1.3)
        box("Via2", 5.1, 1.6, 5.29, 1.79)
        box("Metal3", 5.0, 0.7, 5.6, 2.0)
    else:
        # Join it on Metal1
        box("Metal1", 0.2, 0.7, 21.3, 1.3)
        box("Metal1", 0.2, 0.7, 0.8, 2.3)

    layout.write(args.out)
    print(f"layout.py: wrote {args.out} ({'joined through Metal3' if args.late else 'joined on Metal1'})")


if __name__ == "__main__":
    main()
