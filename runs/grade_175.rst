..
   ==========================================================================
   grade_175.rst    Release 1.6, the 175 MHz grade of release 1.5
   ==========================================================================

==================================================
Run record: release 1.6, the 175 MHz grade
==================================================

1. Release
==========

Release 1.6 is release 1.5's function and low-power RTL at a 175 MHz
core clock (CLK 5.714 ns, CLK2 and ECLK 11.428 ns, CLK4 and BCLK
22.856 ns), laid out afresh on the same die, pad ring, pinout, package,
power grid and floorplan, with release 1.3's spare plan. Every port must
show in every CLK cycle what release 1.5's ports show. The RTL change is
eco/grade175.patch, applied by ``make grade175-source`` after release
1.5's patches; the bench is locked and runs at 5.714 ns unchanged.
``make grade175`` lays the chip out as flow variant ``grade175``
(flow/config_175.mk, which includes release 1.5's settings), and
signoff/esc_chip_175.toml includes the locked limits
(signoff/esc_chip_175.limits.toml).

2. Path study before the change
===============================

``make path-study`` timed release 1.5's routed chip (the layout of
3ba7132, whose GDS still gives release 1.5's content sum) with release
1.5's constraints at a CLK period of 5.714 ns, and the first placement of
release 1.6's netlist with release 1.6's constraints. Each class is its
worst setup path at the slow corner. Release 1.2's routed study at
6.25 ns and the plan's estimate stand beside them. Release 1.6's
placement has ideal clocks, so its port, crossing and gating classes are
not comparable with routed figures and are left out; its SRAM read
carries the two-cycle path of section 3. The last column is release
1.6's final routed chip (section 8), added when it was built.

==================== ========== ========== ========== ============== ==========
Class                1.2 routed 1.6 plan   1.5 routed 1.6 first      1.6 routed
(setup, slow, ns)    6.25 ns    estimate   5.714 ns   placement      5.714 ns
==================== ========== ========== ========== ============== ==========
SRAM read            +0.305     -0.231     -0.212     +4.768         +5.304
Link inputs          +1.838     -0.306     -0.383     (ideal clocks) +0.148
Map lookup           +0.677     +0.141     +0.198     +0.059         +0.983
Bank select          +0.942     +0.406     +0.806     +0.987         +1.156
Bank read registers  +1.080     +0.544     +1.567     +1.003         +1.249
Clock gates          +1.328     +0.792     +0.512     +0.989         +1.136
CLK4 to CLK          +2.829     +2.293     +2.144     +1.878         +2.426
CLK to CLK2          +2.670     +2.134     +2.232     +2.058         +2.155
CLK to CLK4          +2.964                +2.313     +2.348         +2.407
Receive recovery     +2.964                +2.313     +2.462         +2.407
Engine outputs       +2.623     +1.82      +1.987     (ideal clocks) +1.175
bsync                +3.383                +2.811     (ideal clocks) +2.496
SRAM write           +4.346                +3.794     +4.437         +3.667
CLK to CLK           SRAM read             -0.212     -0.051         +0.897
==================== ========== ========== ========== ============== ==========

Release 1.5's chip at 5.714 ns misses on two classes only, the SRAM read
(``u_bank4`` ``A_DOUT[27]`` into its read register, -0.212 ns) and the
link inputs (``link4_data[0]`` into ``u_link_rx4/data_q[0]``,
-0.383 ns), as the plan expected, the link inputs by 0.077 ns more than
its estimate. Every other class keeps at least +0.198 ns (map lookup).
At the fast corner the worst hold is +0.094 ns.

The worst CLK to CLK path at release 1.6's first placement, before any
timing repair, is the validity bitmap's lookup (``u_rseq/vq_link[1]``
into ``u_rseq/bitmap[7]``, -0.051 ns with ideal clocks and estimated
wires). Its cone, the validity bit of a half, link and line, is release
1.0's and unchanged; it was watched through the layout (section 8) and
took no RTL change.

