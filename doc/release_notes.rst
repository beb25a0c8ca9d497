..
   ==========================================================================
   release_notes.rst    Euxenite-ESC releases with their figures
   ==========================================================================

==========================
Euxenite-ESC release notes
==========================

Euxenite-ESC is a DSL vectoring error-sample concentrator in IHP SG13G2,
built as one flat level, ``esc_chip``, with its pad ring and seal ring at
``LINES`` = 40. Every release keeps the die, the pad ring and the package
of release 1.0. Each figure below is given with the run and commit it
comes from.

1. Release 1.0
==============

1.1 Design
----------

Release 1.0 is the chip as specified, with CLK at 150 MHz and two divided
clocks. It is routed to a sealed, filled GDS, and a whole sign-off run of
it ends ``SIGNOFF PASS``. The routed chip is shown below.

.. image:: routed.png
   :width: 300

The RTL is frozen at commit 7897b3f, which made 40 the default of
``LINES`` and is the last commit that changed a file under rtl/. The files
under rtl/ are release 1.0's. Later RTL changes need a reason from a
report, a review or a failing test.

1.2 Targets and results
-----------------------

The following table gives each target against the measured figure. The
layout is run ``base`` at ``LINES`` = 40, built by the flow of commit
29dd4ef. The sign-off figures come from the whole ``signoff run`` of that
layout at commit fb4245b, and the clock figures from the project's clock
report on the same routed database. ``make signoff`` from a clean clone
of the release commit 27ecc06 rebuilt the same layout and gave the same
figures, with 30 checks passing.

============================= ============= ============================= ======
Target                        Specified     Measured                      Status
============================= ============= ============================= ======
Cycles per sample             at most 5.0   5.000 (``workload``)          met
Window drain, share of fill   at most 1.0   0.904 (5,787 of 6,400 cycles) met
Window drain cycles           at most 7,680 5,787 (``workload``)          met
Window latency                at most 20    15 cycles (``workload``)      met
Bench runs                    all pass      12 of 12                      met
Line and branch coverage      90 %          100 % and 99.6 %              met
Mutants, all and control      85 %, 70 %    27 of 30, 18 of 20            met
Setup, both modes and corners 0 ns          +0.571 ns (func, slow)        met
Hold, both modes and corners  0 ns          +0.048 ns (shift, fast)       met
Clock insertion, slow corner  3.5 ns        3.423 ns (CLK4), 3.326 (CLK)  met
Skew within a domain          0.6 ns        0.373 ns (CLK), 0.275 (CLK4)  met
Skew at crossing pairs        0.6 ns        -0.172 to 0.217 ns            met
Port register skew, CLK       0.5 ns        0.072 ns (slow)               met
Utilization at RTL freeze     62 %          60.5 % placed, 65.0 % routed  met
Die area                      6,969,600 um2 6,969,600 um2 (2,640 um)      met
Static IR drop                36 mV         5.11 mV VDD, 7.13 mV VSS      met
LVS                           no fault      23 of 23 items                met
DRC, main and density rules   no marker     no marker                     met
Sign-off, both modes          SIGNOFF PASS  SIGNOFF PASS, 30 checks       met
============================= ============= ============================= ======

The specification sets utilization at 62 % at RTL freeze, as the size by
which the number of lines is chosen. Placements measured 60.5 % of the
core at 40 lines and 64.4 % at 44, so the chip is built with 40
(Euxenite-ESC size and built LINES, section 5). The routed chip takes
65.0 % with the clock trees and the repair and hold buffers. The clock
figures are the slow corner's, in func and shift alike. The two divider
registers of the clock generator are listed apart at 0.876 ns and are not
counted in the CLK skew, since they stand ahead of the CLK2 and CLK4
trees as part of the generator. The falling-edge ECLK registers are
listed in the sign-off configuration as clocked apart from the port
registers. The sign-off's DRC runs the kit's main and density rules and
leaves the extra rules out, as its release bar does above 10,000 cells.
One of the extra decks had run over two hours without an end (Run record:
sign-off of the chip). Total power on the workload is 113.3 mW, of which
67.2 mW is in the output pads at the 10 pF board load.

1.3 Outline at RTL freeze
-------------------------

The following table gives the outline at 40 lines, from the placed
database of variant ``lines40`` and the routed database of run ``base``.

========================== ==========================================
Figure                     Value
========================== ==========================================
Die                        2,640 x 2,640 um, 6,969,600 um2
Core                       1,959.36 x 1,958.04 um, 3,836,505 um2
Cells from synthesis       53,374, of which 20,372 flip-flops
Utilization at placement   60.5 % (2,320,910 um2 of cells and SRAMs)
Utilization routed         65.0 % (73,084 cells placed)
========================== ==========================================

The die is held at its largest size by the pad ring's 25 sites a side.

1.4 Checks
----------

``make ci`` runs the sign-off of the sources, the bench, its mutants and
its coverage, then synthesis, placement, the floorplan check, the early
sign-off, the flow through detailed routing to the sealed, filled GDS, the
route check (no router marker, no negative slack at either corner), and
the proof of the routed netlist against the RTL with its two bad cases.

