..
   ==========================================================================
   reset_holds_175.rst    Release 1.6 with its soft reset crossings held
   ==========================================================================

==================================================
Run record: soft reset holds of release 1.6
==================================================

1. Cause
========

A reset synchronizer clears its domain without a clock, and the router's
timer has no clear-to-output arcs, so nothing timed what such a clear
changes downstream. A datapath soft reset cleared ``seq_idle`` in the
sequencer, and the configuration read its write queue on
``seq_idle & (queue_count_q != 0)`` in every CLK cycle, into 26 registers
of the control domain. A line-map or tone-map write that waited in the
queue during a drain could therefore be taken by some of those registers
and not by others, at a time set only by the length of the clear chain.
The same held for the unpackers' copies of the common exponents, which a
datapath reset cleared under a running receive domain, and, for a receive
reset, for link 0's nibbles into the configuration and the crossbar's
capture fields.

2. Every crossing, before and after
===================================

``make reset-paths`` (flow/report_reset_paths.tcl; constraints datasheet,
section 7.5) takes the registers whose clears each soft reset's
synchronizer drives, sets that sequence's holds by case analysis and
traces the fanout of the registers' outputs to every register, clock
gate, SRAM and pad input outside the domain. The timer rejects the
variable that would enable clear arcs (warning STA-9741, "is no variable
of the timer"), so the report traces the fanout instead of timing paths.
Release 1.6 as delivered (layout of 2c33946, GDS 84621794...) has no
datapath hold, so it was run there with quiet alone as the datapath's
hold (``RESET_HOLDS``):

========= ========== ============================================== ==============
Domain    Registers  Unheld ends, release 1.6 as delivered          After the hold
========= ========== ============================================== ==============
datapath  2,948      90: 26 queue registers of the configuration    0
                     (``read_pointer_q``, ``queue_count_q``,
                     ``apply_*``), 64 exponent copies
transmit  115        0                                              0
receive   13,854     419: 11 nibble registers of the configuration  0
                     (``nibble_q``, ``nibble_valid_q``, ``gap_q``),
                     408 crossbar capture fields
========= ========== ============================================== ==============

The listed ends are the same before and after: the 516 SRAM inputs for
the datapath and the 18 engine pad outputs for the transmit domain. Both
corners give the same lists.

3. Mend and test
================

eco/grade175_hold.patch, applied after the grade patch, adds a datapath
hold register to the configuration, set with the other holds at cycle 0
and removed with the reset at cycle 40. While it is set the queue is not
read and each unpacker keeps its exponent copies. It ends at cycle 40
because the datapath leaves reset on clock edges, and the unpackers must
follow the exponents of a window that opens before cycle 64. Link 0's
nibbles are not taken while the receive hold is set, and each crossbar
link gets a second clock gate, ``u_field_gate``, which loads the capture
fields only outside the receive hold; the flags behind the first gate
still read low while it is set. A queued write now lands in cycle 42
(specification, section 2.2).

The bench cannot see the landing cycle at the pins, and the sign-off's
bench runs on the netlists as well, so the holds are checked by
tb/esc_hold_probe.sv, a second top in RTL runs only (``make
hold-probe``). The new follow-up test ``dpreset`` (after the
``contention`` run) queues a line-map write in a drain and commits a
datapath reset before the drain ends, with a common exponent of 5. On
release 1.6's delivered RTL with the new bench the probe fails:

::

  ERROR cycle 55540: exponent copies 0000000000000000 in cycle C + 10 of a datapath reset, 5555555555555555 in C
  ERROR cycle 55540: map write landed in cycle C + 10 while the datapath was held

With the patch all 12 runs pass, and the probe reports
``HOLD PROBE: datapath reset committed in cycle 55530, queued write
landed in C + 42`` and three other datapath resets with no write queued.
``make hold-probe-cases`` takes each of the two holds out again and fails
as expected. The ``dpreset`` test passes on the delivered RTL without the
probe, which shows that the pins do not reveal the landing cycle. No bench
case delivers a link 0 nibble inside a receive hold, since a nibble comes
once a frame and a reset commits six cycles after one; that hold is
covered by the reset-path report alone.

4. Layouts
==========

Six layouts were built with the patch. The flow's repair after routing
extracts each pad's net to its bond pad at about 2 pF (0.39 pF written
out), so it sees all 40 link inputs failing setup by about 1.54 ns.

