..
   ==========================================================================
   density_fill.rst    Density fill of the chip GDS
   ==========================================================================

==========================
Run record: density fill
==========================

1. Cause
========

The chip GDS of commit e95c3d9 failed the kit's density rules. The flow's
6_1_fill step added nothing (6_1_fill.odb equals 5_route.odb), so only the
drawn layers counted. The sign-off's density deck reported AFil.g, GFil.g,
M1.j to M5.j, TM2.c and the window rules M1Fil.h to M5Fil.h.

2. Fix
======

The chip GDS is now built in three steps: the kit's seal ring into
sealed.gds, the kit's filler for TopMetal1 and TopMetal2 only, and our own
tiled fill (density_fill.py) for Activ, GatPoly and Metal1 to Metal5. The
kit's Metal fill was tried first and left Metal2 at 33.4 % and 10 to 12
windows per layer under 25 %, because its fixed grid misses most of the
room between the pin stubs. Our fill places each pass at its own origin in
every free polygon, keeps 0.42 um from drawn metal and stays out of SRAMs
and pad cells. The whole fill takes about 2 minutes at 4 threads.

3. Results
==========

The following table gives the global densities and the lowest 800 um
window, before fill from the sign-off's density deck and after fill from a
window count on the filled GDS (base at e95c3d9, copy in fill_h9). The kit's
run_drc.py density check on the filled GDS has not been run yet.

=========== ============== ============= ================
Layer       Before (%)     After (%)     Lowest window (%)
=========== ============== ============= ================
Activ       32.17          33.78         28.67
GatPoly     10.73          12.35         7.95
Metal1      29.94          39.20         28.45
Metal2      17.14          37.22         29.78
Metal3      33.30          47.81         27.92
Metal4      32.49          50.27         30.04
Metal5      29.52          49.16         28.91
TopMetal1   30.64          47.31         33.70
TopMetal2   24.78          39.87         27.23
=========== ============== ============= ================

4. Deck on the built GDS
========================

``make final`` rebuilt ``esc_chip.gds`` of run ``base`` (e95c3d9) with the
fill in 1 min 51 s at 4 threads. The kit's deck with ``--density_only``
took 824 s on it and failed two rules only:

::

   Violated rules are : {'AFil.g', 'GFil.g'}

The global and windowed metal rules (M1.j to M5.j, M1Fil.h to M5Fil.h)
and TM2.c, all failing before, pass.

5. Activ and GatPoly fill
=========================

5.1 Cause
---------

The FEOL keep-out took the bounding box of every instance in the top cell,
grown by 1.5 um. Among those instances are the 314 TopMetal fill arrays that
the kit's filler adds ahead of our fill. They hold TopMetal1 and TopMetal2
only, yet their boxes cover 3.0 mm2 of the die and half of the free area.
The free area was measured on the input of the fill step (the chip GDS with
TopMetal fill) as the area inside the seal ring less every cell outline
except those of the TopMetal fill arrays. The table below splits it by region
and gives the Activ fill placed there before and after the fix (mm2).

========================== ======= =============== ========= ========= ===========
Region                     Free    Under TopMetal  Activ     Activ     GatPoly
                                   fill outlines   before    after     after
========================== ======= =============== ========= ========= ===========
Core (gaps, SRAM halos)    0.1505  0.0940          0.0160    0.0602    0.0718
Core to pad ring           0.1567  0.0418          0.0395    0.0787    0.0922
Pad ring (between pads)    0.0050  0.0007          0         0         0
Bond pad row               0.2198  0.1290          0.0211    0.1191    0.1404
Seal ring margin           0.3398  0.1698          0.0360    0.1675    0.1961
Total                      0.8718  0.4353          0.1126    0.4256    0.5006
========================== ======= =============== ========= ========= ===========

Before the fix the GatPoly fill equalled the Activ fill. The old script with
only the TopMetal fill arrays left out of the keep-out placed 0.402 mm2 of
each layer. Added to the drawn layers, that gives 37.9 % Activ and 16.5 %
GatPoly (computed, not run through the deck), so the arrays were the cause.
The new tile and margin add 0.024 mm2 of Activ and 0.099 mm2 of GatPoly on
top of that, although the seal ring margin grew.

The standard-cell filler rows (sg13g2_fill_1 and sg13g2_fill_2, 1.36 mm2 of
outline) cannot take fill. Each row carries a tap of Activ with contacts on
both rails, and NWell covers the row from 1.75 um above the VSS rail to
beyond the VDD rail. Between two NWell edges the p-region is 3.5 um high, so
the 1.0 um clearance to NWell (AFil.d) leaves a 1.5 um band centred on the
VSS contacts, which need 1.1 um (AFil.c). Inside NWell the 1.0 um enclosure
leaves 2.06 um centred on the VDD contacts. Note that these cells already
hold 29 % Activ and 23 % GatPoly (sg13g2_fill_2).

5.2 Fix
-------

The FEOL part of density_fill.py was changed as follows. Metal fill is
unchanged.

* Only cells that hold a device layer (Activ, GatPoly, Cont, nSD, pSD and
  their blocks, TRANS, SalBlock, NWell, nBuLay, ThickGateOx, PWell) block
  fill. The test uses each cell's per-layer bounding box, so nothing is
  flattened. The bond pads, which hold none, stay blocked, because the
  bonding force lands there.