``make signoff`` rebuilds release 1.0 from a clean checkout to GDS, runs
the whole sign-off command, and then the project's own checks: the scan
shift simulation, the four-state reset simulation, the clock, crossing
and port reports at both corners and modes, the TopMetal2 spacing check
on the final GDS, the floorplan check on the routed chip, and the bad
cases of each report. It then holds the rebuilt release 1.0 GDS to the
content sum in runs/release_1.0_gds.sum (the GDS with its time stamps set
to zero, since each write stamps the time). The release must end
``SIGNOFF PASS``. From a clean clone of the release 1.0 commit 27ecc06,
``make signoff`` passed all 13 of its steps in 54 minutes, the sign-off
command ending ``SIGNOFF PASS`` with every figure equal to the run at
fb4245b, and the release run with ``--release`` on the same build also
ended ``SIGNOFF PASS`` (Run record: release 1.0).

1.5 Known weaknesses
--------------------

signoff/pending is empty. The following points are known and left as
they are.

* The slow-corner clock insertion keeps 77 ps to its 3.5 ns target, and
  hold in the shift mode at the fast corner 48 ps (Run record: closure at
  LINES = 40).
* Five mutants survive within the bars (4, 14, 20, 96 and 97). Mutant 4
  only reloads a line-map entry with the value it holds. The others change
  no port value in functional mode at the built size, so no bench run can
  catch them (Run record: surviving mutants).
* No stimulus at the ports closes a window at its deadline at the built
  size. A link that loses its slot marks counts as done, and a fragment
  that keeps them ends before the deadline. The ``unfinished`` run checks
  the close without the unfinished lines, their invalid bits and the next
  window instead, and the deadline flag of the packet header stays
  unexercised.
* The flow's last step puts 1.6 pF on each pad-to-bond-pad net, because it
  loads the Liberty libraries before it extracts (Run record: pad-net
  parasitics at hand-off). The own reports and the hand-off SPEF extract
  without them (0.39 pF). The route check still loads them first and so
  times those nets pessimistically.
* The kit's bond pad against its I/O cell breaks Pad.fR (1,158 markers),
  which the sign-off notes and does not count.
* The kit's extra DRC rules ran once to an end on the release 1.0 GDS
  (``make drc-extra``, 210 minutes, every deck ended) and found no marker
  beyond the Pad.fR ones (Run record: extra DRC rules on the release 1.0
  and 1.3 chips). They were not run on the release 1.1 GDS, and the sign-off's own
  DRC still leaves them out.
* A soft reset's clear is not timed past its synchronizer, and nothing
  holds what it clears from the logic that keeps running. A datapath reset
  reaches the configuration's write queue through ``seq_idle`` and the
  unpackers' copies of the common exponents, and a receive reset reaches
  link 0's nibble registers and the crossbar's capture fields. A line-map
  or tone-map write that waits in the queue during a drain can then be
  lost, applied twice or written to another entry if a datapath reset
  commits before the drain ends. Release 1.6 holds all of them (section
  7.2).

2. Release 1.1
==============

2.1 Design
----------

Release 1.1 sets header flags bit 1 in all four headers of a window when
the crossbar sees a link lost in a cycle of the window, by a loss of
alignment or a receive reset ("Euxenite-ESC error-sample concentrator",
section 6.5). The change adds three registers and 77 gates. It is a patch
in eco/ that make applies to a copy of the RTL and bench, and
flow/eco_patch.tcl carries it into release 1.0's routed database: the
changed cones are copied in, dead gates removed, new cells placed with
every released cell locked, the new registers put on their nearest clock
and reset leaves and into scan chain 1, the changed nets rerouted,
repaired and refilled (Run record: release 1.1, the link-loss flag as an
ECO). It is an all-layer ECO, because release 1.0 has no spare cells.
``make eco-final`` builds the chip as flow variant ``eco``, and its
sign-off configuration signoff/esc_chip_eco.toml holds the same limits, a
``[frozen]`` table and the ECO's own goals.

Release 1.1's RTL is release 1.0's with eco/link_lost.patch applied, which
make does in build/eco/src.

2.2 Targets and results
-----------------------

The following table gives release 1.1's figures beside release 1.0's. They
come from ``make signoff`` in a clean clone of commit 5efef5b, which
passed all 27 of its steps in 76 minutes. It rebuilt release 1.0, whose
sign-off ended ``SIGNOFF PASS`` (30 checks) and whose GDS matched release
1.0's content sum, then built the ECO chip from it, whose whole sign-off
ended ``SIGNOFF PASS`` (31 checks, the frozen table, the goals and the
record among them), and ran the own checks on both. Every sign-off figure
of the ECO equals the recorded one of the earlier whole run at c05278e.
The clock figures come from the project's clock report on the ECO's
routed database.

