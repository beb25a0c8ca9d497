# ==============================================================================
# density_fill.py    Activ, GatPoly and Metal1-5 fill of the chip GDS
# ==============================================================================

import argparse
import os
import tempfile
import time
from multiprocessing import Pool

import klayout.db as db

# ------------------------------------------------------------------------------
# Layers and rules
# ------------------------------------------------------------------------------

ACTIV, ACTIV_FILL     = (1, 0), (1, 22)
GATPOLY, GATPOLY_FILL = (5, 0), (5, 22)
CONT                  = (6, 0)
NSD, NSD_BLOCK        = (7, 0), (7, 21)
PSD                   = (14, 0)
TRANS                 = (26, 0)
SALBLOCK              = (28, 0)
NWELL                 = (31, 0)
NBULAY                = (32, 0)
EDGESEAL              = (39, 0)
THICK_GATE_OX         = (44, 0)
PWELL, PWELL_BLOCK    = (46, 0), (46, 21)
NO_METAL_FILL         = (160, 0)

DEVICE_LAYERS = (ACTIV, GATPOLY, CONT, NSD, NSD_BLOCK, PSD, TRANS, SALBLOCK,
                 NWELL, NBULAY, THICK_GATE_OX, PWELL, PWELL_BLOCK)

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

SEAL_MARGIN  = 2.0
METAL_SPACE  = 0.42
TILE_MARGIN  = 0.21
TRANS_SPACE  = 1.0

# FEOL fill keeps Seal.b (4.9 um from the seal ring's Activ), although the deck
# checks that rule on drawn Activ only.
SEAL_ACTIV_SPACE = 4.9

# Each FEOL tile leaves 0.4 um round its GatPoly square and 0.58 um round its
# Activ square. GatPoly then encloses Activ by 0.18 um (GFil.j), neighbours
# stay 0.8 um (GFil.c) and 1.16 um (AFil.b) apart, and cell bounding boxes
# grown by 0.7 um keep GatPoly fill 1.1 um from every device layer of a cell.
CELL_MARGIN       = 0.7
ACTIV_BORDER      = 0.58
PWELL_BLOCK_SPACE = 1.5

FEOL_PASSES = [
    ("square", (5.8, 5.8), (0.4, 0.4, 5.4, 5.4), (0.58, 0.58, 5.22, 5.22)),
    ("bar_v",  (2.8, 5.8), (0.4, 0.4, 2.4, 5.4), (0.58, 0.58, 2.22, 5.22)),
    ("bar_h",  (5.8, 2.8), (0.4, 0.4, 5.4, 2.4), (0.58, 0.58, 5.22, 2.22)),
    ("dot",    (2.8, 2.8), (0.4, 0.4, 2.4, 2.4), (0.58, 0.58, 2.22, 2.22)),
]

# Metal fill passes, largest first: tile (w, h) and shape inside it. Every
# shape keeps at least 0.21 um to its tile edge, so neighbours from any pass
# stay 0.42 um apart.
METAL_PASSES = [
    ("square", (4.0, 4.0), (0.5, 0.5, 3.5, 3.5)),
    ("bar_v",  (1.6, 3.6), (0.3, 0.3, 1.3, 3.3)),
    ("bar_h",  (3.6, 1.6), (0.3, 0.3, 3.3, 1.3)),
    ("dot",    (1.6, 1.6), (0.3, 0.3, 1.3, 1.3)),
]

# Metal1 and Metal2 carry the pin stubs and leave the least room, so their
# fill is packed at the minimum space.
DENSE_PASSES = [
    ("square", (4.0, 4.0),   (0.21, 0.21, 3.79, 3.79)),
    ("bar_v",  (1.42, 3.42), (0.21, 0.21, 1.21, 3.21)),
    ("bar_h",  (3.42, 1.42), (0.21, 0.21, 3.21, 1.21)),
    ("dot",    (1.42, 1.42), (0.21, 0.21, 1.21, 1.21)),
]
DENSE_METALS = ("Metal1", "Metal2")


def region_of(layout, cell, layer, own=False):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if own:
        return db.Region(cell.shapes(index))
    return db.Region(cell.begin_shapes_rec(index))


def um(layout, value):
    return int(round(value / layout.dbu))


# ------------------------------------------------------------------------------
# Fill area
# ------------------------------------------------------------------------------

def die_inside(layout, top, margin=SEAL_MARGIN):
    seal = region_of(layout, top, EDGESEAL).merged()
    return seal.holes().sized(-um(layout, margin))


def cell_outlines(layout, top, names=None):
    outlines = db.Region()
    for inst in top.each_inst():
        name = inst.cell.name
        if name == "sealring" or name.startswith("VIA"):
            continue
        if names is None or any(name.startswith(prefix) for prefix in names):
            outlines.insert(inst.bbox())
    return outlines.merged()