* The outline margin is 0.7 um and the tile keeps 0.4 um round its GatPoly,
  so GatPoly fill stays 1.1 um from every cell (GFil.d, GFil.e, GFil.f) and
  Activ fill 1.28 um.
* The tile is 5.8 x 5.8 um with a 5.0 um GatPoly square over a 4.64 um Activ
  square (74 % and 64 % of the tile). GatPoly encloses Activ by 0.18 um as
  GFil.j asks, and neighbours stand 0.8 um (GFil.c) and 1.16 um (AFil.b)
  apart. The old pattern put the two squares edge on edge.
* Three smaller passes (2.8 x 5.8, 5.8 x 2.8 and 2.8 x 2.8 um, same borders)
  take what the squares leave.
* Fill keeps 4.9 um from the seal ring's Activ (Seal.b). The deck checks that
  rule on drawn Activ only.

The following table lists the kit's fill rules against the pattern.

========= ================================================= ========= ==========
Rule      Requirement                                       Limit     Pattern
========= ================================================= ========= ==========
AFil.a    Max. Activ:filler width                           5.0       4.64
AFil.a1   Min. Activ:filler width                           1.0       1.64
AFil.b    Min. Activ:filler space                           0.42      1.16
AFil.c    Activ:filler space to Cont, GatPoly               1.1       1.28
AFil.c1   Activ:filler space to Activ                       0.42      1.28
AFil.d    Activ:filler space to NWell, nBuLay               1.0       1.28
AFil.e    Activ:filler space to TRANS                       1.0       1.28
AFil.i    Activ:filler space to PWell:block edges           1.5       1.5
GFil.a    Max. GatPoly:filler width                         5.0       5.0
GFil.b    Min. GatPoly:filler width                         0.7       2.0
GFil.c    Min. GatPoly:filler space                         0.8       0.8
GFil.d    GatPoly:filler space to Activ, GatPoly, Cont, ... 1.1       1.1
GFil.e    GatPoly:filler space to NWell, nBuLay             1.1       1.1
GFil.f    GatPoly:filler space to TRANS                     1.1       1.1
GFil.j    GatPoly:filler extension over Activ:filler        0.18      0.18
========= ================================================= ========= ==========

5.3 Results
-----------

The fill script ran on a copy of the TopMetal-filled GDS of run ``base``
(e95c3d9) at 4 threads. The densities below are from the kit's density deck
on the old chip GDS (section 4) and on the new one.

=========== ============== ============= ==========
Layer       Before (%)     After (%)     Limit (%)
=========== ============== ============= ==========
Activ       33.78          38.27         35 to 55
GatPoly     12.35          17.92         15 min.
Metal1      39.20          39.20         35 to 60
Metal2      37.22          37.22         35 to 60
Metal3      47.81          47.81         35 to 60
Metal4      50.27          50.27         35 to 60
Metal5      49.16          49.16         35 to 60
TopMetal1   47.31          47.31         25 to 70
TopMetal2   39.87          39.87         25 to 70
=========== ============== ============= ==========

A window count on the filled copy (the 25 whole 800 um windows at a 400 um
step) puts Activ between 32.2 % and 43.6 % and GatPoly between 15.6 % and
22.5 %. The deck's window rules AFil.g2 and AFil.g3 pass.

The fill step took 93 s at 4 threads (FEOL 10 s, Metal1 86 s), with at most
1.9 GB in one process.

5.4 Deck runs
-------------

The density deck on the filled copy took 870 s and passed:

::

   run_drc.py --path esc_chip_filled.gds --density_only --mp 4 --density_thr 4

   Activ      Density % = 38.27%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 17.92%  [Min = 15.00%]
   KLayout DRC Check Passed: No DRC violations detected in the layout.

The front-end tables that read Activ, GatPoly or their fill layers ran on
the same copy with 4 processes of one thread each:

::

   run_drc.py --path esc_chip_filled.gds --table activ --table activfiller \
     --table gatpoly --table gatpolyfiller --table offgrid --table angle \
     --disable_extra_rules --mp 4 --density_thr 1

The following table gives each table's result and run time.

=============== ========= ============ =====================================
Table           Time (s)  Markers      Note
=============== ========= ============ =====================================
activ           165       0
activfiller     281       0            AFil.c, AFil.c1, AFil.d, AFil.e, AFil.j
gatpoly         198       0
gatpolyfiller   278       0            GFil.d, GFil.e, GFil.i
offgrid         845       6456         all metal1_pin, none on fill layers
angle           1682      0
=============== ========= ============ =====================================

The offgrid markers lie on Metal1 pin shapes inside the kit's SRAM
subcells (RM_IHPSG13_1P_BLDRV, RSC_IHPSG13_WLDRVX4, RSC_IHPSG13_CBUFX8) and
I/O clamps (sg13g2_Clamp_P15N15D, sg13g2_Clamp_N15N15D), so they are not
new. Every fill placement lies on the 5 nm grid. The whole run took
1891 s.

The kit's extra fill rules (AFil.a, AFil.a1, AFil.b, AFil.i, GFil.a,
GFil.b, GFil.c, GFil.f, GFil.j) stand in the maximal deck, which was not
run on the whole chip. A short deck of those rules alone on the fill layers
found no marker on the new fill in 17 s. On the old fill it found 4 GFil.j
markers and nothing else.

6. Open items
=============

``make final`` has not been rerun with the new script, so the chip GDS of
run ``base`` still holds the old fill. The sign-off has not been run on the
new fill.