The link inputs were traced at the slow corner: BCLK reaches its pin
6.646 ns after the CLK4 edge, the input pad takes 0.836 ns, the seven
delay cells 4.747 ns, the last of them 0.873 ns into 52 fF of wire to the
capture register, and the scan flip-flop's setup is 0.413 ns. The BCLK
pad is the kit's strongest output pad (sg13g2_IOPadOut30mA), and only
0.27 ns of the BCLK path lies between the CLK4 root and that pad, so the
pad path offers little. In scan shift at the fast corner the same input
keeps +0.248 ns of hold against CLK (release 1.5's port report).

3. Two-cycle SRAM read
======================

A_DOUT settles 5.4 to 5.5 ns after A_CLK at the slow corner with the
derate, so no placement brings the read inside 5.714 ns. In
eco/grade175.patch each bank's read register loads only on the second CLK
edge after a read of its macro, enabled by a two-stage read flag that the
bank registers from its input register's read bit; it holds its word
until the next read. The sequencer keeps every register stage and moves
the schedule two cycles earlier in every slot:

============================ ====================== ======================
Register loads at the end of Release 1.5            Release 1.6
============================ ====================== ======================
map_index (lookup)           step 7 of slot ahead   step 5 of slot ahead
entry (map entry)            step 0                 step 6 of slot ahead
rd_en, port 0                step 1                 step 7 of slot ahead
rd_en, port 1                step 2                 step 1
SRAM read edge, port 0       step 3                 step 1
SRAM read edge, port 1       step 4                 step 3
Read register, port 0        step 4                 step 3
Read register, port 1        step 5                 step 5
sample_port0, sample_port1   steps 5 and 6          steps 5 and 6
Words to the transmitters    step 7 (word edge)     step 7 (word edge)
============================ ====================== ======================

The first sample slot's lookup comes from the header slot at step 5, one
or two edges after the close (the close starts the header slot at step 4
or 5), so the first read of a drain uses a map entry registered after the
close edge, and a map write that lands before the close is seen. The
bitmap lookups keep their timing.

The constraints add a multicycle path of 2 (setup) and 1 (hold) from the
macros' clock pins to the read registers in the functional mode
(constraints/esc_chip_read_175.sdc, appended to the grade's SDC by
``make grade175-source``). The rule it rests on, that a read register
loads only two edges after a read of its macro with no read of that
macro at the edge between, is checked by an assertion in esc_bank
(``macro read on two edges in a row``), which holds from the bank's
first reset on (the random-start run begins with random read flags). It
runs in every bench run, in the sign-off's simulator and in the project's
own. ``make read-rule-cases`` applies tests/cases/read_rule_consecutive,
which moves port 1's read one edge earlier, and the bench then fails in
its first run with ``ERROR: rtl/esc_bank.v:110: esc_tb.dut.u_core.u_bank0:
macro read on two edges in a row``. No write reaches a macro of the half
that drains, and the kit's model keeps A_DOUT through a plain write.

Runs on the patched sources:

* ``signoff run signoff/esc_chip_175.toml --only lock,design,bench``:
  bench 15 of 15 items, cycles per sample 5, window drain 5,787 cycles,
  latency 15 cycles, as release 1.5.
* ``make port-compare-175`` (release 1.5's and 1.6's RTL under one top,
  every output port compared on both CLK edges, all 12 bench runs at
  5.714 ns): 12 of 12 runs, no port mismatch, 34 s.
  ``make port-compare-cases-175`` on release 1.6 against itself: the
  flipped header flag fails (``PORT MISMATCH eng0_data, ref 8'h04, new
  8'h05``) and the wider ``scan_out`` fails on the port list, as
  expected.
* ``signoff run ... --only lock,design,bench,coverage,mutants``: coverage
  3 of 3 items; mutants 26 of 30 (all modules) and 19 of 20 (control),
  the same survivors as release 1.5: 4, 15, 22 and 28, and control draw
  108. One draw fell on the new logic, number 2 (``u_bank11.rd_data[3]``
  inverted, the read register behind its new enable), caught by run
  ``test=align,seed=2``. No draw fell on the read flags or the
  sequencer's new conditions.
* Synthesis at 5.714 ns with the two-cycle path: 55,244 standard cells,
  20,400 registers (24 more than release 1.5, the read flags).

4. Layouts
==========

4.1 First layout (567167c)
--------------------------

``make grade175`` on release 1.5's settings with, for release 1.6: the
clock gates at their sinks (section 7), estimates from the sign-off's
extraction and the repair after routing on the corner-scaled extraction
(section 6), link chains of six long cells and one short, and the engine
ports held in the repairs to a hold 0.671 ns stiffer than the
constraints' (``set_output_delay -min`` at -1.671 ns, a flow-only edit),
for ``clk`` at 60 % high. The flow ran from floorplan to GDS in about
nine minutes on 6 threads.

``signoff run signoff/esc_chip_175.toml --record`` on it: SIGNOFF FAIL,
27 checks passed, two failed:

* clocks: ``slew/func/typ_1p20V_25C: 217.82 ps (at most 150),
  spare_1222_1879_SDFF_1/CLK; 3 of 20479 pins over`` (and the same in
  shift). The local CLK4 root's split buffer ``clk4_local_buf_split_4``
  drove seven registers spread from y = 1,128 to 2,005 um (0.249 pF of
  wire): the grid of three columns of two groups that release 1.5 took
  for its 42 loads left one group half the core's height with 39 loads.
* drc: ``M2.j`` (global Metal2 density under 35 %), ``M2Fil.h`` at two
  800 um windows and ``M3Fil.h`` at one (coverage under 25 %). A scratch
  measurement of the two GDS gave Metal2 34.31 % global and 23.07 % in
  the worst window (release 1.5: 35.43 % and 25.99 %), Metal3 46.33 % and
  24.52 % (release 1.5: 46.79 % and 26.13 %). The routed wire was 6.12 m
  against release 1.5's 5.0 m: the repair after the tree kept the
  placement's buffers (release 1.5's removed 4,490 of them), and nets of
  repair buffers summed 2.67 m of half-perimeter against 1.84 m.

Every other check passed: setup +0.287 ns (``eng0_data[2]``, func,
slow), hold +0.088 ns, power 111.55 mW with 33.14 mW in the core, IR,
LVS 23 of 23, electrical, corners, crossings, equivalence, mutants. The
sign-off's worst link input was +0.402 ns (setup, ``link4_data[0]``) and
+0.105 ns (shift hold, fast, ``link1_data[3]``).

The duty study on it (``make duty-study DUTY_CYCLES="40 60"``) failed at
40 % high: engine setup -0.351 ns at the slow corner. The stiffer hold
had made the repairs add about 1.5 ns to every engine data path (hold at
50 % +2.211 ns slow, +1.768 ns fast, against the 0.671 ns asked), because
with both corners in one session a generated clock's latency mixes them
and the fast corner's engine hold looked far worse than it is. The
flow-only edit was dropped.

4.2 Second and third layouts
----------------------------

The second layout took two ``sg13g2_dlygate4sd1_1`` ahead of each engine
pad (``ENGINE_HOLD_CELLS``, flow/input_delays.tcl, set after the tree
beside the link chains) in place of the flow-only hold edit, and split
the local CLK4 root by the grid of at most eight groups of at most eight
loads whose largest group spans least (``CLOCK_SPLIT_GRID = best``,
flow/clock_balance.tcl; release 1.5's variant keeps its own grid). It
still inherited release 1.5's 0.75 ns slew limit for the repair after
routing, which mended 3,249 slew faults with 724 cells. ``signoff run
--only slack,clocks,electrical`` on it: all three passed, setup
+0.433 ns, hold +0.055 ns, no clock-pin slew over 150 ps. A scratch
measurement of its GDS gave Metal2 34.27 % global and 23.10 % in the
worst window, Metal3 51.08 % and 28.39 % with Metal3 filled at the
minimum space (``density_fill.py --dense``).

The third layout dropped the slew limit (``ECO_EDIT_FILE`` empty for the
variant), since the first layout had passed the sign-off's slack and
electrical checks without it. The duty study on it passed every port
class at 40 and 60 % ``clk`` high at both corners (section 5).

The routed wire stayed about 22 % over release 1.5's in the second and
third layouts (global route 7.89 m against 6.68 m, detailed route
6.11 m against 4.99 m), so neither the kept buffers nor the slew limit
caused it. A comparison of the two routed DEFs by net name put most of
the growth on repair buffers' nets (24,099 nets and 3.04 m against 19,959
and 2.34 m) and the banks' nets (+0.12 m, the read registers no longer
sit in strips at the SRAM pins, since A_DOUT now feeds their enable
multiplexer and flow/macros.tcl finds no register on it); the repairs
at 5.714 ns insert about 2,400 more buffers (sg13g2_buf_1 to buf_8). A
layout of the same netlist with the platform's wire values instead of
the fitted ones, taken to global route in a scratch copy, gave 7.77 m,
so the fitted values are not the cause. The Metal2 density in the
receivers' area (drawn 12 to 14 %, fill 1 to 7 % in 100 um squares,
against 10 to 11 % and 7 to 14 % in release 1.5) follows from it.

