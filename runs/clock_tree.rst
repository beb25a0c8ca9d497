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

5. Open
=======

Insertion stays above the 3.5 ns target at the slow corner by about
0.65 ns: the pad and the 1.7 mm trunk take 1.4 ns, the divider path 0.9 ns,
and the spokes, gates and local trees the rest. The routed figures, at
each corner and mode, come from the clock report on the routed chip.
