..
   ==========================================================================
   clock_tree.rst    Clock trees from the trial to the routed chip
   ==========================================================================

=================================
Run record: clock trees
=================================

All arrivals below are late arrivals at register clock pins from the
``clk`` port, at the slow corner with the 5 % derates, read in a session
that loads the slow libraries alone, on wires estimated from the placement.

1. Stock tree
=============

The tree builder left to itself (run ``cts_c``) traced one tree from the
pad through the clock muxes and the divider. It clocked the divider at a
leaf, 4 ns into the CLK tree, so CLK2 and CLK4 started there and ended far
later than CLK.

========= ================ ======================
Domain    Arrival (ns)     Cause
========= ================ ======================
CLK       3.68 to 4.43     pad net unbuffered up to the tree, 49 levels
CLK2      5.96 to 6.79     divider at a CLK leaf
CLK4      7.02 to 8.48     as CLK2, and the receivers at the pad ring
========= ================ ======================

2. Roots at the generator
=========================

The clock roots script now builds a kept trunk of six strong buffers from
the clk pad to the generator, leaves the divider on the CLK mux output
ahead of a CLK root buffer, and gives each clock mux an inverter of its own
from its divider bit, since synthesis and repair had put that inverter
near the north-west receivers behind two repair buffers (1.5 ns). The
clock gates' output nets get their trees first, and the domain trees are
built on the roots afterwards, so that the builder counts the delay behind
each gate. In a trial on the placement of that time, CLK reached 2.94 to
3.29 ns and CLK4 4.78 to 5.15 ns. Logic now reads a phase counter on the
CLK tree (commit 395b0f7), because a read of the early divider would need
a hold repair on every phase path.

3. Fences and cloned inverters
==============================

The first flow runs with these roots could not be routed.

================ ============= ========= ============ ==================
Run (commit)     Utilization   Hold      GR overflow  Legalizer HPWL
================ ============= ========= ============ ==================
2ad676a          66.6 %        4,206     97,935       \+83 %
receivers at 55  67.3 %        6,099     169,568      \+32 %
spokes, adopted  76.1 %        10,362    not reached  placement failed
691c6fc          61.1 %        1,521     4            0 %
================ ============= ========= ============ ==================

Two causes showed in the logs. The receivers, transmitters and SRAM read
registers sit in placement regions, which keep other cells out, and tree
and repair buffers join no group. The legalizer pushed every such buffer,
and the cells around it, out of the fences (average move 98 um, largest
978 um). And the flow clones each inverter of a standing tree next to
every register it drives: the gate trees ended in 11,278 ``sg13g2_inv_8``
cells, 205,000 um2 of clock area.

The fix releases the regions once placement has used them, at the start of
the clock stage, and builds the trees of buffers alone (``-no_inverters``).
Adopting new buffers into the regions, tried first, only moved the
overflow and then failed legalization.

4. Spokes and balance
=====================

The receivers lie up to 1.4 mm from the generator. CLK4 reaches each one
through a spoke of five strong buffers from a CLK4 root buffer, and a
local tree starts at the middle of its loads. After the trees stand, each
spoke is delayed until its receiver's median register arrives with the
latest one, and the CLK and CLK2 roots, a local root of the generator's
own CLK4 registers and one of the port registers are delayed to the CLK4
median. Delay cells go in from coarse to fine (``dlygate4sd3``,
``dlygate4sd1``, ``buf_2``) while they do not overshoot.

============ ============== ============== ==============
Commit       CLK (ns)       CLK2 (ns)      CLK4 (ns)
============ ============== ============== ==============
691c6fc      3.82 to 4.15   4.05 to 4.06   3.86 to 4.11
============ ============== ============== ==============

The divider registers arrive at 1.36 ns and are listed apart, as clock
sources. The generator's two CLK4 reset synchronizer stages arrived at
2.36 ns in that run; their local root came with commit 564e4f2.

5. Repeaters, ECLK root and test inputs
=======================================

The routed chip of commit e95c3d9 missed the insertion target at the slow
corner (3.93 ns) and the sign-off's port skew (bsync 1.18 ns from the CLK
mean). The clock report's path to the latest CLK4 register showed each
trunk and spoke stage at 0.10 to 0.11 ns, almost all of it the buffer's
own delay, and 1.2 ns of delay cells on the CLK root to follow CLK4. Three
changes followed, built from the placed database as variants r2 to r4 and
then as ``base``:

* The trunk and spoke buffers stand 600 um apart (three stages each, where
  300 um gave six and five).
* bsync leaves the early local root and stays on the CLK tree, where the
  port budgets count from. The local root keeps the two ECLK registers,
  which the sign-off configuration lists as clocked apart.
* In test mode the CLK2 and CLK4 muxes pass CLK from the trunk, ahead of
  the divided clocks by the CLK mux, the divider and its inverter. Delay
  cells on each mux's test input bring it to the divided input's arrival
  (one and two cells).

The first rebuild (r2, bsync only) let the ``rst_n`` removal check of the
CLK reset synchronizer in shift mode fail by 0.096 ns at the slow corner,
its clock now arriving later; a sixth delay cell behind the ``rst_n`` pad
went in with the second. The following table gives the clock report's
slow-corner figures in func (shift in brackets where it differs).

============== ============= =============== ================
Run            CLK max (ns)  CLK skew (ns)   CLK4 max (ns)
============== ============= =============== ================
base, e95c3d9  3.927         2.798           3.897
r2             3.934         0.434 (1.108)   3.896
r3             3.437         0.385 (1.036)   3.421
base, c4871f5  3.451         0.389           3.421
============== ============= =============== ================

On ``base`` at commit c4871f5 the SRAMs arrive at 3.061 to 3.096 ns, the
falling-edge registers at 3.175 ns and CLK2 at 3.348 ns at most, and every
figure of the report passes at both corners in both modes. The route
check reads a worst setup slack of +0.802 ns and hold of +0.071 ns.

6. Open at 36 lines
===================

The slow-corner insertion keeps 49 ps to its 3.5 ns target. On the path
to a late CLK4 register of link 6, without derates, the pad takes 0.17 ns,
the trunk 0.42 ns, the CLK mux and divider path 0.81 ns to the CLK4 mux
output, and the root, spoke, clock gate and local trees 1.67 ns.

7. At 40 lines
==============

The larger receiver regions of the 40-line chip gave deeper local trees,
and the tree was planned again for them (Run record: closure at
LINES = 40). The routed chip at commit 29dd4ef reaches 3.423 ns at most
at the slow corner (CLK4), 77 ps inside the target.