The fill kept drawn metal out by 0.42 um and then placed tiles that keep
another 0.21 um inside their edge, so every fill shape stood at least
0.63 um from a wire. With ``--tight`` the drawn metal is kept out by
0.21 um only, and each shape still keeps the 0.42 um of MFil.c to drawn
metal and to other fill. On the second layout's GDS that gave Metal2
37.21 % global and 28.69 % in the worst window, Metal3 53.41 % and
33.03 % (scratch measurement); the fill of Metal2 then takes about ten
minutes.

4.3 Fourth layout (7f0e89c)
---------------------------

The third layout with the tight fill. ``signoff run --record`` on it:
SIGNOFF PASS, 29 checks, setup +0.431 ns, hold +0.085 ns, power
111.48 mW with 33.07 mW in the core, DRC clean with the density rules.
The project's floorplan check on the routed chip failed one item: ``spare
register reach  CLK 320.6 um from u_core/u_bank6/rd_data[31] to
spare_1418_1879_SDFF_0 (20 beyond) ... at most 300 um``. The read
registers, whose D now comes through their enable's logic, were no
longer found on A_DOUT by flow/macros.tcl and so had left their strips at
the SRAM pins, up to 321 um from the nearest CLK spare register. The
route check also failed (-1.397 ns on ``link1_slot``): in its own session
the extraction handed to the timer put 2.05 pF on the port's net to the
bond pad, against 0.39 pF in the written extraction that the reports and
the sign-off use.

