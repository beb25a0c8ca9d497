..
   ==========================================================================
   metal_140.rst    Release 1.4, the map-change flag in metal only
   ==========================================================================

==========================================================
Run record: release 1.4, the map-change flag in metal only
==========================================================

1. Release
==========

Release 1.4 adds flags bit 2 of the packet header, the map-change flag
(Euxenite-ESC error-sample concentrator, section 6.6), to release 1.3 as
a change on Metal1 to Metal5 and Via1 to Via4 alone. The RTL change is
eco/map_changed.patch and the bench change eco/map_changed_tb.patch,
applied by ``make metal-source`` to a copy of release 1.3's sources after
the release 1.1 patches. ``make metal`` runs the change on release 1.3's
routed DEF as flow variant ``metal`` (flow/config_metal.mk), then the
stock final steps and the GDS rules. The sign-off configuration is
signoff/esc_chip_metal.toml, which includes the grade's locked limits
unedited, with a frozen table that starts at release 1.3's routed DEF.

The figures below come from the layout of a59ed89 (``make metal``) and
the whole sign-off run recorded at 39516f3 on it. The GDS content sum is
f50892d1... (runs/release_1.4_gds.sum). The stage was run again after
its chain lines were added to its log, and the GDS was equal. ``make
signoff`` in a clean clone of 39516f3 passed all 78 steps of releases
1.0 to 1.4 in 180 minutes, rebuilt this GDS equal to its sum and ended
SIGNOFF PASS for release 1.4 with 31 checks (record 21 of 21).

2. The stage
============

The stage has four steps, all in the Makefile's release 1.4 section.

1. ``make metal-gates``: scripts/eco_cones.py compares the grade's
   synthesized netlist with release 1.4's and copies the cones of the two
   changed pins (eco/map_changed.cones) and of the added register
   ``map_steady_q``. With ``--reuse`` it takes every value that a gate
   net of release 1.3's layout already carries from that net.
   scripts/metal_gates.py maps the copied gates onto the spare kinds.
2. flow/metal_eco.tcl builds the gate list from free spares on release
   1.3's DEF and writes the patched DEF with the changed nets unrouted.
3. flow/metal_route.tcl holds every other net as special wiring, routes
   the changed nets, and scripts/splice_def.py puts their wiring into the
   patched DEF. A spare whose pin the held wires shut in is passed over,
   and steps 2 and 3 run again.
4. flow/metal_check.tcl times the spliced DEF at both corners, with the
   worst path through every used spare, and checks antennas.

The following table gives the gate list as built.

============================ =====================================================
Item                         Count
============================ =====================================================
Copied gates (eco_cones.py)  25 (49 without reuse), 13 released nets reused
Spare gates of the cones     36: OR2 9, NAND2 10, INV1 6, AOI21 5, NOR2 4, AND2 2
Spare register               1, ``map_steady_q`` on CLK and the datapath reset
Leg buffers                  10 (BUF4 7, BUF2 3), loads over 300 um from a driver
Split buffer                 1 BUF2, on ``_008108_`` at the fanout limit of 8
Spares used                  48, none a diode or a delay cell
Nets with changed pins       106: 58 of release 1.3 (30 tie nets) and 48 new
Scan chain                   5,094 bits, the register between ``map_index[4]``
                             and ``map_index[5]`` (143 um longer)
============================ =====================================================

The two gates that drove the old data nets of ``tx0_data[2]`` and
``tx1_data[2]`` now drive nothing. They stay in place, as a metal-only
change must leave them.

3. Runs that decided something
==============================

Six runs decided something. Each paragraph gives what failed or was
seen, the cause and the change that followed.

Copied cones without reuse. The first gate list copied 49 gates, 69 spare
gates after mapping, and needed 9 OR2 spares where a cluster holds one.
The gates spread over about 1 mm, and the leg rule kept asking for
buffers until all 100 BUF4 spares were gone. The cones repeat logic that
the layout already has (the slot decode, the word edge), so eco_cones.py
now takes such values from released nets.

