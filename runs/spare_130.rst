..
   ==========================================================================
   spare_130.rst    Release 1.3, the grade laid out with spare cells
   ==========================================================================

=============================================
Run record: release 1.3, spare cells
=============================================

1. Release
==========

Release 1.3 is release 1.2 (release 1.1's function at a CLK period of
6.25 ns) laid out afresh with spare-cell clusters, so that the next
functional change can be made on Metal1 to Metal5 alone. The RTL, bench,
constraints, package, floorplan, pinout and limits are release 1.2's.
``make spare`` lays out the grade's synthesized netlist as flow variant
``spare`` (flow/config_spare.mk), whose only additions are two hooks: the
spare clusters at the end of the floorplan (flow/spare_cells.tcl) and the
domains of the spare registers after global placement
(flow/spare_domains.tcl). The sign-off configuration is
signoff/esc_chip_spare.toml, which includes the grade's locked limits
unedited.

The shared flow scripts were changed only where they meet a spare. Scan
stitching leaves out unused spares and the clock balance leaves spare
registers out of its medians. With these changes releases 1.0, 1.1 and
1.2 were rebuilt in the working build from placement on, and all three
GDS content sums were unchanged (``make release-check``, ``make
release-check-grade``).

2. Layouts that decided something
=================================

Five spare layouts decided something, three of them routed. Each row of
the following table gives what changed and what it showed. Insertion is
the own clock report's latest sink at the slow corner (limit 3.5 ns),
share the spares' share of standard cells at placement (limit 4 %).

=== ========================================== ========== ============ =====================================
Run Spare registers                            Share      Insertion    Result
=== ========================================== ========== ============ =====================================
1   176, two in each full cluster, domain of   3.98 %     3.327 ns     register reach failed: 57 read
    the area, CLK4 spares on the nearest                               registers at up to 374 um, 2 CLK2 and
    spoke end                                                          282 CLK4 registers beyond 300 um
2   186 with ten in channel clusters, domains  4.01 %     not routed   reach met; share failed. A cover
    set by a cover after global placement                              domain by domain had left 7 CLK
                                                                       registers out, a joint cover none
3   as 2, the 117 registers that the cover     3.74 %     3.554 ns     reach and share met; CLK4
    does not need taken out, CLK4 spares on                            insertion failed
    the spoke of the nearest CLK4 register
4   as 3, a CLK4 spare on a spoke only inside  3.74 %     not routed   tree estimate as late as run 3
    the box of that spoke's registers                                  (3.734 against 3.732 ns)
5   as 3, every CLK4 spare on the generator's  3.74 %     3.468 ns     every rule and limit met, released
    local CLK4 root
=== ========================================== ========== ============ =====================================

The first layout gave each spare register the domain of its area. That
left the read registers in the SRAM channels, where only gate clusters
stand, up to 374 um from a CLK spare register, and the CLK2 and CLK4
reset synchronizers at the generator and the unpackers, which lie outside
the receiver regions, far from a spare of their domain. It also stood at
3.98 % of placed cells against the 4 % share. From the second layout on,
``flow/spare_domains.tcl`` reads the registers of each domain after global
placement and gives every slot the domain that a greedy cover needs, with
280 um as its reach so that detailed placement has 20 um. Ten channel
clusters, those nearest a read strip that no full cluster reaches, hold
one register each. The second layout met the reach but stood at 4.01 %.
From the third on, the cover sets 69 of the 186 slots, and the other 117
registers are taken out with the 80 ties that they leave over, since no
rule needs them.

On the third layout the CLK4 trees came out 0.2 ns later. The spare
registers on the receivers' spokes made the tree builder build those
trees one to four levels deeper (spoke 7: depth 8 to 9 against 4 to 5 in
release 1.2), and the balance delays every CLK4 branch, then CLK and CLK2,
to the latest spoke. Keeping the spares inside each spoke's box (fourth
layout) did not help. On the generator's local CLK4 root, the fifth
layout's spokes have depths of 4 to 7, as in release 1.2.

3. Spare cells
==============

``make spare-report`` on the routed chip of the fifth layout gives the
following counts by region. The regions are cut from the SRAM groups.

============ ===== ===== ====== ===== ===== ====== =====
Region       Regs  Gates Diodes Ties  All   Reach  (um)
============ ===== ===== ====== ===== ===== ====== =====
North band   18    494   52     132   696   175.6
West band    19    456   48     122   645   176.8
Transmitters 4     76    8      22    110   124.3
N. channel   3     114   12     30    159   138.1
S. channel   4     114   12     30    160   138.4
Centre, rest 21    646   68     172   907   176.3
All          69    1,900 200    508   2,677 176.8
============ ===== ===== ====== ===== ===== ====== =====