flow/macros.tcl now follows A_DOUT through up to two logic cells to the
register (release 1.5's netlist, whose A_DOUT drives D, gives the same
strips as before), and the route check times the final database on the
reports' extraction, scaled as the repair scales it.

5. Engine hold and the duty cycle of clk
========================================

ECLK rises on a falling CLK edge, so its phase, and the engine ports'
margins, move with the duty cycle of ``clk``: 10 % of high time is
0.571 ns at 5.714 ns. The sign-off times 50 % only; the integration
notes allow 40 to 60 %. ``make duty-study DUTY_CYCLES="40 60"
SHIFT_DUTY_CYCLES=40`` times the ports and the path classes again with
``clk`` high for 40 and 60 % of its period, at both corners, in the
functional mode, and in scan shift at 40 % (a tester keeps scan shift at
40 to 50 %, constraints datasheet, section 6.5). On release 1.5's routed
chip at 5.714 ns the engine hold at 60 % was -0.057 ns (engine 0) and
-0.132 ns (engine 1) at the slow corner, as the plan expected.

Two ``sg13g2_dlygate4sd1_1`` ahead of each engine pad (about 0.45 ns at
the slow corner, 0.2 ns at the fast) give the engine data the delay. On
the final layout (section 8) the study gave:

=========== ============ ============ ============ ============ ============
``clk``     Corner       Engine 0     Engine 0     Engine 1     Engine 1
high (%)                 setup (ns)   hold (ns)    setup (ns)   hold (ns)
=========== ============ ============ ============ ============ ============
40          slow         +0.604       +1.917       +1.191       +1.608
40          fast         +1.518       +1.967       +1.782       +1.817
60          slow         +1.747       +0.774       +2.334       +0.465
60          fast         +2.660       +0.824       +2.925       +0.674
=========== ============ ============ ============ ============ ============

Every other port class passed at 40 and 60 % at both corners: links
+0.148 ns setup (slow) and +6.334 ns hold (fast), ``bsync`` +2.496 ns and
+11.613 ns, which do not move with the duty cycle. In scan shift at 40 %
the link inputs keep +0.098 ns of hold at the fast corner and the ECLK
outputs +4.537 ns of setup at the slow corner. The datasheet's range of
40 to 60 % stands. A run of the shift mode at 60 % as well (``make
duty-study DUTY_CYCLES=60 SHIFT_DUTY_CYCLES=60``) gives the known limit of
scan shift, unchanged since release 1.2: ``FAIL  ECLK outputs slack
setup -3.463 ns`` at the slow corner, the ECLK registers launching on the
falling edge of the 40 ns shift period; the tester keeps 40 to 50 %.