Reuse by uniform random runs. With every input at one half the time, the
new data net of ``tx0_data[2]`` matched its old one, since they differ
only when the slot count is zero and the step is 7. The gate list would
have left the header unchanged. Matching now also runs with inputs at
one eighth and seven eighths, never takes a changed pin's own net, and
leaves out values that look nearly constant. The proof of the final
netlist against the release 1.4 RTL covers the rest (``make eqv-metal``,
equivalent).

Tap at the fanout limit. ``_008108_`` drives 8 loads with no buffer
branch, so the stage moves its nearest released load (``_055155_/A``)
and the new load to a spare BUF2 (split net ``metal_split_0``).

Held wires under the layout tool. The route script's first form read
segments through ``dbWire getShape``, which the layout tool lacks. It
now copies the shapes through the database's wire shape iterator, which
gives segments with their extensions, vias and patches. 4,624 patches
with two odd sides are held as two overlapping boxes.

Pin access. In round 1 the detailed router found no access point for the
outputs of spare_2006_1221_INV1_0 and spare_2202_1026_INV1_1 (DRT-0073).
Release 1.3 routed over these open outputs. The stage passed them over,
and round 2 routed 106 nets with no marker and no antenna violation in
7 s.

Sign-off setup. The whole sign-off ended SIGNOFF PASS, but the worst
setup path moved to the new cone, +0.131 ns from ``slot[3]`` to
``tx1_data[2]`` (release 1.3: +0.323 ns on the SRAM read of bank 3). It
runs through 14 spares, two of them buffers, over about 1 mm, and
arrives 8.97 ns after the launch edge, so the sign-off's derates weigh
on it. The project's own timing of the same path, without derates,
gives +0.543 ns. The following lines are from the sign-off's report.

.. code-block:: text

       7   90.4344    0.4697    0.7201    4.2154 v u_core/u_rseq/slot[3]$_DFFE_PN0P_/Q
       1    5.4804    0.0530    0.2848    4.5002 v spare_1810_1026_BUF2_0/X
       1   39.5245    0.2183    0.3355    4.8357 v spare_1810_1026_OR2_0/X
       ...
       2   61.2485    0.7959    0.7746    6.7433 ^ spare_2202_1026_NOR2_0/Y
       ...
       1   29.2501    0.3419    0.3371    8.9674 v spare_2202_1026_NAND2_2/Y
                                         0.1311   slack (MET)

4. Spares used
==============

The 48 used spares lie in ten clusters east of the centre, as the
following picture shows (``make metal-picture``, used spares in green,
new nets in yellow).

.. image:: ../doc/metal_change.png
   :width: 400px

The following table gives every used spare with its place and output
net, from ``make spare-report SPARE_REPORT_VARIANT=metal``. The stage's
report (metal_eco.rpt) gives each gate of the gate list with its spare
and the nets on every pin.

