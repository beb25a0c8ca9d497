#!/usr/bin/env python3
# ==============================================================================
# check_tm2.py    TopMetal2 wide-line spacing (TM2.bR) on a GDS
# ==============================================================================

import argparse
import json
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def kit_rules():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                        "drc", "rule_decks", "sg13g2_tech_default.json")
    with open(path) as source:
        rules = json.load(source)["drc_rules"]
    return rules["TM2_bR"], rules["TM2_bR_w"], rules["TM2_bR_cr"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--report", help="file for the table of violations")
    parser.add_argument("--limit", type=int, default=20, help="violations printed")
    options = parser.parse_args()

    space, width, run = kit_rules()

    layout = db.Layout()
    layout.read(options.gds)
    tops = [layout.cell(options.top)] if options.top else layout.top_cells()
    if len(tops) != 1 or tops[0] is None:
        sys.exit(f"FAIL  TM2.bR  no single top cell {options.top or ''} in {options.gds}")
    top = tops[0]
    dbu = layout.dbu

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(TOPMETAL2).merged()

    # Wide parts as the kit's deck finds them, by an opening of half the
    # rule's width. Inductor areas are exempt.
    half = round(width / 2 / dbu)
    wide = (metal - region(INDUCTOR)).sized(-half).sized(half)
    pairs = metal.separation_check(wide, round(space / dbu), False, db.Region.Euclidian,
                                   None, round(run / dbu) + 1, None)

    lines = [f"TM2.bR on {options.gds} (top cell {top.name})",
             f"Rule: {space:.2f} um from any TopMetal2 line wider than {width:.2f} um "
             f"where they run side by side for more than {run:.1f} um",
             f"TopMetal2 shapes: {metal.count()} merged, {wide.count()} parts wider than {width:.2f} um",
             ""]
    found = []
    for pair in pairs.each():
        box = pair.bbox()
        found.append((pair.distance() * dbu, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    found.sort()
    if found:
        lines.append(f"{'Space (um)':>10}  {'x0':>9} {'y0':>9} {'x1':>9} {'y1':>9}")
        for distance, x0, y0, x1, y1 in found[:options.limit]:
            lines.append(f"{distance:10.3f}  {x0:9.2f} {y0:9.2f} {x1:9.2f} {y1:9.2f}")
        if len(found) > options.limit:
            lines.append(f"... and {len(found) - options.limit} more")
        lines.append("")
        lines.append(f"FAIL  TM2.bR  {len(found)} violations, closest {found[0][0]:.3f} um, rule {space:.2f} um")
    else:
        lines.append(f"PASS  TM2.bR  no TopMetal2 edge within {space:.2f} um of a wide line over {run:.1f} um")

    text = "\n".join(lines)
    print(text)
    if options.report:
        with open(options.report, "w") as report:
            report.write(text + "\n")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