============================= ============= =============================== ===============================
Target                        Specified     Release 1.0                     Release 1.1
============================= ============= =============================== ===============================
Cycles per sample             at most 5.0   5.000                           5.000
Window drain, share of fill   at most 1.0   0.904                           0.904
Bench runs                    all pass      12 of 12                        12 of 12
Line and branch coverage      90 %          100 % and 99.6 %                100 % and 99.6 %
Mutants, all and control      85 %, 70 %    27 of 30, 18 of 20              27 of 30, 18 of 20
Setup, both modes and corners 0 ns          +0.571 ns (func, slow)          +0.471 ns (func, slow)
Hold, both modes and corners  0 ns          +0.048 ns (shift, fast)         +0.047 ns (shift, fast)
Clock insertion, slow corner  3.5 ns        3.423 ns (CLK4), 3.326 (CLK)    3.423 ns (CLK4), 3.327 (CLK)
Skew within a domain          0.6 ns        0.373 ns (CLK), 0.275 (CLK4)    0.373 ns (CLK), 0.275 (CLK4)
Skew at crossing pairs        0.6 ns        -0.172 to 0.217 ns              -0.174 to 0.217 ns
Static IR drop                36 mV         5.11 mV VDD, 7.13 mV VSS        5.12 mV VDD, 7.14 mV VSS
Power on the workload         none          113.3 mW                        113.3 mW
LVS                           no fault      23 of 23 items                  23 of 23 items
DRC, main and density rules   no marker     no marker                       no marker
Cells added by the ECO        at most 160   -                               88
Released cells moved          0             -                               0
Nets rerouted                 at most 268   -                               182
Frozen ports, pins, outline,  unchanged     -                               7 of 7 items
placement and clock tree
Sign-off, both modes          SIGNOFF PASS  SIGNOFF PASS, 30 checks         SIGNOFF PASS, 31 checks
============================= ============= =============================== ===============================

The ECO's ceilings are twice its estimates from the edit (80 cells added,
none moved, 134 nets). It added 88 cells: 77 gates, 3 registers and 8
fanout buffers that the repair put on released nets that the new loads
took past 8. It removed the 4 gates of the released flag bit's cones, and
resized 2. The setup slack fell by 0.1 ns on the released path from
``sample_bank[11]`` to ``sample_port0[20]``. The ECO's fanout buffers do
not lie on it. The path lost 0.151 ns in its launch clock, because the
new ``half_lost`` registers took the clock leaf of ``sample_bank[11]``
from 25.9 to 67.2 fF (Run record: release 1.1, the link-loss flag as an
ECO, section 5). The proof of the ECO's final netlist against the patched
RTL ends equivalent, and the same netlist against the released RTL
differs at ``eng0_data[1]``.

2.3 Checks
----------

For release 1.1, ``make ci`` then runs the ECO stage on the routed chip,
the route check of the ECO, the sign-off of the patched sources and
bench, the ECO chip's GDS and the proof of its netlist against the
patched RTL.

``make signoff`` builds the ECO chip from the rebuilt release 1.0 chip,
proves the ECO's netlist against the patched RTL, and runs the whole
sign-off and the same own checks on the ECO chip, with the bench runs of
five mutants of the link-loss logic (``make eco-mutants``, each of which
must fail a run). It holds the rebuilt release 1.1 GDS to
runs/release_1.1_gds.sum in the same way as release 1.0's. The release
must end ``SIGNOFF PASS``, and it needs release 1.0's routed chip.

2.4 Known weaknesses
--------------------

Release 1.1 adds the following to the points of section 1.5.

* The ECO's new registers hang 240 to 280 um from their clock leaf
  drivers, because the nearer leaves held 8 loads or also drive clock
  gates. The clock report still passes with the CLK skew unchanged at
  0.373 ns. The clock pin of ``half_lost[1]`` has the chip's worst slew,
  0.221 ns at the slow corner, where release 1.0's worst is 0.158 ns. The
  sign-off's clock slew check, at the typical corner, passes.
* Bench cases that no run reaches: a loss at a deadline close (no
  deadline close is reachable, section 1.5), a loss near a close that
  waited for a drain (the model cannot fix that close to the cycle, and a
  trial failed as too close to call), a link that acquires and then loses
  in one window, a loss while a receive hold stands, and a receive reset
  whose commit meets a close. The rule that a loss counts for both halves
  cannot be exercised, since one half fills at a time. The specification
  states each outcome.
* The ECO's edit copies the cones of the pins that eco/link_lost.cones
  lists. Its random simulation of every other pin cannot reach rare
  conditions such as the header slot, so a list that left out a changed
  pin would pass it (a trial list naming ``tx0_data[2]`` instead did). The
  proof of the ECO's netlist against the patched RTL, in CI and ``make
  signoff``, would catch it, because such a netlist keeps release 1.0's
  bit 1. That was reasoned, and not run with a wrong list.
* The ECO changed the wires of 31 released nets that it did not touch,
  one of them a CLK leaf, because the router moves neighbours.
* The five surviving mutants of the ECO's sign-off are those of release
  1.0. None is in the new logic. Five mutants of the new logic are kept
  as patches in eco/mutants/, and ``make eco-mutants`` requires each to
  fail a bench run. It runs them on the simulator of tools/, not on the
  sign-off's bench build, and stops each at its first failing run.
* The unheld soft reset crossings of release 1.0 (section 1.5) stand.

3. Release 1.2
==============

3.1 Design
----------

Release 1.2 runs release 1.1 at 160 MHz: CLK at 6.25 ns, CLK2 and the
engine clocks at 12.5 ns, CLK4 and BCLK at 25 ns, scan shift still at
25 MHz. Its RTL and bench are release 1.1's, copied and patched by ``make
grade-source`` into build/g160/src, and the bench runs at
``+period_ns=6.25``. The functional constraints set the CLK period on one
line and derive the ``bsync``, static-input, ``scan_out`` and ``rst_n``
budgets from it, and the grade's copy changes only that line
("Euxenite-ESC timing constraints", section 6). ``make grade`` synthesizes
the copy and lays it out as flow variant ``g160`` with the package,
floorplan and flow settings of release 1.0, from placement on. No class of
path needed a fix of its own, no grade patch was made, and no multicycle
path was added (Run record: release 1.2, the 160 MHz speed grade). The
grade's layout is shown below.