=======================  =====  =======  =======  ================
Spare                    Kind   X (um)   Y (um)   Output net
=======================  =====  =======  =======  ================
spare_1614_1026_BUF4_0   BUF4   1601.76  1028.16  metal_leg_9
spare_1810_1026_AOI21_0  AOI21  1819.20  1020.60  metal_eco_net_24
spare_1810_1026_BUF2_0   BUF2   1795.68  1028.16  metal_leg_7
spare_1810_1026_BUF4_0   BUF4   1798.08  1028.16  metal_leg_1
spare_1810_1026_INV1_0   INV1   1825.44  1024.38  metal_eco_net_23
spare_1810_1026_OR2_0    OR2    1811.04  1020.60  metal_net_0
spare_1810_1026_SDFF_0   SDFF   1791.84  1024.38  metal_eco_net_25
spare_1810_1221_BUF4_0   BUF4   1798.08  1224.72  metal_leg_6
spare_1810_1221_OR2_0    OR2    1811.04  1217.16  metal_eco_net_0
spare_2006_830_OR2_0     OR2    2006.88  831.60   metal_net_4
spare_2006_1026_AND2_0   AND2   2004.48  1020.60  metal_net_5
spare_2006_1026_AOI21_0  AOI21  2015.04  1020.60  metal_eco_net_9
spare_2006_1026_BUF2_0   BUF2   1991.52  1028.16  metal_leg_3
spare_2006_1026_BUF4_0   BUF4   1993.92  1028.16  metal_leg_0
spare_2006_1026_INV1_0   INV1   2021.28  1024.38  metal_net_9
spare_2006_1026_INV1_1   INV1   1987.68  1020.60  metal_net_6
spare_2006_1026_NAND2_0  NAND2  1994.88  1020.60  metal_eco_net_4
spare_2006_1026_NAND2_1  NAND2  1996.80  1020.60  metal_eco_net_2
spare_2006_1026_NAND2_2  NAND2  1998.72  1020.60  metal_eco_net_5
spare_2006_1026_NOR2_0   NOR2   2000.64  1020.60  metal_eco_net_3
spare_2006_1026_NOR2_1   NOR2   2002.56  1020.60  metal_eco_net_8
spare_2006_1026_OR2_0    OR2    2006.88  1020.60  metal_net_1
spare_2006_1221_AOI21_0  AOI21  2015.04  1217.16  metal_eco_net_18
spare_2006_1221_BUF2_0   BUF2   1991.52  1224.72  metal_leg_2
spare_2006_1221_BUF4_0   BUF4   1993.92  1224.72  metal_leg_4
spare_2006_1221_INV1_1   INV1   1987.68  1217.16  metal_net_12
spare_2006_1221_NAND2_0  NAND2  1994.88  1217.16  metal_eco_net_22
spare_2006_1221_NAND2_2  NAND2  1998.72  1217.16  metal_eco_net_16
spare_2006_1221_NOR2_1   NOR2   2002.56  1217.16  metal_eco_net_17
spare_2006_1221_OR2_0    OR2    2006.88  1217.16  metal_net_3
spare_2202_830_BUF4_0    BUF4   2189.76  824.04   metal_leg_8
spare_2202_830_OR2_0     OR2    2202.72  831.60   metal_net_11
spare_2202_1026_AND2_0   AND2   2200.32  1020.60  metal_net_2
spare_2202_1026_AOI21_0  AOI21  2210.88  1020.60  metal_eco_net_11
spare_2202_1026_BUF4_0   BUF4   2189.76  1028.16  metal_leg_5
spare_2202_1026_INV1_0   INV1   2217.12  1024.38  metal_net_8
spare_2202_1026_NAND2_0  NAND2  2190.72  1020.60  metal_eco_net_1
spare_2202_1026_NAND2_1  NAND2  2192.64  1020.60  metal_eco_net_10
spare_2202_1026_NAND2_2  NAND2  2194.56  1020.60  metal_eco_net_21
spare_2202_1026_NOR2_0   NOR2   2196.48  1020.60  metal_eco_net_6
spare_2202_1026_OR2_0    OR2    2202.72  1020.60  metal_net_7
spare_2202_1221_AOI21_0  AOI21  2210.88  1217.16  metal_eco_net_20
spare_2202_1221_BUF2_0   BUF2   2187.36  1224.72  metal_split_0
spare_2202_1221_INV1_1   INV1   2183.52  1217.16  metal_eco_net_13
spare_2202_1221_NAND2_0  NAND2  2190.72  1217.16  metal_eco_net_19
spare_2202_1221_NAND2_1  NAND2  2192.64  1217.16  metal_eco_net_12
spare_2202_1221_OR2_0    OR2    2202.72  1217.16  metal_eco_net_7
spare_2202_1417_OR2_0    OR2    2202.72  1417.50  metal_net_10
=======================  =====  =======  =======  ================

The 58 released nets whose pins changed are the 30 tie nets of the used
spares' clusters and ``_004137_``, ``_004142_``, ``_008108_``,
``_009726_``, ``_009727_``, ``_009755_``, ``_009764_``, ``_009850_``,
``_009855_``, ``_010165_``, ``_022808_``, ``_022840_``, ``_023201_``,
``_028104_``, ``_028328_``, ``net19952``, ``apply_valid_q``,
``map_index[4]``, ``slot[0]`` to ``slot[3]``, ``slot[5]`` to ``slot[8]``,
``tx0_data[2]`` and ``tx1_data[2]``. The 48 new nets are named
``metal_*``. Every other net's DEF entry in release 1.4's routed DEF is
equal to release 1.3's, the clock nets included.

