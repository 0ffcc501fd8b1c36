#!/usr/bin/env python3
# TopMetal2 wide-line spacing check

import argparse
import os
import re
import sys

import klayout.db as db

SPACING = 5.0
WIDE = 5.0
PARALLEL_RUN = 50.0
SEARCH = 20.0
PRINT_LIMIT = 50


def report(message):
    print(f"check_tm2_spacing: {message}", flush=True)


def kit_layers(path):
    """Layer and datatype of each named layer in the kit's layer properties."""
    text = open(path, encoding="utf-8").read()
    layers = {}
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        layer, datatype = source.split("/")
        layers[name] = (int(layer), int(datatype))
    return layers


def pick_top(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"check_tm2_spacing: FAIL no cell {name} in the GDS")
        return cell
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        raise SystemExit(f"check_tm2_spacing: FAIL {len(tops)} top cells, name one with --top")
    return layout.cell(tops[0])


def region_of(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region(), 0
    shapes = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shapes += 1
        iterator.next()
    return db.Region(top.begin_shapes_rec(index)), shapes


def parallel_run(pair):
    """Length over which the two edges of a pair face each other."""
    first, second = pair.first, pair.second
    dx, dy = first.dx(), first.dy()
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return 0.0
    ux, uy = dx / length, dy / length

    def along(point):
        return (point.x - first.p1.x) * ux + (point.y - first.p1.y) * uy

    low = max(0.0, min(along(second.p1), along(second.p2)))
    high = min(length, max(along(second.p1), along(second.p2)))
    return max(0.0, high - low)


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines over a long parallel run")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                         "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"),
                        help="the kit's layer properties")
    arguments = parser.parse_args()

    # layers from the kit
    layers = kit_layers(arguments.layers)
    for name in ("TopMetal2.drawing", "TopMetal2.filler", "TopMetal2.pin", "TopMetal1.drawing"):
        if name not in layers:
            report(f"FAIL {arguments.layers} names no {name}")
            return 1
    report("TopMetal2 is %d/%d (drawing) and %d/%d (fill), TopMetal1 is %d/%d" % (
        *layers["TopMetal2.drawing"], *layers["TopMetal2.filler"], *layers["TopMetal1.drawing"]))

    # read the layout
    if not os.path.isfile(arguments.gds):
        report(f"FAIL no GDS at {arguments.gds}")
        return 1
    layout = db.Layout()
    layout.read(arguments.gds)
    top = pick_top(layout, arguments.top)
    dbu = layout.dbu
    report(f"{arguments.gds}, top cell {top.name}, {dbu * 1000:g} nm a unit")
    if top.bbox().empty():
        report(f"FAIL top cell {top.name} holds no shapes")
        return 1

    # count the shapes, TopMetal1 as a sign that the layout was read
    drawing, drawing_count = region_of(layout, top, layers["TopMetal2.drawing"])
    fill, fill_count = region_of(layout, top, layers["TopMetal2.filler"])
    _, pin_count = region_of(layout, top, layers["TopMetal2.pin"])
    _, top_metal1_count = region_of(layout, top, layers["TopMetal1.drawing"])
    report(f"TopMetal2 shapes: {drawing_count} drawn, {fill_count} fill, {pin_count} pin")
    report(f"TopMetal1 shapes: {top_metal1_count}")
    metal = (drawing + fill).merged()
    if metal.is_empty():
        report("TopMetal2 is empty, so no pair of lines can break the rule")
        report(f"PASS 0 violations (spacing {SPACING:g} um where a line is wider than {WIDE:g} um "
               f"over more than {PARALLEL_RUN:g} um)")
        return 0

    # keep the parts of lines wider than the limit
    # Shrinking by half the limit and growing back removes every part of exactly that
    # width or less, since a part of that width shrinks to nothing.
    half = int(round(WIDE / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    report(f"{metal.count()} merged TopMetal2 polygons, {wide.count()} parts wider than {WIDE:g} um")
    if wide.is_empty():
        report(f"PASS 0 violations, no TopMetal2 line is wider than {WIDE:g} um")
        return 0

    # measure every pair of edges that face a wide part, notches of the same line included
    # The narrow lines are checked without the wide parts, whose own edges would
    # otherwise shield every neighbour from the wide part they were cut from.
    search = int(round(SEARCH / dbu))
    narrow = metal - wide
    pairs = wide.separation_check(narrow, search, False, db.Metrics.Projection)
    pairs += wide.space_check(search, False, db.Metrics.Projection)
    violations = []
    closest = None
    seen = set()
    for pair in pairs.each():
        key = tuple(sorted([str(pair.first), str(pair.second)]))
        if key in seen:
            continue
        seen.add(key)
        run = parallel_run(pair) * dbu
        if run <= PARALLEL_RUN:
            continue
        spacing = pair.distance() * dbu
        if closest is None or spacing < closest[0]:
            closest = (spacing, run, pair)
        if spacing < SPACING:
            violations.append((spacing, run, pair))

    # report
    violations.sort(key=lambda entry: entry[0])
    for spacing, run, pair in violations[:PRINT_LIMIT]:
        box = pair.bbox()
        report(f"VIOLATION spacing {spacing:.3f} um over a parallel run of {run:.3f} um, "
               f"between ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) and ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    if len(violations) > PRINT_LIMIT:
        report(f"{len(violations) - PRINT_LIMIT} more violations")
    if closest is None:
        report(f"no line runs beside a wide line for more than {PARALLEL_RUN:g} um within {SEARCH:g} um")
    else:
        report(f"closest pair with a parallel run over {PARALLEL_RUN:g} um: {closest[0]:.3f} um apart "
               f"over {closest[1]:.3f} um")
    if violations:
        report(f"FAIL {len(violations)} violations (spacing {SPACING:g} um where a line is wider than "
               f"{WIDE:g} um over more than {PARALLEL_RUN:g} um)")
        return 1
    report(f"PASS 0 violations (spacing {SPACING:g} um where a line is wider than {WIDE:g} um "
           f"over more than {PARALLEL_RUN:g} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
