..
   ==========================================================================
   release.rst    Release 1.0 runs from a clean clone
   ==========================================================================

=============================
Run record: release 1.0
=============================

1. Build and sign-off
=====================

Release 1.0 is the chip at ``LINES`` = 40. Commit 27ecc06 was cloned into
an empty folder beside the project's working copy, and ``make signoff``
rebuilt it from synthesis to the sealed, filled GDS, ran the whole
sign-off command and then every own check. All 13 steps passed in 54
minutes (the sign-off command 39 minutes of it).

::

   PASS synth (7 s)
   PASS final (468 s)
   PASS picture (28 s)
   PASS routed (9 s)
   PASS signoff (2354 s)
   SIGNOFF PASS esc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS scan (249 s)
   PASS reset (2 s)
   PASS clocks (12 s)
   PASS crossings (6 s)
   PASS ports (7 s)
   PASS tm2 (7 s)
   PASS outline (61 s)
   PASS cases (9 s)
   13 passed, 0 failed

The route check read the same slack as the working build (setup +0.760
and +1.588 ns, hold +0.174 and +0.093 ns at the slow and fast corners, no
router marker), and every figure of the sign-off report equals that of
the recorded run at fb4245b except the simulation time, so the record
check passed 21 of 21. The lock check compared the locked limits and
passed. The main figures are given in the following table.

======================== ===================================================
Figure                   Value
======================== ===================================================
Worst setup slack        +0.571 ns (func, slow)
Worst hold slack         +0.048 ns (shift, fast, scan path)
Clock insertion, slow    3.423 ns at most (CLK4), clock report
Power on the workload    113.3 mW, 67.2 mW of it in the pads
Static drop              5.11 mV on VDD, 7.13 mV on VSS
Window drain             5,787 of 6,400 cycles (0.904)
Mutants                  27 of 30, 18 of 20 in control logic
Coverage                 100 % of lines, 99.6 % of branches
Scan chains              5,093, 5,093, 5,092 and 5,092 flops, shifted
LVS and DRC              23 of 23 items, no marker on the main and
                         density rules
======================== ===================================================

2. Release bars
===============

The sign-off command was then run with ``--release`` on the same build
(into a folder of its own, so that the report of ``make signoff`` stayed).
It ended ``SIGNOFF PASS`` with 30 checks passing in 39 minutes, with the
figures of the run above, the record check again 21 of 21 and nothing
open.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 702 s
   PASS  drc          3 of 3 items passed, 2342 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          23 of 23 items passed, 2360 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS esc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules are left out by the release bar itself on a
design of over 10,000 cells, so they have still not run on this chip.
CI (``.ci/run`` with an empty home folder) passed 9 of 9 steps in 20
minutes from a clean clone of c901e5e, which differs from 27ecc06 only in
documents.

3. Hand-off views
=================

``make handoff`` on the same build wrote the twelve views into
build/handoff/base/ and read each one back, 26 items passing and none
failing, in 5.5 minutes. The manifest names commit 27ecc06 with a ``+``,
because ``make signoff`` had redrawn the routed picture in doc/. The
read-back gave the following.

::

   PASS  gds                  top cell esc_chip, 2640 x 2640 um, 57 layers, 95 passivation openings
   PASS  lef_pins             74 of 74 netlist ports
   PASS  netlist_match        73186 logic instances in both netlists
   PASS  model_slow_timing    66 setup and 65 hold paths through the model at CLK 6.6667 ns
   PASS  timing_slow_func     worst setup 0.760 ns, worst hold 0.174 ns
   PASS  timing_fast_shift    worst setup 5.941 ns, worst hold 0.059 ns

``make handoff-cases`` then failed each bad view on its own item (a LEF
without pins, a missing fast model and a truncated SPEF). The timing of
the read-back comes from the hand-off SPEF, which is extracted without
the Liberty libraries, so its worst figures differ from the sign-off's
own extraction (+0.571 ns setup, +0.048 ns hold).
