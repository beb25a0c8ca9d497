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
   cone. No other pin differed. Random stimuli rarely reach a condition
   such as the header slot, so this comparison cannot show that the list
   is complete: a trial list that named ``tx0_data[2]`` in place of the
   two changed pins passed it. The proof of the final netlist against the
   patched RTL would catch such a list, since the netlist would keep
   release 1.0's bit 1; that was reasoned, not run. The fan-in cones of the two changed pins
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

5. Sign-off of release 1.0 and 1.1
==================================

The whole ``signoff run signoff/esc_chip_eco.toml --record`` at commit
c05278e passed 29 checks and failed one: the design check counted 14
bench runs against at most 12. The bench patch then ran the two new tests
after ``unfinished`` and ``softreset`` in the same runs, and ``--only
lock,design,bench,coverage,mutants,gatesim,goals --record`` at daf8726
passed lock, design (14 of 14), bench, coverage, gatesim and mutants,
with the same recorded figures. Its goals check failed only because the
``--only`` run measured no layout figures. The following table sets the
main figures beside those of release 1.0 (the whole run at fb4245b and the
clock report of base).

=================================== ==================== ====================
Figure                              Release 1.0          Release 1.1
=================================== ==================== ====================
Setup, worst (ns)                   +0.571 (func, slow)  +0.471 (func, slow)
Hold, worst (ns)                    +0.048 (shift, fast) +0.047 (shift, fast)
CLK insertion, slow (ns)            2.953 to 3.326       2.953 to 3.327
CLK4 insertion, slow (ns)           3.148 to 3.423       3.148 to 3.423
CLK skew, slow (ns)                 0.373                0.373
CLK4 to CLK pair skew, slow (ns)    -0.172 to 0.057      -0.174 to 0.124
IR drop, VDD and VSS (mV)           5.11, 7.13           5.12, 7.14
Power on the workload (mW)          113.3                113.3
Drain cycles, share of the window   5,787, 0.904         5,787, 0.904
Placed cells                        73,084               73,168
Wire length (m)                     4.902                4.917
Mutants, all and control            27/30, 18/20         27/30, 18/20
Coverage, lines and branches (%)    100, 99.6            100, 99.6
Frozen items                        -                    7 of 7
Cells added, moved; nets rerouted   -                    88, 0; 182
=================================== ==================== ====================

Release 1.0's worst setup path in the sign-off's report is ``map_index[3]``
into ``entry_link[0]`` at +0.571 ns, and ``sample_bank[1]`` into
``sample_port0[20]`` follows at +0.587 ns. On the ECO chip the worst is
``sample_bank[11]`` into ``sample_port0[20]`` at +0.471 ns. This path does
not pass the repair's fanout buffers on ``slot[4]`` to ``slot[7]``
(``fanout28666`` to ``fanout28669``). No cell that the ECO added or
resized lies in the fan-in cone of ``sample_port0[20]``, although the slot
registers reach it on their unbuffered branches. The path's cells and the
wires of its data nets are those of release 1.0, and the loss is in the
launch clock. ``half_lost[0]`` and ``half_lost[1]`` joined
``clknet_leaf_288``, the leaf that also clocks ``sample_bank[11]``, 253 and
284 um from its driver. Their wire took the leaf's load from 25.9 to
67.2 fF. The driver, a ``sg13g2_buf_2``, became 0.098 ns slower, and the
slower clock edge added 0.052 ns to the register's clock-to-output delay.

The following table compares the stages that changed. Both databases were
timed with the project's report setup (func mode, slow corner, extracted
wires), which gives larger slacks than the sign-off.

==================================== =========== =========== =======
Stage                                Release 1.0 Release 1.1 Change
==================================== =========== =========== =======
``clknet_leaf_288`` loads            6           8           +2
``clknet_leaf_288`` load (fF)        25.9        67.2        +41.3
Leaf output slew (ns)                0.097       0.221       +0.124
Leaf buffer delay (ns)               0.202       0.300       +0.098
Clock at ``sample_bank[11]`` (ns)    3.583       3.681       +0.098
Clock to output (ns)                 0.532       0.584       +0.052
``_055936_`` delay (ns)              1.233       1.234       +0.001
Data arrival (ns)                    8.464       8.615       +0.151
Clock at ``sample_port0[20]`` (ns)   9.811       9.811       +0.001
Slack (ns)                           1.054       0.903       -0.151
==================================== =========== =========== =======