Reach is the distance from the farthest standard cell of the region to
its nearest spare gate (limit 200 um). Every register lies within 300 um
of a spare register of its domain: CLK 277.4 um at the farthest
(``u_wxbar/drop_q[91]``), CLK2 278.9 um (``u_eng_tx1/eng_data[7]``) and
CLK4 282.7 um (``u_link_rx3/g_line[25].context_q[16]``). The spare
registers are 30 CLK, 3 CLK2 and 36 CLK4. Ties hold at most 8 inputs.
The spares are 3.74 % of 71,521 standard cells at placement, 3.53 % of
75,935 on the routed chip and 0.735 % of the core area.

4. Capacity rehearsal
=====================

``make spare-rehearsal`` maps release 1.1's change onto the routed
layout. The change added 80 cells in its edit (3 scan registers and 77
gates) and 8 fanout buffers in its layout stage. Cells that the clusters
lack are written as spare kinds by a table in the script (for example
``o21ai`` as a NAND2 of an OR2, ``nand4`` as an OR2 of two NAND2). All 47
instances that the edit names were found in the layout by name, and each
needed spare took the nearest free spare of its kind. The following table
gives, for each kind, how many the change needs, how many free spares lie
within 300 um of the changed logic, and the farthest spare used.

====== ====== ========= ============================ ========
Kind   Needed In reach  Farthest used                um
====== ====== ========= ============================ ========
AND2   8      39        spare_830_830_AND2_0         79.1
AOI21  3      39        spare_1026_1026_AOI21_0      56.6
AOI22  10     78        spare_1026_1417_AOI22_0      65.8
BUF2   15     37        spare_2202_1221_BUF2_0       103.4
INV1   22     73        spare_1213_1689_INV1_0       88.6
INV4   1      75        spare_1026_1026_INV4_1       34.3
NAND2  24     116       spare_1418_1221_NAND2_1      80.2
NOR2   5      78        spare_830_1417_NOR2_1        44.3
OR2    11     39        spare_2006_1026_OR2_0        89.2
SDFF   3      29        spare_1026_1026_SDFF_1       49.4
====== ====== ========= ============================ ========

This is a dry run on the database, not an ECO. It counts distance to the
nearest of all the changed instances, not to each cell's own inputs, it
does not match the domain of a spare register to the change's (the three
new registers are CLK), and it leaves out the two cells that the change
resized.

5. Release 1.2 and release 1.3
==============================

The following table sets release 1.3 beside release 1.2. Sign-off figures
come from each release's recorded run, the clock figures from the own
clock report at the slow corner in the functional mode.

=================================== ==================== ====================
Figure                              Release 1.2          Release 1.3
=================================== ==================== ====================
Setup, worst (ns)                   +0.293 (SRAM read)   +0.323 (SRAM read)
Hold, worst (ns)                    +0.074 (fast)        +0.070 (fast)
CLK insertion (ns)                  2.893 to 3.302       2.990 to 3.372
CLK2 insertion (ns)                 3.209 to 3.248       3.309 to 3.369
CLK4 insertion (ns)                 3.000 to 3.334       3.084 to 3.468
CLK skew (ns)                       0.409                0.382
CLK4 skew (ns)                      0.334                0.384
CLK4 to CLK pair skew (ns)          -0.090 to 0.133      -0.135 to 0.218
CLK to CLK2 pair skew (ns)          -0.013 to 0.095      0.019 to 0.096
CLK to CLK4 pair skew (ns)          -0.092 to 0.092      -0.210 to 0.098
ECLK register insertion (ns)        2.932                3.071
ECLK output setup, shift, slow (ns) +0.426               +0.290
Clock-pin slew, slow and fast (ns)  0.171, 0.076         0.187, 0.082
Clock-pin slew, typical (ps)        110 (sign-off)       133 (sign-off)
Utilization at placement (%)        60.4                 61.3
Utilization routed (%)              65.0                 65.8
Standard cells, routed              73,019               75,935
Spare cells                         0                    2,677
Power on the workload (mW)          120.8                121.3
IR drop, VDD and VSS (mV)           5.45, 7.80           5.67, 7.54
Wire length (m)                     4.909                4.932
Router markers                      0                    0
=================================== ==================== ====================

Slack moves by less than 0.05 ns, and the worst path is an SRAM read
into its bank read register in both releases. The clock figures move by
more, for the following causes, read from the clock paths of both routed
chips.

* CLK4 insertion rises by 0.134 ns. The balance delays every CLK4 branch
  to the latest spoke. In release 1.3 the tree builder built spoke 2's
  tree one level deeper than in release 1.2 (depth 7 against 6), on a
  placement that the spare clusters in that receiver region change, and
  the divider register that starts CLK4 reaches the CLK4 mux 0.06 ns
  later (Q at 1.710 against 1.655 ns). The other spokes were delayed to
  spoke 2, spoke 1 by a ``sg13g2_dlygate4sd1_1`` of 0.34 ns where release
  1.2 needed none.
