..
   ==========================================================================
   eco_link_lost.rst    Release 1.1 link-loss ECO on the released chip
   ==========================================================================

=====================================================
Run record: release 1.1, the link-loss flag as an ECO
=====================================================

1. Change
=========

Release 1.1 sets header flags bit 1 when the crossbar sees a link lost
in a cycle of the window (the specification, section 6.5). The RTL
change is eco/link_lost.patch, which adds three registers and changes the
header word:

* ``u_core/u_wxbar/link_lost``, set for one cycle after a capture edge at
  which a link's alignment copy falls from 1 to 0, the receive hold
  counted as 0. It reads the unpackers' ``u_aligned`` outputs on the next
  CLK edge, a one-period CLK4-to-CLK path like the crossbar's other
  captures, with no exception.
* ``u_core/u_rseq/half_lost[1:0]``, one flag per half, set by a loss while
  the half fills and cleared when it opens.
* Bit 1 of the header word of both ports (``tx0_data[1]``,
  ``tx1_data[1]``) takes the flag of the draining half.

eco/link_lost_tb.patch changes the reference model and bench to match and
adds the runs ``linklost`` and ``linkreset``. Release 1.0's RTL, bench,
constraints and flow scripts are unchanged, and ``make`` still builds
release 1.0 from them.

2. How the ECO is made
======================

``make eco`` runs the following steps, each rebuilt when the content of
its inputs changes.

1. ``make eco-source`` copies rtl/, tb/, design.json and the bench run
   list to build/eco/src and applies both patches. A design file with
   paths into the copy is written for the sign-off.
2. The patched copy is synthesized with the project's synthesis script
   and settings, as release 1.0 was.
3. scripts/eco_cones.py compares the released and the patched netlists.
   Registers, clock gates, SRAMs, pads and the RTL's own kit cells keep
   their names through synthesis, gates do not. The pins that the patch
   changes are listed in eco/link_lost.cones, and every other input pin
   of such a cell is compared by a 512-vector random simulation of its
   cone. No other pin differed. The fan-in cones of the two changed pins
   and of the three new registers are written out gate for gate as an
   edit, with the clock and reset pins of the new registers left to the
   layout's trees.
4. flow/eco_patch.tcl reads release 1.0's routed database
   (``base/6_final.odb``), takes out the fill cells and applies the edit.
   The released gates that drive nothing afterwards are removed. New
   cells start at the centre of what they connect to and are legalized
   with every released cell locked. Each new register's clock and reset
   pins join the nearest leaf of their trees that drives registers only
   and has fewer than 8 loads, and each register is stitched into the
   scan chain ahead of the scan pin that follows its nearest scan
   register. The nets whose pins changed lose their wires and are routed
   again incrementally, the chip is extracted and timed at both corners,
   and what the change breaks is repaired with the released cells locked.
   Released fill cells go back to their places unless a new cell covers
   them, and the gaps left get fill cells named ``ECO_FILL_``.
5. The stock final step, the GDS merge, the seal ring and the project's
   fill then run on variant ``eco`` as on the released chip.

New registers are the scan twins (``sg13g2_sdfrbpq_1``) on the plain
datapath clock and its reset, as the RTL's other crossbar and sequencer
registers. None is behind a clock gate.

3. Edit and layout changes
==========================

The edit and its layout gave the following figures (flow/eco_patch.tcl
report, variant ``eco``).

=============================== ========= ==================================================
Item                            Estimate  Result
=============================== ========= ==================================================
Cells added                     80        88: 77 copied gates, 3 registers, 8 fanout buffers
Cells removed                   4         4 dead gates of the released bit 1 cones
Cells resized                   0         2, by the fanout repair
Released cells moved            0         0
Nets rerouted (sign-off count)  134       183
Fill cells removed              -         273, and 55 ``ECO_FILL_`` cells added
=============================== ========= ==================================================

The estimates come from the edit before layout: its 77 gates and 3
registers, none of the released cells moved, and the nets of the edit
(80 new nets, 45 released nets that gain a load, 6 tree leaves and 3 scan
links). The sign-off's ceilings are twice these figures. The cells added
are over the estimate by the 8 buffers that the fanout repair put on
released nets that the new loads took past 8. The removed gates are
``_055353_``, ``_055354_``, ``_060637_`` and ``_060638_``.

The three registers joined the following leaves and chain positions.

======================== ======================== ========== ========================== =========
Register                 Clock leaf               Distance   Scan chain 1, after        Distance
======================== ======================== ========== ========================== =========
``half_lost[0]``         ``clknet_leaf_288``      253.4 um   ``sample_bank[1]``         5.2 um
``half_lost[1]``         ``clknet_leaf_288``      284.0 um   ``g_map[210].entry_q[4]``  7.6 um
``link_lost``            ``clknet_leaf_355``      236.5 um   ``vq_line[1]``             12.4 um
======================== ======================== ========== ========================== =========

The nearer leaves either had their 8 loads or also drive clock gates, so
the registers hang 240 to 280 um from their leaf drivers. The first run
chose leaves that drive
clock gates, which clocked ``link_lost`` 0.63 ns early and broke the CLK
skew and the CLK4-to-CLK pair skew (0.628 and -0.624 ns). Leaves are now
taken only where they drive registers and no buffer or gate. Scan chain 1
grows from 5,093 to 5,096 registers, and the chains are 5,093, 5,096,
5,092 and 5,092 long.

The edit's route took 139 nets, and the repair round 151. 178 nets have
new wires: the 147 whose pins changed and 31 neighbours that the router
moved, one of them the clock leaf ``clknet_leaf_0__002189_``. Wires
changed on Metal1 to Metal5.

This is an all-layer ECO, because release 1.0 has no spare cells: it adds
cells on the base layers and changes wires on every routing layer. A
metal-only ECO of this change would have needed spare cells placed in
release 1.0 near the crossbar and the sequencer: three spare scan
registers with reset, and about 80 spare gates of the kinds in the
cones (19 inverters, 15 NAND2, 10 AO22-inverting, 7 buffers, and a few
each of NOR, AND, OR and AOI cells), with their inputs tied, plus a few
buffers for fanout. With those, the edit would have rewired spares on
Metal1 to Metal5 and left the base layers as they are.

4. Runs
=======

The ECO stage runs in under half a minute of layout time after reading
the database, and ``make eco-final`` in about 3.5 minutes with the GDS
fill. The first runs failed, each on a fault of the script that the next
fixed:

* The centre of a new cell was taken from a string, not a sum.
* The scan walk stopped at a repair inverter pair on the chain. Scan paths
  are now followed through buffers and inverter pairs, and a new register
  goes in just ahead of the successor's scan pin, so that buffers shared
  with logic keep their inputs.
* The released fill cells were put back over a buffer that repair had
  made wider. The put-back now avoids every new or resized cell.
* The leaf choice above.

The ECO stage's own timing, at both corners on extracted wires, is given
in the following table.

================================ ======== ======= =======
Item                             Released Edit    Final
================================ ======== ======= =======
Worst setup slack, slow (ns)     0.760    0.761   0.761
Worst hold slack, slow (ns)      0.174    0.174   0.174
Worst setup slack, fast (ns)     1.588    1.588   1.588
Worst hold slack, fast (ns)      0.093    0.092   0.091
Fanout violations                0        6       0
Router markers                   0        0       0
================================ ======== ======= =======
