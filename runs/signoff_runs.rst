..
   ==========================================================================
   signoff_runs.rst    Whole sign-off runs of the routed chip
   ==========================================================================

==================================
Run record: sign-off of the chip
==================================

1. First run (layout of 691c6fc)
================================

The first whole run could not read the routed DEF: the kit's sign-off
views lack the I/O cells and the flow platform's bond pad. Declaring the
pads as macros then made every function check want a model for them, so
the configuration now names the flow platform's LEF, GDS and CDL files,
which hold the pad ring. Once read, the run found these faults, each
fixed before the next layout:

======================== =============================================== ==================================
Check                    Finding                                         Fix
======================== =============================================== ==================================
gatesim, power, ir, rtl  delay cells and their nets had one name         nets named apart
electrical               output pads at 10 pF over Liberty's limits;     pad pins listed with the board
                         two roots with fanout 10 and 11                 load; roots split
slack, func hold         divider to a scan input, -2.03 ns               divider off the chains
slack, shift             ECLK outputs -1.50 ns; link inputs hold         30 mA pads, early port root;
                         -2.78 ns; rst_n removal -1.41 ns                delay cells behind the pads
clocks                   slew 151 ps at typical                          slew aim 0.2 ns
routing                  74 port nets on TopMetal2                       ports labelled on Metal5
======================== =============================================== ==================================

2. Second run (layout of e91f3a8)
=================================

::

   FAIL  crossings    3 of 4 items passed
         fail reset/rst_n: rst_n to u_core.u_clkgen.bsync: stage 1 of 2 ...

Synthesis had folded ``rst_n`` into every released reset (an AND of the
pad and the second stage), so no register's reset was a plain synchronizer
output. The test bypass is now a kit mux cell kept as written. The run
also read the shift-mode ports at -0.73 ns (ECLK) and -0.69 ns (rst_n
removal), and the divider as a port register in shift mode, 2.0 ns off the
mean; the port root moved ahead of the tree, rst_n got five delay cells,
and the divider takes the synchronizer's output without the bypass. The
run was stopped in its DRC to sign off the next layout.

3. Third run (layout of e95c3d9)
================================

::

   PASS  crossings    4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          23 of 23 items passed, 1653 s
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/CLK: 1.1797 ns (at most 0.5),
         u_core/u_clkgen/bsync$_DFFE_PN0P_/CLK at 2.662, mean 3.842

The worst setup slack is +0.326 ns (shift, slow, an ECLK output) and
+0.659 ns in the functional mode; the worst hold slack is +0.029 ns at the
fast corner. Static drop at 44.4 mW is 4.9 mV on VDD and 6.6 mV on VSS.
The density deck found the global and windowed densities under the kit's
minimum on every metal, Activ and GatPoly, since the flow's fill step adds
too little. The kit's bond pad against its I/O cell breaks Pad.fR
(1,158 markers), which the sign-off notes and does not count.

4. Fourth run (layout of e95c3d9, filled GDS)
=============================================

The third run had no DRC verdict: one of the kit's extra decks ran for
over two hours without an end. The configuration now leaves the extra
rules out (``decks.extra_rules = false``), as the release bar does on a
design of over 10,000 cells, and the run prints that as a note. On the
filled GDS of ``make final`` the whole run took 33 minutes and ended
``SIGNOFF FAIL``, with every miss but one on the pending list:

::

   PASS  lvs          23 of 23 items passed, 1316 s
   OPEN  drc          3 of 5 items passed, 1573 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
         fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
         note: the kit's extra rules were not run: decks.extra_rules is false in a
         design of over 10,000 cells
   OPEN  clocks       13 of 16 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for esc_chip: run once with
         --record, and commit it

Every other check passed as in the third run. The metal densities that
failed there pass on the filled GDS. The front, back-end, wells and
density decks found no other rule broken; the Pad.fR markers (1,158) are
noted and not counted. Total power on the workload is 111.6 mW, of which
67.2 mW is in the pads driving the 10 pF board loads.

5. Fifth run (layout of c4871f5, fill of dad42c2)
=================================================

The chip was rebuilt from placement with the new clock trees (runs/
clock_tree.rst) and filled with the new FEOL fill (runs/density_fill.rst),
and the whole run was made with ``--record``, which wrote its 17 main
figures to runs/signoff.csv. Every check passed except drc, and there
only because the pending rows of AFil.g and GFil.g had nothing left to
fail under:

::

   PASS  clocks       16 of 16 items passed
   FAIL  drc          3 of 5 items passed, 1877 s
         fail pending/rule/AFil.g: nothing fails under the pending row
         esc_chip:drc:rule/AFil.g: remove the row

The rows were removed, so signoff/pending is empty.

6. Sixth run (commit de240d5)
=============================

The same layout, with the empty pending list and the recorded figures,
gave the sign-off:

::

   PASS  slack        42 of 42 items passed, 227 s
   PASS  clocks       16 of 16 items passed, 486 s
   PASS  ir           2 of 2 items passed, 769 s
   PASS  lvs          23 of 23 items passed, 1788 s
   PASS  drc          3 of 3 items passed, 1954 s
         note: the kit's extra rules were not run: decks.extra_rules is false
         in a design of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS esc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The following table gives its main figures.

======================== ===================================================
Figure                   Value
======================== ===================================================
Worst setup slack        +0.657 ns (func, slow)
Worst hold slack         +0.035 ns (shift, fast, scan path)
Port skew, CLK (slow)    0.016 ns, bsync against the CLK mean of 3.383 ns
Clock slew at typical    125 ps
Power on the workload    111.2 mW, 67.2 mW of it in the pads
Static drop              4.83 mV on VDD, 6.63 mV on VSS
Mutants                  28 of 30, 18 of 20 in control logic
Coverage                 100 % of lines, 99.6 % of branches
Run time                 36 minutes
======================== ===================================================

7. Seventh run (LINES 40, commit fb4245b)
=========================================

The chip at ``LINES`` = 40, laid out by the flow of commit 29dd4ef (Run
record: closure at LINES = 40), was run whole with ``--record`` at commit
fb4245b, so that runs/signoff.csv took the figures of the new size. It
passed every check on its first run:

::

   PASS  bench        15 of 15 items passed, 91 s
   PASS  slack        42 of 42 items passed, 217 s
   PASS  mutants      2 of 2 items passed, 420 s
   PASS  clocks       16 of 16 items passed, 435 s
   PASS  ir           2 of 2 items passed, 726 s
   PASS  drc          3 of 3 items passed, 2118 s
   PASS  lvs          23 of 23 items passed, 2131 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS esc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The following table gives its main figures against those of the sixth
run at 36 lines.

======================== ======================== ==========================
Figure                   36 lines, de240d5        40 lines, fb4245b
======================== ======================== ==========================
Worst setup slack        +0.657 ns (func, slow)   +0.571 ns (func, slow)
Worst hold slack         +0.035 ns (shift, fast)  +0.048 ns (shift, fast)
Port skew, CLK (slow)    0.016 ns                 0.072 ns
Clock slew at typical    125 ps                   103 ps
Power on the workload    111.2 mW                 113.3 mW
Static drop, VDD and VSS 4.83 and 6.63 mV         5.11 and 7.13 mV
Window drain             5,210 of 5,760 cycles    5,787 of 6,400 cycles
Window latency           14 cycles                15 cycles
Mutants                  28 of 30, 18 of 20       27 of 30, 18 of 20
Line, branch coverage    100 %, 99.6 %            100 %, 99.6 %
Logic cells (sign-off)   45,880                   49,564
Run time                 36 minutes               36 minutes
======================== ======================== ==========================
