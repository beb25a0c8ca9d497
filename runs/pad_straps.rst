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

4. Open
=======

The straps have not been through the kit's DRC deck, which needs the GDS
of a routed chip. Spacing to other nets was kept at 2 um on both top
metals by the script itself.