.. image:: routed_160.png
   :width: 300

3.2 Targets and results
-----------------------

The following table gives each target against the grade's figures. They
come from ``make signoff`` in a clean clone of commit 21ea201, which
passed all 42 of its steps in 142 minutes. Its grade sign-off ended
``SIGNOFF PASS`` with 30 checks, every figure equal to the recorded whole
run at 9f9158f (``--record``), and the grade's GDS content equal to that
run's. The clock figures come from the project's clock report on the same
routed database.

============================= ============= ===============================
Target                        Specified     Release 1.2 (160 MHz)
============================= ============= ===============================
Cycles per sample             at most 5.0   5.000
Window drain, share of fill   at most 1.0   0.904 (5,787 of 6,400 cycles)
Window latency                at most 20    15 cycles
Bench runs at 6.25 ns         all pass      12 of 12
Line and branch coverage      90 %          100 % and 99.6 %
Mutants, all and control      85 %, 70 %    27 of 30, 18 of 20
Setup, both modes and corners 0 ns          +0.293 ns (func, slow)
Hold, both modes and corners  0 ns          +0.074 ns (func and shift, fast)
Clock insertion, slow corner  3.5 ns        3.334 ns (CLK4), 3.302 (CLK)
Skew within a domain          0.6 ns        0.409 ns (CLK), 0.334 (CLK4)
Skew at crossing pairs        0.6 ns        -0.092 to 0.133 ns
Port register skew, CLK       0.5 ns        0.032 ns (slow)
Die area                      6,969,600 um2 6,969,600 um2 (2,640 um)
Static IR drop                36 mV         5.45 mV VDD, 7.80 mV VSS
Power on the workload         none          120.8 mW
LVS                           no fault      23 of 23 items
DRC, main and density rules   no marker     no marker
Sign-off, both modes          SIGNOFF PASS  SIGNOFF PASS, 30 checks
============================= ============= ===============================

