# Metal and front-end fill

import os
import subprocess
import sys
import time

import pya

TOP = "xpic"
OUTLINE = (189, 4)
BOUNDARY = (189, 0)
EDGE_SEAL = (39, 0)
FILL = 22
NO_FILL = 23
SRAM_CELL = "RM_IHPSG13_1P_256x64_c2_bm_bist"
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
FRONT_END = {"Activ": 1, "GatPoly": 5}

# The kit's fill keeps this far inside the outline, so the chip's own shapes
# next to the block see the kit's spacing whatever they are.
EDGE_MARGIN = 1.5
# Front-end fill keeps this far from any cell, the largest of the kit's
# front-end fill spacings (AFil.c, GFil.d and GFil.e).
FRONT_END_SPACE = 1.1
# Spacing of the second pass from drawn metal (the kit's MFil.c) and from any
# other fill shape (MFil.b).
METAL_SPACE = 0.42
FILL_SPACE = 0.42
# The second pass cuts the open space with slots on a grid, pitch and slot
# width in um, which keeps each piece under the kit's maximum fill width of
# 5 um. Metal5 is mostly open, so its grid is finer and takes less of it, to
# stay under the kit's global maximum density of 60%.
SLOT_GRID = {"Metal1": (5.0, 0.42), "Metal2": (5.0, 0.42), "Metal3": (5.0, 0.42), "Metal4": (5.0, 0.42), "Metal5": (4.0, 0.6)}
# The kit's minimum fill width (MFil.a1)
FILL_WIDTH = 1.0

input_gds = globals()["input"]
output_gds = globals()["output"]
work = globals()["work"]
second_pass_layer = globals().get("layer")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
start = time.time()


def say(text):
    print(f"fill: {text} ({time.time() - start:.0f} s)", flush=True)


# klayout exits with status 0 on a message, so a failure prints and exits 1
def fail(text):
    print(text, flush=True)
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout, layout.cell(TOP)


def microns(layout, value):
    return int(round(value / layout.dbu))


def layer_region(layout, cell, number, datatype):
    return pya.Region(cell.begin_shapes_rec(layout.layer(number, datatype))).merged()


# fill what the kit's pattern left open
# The kit's squares stand on one fixed grid, so most of the space between wires
# stays empty and Metal1 to Metal5 end under the kit's density minimum. This pass
# takes the open space itself, cut into pieces by a grid of slots so that no
# piece is wider than the kit's maximum, and keeps every piece of the kit's
# minimum width. Each metal layer runs in a process of its own.
def second_pass(name):
    layout, top = read(input_gds)
    number = METALS[name]
    outline = pya.Region(top.shapes(layout.layer(*OUTLINE)))
    drawn = layer_region(layout, top, number, 0)
    kit_squares = layer_region(layout, top, number, FILL)
    blocked = drawn.sized(microns(layout, METAL_SPACE)) + kit_squares.sized(microns(layout, FILL_SPACE))
    if number != METALS["Metal5"]:
        for instance in top.each_inst():
            if instance.cell.name == SRAM_CELL:
                blocked.insert(instance.bbox())
    open_area = outline.sized(-microns(layout, EDGE_MARGIN)) - blocked

    # cut the open space by the slot grid
    pitch, slot = SLOT_GRID[name]
    box = outline.bbox()
    slots = pya.Region()
    for x in range(box.left, box.right, microns(layout, pitch)):
        slots.insert(pya.Box(x, box.bottom, x + microns(layout, slot), box.top))
    for y in range(box.bottom, box.top, microns(layout, pitch)):
        slots.insert(pya.Box(box.left, y, box.right, y + microns(layout, slot)))
    pieces = open_area - slots

    # keep the pieces of the minimum width and spacing
    # Dropping the narrow necks can bring two pieces of one region close
    # together, so any piece closer than the fill spacing to another is dropped.
    half_width = microns(layout, FILL_WIDTH / 2)
    pieces = (pieces.sized(-half_width).sized(half_width) & pieces).merged()
    crowded = pieces.space_check(microns(layout, FILL_SPACE)).polygons(1)
    pieces = pieces.not_interacting(crowded)
    narrow = pieces.width_check(microns(layout, FILL_WIDTH)).polygons(1)
    pieces = pieces.not_interacting(narrow)

    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(TOP)
    result_top.shapes(result.layer(number, FILL)).insert(pieces)
    result.write(output_gds)
    area = outline.area()
    say(f"{name}: {kit_squares.count()} squares from the kit's fill, {pieces.count()} pieces from the second pass, "
        f"density {100.0 * drawn.area() / area:.1f}% drawn, "
        f"{100.0 * (drawn + kit_squares + pieces).merged().area() / area:.1f}% filled")


if second_pass_layer:
    second_pass(second_pass_layer)
    sys.exit(0)

# mark where the kit's fill may go
# The kit's procedures fill only inside a seal ring, so a frame on the seal ring
# layer stands in for one around the notched outline, a margin inside it. The
# kit's no-fill layers keep TopMetal2 empty for the chip and the SRAMs' own
# metal free of fill.
layout, top = read(input_gds)
outline = pya.Region(top.shapes(layout.layer(*OUTLINE)))
if outline.is_empty():
    fail("fill: the layout has no outline shape")
inner = outline.sized(-microns(layout, EDGE_MARGIN))
frame = pya.Region(top.bbox().enlarged(microns(layout, 20), microns(layout, 20))) - inner
top.shapes(layout.layer(*EDGE_SEAL)).insert(frame)
top.shapes(layout.layer(TOP_METALS["TopMetal2"], NO_FILL)).insert(outline)

