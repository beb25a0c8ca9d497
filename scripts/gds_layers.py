#!/usr/bin/env python3
# ==============================================================================
# gds_layers.py    Layer by layer comparison of two GDS files
# ==============================================================================

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db


def kit_table():
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                        "tech", "sg13g2.lyp")


def kit_names(path):
    names = {}
    for entry in tree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    return names


def load(path, top_name):
    if not os.path.isfile(path):
        sys.exit(f"FAIL  no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    tops = [layout.cell(top_name)] if top_name else layout.top_cells()
    if len(tops) != 1 or tops[0] is None:
        sys.exit(f"FAIL  no single top cell {top_name or ''} in {path}")
    return layout, tops[0]


# Flat counts come from the number of placements of each cell under the top,
# so no shape is visited.
def flat_counts(layout, top):
    copies = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not copies[index]:
            continue
        for instance in layout.cell(index).each_inst():
            copies[instance.cell_index] += copies[index] * instance.cell_inst.size()
    counts = {}
    texted = set()
    for layer in layout.layer_indexes():
        total = 0
        for index, number in copies.items():
            shapes = layout.cell(index).shapes(layer)
            total += number * shapes.size()
            if layer not in texted and any(True for _ in shapes.each(db.Shapes.STexts)):
                texted.add(layer)
        counts[layer] = total
    return counts, texted


def flat_texts(top, layer):
    found = collections.Counter()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


class Difference(db.TileOutputReceiver):

    def __init__(self):
        self.area = 0
        self.tiles = 0
        self.box = db.Box()

    def put(self, column, row, tile, region, dbu, clip):
        if region.is_empty():
            return
        self.area += region.area()
        self.tiles += 1
        self.box += region.bbox()


# Both layouts are cut into tiles and each layer's regions are XORed tile by
# tile. Shapes that overlap a tile enter it whole, and the XOR is clipped to
# the tile, so every area is counted once.
def xor_layers(pairs, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = pairs[0][1].layout().dbu
    found = []
    for number, (key, top_a, layer_a, top_b, layer_b) in enumerate(pairs):
        difference = Difference()
        found.append(difference)
        processor.input(f"a{number}", top_a.begin_shapes_rec(layer_a))
        processor.input(f"b{number}", top_b.begin_shapes_rec(layer_b))
        processor.output(f"x{number}", difference)
        processor.queue(f"_output(x{number}, (a{number} ^ b{number}) & _tile.bbox)")
    processor.execute("layer XOR")
    return found


def allowed_numbers(requested, names):
    numbers = {}
    for item in requested:
        base = item.split(".")[0]
        matches = sorted({layer for (layer, datatype), name in names.items() if name.split(".")[0] == base})
        if not matches:
            sys.exit(f"FAIL  {item} is not a layer of the kit's table")
        for layer in matches:
            numbers[layer] = base
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--top", help="top cell, if a GDS has several")
    parser.add_argument("--allowed", help="layer names that may change, comma separated (Metal1,Via1)")
    parser.add_argument("--layers", default=kit_table(), help="the kit's layer table")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    parser.add_argument("--report", help="file for the table")
    options = parser.parse_args()

    started = time.time()
    names = kit_names(options.layers)
    allowed = allowed_numbers([item for item in (options.allowed or "").replace(" ", ",").split(",") if item],
                              names)

    layout_a, top_a = load(options.gds_a, options.top)
    layout_b, top_b = load(options.gds_b, options.top)
    if layout_a.dbu != layout_b.dbu:
        sys.exit(f"FAIL  database units differ, {layout_a.dbu} and {layout_b.dbu}")
    dbu = layout_a.dbu

    # Layers of either file
    keys = sorted({(info.layer, info.datatype) for layout in (layout_a, layout_b)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    pairs = []
    for layer, datatype in keys:
        info = db.LayerInfo(layer, datatype)
        present = tuple(layout.find_layer(info) is not None for layout in (layout_a, layout_b))
        pairs.append(((layer, datatype), top_a, layout_a.layer(info), top_b, layout_b.layer(info), present))

    counts_a, texted_a = flat_counts(layout_a, top_a)
    counts_b, texted_b = flat_counts(layout_b, top_b)

    differences = xor_layers([pair[:5] for pair in pairs], options.threads, options.tile)

    # Texts are not part of a region, so they are compared as sets of string
    # and position.
    rows = []
    for (key, _, layer_a, _, layer_b, present), difference in zip(pairs, differences):
        text_changes = 0
        if layer_a in texted_a or layer_b in texted_b:
            texts_a, texts_b = flat_texts(top_a, layer_a), flat_texts(top_b, layer_b)
            text_changes = sum((texts_a - texts_b).values()) + sum((texts_b - texts_a).values())
        status = "changed" if difference.area or text_changes or present != (True, True) else "equal"
        rows.append((key, names.get(key, "-"), counts_a[layer_a] if present[0] else None,
                     counts_b[layer_b] if present[1] else None, text_changes, status, difference))

    # Table
    lines = [f"Layers of {options.gds_b} (B) against {options.gds_a} (A), top cells {top_a.name} and {top_b.name}",
             f"Flattened geometry XORed in {options.tile:.0f} um tiles. Texts gives the texts found in one file only,",
             "by string and position.",
             ""]
    lines.append(f"{'Layer':<8} {'Name':<22} {'Shapes A':>10} {'Shapes B':>10} {'Texts':>7}  {'Status':<8} "
                 f"{'XOR (um2)':>14}  Extent of the XOR (um)")
    for key, name, count_a, count_b, text_changes, status, difference in rows:
        extent = ""
        if difference.area:
            box = difference.box
            extent = (f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}"
                      f" in {difference.tiles} tiles")
        shown_a = "absent" if count_a is None else str(count_a)
        shown_b = "absent" if count_b is None else str(count_b)
        lines.append(f"{key[0]}/{key[1]:<{7 - len(str(key[0]))}} {name:<22} {shown_a:>10} {shown_b:>10} "
                     f"{text_changes:>7}  {status:<8} {difference.area * dbu * dbu:>14.4f}  {extent}")
    lines.append("")

    # Summary
    changed = [row for row in rows if row[5] == "changed"]
    label = lambda row: f"{row[1]} ({row[0][0]}/{row[0][1]})"
    lines.append(f"Changed layers: {len(changed)} of {len(rows)}"
                 + (f", {', '.join(label(row) for row in changed)}" if changed else ""))
    lines.append(f"Equal layers: {len(rows) - len(changed)} of {len(rows)}")

    failed = False
    if allowed:
        lines.append("")
        for layer in sorted(allowed):
            kinds = sorted((name.split(".", 1)[1] for (number, datatype), name in names.items()
                           if number == layer and "." in name), key=str.lower)
            lines.append(f"Allowed to change: {allowed[layer]} (layer {layer}, every datatype: {', '.join(kinds)})")
        outside = [row for row in changed if row[0][0] not in allowed]
        for row in outside:
            lines.append(f"FAIL  {label(row)} changed, XOR {row[6].area * dbu * dbu:.4f} um2, "
                         f"{row[4]} texts, not an allowed layer")
        if outside:
            lines.append(f"FAIL  {len(outside)} changed layers outside the allowed ones")
            failed = True
        else:
            lines.append(f"PASS  every changed layer is allowed ({len(changed)} changed, "
                         f"{len(rows) - len(changed)} equal)")
    lines.append(f"Compared in {time.time() - started:.0f} s with {options.threads} threads")

    text = "\n".join(lines)
    print(text)
    if options.report:
        with open(options.report, "w") as report:
            report.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
