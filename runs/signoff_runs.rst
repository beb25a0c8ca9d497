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