6. Flow correlation
===================

The sign-off extracts with the kit's rules, as the flow's repair after
routing does, and then scales every capacitance by 1.12 at the slow corner
and 0.88 at the fast one: its three SPEF files of release 1.5's chip
differ only in their ``*C_UNIT`` line (1.12, 1 and 0.88 pF), and its
corners check notes that the rules are nominal and that max and min RC
are their capacitance times 1.12 and 0.88. The flow's repair timed both
corners on the nominal extraction, which is where release 1.5's 10 % came
from. Release 1.6 takes the correlation in two places:

* estimates (placement, tree, global route): each layer's resistance and
  capacitance fitted to the sign-off's slow-corner extraction of release
  1.5's routed chip (scripts/layer_rc.py, flow/layer_rc.tcl; floorplan
  datasheet, section 11), loaded through ``LAYER_PARASITICS_FILE`` and
  again ahead of the repair after the tree;
* the repair after routing: the flow's own extraction written out, then
  read back for each corner with its capacitance unit scaled by 1.12 and
  0.88 (``RC_CORNER_SCALE``, flow/eco.tcl).

``make slack-compare`` times the sign-off's 20 worst register endpoints
of a routed chip at the slow corner three ways: the sign-off's own SPEF,
the flow's extraction as the repair took it up to release 1.5, and the
same extraction scaled as release 1.6's repair takes it. Ports are left
out (the flow's in-session extraction and the sign-off treat the pad's net
to its bond pad differently).

On release 1.5's routed chip, with the SRAM read registers left out
(``SLACK_SKIP='*/rd_data*'``, their nets are a few um long), the 20
endpoints are the validity bitmap, the map entry and the bank select:

============ ============================ ======================== ====================
Extraction   Mean slack of the 20 (ns)    Flow minus sign-off,     Worst of the 20 (ns)
                                          mean and most (ns)
============ ============================ ======================== ====================
Sign-off     +0.711                                                +0.432 (bitmap[7])
Flow, as 1.5 +0.914                       +0.203, +0.253           +0.653
Flow, scaled +0.688                       -0.023, +0.022           +0.408
============ ============================ ======================== ====================

With the SRAM read registers in, the same chip's 20 worst are all SRAM
reads, on which the three agree within 0.010 ns. The flow as release 1.5
ran it was about 0.2 ns optimistic on wire-heavy paths, which is the
0.53 ns that release 1.5's second layout lost on a longer one; scaled, it
is within 0.025 ns of the sign-off on every one of the 20.

On release 1.6's routed chip (section 8), register-to-register paths only
(paths from the link pads carry the session's heavier extraction of the
pad's net), the 20 worst are bank data registers (long crossbar nets of
about 0.5 pF), map and bitmap lookups, two ECLK registers and a line-map
gate:

============ ============================ ========================
Extraction   Mean slack of the 20 (ns)    Flow minus sign-off,
                                          mean and most (ns)
============ ============================ ========================
Sign-off     +0.790
Flow, as 1.5 +1.097                       +0.307, +0.579
Flow, scaled +0.854                       +0.064, +0.582
============ ============================ ========================

Scaled, 18 of the 20 agree within 0.05 ns. The two that do not are the
falling-edge ECLK registers (``eclk0_q``, ``eclk1_q``, +0.58 ns in both
flow runs), which the sign-off times with the offset that its
configuration lists for them. Release 1.5's blanket 0.75 ns slew limit
for the repair after routing was dropped from the second layout on: the
correlated flow closed without it and the sign-off's electrical check
passed.

7. Clock gates at their sinks
=============================

After global placement flow/gate_place.tcl moves every clock gate
(sg13g2_slgcp_1, found by master) to the nearest free site to the centre
of its sink registers, traced through buffers and gates behind it, off
macros, fixed cells and other groups' regions; detailed placement then
legalizes it. ``make gate-report`` gives each gate's distance from the
centre of its sinks and fails on one over 100 um. ``make
gate-report-cases`` runs tests/cases/gates_gate_far, which moves bank 4's
data gate 800 um and must fail on that gate; it needs a release with the
bank clock gates (1.5 or 1.6) and runs in ``make signoff`` on release
1.6's routed chip. Distances are Manhattan between cell centres, the measure that
gives release 1.5's capture gates 295 to 392 um.

