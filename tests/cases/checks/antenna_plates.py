#!/usr/bin/env python3
"""A small GDS of the kit's inverter with three gates on large plates.

- inv_plate: a 30 x 30 um Metal1 plate on its input, nothing else. Every
  cumulative ratio from Metal1 up is far over 200.
- inv_diode: the same plate with an sg13g2_antennanp joined on Metal1. It
  is protected and must not be reported.
- inv_late_driver: a 30 x 30 um Metal2 plate on its input, joined to the
  output of inv_driver only through Metal3. The kit's own deck passes this
  gate, since a driver joins its net; taken layer by layer, its Metal2
  fragment holds no diffusion, so the strict rules report it from Metal2 up.

The cells are read from the kit's GDS at run time. Prints the FAIL
fragments to expect from checks/antenna_strict.py.
"""
import os
import sys

import klayout.db as kdb

# GDS layers of the kit's layer map (libs.tech/klayout/tech/sg13g2.map)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# Pin shapes of the kit's LEF, in um within the cell
INV_A = kdb.DBox(0.31, 1.52, 0.625, 1.85)
INV_Y = kdb.DBox(0.855, 0.61, 1.085, 3.175)
CUT = 0.19


def main(arguments):
    if len(arguments) != 1:
        print("usage: antenna_plates.py OUT.gds")
        return 2
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    cells_gds = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
    layout = kdb.Layout()
    layout.read(cells_gds)
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        print(f"antenna_plates: sg13g2_inv_1 or sg13g2_antennanp missing in {cells_gds}")
        return 2
    top = layout.create_cell("sfc")
    metal1 = layout.layer(*METAL1)
    via1 = layout.layer(*VIA1)
    metal2 = layout.layer(*METAL2)
    via2 = layout.layer(*VIA2)
    metal3 = layout.layer(*METAL3)

    def place(cell, x):
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(kdb.DVector(x, 0))))

    def cut(layer, x, y):
        top.shapes(layer).insert(kdb.DBox(x - CUT / 2, y - CUT / 2, x + CUT / 2, y + CUT / 2))

    pin_y = (INV_A.bottom + INV_A.top) / 2

    # inv_plate at x = 40: a Metal1 plate to its left, joined by a strip at the pin
    place(inverter, 40)
    top.shapes(metal1).insert(kdb.DBox(5, pin_y - 15, 35, pin_y + 15))
    top.shapes(metal1).insert(kdb.DBox(35, INV_A.bottom, 40 + INV_A.right, INV_A.top))

    # inv_diode at x = 120, the diode at x = 116 joined by the same strip
    place(inverter, 120)
    place(diode, 116)
    top.shapes(metal1).insert(kdb.DBox(80, pin_y - 15, 110, pin_y + 15))
    top.shapes(metal1).insert(kdb.DBox(110, INV_A.bottom, 120 + INV_A.right, INV_A.top))

    # inv_late_driver at x = 200: a Metal2 plate on its pin
    place(inverter, 200)
    pin_x = 200 + (INV_A.left + INV_A.right) / 2
    cut(via1, pin_x, pin_y)
    top.shapes(metal2).insert(kdb.DBox(pin_x - 0.3, pin_y - 0.3, pin_x + 0.3, pin_y + 0.3))
    top.shapes(metal2).insert(kdb.DBox(pin_x - 0.3, pin_y - 0.3, pin_x + 0.3, pin_y + 8))
    top.shapes(metal2).insert(kdb.DBox(pin_x - 15, pin_y + 8, pin_x + 15, pin_y + 38))
    # Up to Metal3 at the plate's right edge, across to inv_driver at x = 260
    # and down to its output
    plate_x = pin_x + 14
    plate_y = pin_y + 20
    cut(via2, plate_x, plate_y)
    driver_x = 260 + (INV_Y.left + INV_Y.right) / 2
    driver_y = (INV_Y.bottom + INV_Y.top) / 2
    top.shapes(metal3).insert(kdb.DBox(plate_x - 0.3, plate_y - 0.3, driver_x + 0.3, plate_y + 0.3))
    top.shapes(metal3).insert(kdb.DBox(driver_x - 0.3, driver_y - 0.3, driver_x + 0.3, plate_y + 0.3))
    cut(via2, driver_x, driver_y)
    top.shapes(metal2).insert(kdb.DBox(driver_x - 0.3, driver_y - 0.3, driver_x + 0.3, driver_y + 0.3))
    cut(via1, driver_x, driver_y)
    place(inverter, 260)

    # Only the new top and the two cells it uses are written
    options = kdb.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(arguments[0], options)

    # The n and p gates of inv_plate from Metal1 up and of inv_late_driver
    # from Metal2 up, and none of inv_diode
    print("gate at (40.7, 1.0) um from Metal1")
    print("gate at (40.7, 2.6) um from Metal1")
    print("gate at (200.7, 1.0) um from Metal2")
    print("gate at (200.7, 2.6) um from Metal2")
    print("4 gates over 200 and 0 other items")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
