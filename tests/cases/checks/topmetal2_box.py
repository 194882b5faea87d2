#!/usr/bin/env python3
import sys

import klayout.db as kdb

# A small block with one TopMetal2 box (134/0), drawn in a child cell so that
# only a flat read finds it.
METAL1 = (8, 0)
TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)


def main(arguments):
    if len(arguments) != 1:
        print("usage: topmetal2_box.py OUT.gds")
        return 2
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sfc")
    tap = layout.create_cell("sfc_tap")

    top.shapes(layout.layer(*METAL1)).insert(kdb.DBox(0, 0, 100, 0.44))
    top.shapes(layout.layer(*TOPMETAL1)).insert(kdb.DBox(40, 0, 60, 100))
    tap.shapes(layout.layer(*TOPMETAL2)).insert(kdb.DBox(0, 0, 20, 20))
    top.insert(kdb.DCellInstArray(tap.cell_index(), kdb.DTrans(kdb.DVector(40, 80))))

    layout.write(arguments[0])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
