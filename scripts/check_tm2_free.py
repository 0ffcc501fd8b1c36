#!/usr/bin/env python3
# TopMetal2 left to the chip

import os
import sys

import klayout.db as db

TOP_METAL2 = {"drawing": (134, 0), "fill": (134, 22), "pin": (134, 2)}
TOP_METAL1 = (126, 0)


def report(message):
    print(f"check_tm2_free: {message}", flush=True)


def count(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return 0
    return db.Region(top.begin_shapes_rec(index)).count()


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        report(f"FAIL no GDS given or found: {' '.join(sys.argv[1:])}")
        return 1
    layout = db.Layout()
    layout.read(sys.argv[1])
    tops = list(layout.top_cells())
    if len(tops) != 1:
        report(f"FAIL {len(tops)} top cells")
        return 1
    top = tops[0]

    # read TopMetal1 first, as a sign that the layout holds the grid
    top_metal1 = count(layout, top, TOP_METAL1)
    report(f"{sys.argv[1]}, top cell {top.name}, {top_metal1} TopMetal1 shapes")
    if top_metal1 == 0:
        report("FAIL no TopMetal1 shape, so the layout was not read whole")
        return 1

    # count every TopMetal2 shape
    shapes = {kind: count(layout, top, layer) for kind, layer in TOP_METAL2.items()}
    report("TopMetal2 shapes: " + ", ".join(f"{number} {kind}" for kind, number in shapes.items()))
    if sum(shapes.values()):
        report("FAIL TopMetal2 holds shapes, and the layer belongs to the chip")
        return 1
    report("PASS TopMetal2 is empty over the whole block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
