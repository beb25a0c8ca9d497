..
   ==========================================================================
   size.rst    Euxenite-ESC size and the built value of LINES
   ==========================================================================

=====================================
Euxenite-ESC size and built LINES
=====================================

1. Size
=======

The chip is built with ``LINES`` = 40, so it serves 320 lines (F = 50,
W = 6,400 CLK cycles). This is the largest accepted value whose placed
area fits 62% of the core, as measured by placement (section 5). At
``LINES`` = 40 synthesis gives 53,374 standard cells, of which 20,372 are
flip-flops, and the placed chip takes 2.32 mm2, 60.5% of the core. The
first choice, 36, rested on the estimate of section 2, which was found to
be 3 to 6 points high.

Most of the standard-cell area is flip-flops. Each line adds 432 of them,
in the receivers (its 40-bit context in each of the eight among them), in
the line map and in the validity and drop bits, so each step of 4 in
``LINES`` adds 1,728 flip-flops and about 0.133 mm2 with scan. The twelve
SRAMs are the same at every value.

2. Estimate
===========

Each value was synthesized for the slow corner (1.08 V, 125 C) with the
functional constraints, and the standard cells were counted without pads
and SRAMs. Every flip-flop is counted as its scan twin
(``sg13g2_sdfrbpq_1``, 63.5 um2 against 49.0 um2), which the layout swaps in
after the floorplan. The estimated placed area is

   placed area = (1.15 to 1.20) x standard-cell area with scan + macro area

where the factor covers the clock tree, timing repair and the buffers of
high-fanout nets, which are left to the layout. The macro area is twelve
SRAMs of 49,488.5 um2 (0.594 mm2). The core inside the core ring is about
1,960 um square (3.842 mm2), so 62% of it allows 2.38 mm2.

3. Results
==========

The following table gives the synthesis of every accepted value. Areas are
in mm2, and utilization is the placed area over the core.

====== ========= ========== ================ ========== ============== =============
LINES  Cells     Flip-flops Standard cells   Macros     Placed area    Utilization
                            with scan                                  (%)
====== ========= ========== ================ ========== ============== =============
16     28,960    9,990      0.813            0.594      1.53 to 1.57   39.8 to 40.9
20     32,897    11,718     0.948            0.594      1.68 to 1.73   43.8 to 45.1
24     36,795    13,446     1.079            0.594      1.84 to 1.89   47.8 to 49.2
28     41,080    15,174     1.214            0.594      1.99 to 2.05   51.8 to 53.4
32     44,963    16,902     1.346            0.594      2.14 to 2.21   55.8 to 57.5
36     49,332    18,630     1.482            0.594      2.30 to 2.37   59.8 to 61.8
40     53,333    20,358     1.614            0.594      2.45 to 2.53   63.8 to 65.9
44     57,336    22,086     1.748            0.594      2.60 to 2.69   67.8 to 70.1
48     61,018    23,814     1.880            0.594      2.76 to 2.85   71.7 to 74.2
====== ========= ========== ================ ========== ============== =============

The first synthesis, at ``LINES`` = 48, gives 61,018 cells and places at
2.76 to 2.85 mm2 (72 to 74%), well over the limit. ``LINES`` = 40, the
value first planned, places at 2.45 to 2.53 mm2 (64 to 66%) and misses the
limit even at the low end of the estimate. A first placement of the
``LINES`` = 40 netlist already took 62.7% of the core before the clock tree
and hold repair (run ``a_head`` in ``runs/runs.csv``). ``LINES`` = 36 stays
within 62% at the high end.

4. Planned size
===============

The planned size of the chip is corrected to about 60,000 cells at
``LINES`` = 36. Synthesis gives 49,332 standard cells. The fan-out limit of
8 in the kit's Liberty then needs about 5,500 buffers on data and reset nets
with more loads, and about 2,500 in the clock trees, counted as one buffer
for every seven loads beyond the first. About 3,000 more are allowed for
timing and hold repair. The limits were set for a planned size of about
105,000 cells, so the size bar of sign-off stays well clear. The routed
chip at ``LINES`` = 40 holds 73,084 placed cells without fill, and the
sign-off counts 49,564 logic cells, buffers and ties aside.

5. Measured size
================

The estimate above rejected ``LINES`` = 40, and a first placement (run
``a_head``) seemed to confirm it at 62.7 %. That run placed the receivers
in fenced bands, which were later found to inflate wire length and
buffering about fourfold, so its area does not measure the netlist. The
size is therefore taken from placements on the current floorplan, in which
each receiver region is sized for its own cells at 70 % density (flow
variants ``lines40`` and ``lines44``, built with ``make place LINES=N`` at
commit 3ef9fd3). The following table gives the placed area of cells and
SRAMs from the floorplan check, against the estimate of section 3.

====== ============== ============ ============= ================= =========
LINES  Placed area    Utilization  Estimate      Estimate error    Fits 62 %
       (mm2)          (%)          (%)           (points)
====== ============== ============ ============= ================= =========
36     2.177          57.0         59.8 to 61.8  \+2.8 to \+4.8     yes
40     2.321          60.5         63.8 to 65.9  \+3.3 to \+5.4     yes
44     2.470          64.4         67.8 to 70.1  \+3.4 to \+5.7     no
====== ============== ============ ============= ================= =========

The estimate's factor of 1.15 to 1.20 over the standard-cell area with scan
is too high by about 0.1 for this floorplan: the placed chip adds only
about 8 % to the synthesized cells before the clock tree. The error column
gives the estimate less the measured figure. ``LINES`` = 40 is the largest
accepted value that fits 62 % of the core at placement, which by the rule
of section 1 is the built value: 320 lines served (F = 50, W = 6,400 CLK
cycles).
