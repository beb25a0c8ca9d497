..
   ==========================================================================
   pad_straps.rst    Core supply pads joined to the ring
   ==========================================================================

==============================
Run record: supply pad straps
==============================

1. Cause
========

The power grid was first built with the grid generator's own pad joining
(``add_pdn_ring -connect_to_pads``). The floorplan check found most core
supply pads floating. The generator had drawn straps only in the west and
east rows, and there only to the VSS buses that run through every pad, so
no VDD pad and no pad of the north and south rows reached the ring.

::

   FAIL  supply pads joined     3 of 14 core supply pads reach the ring pad_vdd_e0 pad_vdd_n0 pad_vdd_n1 pad_vdd_s0

2. Fix
======

The pad joining was taken out of the ring, and ``flow/pad_links.tcl`` now
draws three 3 um straps from each core supply pad to its ring. VDD lands on
the pad's TopMetal2 pin 23.5 to 38.5 um inside the pad. VSS lands on the
TopMetal1 bus 2 to 20 um inside the pad, on TopMetal1 in the north and
south rows and on TopMetal2 in the west and east rows, so that it crosses
the VDD ring on the other layer. The vias are the grid generator's own
TopVia2 arrays. Three straps carry 135 mA at the 15 mA/um of TopMetal1.

3. Results
==========

Both runs placed the same netlist. Run ``padconnect`` is commit 1323b95
with the generator's joining and without ``pad_links.tcl``. The following
table compares them.

============ ========= =============== ===================
Run          Commit    Pads joined     Floorplan check
============ ========= =============== ===================
padconnect   1323b95+  3 of 14         1 item failed
b_head       e66f051   14 of 14        all items passed
============ ========= =============== ===================

::

   PASS  supply pads joined     14 of 14 core supply pads reach the ring
   PASS  TopMetal2 spacing      0 pairs closer than 5 um beside a wide shape

4. TopMetal spacing at the east VSS pad
=======================================

The TopMetal2 table of the kit's DRC deck found three TM2.b edge pairs
1.0 um apart (rule 2.0 um) at x 2302 to 2310 um, y 1258.5 to 1259.5 um. The
middle strap of ``pad_vss_e0`` (y 1255.5 to 1258.5 um) ran from the
VSS ring to the pad 1 um below a VSS core stripe of TopMetal2 (y 1259.5 to
1262.5 um), which ends on the same ring. The free-position test of the
strap script looked only at the other net's shapes, but the spacing rules
hold within a net as well.

The test now takes the shapes of both nets on the strap's layer. A shape of
the strap's own net may overlap the strap, since the two merge. Otherwise
it must keep 2 um. The strap moved from 15 um below the pad centre to 5 um
above it (y 1275.5 to 1278.5 um). No other shape changed in the DEF.

Both runs were floorplans of variant ``pads`` merged with the kit's cell,
IO, bond pad and SRAM layouts by the flow's DEF-to-GDS step. Only the deck's
``topmetal1`` and ``topmetal2`` tables ran, on four threads. The following
table compares the two runs.

============================= ================= =================
Item                          Before            After
============================= ================= =================
TM2.b edge pairs (deck)       3                 0
TopMetal1 rules (deck)        0                 0
Straps, by side (N S W E)     12 12 12 6        12 12 12 6
Straps with a space marker    1 (east)          0
TM2.bR check                  pass              pass
Supply pads joined            14 of 14          14 of 14
============================= ================= =================

::

   Violated rules are : {'TM2.b'}
   edge-pair: (2303.68,1258.5;2310.412,1258.5)|(2308.68,1259.5;2301.948,1259.5)
   edge-pair: (2304.25,1258.5;2308.11,1258.5)|(2308.68,1259.5;2302.518,1259.5)
   edge-pair: (2303.68,1258.5;2309.842,1258.5)|(2308.11,1259.5;2304.25,1259.5)

   KLayout DRC Check Passed: No DRC violations detected in the layout.
   PASS  TM2.bR  no TopMetal2 edge within 5.00 um of a wide line over 50.0 um

