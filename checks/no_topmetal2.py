#!/usr/bin/env python3
import sys

import klayout.db as kdb

# TopMetal2 is GDS layer 134 in the kit's layer map (libs.tech/klayout/tech/sg13g2.map).
# Every datatype counts: drawing 0, pin 2, fill 22, text 25 and the rest.
TOPMETAL2 = 134
SHOWN = 10


def main(arguments):
    if len(arguments) != 1:
        print("FAIL no_topmetal2: usage: no_topmetal2.py BLOCK.gds")
        return 2
    path = arguments[0]

    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"FAIL no_topmetal2: cannot read {path}: {error}")
        return 2

    # Empty cells that nothing references are top cells too, and are left out.
    tops = [cell for cell in layout.top_cells() if not cell.bbox().empty()]
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        print(f"FAIL no_topmetal2: {path} must have exactly one top cell with shapes, it has {len(tops)} ({names})")
        return 2
    top = tops[0]

    # FLAT SCAN OF EVERY LAYER
    seen = []
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if top.bbox(index).empty():
            continue
        seen.append(info)
        if info.layer != TOPMETAL2:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            found.append((info.datatype, box.to_dtype(layout.dbu)))
            shapes.next()

    if found:
        for datatype, box in found[:SHOWN]:
            print(f"FAIL no_topmetal2: TopMetal2 shape on {TOPMETAL2}/{datatype} at "
                  f"({box.left:.3f}, {box.bottom:.3f})-({box.right:.3f}, {box.top:.3f}) um")
        if len(found) > SHOWN:
            print(f"FAIL no_topmetal2: {len(found) - SHOWN} more TopMetal2 shapes")
        print(f"FAIL no_topmetal2: {len(found)} TopMetal2 shapes in {top.name}")
        return 1

    box = top.dbbox()
    print(f"PASS no_topmetal2: top cell {top.name}, "
          f"box ({box.left:.3f}, {box.bottom:.3f})-({box.right:.3f}, {box.top:.3f}) um, "
          f"{len(seen)} layers with shapes, none on layer {TOPMETAL2}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
