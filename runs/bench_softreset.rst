..
   ==========================================================================
   bench_softreset.rst    Soft reset run, transmitter quiet edge
   ==========================================================================

=================================
Run record: soft reset bench run
=================================

1. Cause
========

The soft reset sequence was moved to phase-3 edges so that every
synchronizer sees a removal one CLK period before its own edge. The receive
hold and the domain resets moved with it, one CLK cycle earlier, but the
transmitter quiet still passed through a second register that loads only
on edges where CLK2 falls. That register now missed the edge after the
commit and took the next one, so both engine ports went quiet on the second
CLK2 edge of the sequence instead of the first.

The testbench takes the commit cycle from the edge where ``eng0_valid``
falls, as the specification places it (section 2.2), and predicts the
receive release from it. With the quiet one CLK2 period late it placed the
commit one cycle after the true one and the first receive capture one CLK4
period after the true one. Link 2, whose first frame-0 mark is meant to
fall in reset and be lost, was captured whole and aligned at block start 4,
while the model kept it out of alignment until block start 8.

The following times were taken in simulation, counted in CLK cycles from
the capture edge e of the last configuration nibble.

============================ ========= ========
Event                        Before    After
============================ ========= ========
commit (``hold_rx`` rises)   e + 7     e + 7
``quiet`` rises              e + 9     e + 7
``eng0_valid`` falls         e + 10    e + 8
receive reset asserted       e + 15    e + 15
receive reset released       e + 52    e + 52
first receive capture        e + 56    e + 56
commit taken by the bench    e + 8, 9  e + 6, 7
first capture predicted      e + 60    e + 56
============================ ========= ========

::

   RESULT transmit reset: eng0_valid fell at cycle 10132, commit 8 or 9 cycles after the capture of the last nibble
   RESULT receive reset: commit at cycle 22911, link 1 mark at cycle 22962 (offset -28), link 2 mark at cycle 22958 (offset -29)
   ERROR cycle 30321: port 0: window 4 tone 0 from cycle 27716 differs at line 72 byte 0: expected 64, got 06
       0 header, 132 sample, 5 bitmap and 2 CRC bytes differ; samples of links 2

2. Fix
======

The configuration now sets ``quiet`` in the same register stage as
``hold_rx``, at the start of the sequence, and clears it with the holds.
Both edges are phase-3 edges, where CLK2 falls, so the crossing into the
transmitters still takes one CLK period and the ports go quiet on the next
CLK2 edge. One flop is removed and no logic is added to the path, which is
the cone that already drives ``hold_rx``. The bench and the model were
right and are unchanged in this respect.

::

   RESULT transmit reset: eng0_valid fell at cycle 10130, commit 6 or 7 cycles after the capture of the last nibble
   RESULT receive reset: commit at cycle 22909, link 1 mark at cycle 22958 (offset -29), link 2 mark at cycle 22954 (offset -30)
   RESULT packets whole 26 cut 4 lost 2, windows 7, unknown bytes 0, CRC unchecked 0
   BENCH PASS

The ``rstn`` run, which starts the chip from random register values, also
failed. A reset synchronizer that starts low gives the flops behind it no
reset edge in simulation, and the receiver line contexts, on gated clocks,
kept their random state, so windows 0 and 1 closed at their deadline. The
bench now applies one reset pulse and lets every domain leave reset before
the first judged reset. Every run then passed from two random starts and
from all ones.

3. Results
==========

The following table gives the bench runs and the function sign-off before
and after the fix.

======================== ======================= ==========================
Item                     Before (e92150b)        After
======================== ======================= ==========================
``softreset``, seed 5    fail, 10 mismatches     pass
``rstn``, seed 6, random fail, 8 mismatches      pass
other nine runs          pass                    pass
simulation, all runs     not measured            11.8 s
mutants, all modules     not drawn               28 of 30 (93.3%)
mutants, control logic   not drawn               17 of 20 (85%)
coverage, lines          not measured            679 of 679 (100%)
coverage, branches       not measured            252 of 254 (99.2%)
======================== ======================= ==========================

The first draw of mutants caught 26 of 30 and 18 of 20. Two survivors were
line-map entries 56 and 107 that no run wrote, and the ``config`` run now
remaps both in a seventh superframe. In control logic the first run
proved two mutants equivalent and the second only one, and mutant 98,
which survived the second run, was not among the survivors of the first,
so the control figure went from 18 to 17.

4. Open
=======

Five mutants survive. Two remove the drop bits from the validity update
(``esc_wxbar``). A drop only matters when a half stops filling while a
fragment of its superframe still runs, and the close rule and the frame
format exclude that, so no run reaches them. One removes the test-mode
bypass of the receive reset synchronizer, which no functional run can see.
Two make a result register in ``esc_wxbar`` and ``esc_unpack`` load on
every edge. Their source changes only on CLK4 edges and is read only with
its valid bit, so they change no output, but the proof did not finish.

The two branches not covered are the test-mode arm of the reset
synchronizer and the case of both halves ready to close in one cycle,
which the window protocol excludes.
