#!/usr/bin/env python3
# Density of the windows over the notch

import os
import sys

import klayout.db as db

WINDOW = 800.0
STEP = 400.0
MINIMUM = 0.25
OUTLINE = (189, 4)
# Each layer as the kit's density rules count it: drawn, fill and mask shapes, less slits
LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], None),
    "Metal1": ([(8, 0), (8, 22)], (8, 24)),
    "Metal2": ([(10, 0), (10, 22)], (10, 24)),
    "Metal3": ([(30, 0), (30, 22)], (30, 24)),
    "Metal4": ([(50, 0), (50, 22)], (50, 24)),
    "Metal5": ([(67, 0), (67, 22)], (67, 24)),
}


def report(message):
    print(f"check_notch_windows: {message}", flush=True)


def region(layout, top, layer, within=None):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if within is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec_touching(index, within)) & db.Region(within)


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
    dbu = layout.dbu

    # find the notch as the part of the bounding box outside the outline
    outline = region(layout, top, OUTLINE).merged()
    if outline.is_empty():
        report("FAIL the layout has no outline shape")
        return 1
    box = outline.bbox()
    notch = db.Region(box) - outline
    if notch.is_empty():
        report("FAIL the outline has no notch")
        return 1
    report(f"outline {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um, notch {notch.bbox().width() * dbu:.2f} x {notch.bbox().height() * dbu:.2f} um")

    # list the windows that overlap the notch
    size, step = int(round(WINDOW / dbu)), int(round(STEP / dbu))
    windows = []
    for x in range(box.left, box.right - size + 1, step):
        for y in range(box.bottom, box.top - size + 1, step):
            window = db.Box(x, y, x + size, y + size)
            if not (notch & db.Region(window)).is_empty():
                windows.append(window)
    if not windows:
        report("FAIL no window overlaps the notch")
        return 1

    # measure each layer over the block's part of each window
    # Only the shapes within reach of the windows are read.
    reach = db.Box()
    for window in windows:
        reach += window
    failed = 0
    for name, (parts, slit) in LAYERS.items():
        shapes = db.Region()
        for part in parts:
            shapes += region(layout, top, part, reach)
        if slit:
            shapes -= region(layout, top, slit, reach)
        shapes.merge()
        if shapes.is_empty():
            report(f"FAIL no {name} shape in the layout")
            return 1
        for window in windows:
            inside = outline & db.Region(window)
            density = (shapes & inside).area() / inside.area()
            verdict = "pass" if density >= MINIMUM else "FAIL"
            failed += verdict == "FAIL"
            report(f"{verdict} {name} {100 * density:.1f}% over the block's {inside.area() * dbu * dbu:.0f} um2 of the window "
                   f"({window.left * dbu:.0f}, {window.bottom * dbu:.0f}) to ({window.right * dbu:.0f}, {window.top * dbu:.0f})")
    if failed:
        report(f"FAIL {failed} window densities under {100 * MINIMUM:.0f}%")
        return 1
    report(f"PASS every window over the notch holds at least {100 * MINIMUM:.0f}% of each layer over the block's part")
    return 0


if __name__ == "__main__":
    sys.exit(main())
