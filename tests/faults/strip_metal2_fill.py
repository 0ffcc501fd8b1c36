#!/usr/bin/env python3
# Metal2 fill taken out

import sys

import klayout.db as db

METAL2_FILL = (10, 22)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: strip_metal2_fill.py GDS")
    path = sys.argv[1]
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # clear the Metal2 fill of the top cell, where the finish stage draws it
    shapes = top.shapes(layout.layer(*METAL2_FILL))
    count = shapes.size()
    if count == 0:
        sys.exit("fault: the GDS holds no Metal2 fill to take out")
    shapes.clear()
    print(f"fault: {count} Metal2 fill shapes taken out of {top.name}", flush=True)
    layout.write(path)


if __name__ == "__main__":
    main()
