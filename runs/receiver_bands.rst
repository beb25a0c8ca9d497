..
   ==========================================================================
   receiver_bands.rst    Link receivers by their pads
   ==========================================================================

================================
Run record: receiver placement
================================

1. Cause
========

Left free, the placer put seven receivers by their pads, but link 7,
whose pads are in the south of the west row, ended up between the two
SRAM groups (run ``a_nobands``, registers of ``u_link_rx7`` centred at
1538, 908 um, and again in ``i_l36`` at 1556, 861 um).

The first fix held the registers of links 0 to 3 in a north band and those
of links 4 to 7 in a west band (run ``a_head``). The timing and the area
looked fine, but a trial global route of the same placement found 28 % of
the die over capacity. A placement region keeps every other cell out, so
the receivers' logic, which has no names of its own in the netlist, was
pushed out of the bands and the wire length grew fourfold.

::

   north band: members 7092 (430221 um2), others 0 (0 um2)
   [INFO GRT-9011] ... 27.7% of the die is above 100%.

2. Fix
======

Each receiver now has a region of its own by its pads, sized for its cells
at 70 %, and the region holds the receiver's logic as well: the fan-in
cones of its registers, traced back to the next register or port. Links 0
to 3 stand side by side under the north edge (490 x 324 um each) and links
4 to 7 one above the other along the west edge (414 x 382 um each). Cells
in the cones of two links stay free.

3. Results
==========

Runs ``a_*`` to ``h_free`` placed one netlist at ``LINES`` = 40, and runs
``i_l36`` and ``j_snug`` one at 36. The ``+`` runs are the named commit
with the receiver section changed as described. The following table
compares them, with the overflow of a trial global route at the same
layers and adjustment as the route stage.

============ ========= ====================================== ============ ============= ===========
Run          Commit    Receivers                              HPWL (m)     GR overflow   CLK worst
============ ========= ====================================== ============ ============= ===========
a_nobands    1323b95+  free                                   3.61         0             0.252 ns
a_head       1323b95   registers fenced in two bands          13.24        538,206       0.330 ns
e_perlink    c3f844e+  registers fenced by link               15.11        607,539       0.543 ns
f_cones      c3f844e+  registers and cones in two bands       7.01         45,609        0.167 ns
g_link7      c3f844e+  link 7 with its cones at its pads      4.07         0             0.483 ns
h_free       c3f844e+  free                                   3.67         1             0.561 ns
i_l36        41bca15   free                                   3.32         0             0.691 ns
j_snug       198317b   each link with its cones at its pads   4.23         0             0.716 ns
============ ========= ====================================== ============ ============= ===========

The regions of ``j_snug`` cost 27 % of wire length over a free placement
and 1.2 % of area, and leave the route with no overflow (0.3 % of the die
over 100 %, the worst at 122 %). They were kept because every receiver then
sits by its own pads, as the floorplan asks, and the centre stays free for
the crossbar, the line map and the sequencer.

4. Open
=======

Route overflow is from a trial global route at placement, before the clock
tree and timing repair. The run ``d_slices_route`` (bands fenced) failed
its global route after the tree with 586,775 tracks of overflow, which
confirms the trial figure.
