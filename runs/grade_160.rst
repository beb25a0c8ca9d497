..
   ==========================================================================
   grade_160.rst    Release 1.2, the 160 MHz grade laid out afresh
   ==========================================================================

==================================================
Run record: release 1.2, the 160 MHz speed grade
==================================================

1. Grade
========

Release 1.2 runs release 1.1 at 160 MHz. CLK has a period of 6.25 ns,
CLK2 and ECLK 12.5 ns, CLK4 and BCLK 25 ns, and scan shift stays at
40 ns. The RTL and bench are release 1.1's: ``make grade-source`` copies
the sources to build/g160/src and applies eco/link_lost.patch and
eco/link_lost_tb.patch, as ``make eco-source`` does. No patch of the
grade's own was needed, and ``make grade-rtl-check`` holds the copy's RTL
to the ECO's file for file. The bench runs at ``+period_ns=6.25``.

The functional constraints set the CLK period on one line
(``set clk_period``), and the values that follow from it are derived
there: the ``bsync`` maximum (one period), the window of the static
inputs and ``scan_out`` (a quarter of it) and the ``rst_n`` maximum delay
(two periods). The grade's copy changes only that line. Before this
change the GDS content sum of release 1.1 was recorded from a clean build
of 5efef5b (runs/release_1.1_gds.sum). With the change, releases 1.0 and
1.1 were rebuilt from synthesis in the working build and both sums were
unchanged (``make release-check``).

The grade is laid out as variant ``g160`` from its own synthesis at
6.25 ns, with the project's floorplan, pad ring, SRAM rows, clock tree
plan, repair and routing settings. flow/config_160.mk only includes the
project's configuration. Placement, trees, repair and routing were all
redone at the new period.

2. Path study
=============

``make path-study`` reports the worst path of each class at the slow
corner (setup) and the fast corner (hold), in the functional mode, one
corner a session. Before the tree the clocks are ideal, and wires are
estimated from the placement by the extraction rules, as the clock stage
estimates them. The following table gives setup slack in ns for the
grade beside release 1.0 at 6.6667 ns, at each stage of the flow.

==================== ======== ======== ======== ======== ======== ========
Class                Placed            Tree              Routed
-------------------- ----------------- ----------------- -----------------
(setup, slow)        1.0      1.2      1.0      1.2      1.0      1.2
==================== ======== ======== ======== ======== ======== ========
Bank select          1.686    1.133    1.159    0.722    1.054    0.942
Bank read registers  2.067    1.720    1.725    1.076    1.480    1.080
SRAM read            0.731    0.316    0.765    0.303    0.760    0.305
SRAM write           5.419    4.664    4.696    4.492    4.709    4.346
Map lookup           0.934    0.387    0.896    0.456    0.850    0.677
CLK4 to CLK          4.358    2.996    4.056    2.949    3.831    2.829
CLK to CLK2          3.054    1.743    3.340    2.742    3.299    2.670
CLK to CLK4          2.834    2.731    3.955    3.303    3.470    2.964
Receive recovery     2.834    2.737    4.497    3.709    3.470    2.964
Clock gates          2.515    2.024    1.987    1.366    1.968    1.328
Link inputs          11.566   9.968    3.743    2.269    3.432    1.838
Engine outputs       -0.904   -1.507   3.487    2.622    3.429    2.623
bsync                1.438    0.975    3.318    3.350    3.445    3.383
==================== ======== ======== ======== ======== ======== ========

No class needed a fix of its own. The CLK paths lost about the 0.417 ns
of the period, and the SRAM read, whose ``A_DOUT`` comes 5.1 to 5.3 ns
after ``A_CLK`` at the slow corner (5.4 to 5.5 ns with the derate), kept
+0.305 ns after routing. It is the grade's floor, and no logic change
moves it. The bank select, release 1.1's worst path at +0.471 ns in the
sign-off, was placed again for the new period and ended at +0.942 ns in
this study, well clear of the floor, so no multicycle path was needed on
it and none was added. The engine outputs fail only with ideal clocks,
where the ECLK pad and its register are not counted. On the first tree,
with propagated clocks, every port, crossing, recovery and gating check
had at least 1.3 ns of setup, and the hold of every class at the fast
corner was at least +0.090 ns (the SRAM write, which hold repair holds
at its margin).