The report lines of the leaf and the launch register are the following,
release 1.0 above and release 1.1 below (capacitance in pF).

::

   6  0.0259  0.0974  0.2017  3.5829 ^ clkbuf_leaf_288_clk_root/X (sg13g2_buf_2)
   5  0.0522  0.1664  0.5321  4.1152 v u_core/u_rseq/sample_bank[11]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)

   8  0.0672  0.2210  0.2996  3.6809 ^ clkbuf_leaf_288_clk_root/X (sg13g2_buf_2)
   5  0.0522  0.1665  0.5840  4.2654 v u_core/u_rseq/sample_bank[11]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)

The sign-off's report of the ECO chip puts 72.4 fF on the same leaf, with
a slew of 0.238 ns and a delay of 0.342 ns. The other five registers of the
leaf (``sample_bank[5]``, ``sample_bank[9]``, ``rd_en[3]``, ``rd_en[9]``
and ``u_bank4/address_q[5]``) are clocked 0.098 ns later as well, so the
worst path from ``sample_bank[5]`` also lost 0.151 ns (1.309 to 1.158 ns
in the report setup). Of the data nets, only ``_055936_``'s output gained
capacitance (0.1 fF). Its wires are unchanged in the DEF, which points to
a rerouted neighbour. The output of ``_041872_`` on release 1.0's worst
path gained 0.5 fF in the same way, and that path lost 0.012 ns (+0.571 to
+0.559 ns in the sign-off).

Nothing was changed for this. The leaf rule counts loads and not wire
length, and a choice that also weighed the wire was not tried. The fast
corner and the sign-off's release 1.0 timing of this path were not
traced.

The CLK4-to-CLK pair skew widened on the new pairs from the unpackers'
``u_aligned`` into ``link_lost``, whose clock leaf lies 236 um away.

The sign-off draws 30 and 20 mutants over the whole patched RTL. None fell
in the new logic, and the five survivors are those of release 1.0. Five
mutants of the new logic were tried on the bench by hand in scratch
copies (the close cycle left out of the count, the open not clearing the
flag, counting while draining, the receive hold not counted, and the flag
tied to 0), and each failed at least one run. They are not part of any
make target. Every new RTL line is covered, and the one uncovered branch
is release 1.0's (``close_half`` with both halves ready).

The project's own checks on the ECO chip passed: the scan shift through
all four chains (5,093, 5,096, 5,092 and 5,092 registers, 81,643 bits, no
unknown), the four-state reset run of the patched RTL, the clock,
crossing and port reports at both corners in both modes, the TopMetal2
check and the floorplan check. The proof of the final netlist against the
patched RTL ended equivalent, and against the released RTL it found the
difference at ``eng0_data[1]``. ``make handoff FLOW_VARIANT=eco`` read back
all 26 items.

6. Clean build
==============

``make signoff`` in a clean clone of commit 5efef5b passed all 27 of its
steps in 76 minutes. Release 1.0's whole sign-off ended ``SIGNOFF PASS``
with 30 checks, and the ECO chip's ``SIGNOFF PASS`` with 31 checks, its
record check finding every figure as recorded (setup +0.471 ns, hold
+0.047 ns, 88 cells added, none moved, 182 nets rerouted). The ECO's own
checks, its proof and its bad case all passed.

::

   PASS release (7 s)
   PASS release 1.0 GDS rebuilt unchanged
   PASS eco_signoff (1664 s)
   SIGNOFF PASS esc_chip_eco: 31 passed; not applicable: rebuilt, levels, faults
   27 passed, 0 failed

7. Release 1.0 unchanged
========================

A GDS write stamps the time into the library and every structure, so two
builds of the same layout differ in those bytes. scripts/gds_content_sum.py
takes the SHA-256 with the dates set to zero, and runs/release_1.0_gds.sum
holds that sum for release 1.0's GDS (raw SHA-256 86df574b... in its
hand-off manifest). ``make release-check`` holds a rebuilt release 1.0 to
it, and failed as it should on the ECO chip's GDS. The clean build's
release 1.0 GDS had the raw SHA-256 a75d4885..., and the same content sum
as release 1.0 (506721de...).