============ ====================================== ==================== ==========================
Layout       Change                                 Route check, slow    Cause found
============ ====================================== ==================== ==========================
ed64543      the patch alone                        -0.005 ns            the repair strung 13
                                                    (``link4_slot``)     inverters into the link
                                                                         chains
dd53d39      link chain nets left alone             -0.047 ns            ``link4_slot``'s register
                                                    (``link4_slot``)     600 um from its pad
efe78f7      capture registers put at their pads    stage stopped        a repair for the links
                                                                         resized 18 other cells
f116e98      link inputs not timed in the repair    -0.066 ns            registers kept out of the
                                                    (``link4_data[0]``)  region beside their pads
bb8deb0      registers join that region's group     -0.015 ns            at the core edge no region
                                                    (``link3_data[0]``)  matched
d9c608b      set 10 um inside the core edge         +0.100 ns            -
============ ====================================== ==================== ==========================

On the second layout a timing-only sign-off run (``--only timing``) gave
setup +0.364 ns, against the route check's -0.047 ns on the same input;
in the project's reports the links whose registers stood at their pads
kept +0.46 to +0.55 ns of setup, and ``link4_slot`` +0.044 ns.
Receiver 4's region starts 400 um below that link's pads, and the north
receivers' regions end at the core edge, so legalization had pulled some
capture registers 360 to 600 um away. In the final layout all 40 capture
registers stand within 40 um of their pads, as those of links 0 to 3 and
6 did before, and the flow's setup after routing (in-session, links not
timed) is +0.019 ns with nothing to repair.

5. Final layout and sign-off
============================

``make grade175`` from d9c608b, GDS content sum 89abf074...
(runs/release_1.6_gds.sum). ``signoff run signoff/esc_chip_175.toml
--record`` on it (figures in runs/signoff.csv):

============================= ============= ======================================
Figure                        Limit         Release 1.6 with the holds
============================= ============= ======================================
power_mw                      114.1 mW      110.79 mW
core_power_mw                 35.7 mW       32.38 mW
Setup, both modes, corners    0 ns          +0.423 ns (bank 2 address, func, slow)
Hold, both modes, corners     0 ns          +0.086 ns (bank 2 A_ADDR, fast)
Link inputs (sign-off)        0 ns          setup +0.524 ns (func, slow), shift
                                            hold +0.113 ns (fast)
Clock-pin slew, typical       150 ps        106.77 ps
Static IR drop                36 mV         3.43 mV VDD, 4.84 mV VSS
LVS                           no fault      23 of 23 items
DRC, main and density rules   no marker     no marker (1,158 Pad.fR in black boxes)
Mutants, all and control      26, 14        26 of 30, 18 of 20
Line and branch coverage      90 %          100 % and 98.2 %
Bench                         all pass      15 of 15 items, 5 cycles a sample
============================= ============= ======================================

Beside the layout of 2c33946 the setup worst moved from the link inputs
(+0.537 ns) to a bank address path (+0.423 ns), and the links gained
nothing at the sign-off (+0.524 ns) while their registers moved to the
pads. The routed wire rose from 4.99 m to 5.93 m and the placed cells
from 78,469 to 82,482, almost all of it repair buffers (22,458 against
18,623 by instance name); by the nets' spans the rise lies in the
buffered nets of the receive reset and ``scan_en``, which was not studied
further. The core power fell from 32.52 to 32.38 mW.

