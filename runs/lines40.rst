..
   ==========================================================================
   lines40.rst    Closure of the chip at LINES = 40
   ==========================================================================

=====================================
Run record: closure at LINES = 40
=====================================

1. Size
=======

Placements on the floorplan of commit 3ef9fd3 took 60.5 % of the core at
``LINES`` = 40 (variant ``lines40``) and 64.4 % at 44 (``lines44``), so
the chip moves to 40 lines (Euxenite-ESC size and built LINES, section 5).
The receiver regions follow their cells: 3,660 cells and about
123,000 um2 each, 359 um deep in the north and 461 um wide in the west,
where 36 lines had 324 and 414 um. The CLK4 spokes end at the middle of
each receiver's loads, so they moved with the regions, about 35 um in the
north and 20 um in the west, and kept three stages. The trunk did not
change.

2. Clock insertion
==================

The first tree at 40 lines, built with the settings of 36, missed the
3.5 ns insertion target by about 0.65 ns at the tree stage, where 36 lines
had been 0.19 ns over and closed after routing at 3.451 ns. Every domain
moved together, because the balance aims every spoke at the latest one and
CLK and CLK2 at the CLK4 median. The path to the median CLK4 register of
link 4 showed the cause:

::

   clk4_spoke_4_buf_3/X (sg13g2_buf_16)        0.111  29.078
   clkbuf_0_clk4_spoke_4_3/X (sg13g2_buf_4)    0.353  29.431   slew 0.377
   clkbuf_2_1__f_clk4_spoke_4_3/X              0.241  29.672
   clkbuf_leaf_7_clk4_spoke_4_3/X              0.145  29.816
   u_link_rx4/g_line[23].u_gate/u_cell/GCLK    0.199  30.015

At 36 lines the same spoke reached its clock gates through one split
buffer and a leaf. In the larger regions the tree builder started each
local tree with a 4x buffer at 0.38 ns slew, used 1x buffers at 0.25 to
0.33 ns on the lower levels, and added repeater levels. Each change below
was built from the placed database of ``lines40`` and judged at the tree
stage (estimated wires), slow corner, function mode.

========= =================================================== =========== ===========
Variant   Change                                              CLK max     CLK4 max
========= =================================================== =========== ===========
lines40   settings of 36 lines                                4.165       4.173
l40a      16x tree roots, no 1x buffers                       4.017       3.989
l40b      as a, spokes ending in four taps each               4.101       4.082
l40c      as a, trunk and spoke repeaters 900 um apart        3.928       3.960
l40e      as c, single-load tree roots taken out, side buffer 3.914       3.890
l40f      as e, tree repeaters up to 600 um apart             3.828       3.754
l40h      as f, trunk and spoke repeaters 600 um apart        3.808       3.794
========= =================================================== =========== ===========

The taps (``l40b``) spread CLK4 to 1.15 ns of skew and were dropped. The
900 um repeater distance of ``l40c`` gave no gain of its own: the pad's
output then drove 900 um of wire at 0.45 ns slew, so ``l40h`` went back
to 600 um. A tree repeater distance of 400 um (3.882 ns) and 1,000 um
(3.954 ns) did worse than 600 um.

Variant ``l40h`` was routed to check the estimate. It reached 3.534 ns
(CLK) and 3.556 ns (CLK4), still over, and the routed arrivals showed why:
the north spokes came in 0.15 ns earlier than the west ones, which the
balance had delayed to them. The estimate priced the long spoke wires,
which the router takes on Metal4 and Metal5, up to 0.09 ns a stage higher
than the extraction. A first attempt that set the clock wire figures to
Metal4 (``l40k``) changed nothing, since the layout tool prices clock
trunks by their layers already. With estimates taken from the extraction
rules in the clock stage (``l40l``), CLK4 came to 3.428 ns after routing,
and CLK to 3.514 ns, because the routed CLK tree spreads 0.09 ns further
above its median than the estimate shows. CLK is now aimed 0.1 ns below
the CLK4 median, well inside the 0.6 ns crossing limit.

The following table gives the routed chip at the slow corner, from the
project's clock report.

================= =========== =========== =========== =========== ===========
Run               CLK max     CLK2 max    CLK4 max    CLK skew    CLK4 skew
================= =========== =========== =========== =========== ===========
36 lines, dad42c2 3.451       3.348       3.421       0.389       0.308
l40h              3.534       3.490       3.556       0.361       0.317
l40l              3.514       3.379       3.428       0.368       0.269
40 lines, 29dd4ef 3.326       3.371       3.423       0.373       0.275
================= =========== =========== =========== =========== ===========

At commit 29dd4ef every item of the clock report passes at both corners
in both modes. The crossing pairs lie within -0.172 and 0.217 ns.

3. Other classes
================

The routed chip at 29dd4ef needed no repair after routing: the repair
stage found no violation and copied the database unchanged (worst setup
+0.760 ns slow, hold +0.093 ns fast in the function mode, no slew,
capacitance or fanout violation, no router marker). Setup, hold and the
remaining sign-off figures at 40 lines are in the sign-off run record.
