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