The sign-off's draw of mutants changes with the RTL. Over all modules,
numbers 4, 14, 21 and 26 survive, the same expressions as release 1.5's
4, 15, 22 and 28; in the control draw, 110 (release 1.5's 108) and 92.
Mutant 92 is new logic: in the sign-off's mutated netlist link 2's
result parity register takes ``load ? new : held & ~mutant``, so it
clears when clocked without its load. Its clock gate (``u_field_gate``)
has the same enable as the load, so in functional mode the hold branch
is never taken; an RTL change that held the register at 0 instead fails
9 of the 12 bench runs.

The project's own checks on the same routed database all passed:

=========================== ===============================================================
Check                       Result
=========================== ===============================================================
Reset paths                 both corners: datapath 2,951 registers, transmit 114, receive
                            13,857, no unheld end; its two cases fail as expected
Hold probe                  12 of 12 runs, a queued write landed in C + 42; both cases fail
                            as expected
Clock report                insertion CLK 2.906 to 3.339 ns (shift), CLK2 3.191 to 3.212,
                            CLK4 3.032 to 3.346 ns (limit 3.5); skew CLK 0.331 ns (0.433 ns
                            in shift), CLK4 0.313, CLK2 0.021; crossing pairs -0.166 to
                            0.137 ns; SRAM leaves: none behind a gate, read registers
                            within 0.252 ns of their macro
Crossing report             slow setup CLK4 to CLK +2.403, CLK to CLK2 +2.223, CLK to CLK4
                            +2.064 ns; fast hold +0.251, +0.204, +0.311 ns
                            (doc/crossings_175.rst)
Port report                 link setup +0.143 ns (func, slow), shift hold +0.063 ns (fast)
Path study                  map lookup +0.613, bank select +0.919, bank read registers
                            +1.195, clock gates +1.076, SRAM read (two cycles) +5.246,
                            links +0.143, engines +1.282 ns (slow); hold +0.094 ns (fast)
Duty study                  engine setup +0.711 ns at 40 %, engine hold +0.488 ns at 60 %
                            (slow); every class passes at both duty cycles and corners
Gate report                 712 gates within 100 um of their sinks' centre, mean 12.6 um,
                            worst 89.9 um (bank 7's address gate)
Route check                 0 markers; setup +0.100 ns slow, hold +0.089 ns fast
Floorplan check             every item; placement 61.8 % of the core, 68.1 % routed;
                            spare register reach CLK 276.4, CLK2 270.2, CLK4 286.5 um
TopMetal2 check             passed
Scan shift                  4 chains of 5,100, 5,100, 5,100 and 5,099, 81,697 bits, none
                            wrong or unknown; broken-chain case fails as expected
Four-state reset            release 1.6's RTL, 9 outputs, 20,000 cycles, 0 unknown
Proofs                      synthesized and final netlists EQUIVALENT to release 1.6's RTL
Port comparison             releases 1.5 and 1.6 on all 12 bench runs, no mismatch; its
                            cases fail as expected
Read rule                   the bad schedule fails the bench as expected
Hand-off views              ``make handoff FLOW_VARIANT=grade175``, 26 of 26 items read back
=========================== ===============================================================

6. Clean clones
===============

From clean clones of e71dfd5, run side by side with the extra DRC run:
``make signoff RELEASES=1.6`` passed all 28 of release 1.6's steps in 99
minutes (the GDS equal to 89abf074..., SIGNOFF PASS with 30 checks, the
record check included, build folder peak 7 GB), and ``.ci/run`` passed
38 of 38 steps in 49 minutes.

7. Not done
===========

* ``make drc-extra`` on this GDS: started on the GDS of d9c608b beside the clean-clone runs, it had
  not ended after 190 minutes (the run on the GDS before the holds took
  171 minutes alone), so this GDS has no extra-DRC result.
* The ``dpreset`` test queues one write, so the landing of further
  queued writes one a cycle after cycle 42 is not checked.
* The receive hold on link 0's nibbles has no bench case (section 3).
