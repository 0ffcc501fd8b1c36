#!/usr/bin/env python3
# Antenna probe layout

import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
CELL = "sg13g2_inv_1"
DRIVER = "sg13g2_inv_8"

# input pin A of the inverter, from the kit's LEF, in um
PIN_A = (0.31, 1.52, 0.625, 1.85)

# a Via1 on the receiver's pin A, and one on the driver's output Y with the
# driver placed 20 um to the east, from the kit's LEF, in um
VIA_A = (0.375, 1.59, 0.565, 1.78)
DRIVER_X = 20.0
VIA_Y = (23.81, 2.705, 24.0, 2.895)


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "driven-on-metal2"):
        sys.exit("usage: antenna_probe.py STRAP_LENGTH_UM OUTPUT_GDS [driven-on-metal2]")
    strap_length = float(sys.argv[1])
    output = sys.argv[2]
    driven = len(sys.argv) == 4

    # read the kit's cell layouts
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(kit)
    cell = layout.cell(CELL)
    if cell is None:
        sys.exit(f"antenna_probe: {kit} has no {CELL}")

    # place one inverter whose input runs into a Metal1 strap with no driver
    # A strap of 300 um holds about 400 times the gate area, over the limit of
    # 200, and one of 20 um about 27 times.
    top = layout.create_cell("antenna_probe")
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans()))
    left, bottom, right, upper = PIN_A
    strap = db.DBox(-strap_length, bottom, right, upper)
    top.shapes(layout.layer(*METAL1)).insert(strap)

    # optionally drive the input from an inverter that joins it on Metal2 alone
    # The receiver's gate then floats while Metal1 is etched, and a deck that
    # judges each layer by what joins the gate up to that layer fails it there.
    if driven:
        driver = layout.cell(DRIVER)
        if driver is None:
            sys.exit(f"antenna_probe: {kit} has no {DRIVER}")
        top.insert(db.DCellInstArray(driver.cell_index(), db.DTrans(DRIVER_X, 0)))
        top.shapes(layout.layer(*VIA1)).insert(db.DBox(*VIA_A))
        top.shapes(layout.layer(*VIA1)).insert(db.DBox(*VIA_Y))
        metal2 = layout.layer(*METAL2)
        top.shapes(metal2).insert(db.DBox(VIA_A[0] - 0.005, VIA_Y[1] - 0.005, VIA_Y[2] + 0.05, VIA_Y[3] + 0.005))
        top.shapes(metal2).insert(db.DBox(VIA_A[0] - 0.005, VIA_A[1] - 0.005, VIA_A[2] + 0.005, VIA_Y[3] + 0.005))

    # write the probe and the cell below it alone
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    layout.write(output, options)
    how = f", driven by {DRIVER} on Metal2 alone" if driven else ""
    print(f"antenna_probe: {CELL} with a {strap_length:.0f} um Metal1 strap on pin A, {strap.area():.1f} um2{how}, written to {output}")


main()