* CLK and CLK2 insertion rise by 0.07 and 0.12 ns, because the balance
  aims CLK 0.1 ns below the CLK4 median and CLK2 at it.
* The ECLK registers' local root is delayed to 1.2 ns ahead of the CLK
  median, which moved later, so they clock 0.139 ns later and the
  shift-mode ECLK outputs, which launch on that falling edge, keep
  0.290 ns of setup at the slow corner in place of 0.426 ns. They still
  pass at 50 % high and fail above it, as on release 1.2.
* The pair skews widen because the CLK4 spread grows (0.384 ns) while
  CLK keeps its aim below the CLK4 median. They stay within 0.22 ns of
  the 0.6 ns limit.
* The typical clock-pin slew rises by 23 ps, at
  ``spare_634_2200_SDFF_0``. The CLK4 spare registers hang on the
  generator's local root (section 2), whose tree now reaches the corners
  of the receiver bands.

6. Checks
=========

The own checks on the routed spare chip all passed, each in both modes
and at both corners where it has them. The following table gives them.

=================================== ============================================================
Check                               Result
=================================== ============================================================
Clock report (func, shift; slow,    every item passed (limits 3.5 ns insertion, 0.6 ns skew)
fast)
Crossing report (slow, fast)        every item passed, functional mode (shift has one clock)
Port report (func, shift; slow,     every item passed
fast)
Path study (slow setup, fast hold)  worst setup 0.355 ns, worst hold 0.095 ns
Scan shift                          4 chains of 5,094, 5,093, 5,093, 5,093, 81,603 bits, 0
                                    wrong; the broken chain case fails
Four-state reset                    RESET PASS, 20,000 cycles, 0 unknown, on the grade's RTL,
                                    which release 1.3 keeps (no netlist run)
TopMetal2 spacing                   TM2.bR passes
Floorplan check, placed             every item passed; its seven cases fail as expected
Floorplan check, routed             every item passed
Netlist proof                       equivalent to the grade's RTL, spares in the netlist
Early sign-off, placed              lock, sdc, constrained and exceptions pass, no unclocked
                                    register pin
Spare report, capacity rehearsal    sections 3 and 4
GDS content sum                     a28da9b0..., runs/release_1.3_gds.sum
=================================== ============================================================

The whole sign-off run at 500dcdd (``--record``) on the layout of 190f503
ended as follows, with every figure in runs/signoff.csv.

::

  PASS  slack        42 of 42 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          23 of 23 items passed
  PASS  drc          3 of 3 items passed
  figures: power_mw=121.35 period_ns=6.25 setup_slack_ns=0.32346 hold_slack_ns=0.070295
  SIGNOFF PASS esc_chip_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The duty-cycle study (``make duty-study``, clk 40 to 60 % high) on the
routed spare chip gave the following. In the functional mode every port
item passes at every duty cycle and corner. The worst setup is 0.165 ns
at 40 % high, on the half-cycle path from ``phase_q[0]`` into the
falling-edge register ``eclk0_q``, and 0.355 ns from 45 % on. Hold keeps
0.095 ns at the fast corner at every duty cycle, and the engine outputs
keep 0.147 ns of hold at 60 % high (release 1.2: 0.126 ns). In scan
shift the ECLK outputs miss setup at the slow corner above 50 % high
(-1.710 ns at 55 %, -3.710 ns at 60 %), as on release 1.2, so a tester
must hold clk at 40 to 50 % high in shift (Euxenite-ESC timing
constraints, section 6.5).

``make signoff`` from a clean clone of 500dcdd passed all 60 steps in
155 minutes: releases 1.0 to 1.3, each built from its sources, signed off
(SIGNOFF PASS with 30, 31, 30 and 30 checks) and held to its GDS content
sum, with every own check. Release 1.3's GDS there was equal to this
build's (a28da9b0...), and its record check found every figure equal to
the run above.

::

  PASS spare_final (300 s)
  PASS spare_release (6 s)
  PASS spare_equiv (12 s)
  PASS spare_signoff (1602 s)
  signoff: no failures
  60 passed, 0 failed

7. Extra DRC rules
==================

``make drc-extra FLOW_VARIANT=spare`` ran the kit's extra rules once on
this GDS, outside ``make signoff``. The drc check passed its three items
in 190 minutes with 863 rules and no marker beyond the 1,158 Pad.fR
markers that it notes (Run record: extra DRC rules on the release 1.0
and 1.3 chips, section 4).

8. Not checked
==============

* The capacity rehearsal is a dry run (section 4). No metal-only change
  was made on this layout.
* Duty cycles between the studied steps of 5 % were not timed.