sram_boxes = pya.Region()
cell_boxes = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name == SRAM_CELL:
        sram_boxes.insert(instance.bbox())
    if name == SRAM_CELL or name.startswith("sg13g2_"):
        cell_boxes.insert(instance.bbox())
cell_boxes.merge()
for number in METALS.values():
    if number != METALS["Metal5"]:
        top.shapes(layout.layer(number, NO_FILL)).insert(sram_boxes)
say(f"{sram_boxes.count()} SRAMs kept free of fill below Metal5")
layout.write(os.path.join(work, "fill_metal_in.gds"))
del layout, top

# mark where the front-end fill may go
# No device shape may lie over a cell, so the front-end fill goes only where no
# cell stands. The kit's procedure reads every device shape of the layout, which
# takes hours here, so it runs on a copy that holds the frame and, in place of
# the cells, no-fill boxes that keep the kit's largest front-end fill spacing
# from their edges.
front = pya.Layout()
front.dbu = 0.001
front_top = front.create_cell(TOP)
front_top.shapes(front.layer(*EDGE_SEAL)).insert(frame)
keep_out = cell_boxes.sized(int(round(FRONT_END_SPACE / front.dbu)))
for number in FRONT_END.values():
    front_top.shapes(front.layer(number, NO_FILL)).insert(keep_out)
front.write(os.path.join(work, "fill_front_in.gds"))
say(f"{cell_boxes.count()} cell areas kept free of front-end fill")
del front, front_top


# run the kit's fill procedures
def kit_fill(part, skipped):
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech/klayout"))
    result = os.path.join(work, f"fill_{part}_out.gds")
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "libs.tech/klayout/tech/scripts/filler.py"),
               "-rd", f"output_file={result}", *[word for skip in skipped for word in ("-rd", skip)],
               os.path.join(work, f"fill_{part}_in.gds")]
    say(f"running the kit's fill for the {part} layers")
    with open(os.path.join(work, f"fill_{part}.log"), "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(result):
        fail(f"fill: the kit's fill stopped with status {status}; see {work}/fill_{part}.log")
    say(f"the kit's fill for the {part} layers is done")
    return result


metal_result = kit_fill("metal", ["no_activ"])
front_result = kit_fill("front", ["no_metal", "no_topmetal"])

# take the kit's fill into the top cell
layout, top = read(metal_result)
front, front_top = read(front_result)
kit_fill_shapes = {}
for number in (*METALS.values(), *TOP_METALS.values()):
    kit_fill_shapes[layout.layer(number, FILL)] = pya.Region()
    kit_fill_shapes[layout.layer(number, FILL)].insert(top.begin_shapes_rec(layout.layer(number, FILL)))
for number in FRONT_END.values():
    kit_fill_shapes[layout.layer(number, FILL)] = pya.Region()
    kit_fill_shapes[layout.layer(number, FILL)].insert(front_top.begin_shapes_rec(front.layer(number, FILL)))
del front, front_top
for cell in [cell for cell in layout.each_cell() if cell.name.endswith("_FILL_CELL")]:
    cell.delete()
for layer, region in kit_fill_shapes.items():
    top.shapes(layer).insert(region)
del kit_fill_shapes

# drop the marks
for number, datatype in [EDGE_SEAL, *[(number, NO_FILL) for number in (*METALS.values(), *TOP_METALS.values(), *FRONT_END.values())]]:
    top.shapes(layout.layer(number, datatype)).clear()


# run the second pass on each metal layer at once
merged_gds = os.path.join(work, "fill_kit_merged.gds")
layout.write(merged_gds)
say("running the second pass")
processes = {}
for name in METALS:
    command = ["klayout", "-b", "-r", os.path.abspath(__file__), "-rd", f"input={merged_gds}", "-rd", f"work={work}",
               "-rd", f"layer={name}", "-rd", f"output={os.path.join(work, f'fill_{name}.gds')}"]
    processes[name] = subprocess.Popen(command, stdout=open(os.path.join(work, f"fill_{name}.log"), "w"),
                                       stderr=subprocess.STDOUT)
for name, process in processes.items():
    if process.wait() != 0:
        fail(f"fill: the second pass on {name} stopped; see {work}/fill_{name}.log")
    print(open(os.path.join(work, f"fill_{name}.log")).read().strip(), flush=True)
    squares, squares_top = read(os.path.join(work, f"fill_{name}.gds"))
    layer = layout.layer(METALS[name], FILL)
    top.shapes(layer).insert(squares_top.shapes(squares.layer(METALS[name], FILL)))
    del squares, squares_top
say("the second pass is done")

for name, number in TOP_METALS.items():
    say(f"{name}: {top.shapes(layout.layer(number, FILL)).size()} squares from the kit's fill")
for name, number in FRONT_END.items():
    say(f"{name}: {top.shapes(layout.layer(number, FILL)).size()} shapes from the kit's fill")
if not top.shapes(layout.layer(TOP_METALS["TopMetal2"], FILL)).is_empty():
    fail("fill: TopMetal2 got fill")

# mark the block's boundary for the density rules
# The kit's density rules measure over the boundary shape, and the block's
# boundary is the notched outline, not its bounding box.
top.shapes(layout.layer(*BOUNDARY)).insert(outline)

layout.write(output_gds)
say(f"wrote {output_gds}")

# list the metal fill for extraction
# Each line gives the layer and the square's corners in database units.
with open(os.path.join(work, "fill_shapes.txt"), "w") as listing:
    for name, number in {**METALS, "TopMetal1": TOP_METALS["TopMetal1"]}.items():
        region = pya.Region(top.shapes(layout.layer(number, FILL)))
        for polygon in region.decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids).each():
            box = polygon.bbox()
            listing.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
say("wrote the fill listing")
