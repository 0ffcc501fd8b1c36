#!/usr/bin/env python3
# TopMetal2 pair too close

import os
import re
import sys

import klayout.db as db

WIDE = 6.0
NARROW = 3.0
GAP = 4.5
LENGTH = 80.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: add_tm2_pair.py GDS")
    path = sys.argv[1]

    # take TopMetal2's layer number from the kit
    properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    source = re.search(r"<name>TopMetal2\.drawing</name>\s*<source>(\d+)/(\d+)", open(properties).read())
    if source is None:
        sys.exit(f"fault: {properties} names no TopMetal2.drawing")
    layer, datatype = int(source.group(1)), int(source.group(2))

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.layer(layer, datatype)

    # draw a wide line and a narrow one beside it near the die centre
    # The wide line is over 5 um wide and the pair runs side by side for 80 um,
    # 4.5 um apart, so it breaks the 5 um spacing by half a micron.
    box = top.bbox()
    x = (box.left + box.right) // 2
    y = (box.bottom + box.top) // 2
    units = 1 / layout.dbu
    wide = db.Box(x, y, x + int(LENGTH * units), y + int(WIDE * units))
    narrow_bottom = y + int((WIDE + GAP) * units)
    narrow = db.Box(x, narrow_bottom, x + int(LENGTH * units), narrow_bottom + int(NARROW * units))
    top.shapes(index).insert(wide)
    top.shapes(index).insert(narrow)
    print(f"fault: TopMetal2 ({layer}/{datatype}) lines {wide} and {narrow} in {top.name}, {GAP} um apart", flush=True)

    layout.write(path)


if __name__ == "__main__":
    main()