The worst setup path is an SRAM read into its bank read register, the
grade's floor, since the SRAM's output comes 5.1 to 5.3 ns after its clock
at the slow corner. Release 1.1's worst path, the bank select into the
sample ports, was placed again for the new period and keeps +0.942 ns in
the project's path study. Insertion keeps 166 ps under its target and
the scan shift hold 74 ps, where release 1.0 kept 77 and 48 ps. Power
rises 6.6 % with the clock. ``clk`` was timed with 40 to 60 % of its
period high, and at 60 % the engine port hold keeps 0.126 ns ("Euxenite-ESC
integration notes", section 12). The grade's pinout is release 1.1's.

3.3 Checks
----------

For release 1.2, ``make ci`` writes the grade's sources and constraints
and runs the sign-off of the grade's sources and bench at 6.25 ns.

``make signoff`` builds the grade, checks that its RTL is release 1.1's,
proves its netlist, and runs its whole sign-off and the own checks with
the path study. Only the grade may end ``SIGNOFF OPEN``, on pending rows
of its own. The grade's GDS content sum is recorded in
runs/release_1.2_gds.sum, and ``make signoff`` holds it there since
a694a98.

Releases 1.0 and 1.1 were rebuilt after the constraints changed, in the
working build and in the same clean clone of 21ea201, where both again
ended ``SIGNOFF PASS`` (30 and 31 checks) and both GDS matched their
recorded content sums (``make release-check``).

3.4 Known weaknesses
--------------------

Release 1.2 adds the following to the points of sections 1.5 and 2.4.

* The grade's setup margin is +0.293 ns, on the SRAM read into the bank
  read registers, which no logic change moves.
* In scan shift the ECLK outputs keep 0.426 ns of setup at the slow
  corner with ``clk`` 50 % high, and miss it above 50 % (-1.574 ns at
  55 %, -3.574 ns at 60 %), so the board must hold ``clk`` at 40 to 50 %
  high in shift. The functional mode holds from 40 to 60 %. An earlier
  version of this list gave 0.67 ns for the shift setup, which the port
  report of the routed grade does not show.
* The kit's extra DRC rules were not run on the grade's GDS.
* The link-loss bench cases that no run reaches, listed in section 2.4,
  are not reached at 6.25 ns either, since the bench is release 1.1's.
* The unheld soft reset crossings of release 1.0 (section 1.5) stand.

4. Release 1.3
==============

Release 1.3 is release 1.2 laid out afresh with spare-cell clusters for
metal-only changes. The RTL, bench, constraints, package, floorplan,
pinout and limits are release 1.2's, and ``make spare`` lays out the
grade's synthesized netlist as flow variant ``spare``. The spare cells
are described in Euxenite-ESC floorplan, section 9, and the runs that
set them in Run record: release 1.3, spare cells.

4.1 Targets and results
-----------------------

The figures come from the whole sign-off run recorded at 500dcdd on the
layout of 190f503 and from the project's own reports on the same routed
database. ``make signoff`` in a clean clone of 500dcdd passed all 60 of
its steps in 155 minutes. It rebuilt release 1.3's GDS equal to its
recorded content sum (a28da9b0..., runs/release_1.3_gds.sum), and its
sign-off of release 1.3 ended SIGNOFF PASS with 30 checks, the record
check holding every figure to the recorded run. Releases 1.0, 1.1 and
1.2 ended SIGNOFF PASS in the same run (30, 31 and 30 checks), each GDS
equal to its sum.

============================= ============= ===============================
Target                        Specified     Release 1.3 (160 MHz)
============================= ============= ===============================
Cycles per sample             at most 5.0   5.000
Window drain, share of fill   at most 1.0   0.904 (5,787 of 6,400 cycles)
Window latency                at most 20    15 cycles
Bench runs at 6.25 ns         all pass      12 of 12
Line and branch coverage      90 %          100 % and 99.6 %
Mutants, all and control      85 %, 70 %    27 of 30, 18 of 20
Setup, both modes and corners 0 ns          +0.323 ns (func, slow)
Hold, both modes and corners  0 ns          +0.070 ns (func and shift, fast)
Clock insertion, slow corner  3.5 ns        3.468 ns (CLK4), 3.465 (CLK)
Skew within a domain          0.6 ns        0.475 ns (CLK, shift), 0.384 (CLK4)
Skew at crossing pairs        0.6 ns        -0.210 to 0.218 ns
Port register skew, CLK       0.5 ns        0.020 ns (slow)
Die area                      6,969,600 um2 6,969,600 um2 (2,640 um)
Static IR drop                36 mV         5.67 mV VDD, 7.54 mV VSS
Power on the workload         none          121.3 mW
LVS                           no fault      23 of 23 items
DRC, main and density rules   no marker     no marker
Sign-off, both modes          SIGNOFF PASS  SIGNOFF PASS, 30 checks
============================= ============= ===============================

4.2 Spare cells
---------------

The following table gives the spare figures of the routed chip
(``make spare-report`` and ``make spare-rehearsal``).

================================ ===========================================
Figure                           Value
================================ ===========================================
Clusters                         88 full, 12 in the SRAM channels
Spare cells                      1,900 gates, 200 diodes, 69 registers (30
                                 CLK, 3 CLK2, 36 CLK4), 508 ties
Gate reach                       176.8 um at the farthest cell, limit 200
Register reach                   282.7 um (CLK4), limit 300
Share                            3.74 % of standard cells at placement,
                                 3.53 % routed, 0.735 % of the core area
Tie fanout                       8 inputs at most
Capacity for release 1.1's       every kind within 300 um, farthest BUF2 at
change                           103.4 um
================================ ===========================================

4.3 Checks
----------

Every own check of section 6 of the run record passed on the routed
spare chip: clock, crossing and port reports, path study, scan shift
through every chain, the four-state reset of the RTL, TopMetal2 spacing,
the floorplan check on the placed and routed chip with its cases, the
netlist proof against the grade's RTL and the early sign-off on the
placed chip. Releases 1.0, 1.1 and 1.2 were rebuilt in the working build
after the shared flow scripts changed, and their GDS matched their sums.

The kit's extra DRC rules ran once on release 1.3's GDS (``make
drc-extra FLOW_VARIANT=spare``). The drc check passed in 190 minutes with
863 rules and no marker beyond the 1,158 Pad.fR markers that it does not
count (Run record: extra DRC rules on the release 1.0, 1.3, 1.4 and 1.5 chips,
section 4).

4.4 Known weaknesses
--------------------

* Clock insertion keeps 32 ps to its 3.5 ns target, since the balance
  delays every branch to the latest CLK4 spoke, which the spare clusters'
  placement made one level deeper.
* The typical-corner clock-pin slew is 133 ps against the 150 ps limit,
  at a spare register on the generator's local CLK4 root.
* The capacity of the spares was rehearsed on the database only. No
  metal-only change was made, so the rewiring, the Metal1 to Metal5
  reroute and the antenna repair by the spare diodes are untried.
* The rehearsal counts distance to the nearest changed instance, not to
  each new cell's own inputs, and does not match a spare register's
  domain to the change's.
* The four-state reset runs on the RTL, which has no spare registers.
  Their reset is held by the floorplan check.
* The unheld soft reset crossings of release 1.0 (section 1.5) stand.

5. Release 1.4
==============

Release 1.4 adds flags bit 2 of the packet header, the map-change flag,
to release 1.3 as a metal-only change. The flag is set in all four
headers of a window when, since the previous drain ended, a line-map or
tone-map write has landed or the datapath has been reset
(Euxenite-ESC error-sample concentrator, section 6.6). An engine must
also treat the maps as changed after a skipped window number or a cut
packet. The change is made on release 1.3's routed chip from its spare
cells (``make metal``), and every mask below Metal1 and from TopVia1 up
is release 1.3's. Run record: release 1.4, the map-change flag in metal
only, gives the gate list, the spares used, the nets rerouted and the
runs that decided the stage.

The following picture shows the change area of the routed chip, about
700 um square east of the centre, with the used spares in green and the
new nets in yellow (``make metal-picture``).

.. image:: metal_change.png
   :width: 400px

5.1 Targets and results
-----------------------

The figures come from the whole sign-off run recorded at 39516f3 on the
layout of a59ed89 and from the project's own reports on the same routed
database. ``make signoff`` in a clean clone of 39516f3 passed all 78 of
its steps in 180 minutes. It rebuilt release 1.4's GDS equal to its
recorded content sum (f50892d1..., runs/release_1.4_gds.sum), and its
sign-off of release 1.4 ended SIGNOFF PASS with 31 checks, the record
check holding every figure to the recorded run. Releases 1.0 to 1.3
ended SIGNOFF PASS in the same run (30, 31, 30 and 30 checks), each GDS
equal to its sum.

============================= ============= ===============================
Target                        Specified     Release 1.4 (160 MHz)
============================= ============= ===============================
Cycles per sample             at most 5.0   5.000
Window drain, share of fill   at most 1.0   0.904 (5,787 of 6,400 cycles)
Window latency                at most 20    15 cycles
Bench runs at 6.25 ns         all pass      12 of 12
Line and branch coverage      90 %          100 % and 99.6 %
Mutants, all and control      85 %, 70 %    27 of 30, 18 of 20
Mutants of the flag logic     all caught    10 of 10, equivalent change survives
Setup, both modes and corners 0 ns          +0.131 ns (func, slow, new cone)
Hold, both modes and corners  0 ns          +0.070 ns (fast)
Clock insertion, slow corner  3.5 ns        3.468 ns (CLK4), 3.465 (CLK, shift)
Skew within a domain          0.6 ns        0.475 ns (CLK, shift), 0.384 (CLK4)
Skew at crossing pairs        0.6 ns        -0.210 to 0.218 ns
Port register skew, CLK       0.5 ns        0.020 ns (slow)
Static IR drop                36 mV         5.67 mV VDD, 7.54 mV VSS
Power on the workload         none          121.4 mW
Cells added, removed, moved   0             0, 0, 0, and 0 resized
Nets rerouted                 106           106, the nets whose pins changed
LVS                           no fault      23 of 23 items
DRC, main and density rules   no marker     no marker
Sign-off, both modes          SIGNOFF PASS  SIGNOFF PASS, 30 checks
============================= ============= ===============================

5.2 Masks
---------

``make layer-check`` compared release 1.4's GDS with release 1.3's layer
by layer. The following table gives the result. Every mask not listed as
changed is release 1.3's.

=================== ==========================================================
Masks               Layers
=================== ==========================================================
Changed (cut again) Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5,
                    with the fill of Metal2 to Metal5
Unchanged           Activ, GatPoly, Cont, the wells, implants and other base
                    layers, Metal1 and its fill, TopVia1, TopMetal1, TopVia2,
                    TopMetal2 and their fill, and the seal ring
=================== ==========================================================

Metal1 did not change, since the router reached every new pin from
Metal2, so 8 masks are cut again.

5.3 Checks
----------

The kit's extra DRC rules ran once on release 1.4's GDS (``make
drc-extra FLOW_VARIANT=metal``). The drc check passed in 167 minutes with
863 rules and no marker beyond the 1,158 Pad.fR markers that it does not
count (Run record: extra DRC rules on the release 1.0, 1.3, 1.4 and
1.5 chips, section 5).

Every own check passed on the routed chip: clock, crossing and port
reports, path study, scan shift through the four chains (5,094, 5,094,
5,093 and 5,093 bits), the four-state reset of the release 1.4 RTL,
TopMetal2 spacing, the floorplan check on the routed chip, the route
check, the proof of the final netlist against the release 1.4 RTL and
the spare report. 48 spares are used and 2,629 are free. The free
spares' gate reach is 176.8 um and their register reach 282.7 um
(CLK4), equal to release 1.3's.

5.4 Known weaknesses
--------------------

* Setup margin fell from 0.323 to 0.131 ns. The new cone runs through 14
  spares over about 1 mm, and the sign-off's derates weigh on its late
  arrival.
* The bench has no case for a datapath reset in the cycle a drain ends,
  nor for a write that lands while the datapath is held in reset. It also
  has no case that checks the drain end, which the RTL places 3 or 4
  cycles after 144L + 32 (Euxenite-ESC error-sample concentrator,
  section 6.1, gives it exactly).
* Reuse of released nets rests on random runs, and only the proof of the
  final netlist settles it.
* The global router does not see the held wiring, and a spare whose
  output release 1.3 routed over is found only by a failed route.
* No four-state run was made of the release 1.4 netlist.
* The unheld soft reset crossings of release 1.0 (section 1.5) stand.

6. Release 1.5
==============

Release 1.5 is release 1.4's function at 160 MHz with 48 more clock gates
and the crossbar's group bus held between writes, laid out afresh on
release 1.3's die, pinout, floorplan, power grid, clock roots and spare
clusters (``make lowpower``). Every port shows release 1.4's value in
every cycle. The measures and the budget stand in Euxenite-ESC
error-sample concentrator, section 12. Run record: release 1.5, power
recovery by gating, gives the breakdown before and after, the mutants and
the runs that decided the layout.

6.1 Targets and results
-----------------------

The figures come from the whole sign-off run recorded at 5401637 on the
layout built from 3ba7132 and from the project's own reports on the same
routed database. The GDS content sum is fd3e9d00...
(runs/release_1.5_gds.sum). ``make signoff`` in a clean clone of 5401637
ran 101 steps of releases 1.0 to 1.5 in 222 minutes. It rebuilt every
GDS equal to its sum, and every release ended SIGNOFF PASS (30, 31, 30,
30, 31 and 30 checks), release 1.5's record check holding its 22 figures
to the recorded run. 100 steps passed. The routed floorplan check of
release 1.5 failed when the disk filled while it wrote its DEF, and passed
when run again in the same clone after space was freed.

============================= ============= ===============================
Target                        Specified     Release 1.5 (160 MHz)
============================= ============= ===============================
Power on the workload         113.9 mW      101.35 mW (release 1.4 121.37)
Core power                    recorded      29.66 mW (release 1.4 49.67)
Port values against 1.4       every cycle   12 of 12 runs, no mismatch
Cycles per sample             at most 5.0   5.000
Window drain, share of fill   at most 1.0   0.904 (5,787 of 6,400 cycles)
Window latency                at most 20    15 cycles
Bench runs at 6.25 ns         all pass      12 of 12
Line and branch coverage      90 %          100 % and 98.5 %
Mutants, all and control      26, 14        26 of 30, 19 of 20
Setup, both modes and corners 0 ns          +0.322 ns (func, slow, SRAM read)
Hold, both modes and corners  0 ns          +0.063 ns (shift, fast)
Clock insertion, slow corner  3.5 ns        3.386 ns (CLK2), 3.379 (CLK4)
Skew within a domain          0.6 ns        0.349 ns (CLK, shift), 0.239 (CLK4)
Skew at crossing pairs        0.6 ns        -0.175 to 0.224 ns
Clock-pin slew, typical       150 ps        110 ps
Static IR drop                36 mV         3.30 mV VDD, 4.48 mV VSS
LVS                           no fault      23 of 23 items
DRC, main and density rules   no marker     no marker
Sign-off, both modes          SIGNOFF PASS  SIGNOFF PASS, 29 checks
============================= ============= ===============================

6.2 Checks
----------

Every own check passed on the routed chip: clock report (with the SRAM
leaves item, no gate ahead of any macro or its read registers), crossing
and port reports at both corners and in both modes, path study, scan
shift through the four chains (5,094, 5,094, 5,093 and 5,093 bits), the
four-state reset run of the release 1.5 RTL, TopMetal2 spacing, the
floorplan check on the placed chip with its 11 bad cases and on the
routed chip, the route check, and the spare report (all 2,681 spares
free, gate reach 176.6 um, register reach 279.8 um in CLK4). The proofs
of the synthesized and the final netlist against the release 1.5 RTL are
equivalent. ``make port-compare`` passed all 12 bench runs with no
mismatch, and its cases (a flipped header flag, a wider ``scan_out``)
fail as expected. ``make handoff FLOW_VARIANT=lowpower`` read back all
26 items. The kit's extra DRC rules ran once on the release 1.5 GDS
(``make drc-extra FLOW_VARIANT=lowpower``), and the drc check passed in
169 minutes with 863 rules and no marker beyond the 1,158 Pad.fR markers
that it does not count (Run record: extra DRC rules on the release 1.0,
1.3, 1.4 and 1.5 chips, section 6).

6.3 Known weaknesses
--------------------

* Mutant 28 (a result written to both halves) survives. Release 1.4's
  bench caught it, but the validity gates now hide it unless a drop on
  the same link meets the write, and the locked bench drops no sample at
  40 lines. Mutants 4, 15, 22 and 108 survive as in release 1.4.
* The proof of release 1.5's RTL against release 1.4's ends
  NOT-EQUIVALENT at the SRAM pins, which the held bank registers change
  while a macro is idle. The port comparison stands in, from the first
  reset release on and without scan shift.
* The measures were judged on the routed chip with the sign-off's power
  check, since a layout took 5.5 minutes. The flow's power report after
  the clock tree (``make power-report``) was written afterwards, and
  shows 15.6 of the 20.0 mW there.
* The flow's extraction gives about 10 % less wire capacitance than the
  sign-off's, which slow edges on long nets turn into up to 0.5 ns. The
  tighter slew limit after routing brought both to the same worst path,
  the SRAM read (flow +0.325 ns, sign-off +0.322 ns), but the gap is
  still there on any net that the limit leaves slow.
* The unheld soft reset crossings of release 1.0 (section 1.5) stand.

7. Release 1.6
==============

Release 1.6 is release 1.5's function at a 175 MHz core clock, laid out
afresh on the same die, pads, pinout, package, power grid and floorplan,
with release 1.3's spare plan (``make grade175``). Each SRAM is read in
two cycles, and the sequencer starts its line-map lookups and reads two
cycles earlier in every slot, so every port shows release 1.5's value in
every CLK cycle (Euxenite-ESC error-sample concentrator, section 13).
Run record: release 1.6, the 175 MHz grade, gives the path study before
the change, the layouts that decided it and every figure below.

7.1 Targets and results
-----------------------

The figures come from the whole sign-off run recorded at 4efb76c on the
layout built from d9c608b and from the project's own reports on the same
routed database. The GDS content sum is 89abf074...
(runs/release_1.6_gds.sum). ``make signoff RELEASES=1.6`` from a
clean clone of e71dfd5 passed all 28 of release 1.6's steps in 99
minutes, the GDS equal to its sum and the sign-off PASS with 30 checks,
its record check included.

============================= ============= ===================================
Target                        Specified     Release 1.6 (175 MHz)
============================= ============= ===================================
Power on the workload         114.1 mW      110.79 mW
Core power                    35.7 mW       32.38 mW (release 1.5 29.66 at 160)
Port values against 1.5       every cycle   12 of 12 runs, no mismatch
Cycles per sample             at most 5.0   5.000
Window drain, share of fill   at most 1.0   0.904 (5,787 of 6,400 cycles)
Window latency                at most 20    15 cycles
Bench runs at 5.714 ns        all pass      12 of 12
Line and branch coverage      90 %          100 % and 98.2 %
Mutants, all and control      26, 14        26 of 30, 18 of 20
Setup, both modes and corners 0 ns          +0.423 ns (func, slow, bank address)
Hold, both modes and corners  0 ns          +0.086 ns (fast, SRAM address)
Engine ports, clk 40 to 60 %  0 ns          setup +0.711 ns, hold +0.488 ns
Clock insertion, slow corner  3.5 ns        3.346 ns (CLK4)
Clock-pin slew, typical       150 ps        106.77 ps
Static IR drop                36 mV         3.43 mV VDD, 4.84 mV VSS
Sign-off, both modes          SIGNOFF PASS  SIGNOFF PASS, 29 checks
============================= ============= ===================================

7.2 Changes beside release 1.5
------------------------------

* RTL (eco/grade175.patch): the bank's read register loads on the second
  edge after its macro's read, enabled by a two-stage read flag; the
  sequencer's lookups and reads move two cycles earlier; an assertion
  checks that no macro is read on two edges in a row, from the bank's
  first reset on.
* RTL (eco/grade175_hold.patch): every signal that leaves a domain under
  a soft reset is held from cycle 0. A datapath hold, removed with the
  reset at cycle 40, stops the configuration's write queue and the
  unpackers' exponent copies; link 0's nibbles and the crossbar's capture
  fields are not taken while the receive hold is set. A write queued
  before a datapath reset lands in cycle 42 (specification, section 2.2).
* Constraints: the period line at 5.714 ns and a multicycle of 2 (setup)
  and 1 (hold) from the macros' clock pins to the read registers.
* Layout: each link chain's last delay cell is a short one; two short
  delay cells ahead of each engine pad; clock gates moved to their sinks
  after global placement; the flow's wire estimates fitted to the
  sign-off's extraction and its repair after routing on the extraction
  scaled as the sign-off scales it; no 0.75 ns slew limit; the local
  CLK4 root split by its best grid; Metal2 and Metal3 filled up to the
  minimum space from drawn metal; each link capture register at the core
  edge beside its pad; the repair after routing leaves the link inputs
  alone.

7.3 Checks
----------

Every own check passed on the routed chip: clock report, crossing and
port reports at both corners and in both modes, the path study, the duty
study at 40 and 60 % ``clk`` high, the gate report (712 gates within
100 um of their sinks' centre), scan shift through the four chains
(5,100, 5,100, 5,100 and 5,099 bits), the four-state reset run of the
release 1.6 RTL, TopMetal2 spacing, the floorplan check on the placed and
the routed chip, the route check, the spare report, and the reset-path
report (no unheld end in any domain, at both corners) with its cases.
``make hold-probe`` passed all 12 bench runs with a queued write landing
in cycle 42 of a datapath reset, and its cases fail as expected. The proofs of the synthesized and the final netlist against the
release 1.6 RTL are equivalent. ``make port-compare-175`` passed all 12
bench runs with no mismatch, and its cases fail as expected. ``make
read-rule-cases`` fails the bench on a schedule that reads a macro on two
edges in a row. ``make handoff FLOW_VARIANT=grade175`` read back all 26
items. The kit's extra DRC rules passed on the GDS
before the soft reset holds (content sum 84621794..., 171 minutes, 863
rules, no marker beyond the 1,158 Pad.fR markers; Run record: extra DRC
rules, section 7); they have not been run to an end on this GDS.

7.4 Known weaknesses
--------------------

* The link window is the chip's tightest margin: setup +0.524 ns and
  scan-shift hold +0.113 ns (fast) in the sign-off.
* The holds of the soft reset sequence are checked by the reset-path
  report and the hold probe, not by timing: the router's timer has no
  clear-to-output arcs. No bench case delivers a link 0 nibble inside a
  receive hold.
* Release 1.6's RTL is not equivalent to release 1.5's in its read
  timing; the port comparison stands in, from the first reset release on
  and without scan shift.
* The flow's estimates use the slow corner's wire values for both
  corners, and its in-session extraction of a pad's net to its bond pad
  is about five times the written one.
* The worst clock gate, bank 7's address gate, stands 89.9 um from its
  registers' centre.
* In the sign-off's draw of this RTL, mutants 4, 14, 21 and 26 (all)
  and 110 (control) survive; they change the same expressions as
  release 1.5's survivors 4, 15, 22, 28 and 108. Control mutant 92
  clears link 2's result parity in the crossbar when the register is
  clocked without its load; its clock gate has the same enable, so in
  functional mode that never happens and no port can differ.