# Only cells that hold a device layer block FEOL fill. They are found by their
# per-layer bounding boxes, because flattening every cell's FEOL layers took
# over 30 GB. The kit's TopMetal fill arrays hold none, and their outlines
# cover half of the free area.
def device_outlines(layout, top):
    indexes = [index for index in (layout.find_layer(*layer) for layer in DEVICE_LAYERS) if index is not None]
    has_devices = {}
    outlines = db.Region()
    for inst in top.each_inst():
        cell = inst.cell
        if cell.name == "sealring":
            continue
        if cell.cell_index() not in has_devices:
            has_devices[cell.cell_index()] = any(not cell.bbox(index).empty() for index in indexes)
        if has_devices[cell.cell_index()]:
            outlines.insert(inst.bbox())
    return outlines.merged()


# Fill stays out from under the bond pads, where the bonding force lands,
# although they hold no device layer.
def feol_keepout(layout, top):
    def grown(layer, space, own=True):
        return region_of(layout, top, layer, own).sized(um(layout, space))

    keepout = device_outlines(layout, top).sized(um(layout, CELL_MARGIN))
    keepout += cell_outlines(layout, top, ("bondpad",)).sized(um(layout, CELL_MARGIN))
    keepout += grown(PWELL_BLOCK, PWELL_BLOCK_SPACE - ACTIV_BORDER, own=False)

    keepout += grown(ACTIV, 1.1) + grown(GATPOLY, 1.1) + grown(CONT, 1.1)
    keepout += grown(PSD, 1.1) + grown(NSD_BLOCK, 1.1) + grown(SALBLOCK, 1.1)
    keepout += grown(TRANS, 1.1) + grown(NWELL, 1.1) + grown(NBULAY, 1.1)
    return keepout.merged()


def metal_keepout(layout, top, number, space=METAL_SPACE):
    keepout = region_of(layout, top, (number, 0)).sized(um(layout, space))
    keepout += region_of(layout, top, (number, 22)).sized(um(layout, METAL_SPACE))
    keepout += region_of(layout, top, (number, 23)) + region_of(layout, top, (number, 24))
    keepout += region_of(layout, top, TRANS).sized(um(layout, TRANS_SPACE))
    keepout += region_of(layout, top, NO_METAL_FILL)
    keepout += cell_outlines(layout, top, ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad"))
    return keepout.merged()


# ------------------------------------------------------------------------------
# Fill of one layer group
# ------------------------------------------------------------------------------

def fill_cell(layout, name, tile, shapes):
    cell = layout.create_cell(name)
    for layer, (x1, y1, x2, y2) in shapes:
        cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))
    return cell, db.DBox(0, 0, tile[0], tile[1]).to_itype(layout.dbu)


def fill_job(job):
    source, group, scratch, dense_metals, tight = job
    start = time.time()
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    fill_layout = db.Layout()
    fill_layout.dbu = layout.dbu
    fill_top = fill_layout.create_cell(f"density_fill_{group.lower()}")

    if group == "FEOL":
        area = die_inside(layout, top, SEAL_ACTIV_SPACE - ACTIV_BORDER) - feol_keepout(layout, top)
        passes = [(f"fill_feol_{name}", tile, [(GATPOLY_FILL, gatpoly), (ACTIV_FILL, activ)])
                  for name, tile, gatpoly, activ in FEOL_PASSES]
    else:
        number = METALS[group]
        # Every fill shape keeps at least 0.21 um to its tile's edge, so with
        # --tight the drawn metal is kept out by only the rest of the space.
        space = METAL_SPACE - TILE_MARGIN if tight else METAL_SPACE
        area = die_inside(layout, top) - metal_keepout(layout, top, number, space)
        passes = [(f"fill_{group.lower()}_{name}", tile, [((number, 22), box)])
                  for name, tile, box in (DENSE_PASSES if group in dense_metals else METAL_PASSES)]

    for name, tile, shapes in passes:
        cell, tile_box = fill_cell(fill_layout, name, tile, shapes)
        left = db.Region()
        fill_top.fill_region(area, cell.cell_index(), tile_box, None, left, db.Vector(), None)
        area = left

    fill_layout.write(scratch)
    return group, fill_top.child_instances(), time.time() - start


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--groups", default="FEOL," + ",".join(METALS))
    parser.add_argument("--dense", default=",".join(DENSE_METALS),
                        help="metals filled at the minimum space")
    parser.add_argument("--tight", action="store_true",
                        help="fill up to the minimum space from drawn metal")
    args = parser.parse_args()

    groups = args.groups.split(",")
    dense_metals = tuple(args.dense.split(","))
    for metal in dense_metals:
        if metal not in METALS:
            raise SystemExit(f"--dense: {metal} is not one of {', '.join(METALS)}")
    with tempfile.TemporaryDirectory() as scratch_dir:
        jobs = [(args.input, group, os.path.join(scratch_dir, f"{group}.gds"), dense_metals, args.tight)
                for group in groups]
        with Pool(min(args.threads, len(jobs))) as pool:
            for group, count, seconds in pool.imap_unordered(fill_job, jobs):
                print(f"{group:8s} {count:9d} fill tiles  {seconds:6.1f} s", flush=True)

        layout = db.Layout()
        layout.read(args.input)
        top = layout.top_cell()
        for _, group, scratch, _, _ in jobs:
            layout.read(scratch)
            fill_top = layout.cell(f"density_fill_{group.lower()}")
            top.insert(db.CellInstArray(fill_top.cell_index(), db.Trans()))
        layout.write(args.output)


if __name__ == "__main__":
    main()
