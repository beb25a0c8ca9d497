#!/usr/bin/env python3
# ==============================================================================
# handoff_read_gds.py    Reads the chip GDS back with KLayout
# ==============================================================================

import sys

import klayout.db as db

PASSIV = (9, 0)


def result(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL':4s}  {item:20s} {detail}")
    return ok


def main():
    gds_file, top_name = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        result(False, "gds", f"{gds_file} is not readable: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        result(False, "gds", f"top cells {tops}, not {top_name} alone")
        return 1
    top = layout.top_cell()
    outline = top.dbbox()

    # Openings in the passivation over the bond pads
    openings = db.Region(top.begin_shapes_rec(layout.layer(*PASSIV)))
    openings.merge()
    ok = result(not outline.empty() and openings.count() > 0, "gds",
                f"top cell {top_name}, {outline.width():g} x {outline.height():g} um, "
                f"{len(list(layout.layer_indexes()))} layers, {openings.count()} passivation openings")
    print(f"OUTLINE {outline.width():g} {outline.height():g}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