The following table gives each tapped net, from the stage's report, with
its loads before and after and its capacitance when the stage first
tapped it (pF, slow corner, release 1.3's SPEF). No tapped net exceeds 8
loads.

===================================== ====== ===== ===========
Net                                   Before After Capacitance
===================================== ====== ===== ===========
``slot[3]``                           5      7     0.0216
``slot[2]``                           3      4     0.0139
``slot[1]``                           6      7     0.0274
``slot[0]``                           7      8     0.0346
``_009727_``                          1      3     0.0036
``slot[6]``                           6      8     0.0309
``_009755_``                          3      4     0.0476
``slot[5]``                           6      7     0.0248
``_009850_``                          1      2     0.0043
``_009855_``                          1      2     0.0051
``net19952`` (``packet``)             3      4     0.0447
``_009726_``                          3      4     0.0128
``slot[8]``                           5      6     0.0243
``_010165_``                          3      6     0.0121
``_009764_``                          4      5     0.0411
``_004137_``                          5      6     0.0525
``_022808_``                          1      2     0.0036
``slot[7]``                           7      8     0.0310
``_004142_``                          2      4     0.0074
``_008108_``                          8      8     0.0329
``metal_split_0`` (from ``_008108_``) 1      3     0.0030
``tx0_data[2]``                       3      4     0.0437
``_023201_``                          1      2     0.0045
``tx1_data[2]``                       3      4     0.0783
``_028328_``                          1      2     0.0052
``apply_valid_q``                     4      5     0.0286
===================================== ====== ===== ===========


5. New paths
============

The following table gives the worst slack of the new paths at each
corner, from flow/metal_check.tcl (own timing, no derates), and the
sign-off's worst setup path, which is a new one.

============================================= ========== ========== ========== ==========
Path                                          Setup slow Hold slow  Setup fast Hold fast
============================================= ========== ========== ========== ==========
Through any used spare, worst                 0.543      0.584      3.856      0.210
Scan link ``map_index[4]`` to the register    5.217      0.584      5.711      0.210
Sign-off, ``slot[3]`` to ``tx1_data[2]``      0.131      none       none       none
============================================= ========== ========== ========== ==========

The new scan link has 0.210 ns of hold at the fast corner, so no spare
delay cell was used (``METAL_SCAN_DELAY`` = 0).

6. Release 1.4 beside release 1.3
=================================

The following table gives the figures of both releases. Only the
sign-off's setup slack moves by more than 0.05 ns, and section 3 traces
it.

================================= ===================== =====================
Figure                            Release 1.3           Release 1.4
================================= ===================== =====================
Sign-off setup (func, slow)       +0.323 ns, SRAM read  +0.131 ns, new cone
Sign-off hold (fast)              +0.070 ns             +0.070 ns
Own timing, setup and hold        0.355 and 0.094 ns    0.355 and 0.094 ns
Power on the workload             121.3 mW              121.4 mW
Static IR drop, VDD and VSS       5.67 and 7.54 mV      5.67 and 7.54 mV
CLK insertion, func, slow         2.990 to 3.372 ns     2.990 to 3.388 ns
CLK insertion, shift, slow        2.990 to 3.465 ns     2.990 to 3.465 ns
CLK4 insertion, slow              3.084 to 3.468 ns     3.084 to 3.468 ns
CLK skew, func and shift          0.382 and 0.475 ns    0.398 and 0.475 ns
Crossing pair skew                -0.210 to 0.218 ns    -0.210 to 0.218 ns
Clock-pin slew, typical           133 ps                133 ps
Shift ECLK output setup           0.290 ns              0.287 ns
Cells routed, utilization         75,935, 65.8 %        75,935, 65.8 %
Free gate reach                   176.8 um              176.8 um
Free register reach, CLK4         282.7 um              282.7 um
================================= ===================== =====================

No clock wire moved. CLK's latest sink moved from 3.372 to 3.388 ns
because a new wire runs beside the output of the clock gate of line-map
entry 311. Its net rose from 30 to 33 fF, the gate from 0.258 to 0.268
ns and the buffer after it by 5 ps. The port report moved by at most
3 ps and the crossing report by 2 ps.

7. Checks
=========

Every check below passed on the routed release 1.4 chip.

* ``signoff run signoff/esc_chip_metal.toml --record``: SIGNOFF PASS, 30
  checks, frozen 11 of 11, goals 10 of 10 (cells added, removed, moved
  and resized 0, nets rerouted 106 of 106), LVS 23 of 23, DRC clean.
* ``make layer-check``: 12 of 57 layers changed (Metal2 to Metal5 drawing
  and fill, Via1 to Via4), 45 equal, Metal1 among them. ``make
  layer-cases`` fails on an added Activ shape.
* ``make eqv-metal``: the final netlist, spares included, is equivalent
  to the release 1.4 RTL. ``make eqv-metal-synth``: so is the
  synthesized netlist.
* ``make scan-sim FLOW_VARIANT=metal``: four chains of 5,094, 5,094,
  5,093 and 5,093 bits, 81,602 bits checked, and the broken-chain case
  fails.
* ``make reset-sim-metal``: no unknown of 39,975 samples on the release
  1.4 RTL.
* ``make metal-mutants``: each of 10 faults of the flag logic is caught
  by a bench run with the bench's own verdict, and the equivalent change
  survives all 12 runs.
* ``make drc-extra FLOW_VARIANT=metal``: the kit's extra DRC rules passed
  in 167 minutes, 863 rules, no marker beyond the 1,158 Pad.fR markers
  (Run record: extra DRC rules on the release 1.0, 1.3, 1.4 and 1.5 chips).
* Clock, crossing and port reports in both modes and at both corners,
  the path study, the TopMetal2 check, the route check, the floorplan
  check on the routed chip (used spare register on a chain, 68 unused
  spare registers apart) and ``make splice-cases``.

8. Not checked
==============

* No four-state run was made of the release 1.4 netlist. The spare
  register's reset is held by the floorplan check and the proof.
* The bench has no case for a datapath reset in the cycle a drain ends,
  nor for a write that lands while the datapath is held in reset.
* The global router does not see the held wiring, so a change in a
  crowded area could get guides through full regions. This change's area
  was not crowded, and the detailed route ended with no marker.
* Spares whose outputs release 1.3 routed over are found only by a failed
  route. The stage's second round served here.

9. Setup margin of a next change
================================

Release 1.4's new cone kept 0.131 ns of setup at sign-off, against 0.323
ns on release 1.3's worst path. The stage places each gate at the mean
place of the cells it reads and drives and takes the free spare of its
kind nearest that place, so the cone from ``slot[3]`` to ``tx1_data[2]``
ran through 14 spares over about 1 mm. Its late arrival of 8.97 ns is
what the sign-off's derates weigh on, and the stage's own timing without
derates passed the same path with 0.543 ns. A next metal-only change
should keep more margin on its new cones as follows.

* Take a cone's spares near its capturing register rather than the
  nearest free ones to each source, so that the distance is covered once
  on a buffered input leg instead of between the gates of the cone.
* Place the last gates of the cone next to the capture flop, so that the
  legs that carry the latest edges are the shortest.
* Keep every leg short. A leg that must stay long should be driven by a
  BUF4 spare or split over two buffers. On this path ``slot[3]`` fed a
  BUF2 leg buffer, and ``spare_2202_1026_NOR2_0`` drove 61 fF with a
  0.80 ns slew.
* Check each new cone's setup slack with the sign-off's derates before
  the route, and move its spares while the slack is short. The stage's
  own path table does not show the derated slack.

The change-area picture of section 4 shows where this cone's spares lie.