5. TopVia2 cuts at the south VSS pad
====================================

The detailed router ended the routed chip of run ``next`` with two Cut
Short markers, both on VSS and on TopVia2, at x 1714.55 to 1715.17 um. They lie on the
south VSS ring (y 331.2 to 336.2 um) under the third strap of
``pad_vss_s1`` (x 1713.5 to 1716.5 um). A VSS core stripe of TopMetal1
(x 1713.22 to 1716.22 um) ends on the ring at the same place, and the grid
generator had joined it to the ring with a 3 x 5 um array of two cuts. The
strap overlapped the stripe, which the free-position test allows for a
shape of the same net, and the strap script placed a second array of the
same via 0.28 um east of the first. Each cut overlapped its twin by
0.62 um, and the kit's deck saw the merged pair as a cut 1.18 um wide. The
router's DRC check on the floorplan database gives the same two markers.

::

   violation type: Cut Short
   	srcs: net:VSS
   	bbox = (1714.5500, 332.2700) - (1715.1700, 333.1700) on Layer TopVia2
   violation type: Cut Short
   	srcs: net:VSS
   	bbox = (1714.5500, 334.2300) - (1715.1700, 335.1300) on Layer TopVia2

   Violated rules are : {'TV2.a'}
   polygon: (1714.27,334.23;1714.27,335.13;1715.45,335.13;1715.45,334.23)
   polygon: (1714.27,332.27;1714.27,333.17;1715.45,333.17;1715.45,332.27)

The vias of a strap are now compared with every supply via between the
same layers before the strap is drawn. A strap whose via would overlap one
takes the next free position, as it does when the spacing test fails. One
more strap had stacked its via on a grid via in the same way. The west
VDD strap of ``pad_vdd_w1`` overlapped a VDD stripe of TopMetal2 by
0.8 um, and its cuts lay 1.3 um from the stripe's (rule 1.06 um), so it
broke no rule. Both straps moved, and each now has a via of its own. The
following table gives their positions.

=========== ====== ==================== ====================
Pad         Side   Before (um)          After (um)
=========== ====== ==================== ====================
pad_vss_s1  S      x 1713.5 to 1716.5   x 1723.5 to 1726.5
pad_vdd_w1  W      y 841.5 to 844.5     y 871.5 to 874.5
=========== ====== ==================== ====================

Both runs were floorplans of variant ``pads``, before at commit 40fe8d7 and
after at f8dd82e. The synthesized netlist had been written again between
them, but the supply nets of the two DEFs differ only in the two straps.
The router's check ran on the floorplan database. The deck's
``topmetal1``, ``topmetal2`` and ``topvia2`` tables ran one at a time on
the merged floorplan GDS. The following table compares the two runs.

================================= ============== ==============
Item                              Before         After
================================= ============== ==============
Cut Short markers (router check)  2              0
Other router markers              0              0
TV2.a polygons (deck)             2              0
Other TopVia2 rules (deck)        0              0
TopMetal1, TopMetal2 rules (deck) 0              0
Straps, by side (N S W E)         12 12 12 6     12 12 12 6
Straps overlapping a core stripe  2              0
TM2.bR check                      pass           pass
Supply pads joined                14 of 14       14 of 14
================================= ============== ==============

::

   KLayout DRC Check Passed: No DRC violations detected in the layout.
   PASS  TM2.bR  no TopMetal2 edge within 5.00 um of a wide line over 50.0 um
   PASS  supply pads joined     14 of 14 core supply pads reach the ring

6. Open
=======

The deck has run only on the floorplan GDS, so the straps are still to be
checked on the routed chip together with the signal wires. The routed
chips of the earlier runs still hold the old straps, so the two Cut Short
markers are gone only from the floorplan until the chip is routed again.
The floorplan check on the floorplan DEF fails its placement and scan
items there, as an unplaced floorplan must. Its grid items pass.