================== ======= =========================== ===========================
Gates              Count   Release 1.5 routed, mean /  Release 1.6 routed, mean /
                           worst (um)                  worst (um)
================== ======= =========================== ===========================
Capture            8       343.0 / 387.8               24.3 / 95.6
Bank data          12      96.3 / 184.9                11.5 / 22.4
Bank address       12      21.5 / 39.5                 10.7 / 19.8
Validity and drop  16      74.6 / 159.7                13.0 / 23.7
All                704     71.2 / 387.8                13.6 / 95.6
================== ======= =========================== ===========================

The worst, capture gate 0 at 95.6 um, has the centre of its 54 registers
inside the bank 6 SRAM and stands at the nearest free site beside it. The
hook moved all 704 gates from a mean of 82.7 um (worst 414.8 um) to
1.3 um (worst 73.4 um) before detailed placement. The enables now travel
further: on a trial placement of release 1.5's netlist the gates stood
66 um from their enable drivers on average against 15 um, and the worst
gating check fell from +1.697 to +1.484 ns at 160 MHz. On the final
layout the clock-gate class keeps +1.136 ns at 175 MHz (path study,
section 8).

8. Layout of 2c33946 and its sign-off
======================================

This layout was release 1.6 until the soft reset holds were added; the
layout of d9c608b replaced it (Run record: soft reset holds of release
1.6), and its figures are there. The fifth layout, built from 2c33946 (``make grade175`` from an empty
variant folder), has the read registers back in their strips. Its routed
wire is 4.99 m, release 1.5's length: the 22 % more of the earlier
layouts came from the scattered read registers and the buffering of
their nets, not from the period. A second build in another folder gave
the same GDS content sum, 84621794... (runs/release_1.6_gds.sum).

``signoff run signoff/esc_chip_175.toml --record`` on it (figures in
runs/signoff.csv): SIGNOFF PASS, 29 checks, signoff/pending empty.

============================= ============= ======================================
Figure                        Limit         Release 1.6
============================= ============= ======================================
power_mw                      114.1 mW      110.95 mW
core_power_mw                 35.7 mW       32.52 mW
Setup, both modes, corners    0 ns          +0.537 ns (``link1_slot``, func, slow)
Hold, both modes, corners     0 ns          +0.076 ns (``u_bank2`` A_ADDR, fast)
Engine outputs (func, slow)   0 ns          setup +1.220 ns, hold +1.156 ns
Clock-pin slew, typical       150 ps        101.83 ps
Static IR drop                36 mV         3.5 mV VDD, 5.03 mV VSS
LVS                           no fault      23 of 23 items
DRC, main and density rules   no marker     no marker (1,158 Pad.fR in black boxes)
Mutants, all and control      26, 14        26 of 30, 19 of 20
Line and branch coverage      90 %          100 % and 98.5 %
Bench                         all pass      15 of 15 items, 5 cycles a sample
============================= ============= ======================================

The sign-off's link window: func slow setup +0.537 ns and hold
+9.793 ns, func fast +5.452 and +6.247 ns, shift slow +27.320 and
+0.413 ns, shift fast +28.822 and +0.148 ns.

The project's own checks on the same routed database, both modes and
corners where they have them, all passed:

=========================== ===============================================================
Check                       Result
=========================== ===============================================================
Clock report                insertion CLK 2.959 to 3.261 ns, CLK2 3.278 to 3.298 ns, CLK4
                            3.014 to 3.300 ns (limit 3.5); skew CLK 0.303 ns (0.322 ns in
                            shift), CLK4 0.286, CLK2 0.020; crossing pairs -0.091 to
                            0.182 ns; SRAM leaves: 12 macros, none behind a gate, read
                            registers within 0.249 ns of their macro
Crossing report             one-period paths at 5.714 ns: CLK4 to CLK +2.426 ns, CLK to
                            CLK2 +2.155 ns
Port report                 links, engines, ``bsync``, control and scan ports, both modes
                            and corners (section 5 and constraints datasheet, section 7.3)
Path study                  map lookup +0.983, bank select +1.156, bank read registers
                            +1.249, clock gates +1.136, SRAM read (two cycles) +5.304,
                            links +0.148, engines +1.175 ns (slow); hold +0.087 ns (fast)
