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

5. Open items
=============

Activ and GatPoly still fail their global minimum (35 % and 15 %). The FEOL
fill finds far less room than the 0.76 mm2 that lies outside the cell
outlines, and the cause is not yet found. The kit's tables metal1 to metal5,
topmetal1 and topmetal2 (main deck, no density) found no marker on the
filled GDS in 369 s; the FEOL tables were not run on it.