The study at the tree first read the bank select at -0.252 ns, with the
platform's wire figures, with 1.45 ns on one ``sg13g2_a22oi_1`` that
drives 0.13 pF of wire. The select and the bank read data cross the core
between the SRAM rows and the read sequencer, and those figures price such
long wires well above their extraction. With the extraction rules, as the
clock stage estimates, the same database read +0.722 ns, and the routed
chip +0.942 ns. The study now always estimates that way.

3. Flow
=======

The whole flow ran once, from synthesis to the filled GDS, with 6
threads. The following table gives the main figures of each stage.

=================== ================================================================
Stage               Result
=================== ================================================================
Synthesis           53,482 cells, 20,375 of them registers
Placement           60.7 % of the core, worst register path +0.316 ns (SRAM read)
Clock trees         the repair's own estimate +0.304 ns after it
Global route        overflow 2 tracks on 2 edges after its last pass, +0.30 ns
Detailed route      0 router markers, 65.0 % of the core
Repair stage        nothing to repair: setup +0.305, hold +0.091 ns (fast)
=================== ================================================================

The repair stage after detailed routing (flow/eco.tcl) found no failing
endpoint and copied the database unchanged, so the grade has no ECO of
its own.

4. Sign-off
===========

``signoff run signoff/esc_chip_160.toml --record`` on this layout, at
9f9158f (the layout's inputs unchanged since bafda45), ended as follows
in 39 minutes with 8 jobs.

::

   PASS  bench        15 of 15 items passed, 147 s
   PASS  slack        42 of 42 items passed, 701 s
   PASS  ir           2 of 2 items passed, 1345 s
   PASS  mutants      2 of 2 items passed, 1837 s
   PASS  lvs          23 of 23 items passed, 2318 s
   PASS  drc          3 of 3 items passed, 2359 s
   SIGNOFF PASS esc_chip_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` in a clean clone of 21ea201 then rebuilt all three
releases and passed all 42 of its steps in 142 minutes. The grade's
sign-off there ended ``SIGNOFF PASS esc_chip_160: 30 passed``, the record
check comparing its 19 figures with those written above, and its GDS has
the same content sum as this run's (runs/release_1.2_gds.sum). Releases
1.0 and 1.1 ended ``SIGNOFF PASS`` with 30 and 31 checks and matched
their own sums.

The worst setup path is an SRAM read, ``u_bank5`` ``A_DOUT[25]`` into
``rd_data[25]`` at +0.293 ns (functional mode, slow corner). The worst
hold is +0.074 ns at the fast corner, into the scan data pin of a
receiver context register, in both modes. The record check wrote the
grade's 19 figures to runs/signoff.csv, where none stood before.

5. Own checks
=============

Each of the project's own checks ran on the routed grade and passed:

* clock report at both corners and in both modes: insertion at most
  3.334 ns (CLK4, slow), 166 ps under the 3.5 ns limit, where release 1.0
  kept 77 ps; CLK skew 0.409 ns; worst clock-pin slew 0.171 ns at the
  slow corner and 0.076 ns at the fast one (a figure only, which the
  sign-off judges at the typical corner, 109.9 ps of its 150 ps there);
* crossing report at both corners at the new periods, every group timed
  as one 6.25 ns CLK period with no exception;
* port report at both corners in both modes;
* scan shift through the four chains of 5,094, 5,093, 5,093 and 5,093
  registers, 81,603 bits with no unknown, and the broken-chain case
  failing as expected;
* the four-state reset run of the grade's RTL, which is release 1.1's;
* the TopMetal2 check on the chip GDS and the floorplan check on the
  routed chip (pinout 0 of 94 pads differing, 65.0 % of the core);
* the proof of the final netlist against the grade's RTL, equivalent.

The scan shift hold, 48 ps in release 1.0, is +74 ps in the grade. The
pinout written from the grade's routed chip by ``make pinout`` is
identical to doc/pinout.rst.

``make duty-study`` timed the ports and path classes with ``clk`` high
for 40, 45, 50, 55 and 60 % of its period. Only the engine ports moved,
0.3125 ns for each 5 %. At 60 % the engine hold at the slow corner keeps
+0.126 ns, and at 40 % the engine setup keeps +1.998 ns.

The study also times the ports in the shift mode, with CLK at 40 ns, at
the same duty cycles. It read the saved routed database of the recorded
run, whose GDS still gives release 1.2's content sum, so no layout stage
ran. At 50 % it gives the figures of the shift port report exactly. The
ECLK outputs fail at the slow corner from 55 % on::

   55 %  FAIL  ECLK outputs slack           setup -1.574 ns, hold 29.749 ns against CLK
   60 %  FAIL  ECLK outputs slack           setup -3.574 ns, hold 31.749 ns against CLK

The ECLK registers launch ``eclk0`` and ``eclk1`` on the falling edge of
``clk``, which each percent of high time moves 0.4 ns later, and the
0.426 ns left at 50 % covers about one percent. The worst shift slacks at
each duty cycle are given in the following table. Setup is the recovery
from ``rst_n`` at ``u_core/u_clkgen/eclk1_q`` (rst_n) or the output path
from that register to the ``eclk1`` pin (eclk1). The hold slacks do not
move with the duty cycle. At 40 and 60 % the worst hold is on
``scan_in[1]`` into the scan data pin of
``u_core/u_link_rx6/g_line[5].context_q[34]``.

========= ================== ================== ============ ============
High (%)  Setup, slow (ns)   Setup, fast (ns)   Hold, slow   Hold, fast
                                                (ns)         (ns)
========= ================== ================== ============ ============
40        +2.816 (rst_n)     +4.514 (rst_n)     +0.647       +0.235
45        +2.426 (eclk1)     +6.514 (rst_n)     +0.647       +0.235
50        +0.426 (eclk1)     +5.793 (eclk1)     +0.647       +0.235
55        -1.574 (eclk1)     +3.793 (eclk1)     +0.647       +0.235
60        -3.574 (eclk1)     +1.793 (eclk1)     +0.647       +0.235
========= ================== ================== ============ ============

Nothing in the layout was changed for this. A tester must drive ``clk``
high for 40 to 50 % of its period in the shift mode, which the timing
constraints give (Euxenite-ESC timing constraints, section 6.5).
``make duty-study`` therefore ends in an error with its default range,
which goes to 60 %.

6. Release 1.1 and release 1.2
==============================

The following table sets the grade's figures beside those of release 1.1.
The sign-off figures come from each release's recorded run, the clock
figures from the own clock report at the slow corner.

=================================== ==================== ====================
Figure                              Release 1.1          Release 1.2
=================================== ==================== ====================
CLK period (ns)                     6.6667               6.25
Setup, worst (ns)                   +0.471 (func, slow)  +0.293 (func, slow)
Hold, worst (ns)                    +0.047 (shift, fast) +0.074 (shift, fast)
CLK insertion (ns)                  2.953 to 3.327       2.893 to 3.302
CLK2 insertion (ns)                 3.319 to 3.372       3.209 to 3.248
CLK4 insertion (ns)                 3.148 to 3.423       3.000 to 3.334
CLK skew (ns)                       0.373                0.409
CLK4 skew (ns)                      0.275                0.334
CLK4 to CLK pair skew (ns)          -0.174 to 0.124      -0.090 to 0.133
CLK to CLK2 pair skew (ns)          0.038 to 0.217       -0.013 to 0.095
CLK to CLK4 pair skew (ns)          -0.133 to 0.122      -0.092 to 0.092
Clock-pin slew, slow and fast (ns)  0.221, 0.097         0.171, 0.076
IR drop, VDD and VSS (mV)           5.12, 7.14           5.45, 7.80
Power on the workload (mW)          113.3                120.8
Drain cycles, share of the window   5,787, 0.904         5,787, 0.904
Placed cells                        73,168               73,019
Utilization of the core (%)         65.0                 65.0
Wire length (m)                     4.917                4.909
Mutants, all and control            27/30, 18/20         27/30, 18/20
Coverage, lines and branches (%)    100, 99.6            100, 99.6
=================================== ==================== ====================

Release 1.1's worst clock-pin slew is on ``half_lost[1]``, whose leaf
the ECO loaded (runs/eco_link_lost.rst). Power rises with the clock,
6.6 % for 6.7 % more cycles a second, and
the workload ran in the same number of CLK cycles. The layout picture of
the grade is doc/routed_160.png.

7. Hand-off and what was not run
================================

``make handoff FLOW_VARIANT=g160`` wrote the grade's twelve views with
their own manifest and read each one back, 26 of 26 items. The models
and the SDC are at CLK 6.25 ns.

The grade has no ECO and no patch, so no proof of grade RTL against
release 1.1 was needed beyond the file comparison. The kit's extra DRC
rules were not run on the grade's GDS. In the shift mode no duty
cycle between 50 and 55 % and none below 40 % was timed.