Duty study                  40 and 60 % high, every class at both corners (section 5)
Gate report                 704 gates within 100 um of their sinks' centre (section 7)
Route check                 0 markers; setup +0.117 ns slow, hold +0.079 ns fast
Floorplan check             every item, the spare rules and pinout included; placement
                            61.8 % of the core, 66.9 % routed
TopMetal2 check             passed
Scan shift                  4 chains of 5,100, 5,100, 5,099 and 5,099, 81,698 bits, none
                            wrong or unknown; broken-chain case fails as expected
Four-state reset            release 1.6's RTL, 9 outputs, 20,000 cycles, 0 unknown
Spare report                all spares free; register reach CLK 273.1, CLK2 271.3, CLK4
                            283.1 um
Proofs                      synthesized and final netlists EQUIVALENT to release 1.6's RTL
Report cases                every case under tests/cases for the clock, crossing, port,
                            gate and TopMetal2 reports fails as expected
Hand-off views              ``make handoff FLOW_VARIANT=grade175``, 26 of 26 items read back
=========================== ===============================================================

Release 1.6's RTL is not equivalent to release 1.5's in its read timing
(the read register loads one edge later, from an earlier read), so no
proof against release 1.5's RTL was made; the port comparison of
section 3 stands in.

9. Power beside release 1.5
===========================

``make power-breakdown`` on the recorded run, beside release 1.5's
recorded run and release 1.5's figures times 175/160:

================================ ========== ============ ==========
Class                            1.5 (mW)   1.5 scaled   1.6 (mW)
================================ ========== ============ ==========
Clock buffers and inverters      9.956      10.890       10.552
Clock gates                      1.180      1.291        1.290
Registers behind a gate          7.306      7.991        7.996
Registers clocked every cycle    8.134      8.897        9.092
SRAMs                            0.131      0.143        0.146
Logic                            2.955      3.232        3.441
Core                             29.66      32.44        32.52
Pads                             71.685     78.405       78.431
Total                            101.347    110.848      110.947
================================ ========== ============ ==========

The core is 0.08 mW over release 1.5's scaled figure and 3.18 mW under
its goal. The registers clocked every cycle gain the 24 read flags and
the read registers' enable logic; the logic gains the faster grade's
repair buffers; the clock tree is 0.34 mW under the scaled figure.

10. Not done and known weaknesses
=================================

* ``make signoff`` of releases 1.0 to 1.6 from a clean clone in one run
  was not made in this round. ``make signoff RELEASES=1.6`` from a clean
  clone of fcdce78 ran release 1.6's 24 steps in 51 minutes, all passing:
  the GDS equal to its sum (a third independent build), SIGNOFF PASS with
  30 checks (the record check holding the run's figures to the recorded
  ones), every own check, and the tidying, which left the variant's
  results at 780 MB and its sign-off folder at 72 KB; the build folder
  peaked at 7 GB. Beside it ran ``.ci/run`` of the same commit (34 of 34
  steps, 26 minutes) and the extra DRC run. After the changes to shared flow
  scripts, releases 1.2 to 1.5 were rebuilt in the working build and
  releases 1.0 and 1.1 in the CI clone of fcdce78 (``make
  release-check``): every GDS equal to its sum, and every route check
  run on them passing.
* The kit's extra DRC rules ran once on release 1.6's GDS (``make
  drc-extra FLOW_VARIANT=grade175``): the drc check passed in 171 minutes
  with 863 rules and no marker beyond the 1,158 Pad.fR markers that it
  does not count (Run record: extra DRC rules, section 7).
* The flow's estimates use one set of layer values, the slow corner's,
  for both corners; a per-corner file gave the layout tool's estimates
  17 % above the sign-off for a reason not found.
* The flow's in-session extraction of a pad's net to its bond pad is
  about 2 pF against 0.39 pF written out; the route check and the slack
  comparison work round it, the repair after routing still sees it on
  the link inputs (-1.47 ns in its report) and leaves them.
* Link setup in the project's port report is +0.148 ns (sign-off
  +0.537 ns) and shift hold at the fast corner +0.098 ns (sign-off
  +0.148 ns): the link window is the chip's tightest.
* Capture gate 0 stands 95.6 um from its sinks' centre, which lies inside
  an SRAM.
* Mutants 4, 15, 22 and 28 (all) and 108 (control) survive, as in
  release 1.5 (README, open items).
