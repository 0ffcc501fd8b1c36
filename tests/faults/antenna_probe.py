#!/usr/bin/env python3
# Antenna probe layout

import os
import sys

import klayout.db as db

METAL1 = (8, 0)
CELL = "sg13g2_inv_1"

# input pin A of the inverter, from the kit's LEF, in um
PIN_A = (0.31, 1.52, 0.625, 1.85)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: antenna_probe.py STRAP_LENGTH_UM OUTPUT_GDS")
    strap_length = float(sys.argv[1])
    output = sys.argv[2]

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

    # write the probe and the cell below it alone
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    layout.write(output, options)
    print(f"antenna_probe: {CELL} with a {strap_length:.0f} um Metal1 strap on pin A, {strap.area():.1f} um2, written to {output}")


main()
