..
   ==========================================================================
   mutant_survivors.rst    Surviving mutants 14, 19, 96 and 97
   ==========================================================================

======================================
Run record: surviving mutants
======================================

1. Result
=========

The mutants check passes its bars, and four of its drawn mutants survive
every bench run. Each was traced to the chip behaviour it changes and to
the port stimulus that would show it. None of the four changes a port
value in functional mode at the built size (``LINES`` = 36), whatever the
link inputs do, so no bench run was added and the bench, the model and
the run list are unchanged. A run that cannot fail on these mutants would
assert nothing about them. Sections 2 to 4 give the reasoning cycle by
cycle, and section 5 the measurements behind it.

The survivors, as the sign-off printed them, are listed in the following
table.

====== ======= ======================================================== ===================
Number Draw    Change                                                   Behaviour
====== ======= ======================================================== ===================
14     all     drop bits of the crossbar never set                      dropped sample
19     all     drop bit ignored when a result writes a validity bit     dropped sample
96     control crossbar result-good register loaded on every CLK edge   receiver capture
97     control unpacker 2 result parity loaded on every CLK4 edge       result parity
====== ======= ======================================================== ===================

2. Mutants 14 and 19: dropped samples
=====================================

A sample for a half that is not filling is dropped, and the validity bit
of its line in that half is then written clear by the fragment's result
(Euxenite-ESC error-sample concentrator, section 4.3). Both mutants remove
exactly this, so they can only show where a line has a dropped sample and
then a good result in the same half, with no open of that half in
between. An open clears the drop bits, and a result for an idle half is
ignored. The sample must therefore arrive while its half drains, and the
result later in the same drain, ahead of the line's bitmap byte. There
are two ways for that to happen, and the link receivers close both.

**A sample of window w after the close of w.** A window closes on
completion or at its deadline (section 6.1).

* Completion needs every aligned link done for the superframe. A link is
  done only from its frame 11 and once every fragment it started has
  given its fourth sample (section 3.4). A header is taken only in link
  frames 0 to 10, so a done link has no fragment that can still give a
  sample in that superframe.
* The deadline is the timer past frame 28. The fourth sample is nibble
  17, so a fragment that starts in link frame 10 gives it in link frame
  27. At the latest offset, +F, that is chip frame 28, timeslot L. With
  every link at +F and every line starting at frame 10, the last write
  request came 20 CLK cycles (5 timeslots) before the timer reached frame
  29, and the window closed on completion 2 cycles after that request.
  An offset outside -F to +F loses alignment at the next frame-0 mark
  (section 3.3), and a receiver out of alignment gives no sample. The
  receiver counts frames itself, so no nibble pattern on the pins moves a
  sample later.

**A sample of window w + 2 while w still drains.** The half of w + 2 would
then not be idle at its superframe start, and the window would be lost.
A drain takes 144L + 32 CLK cycles against a superframe of 160L, and a
close waits for a map write at most until the queue empties, one write a
cycle once the other drain ends (section 7.2), so no window is lost.

Soft resets give no way round this. A receive reset closes the window
early through the hold, but the crossbar ignores every receiver output
while the receive domain is held, and the receivers leave reset out of
alignment until the next block start. After a datapath reset both halves
are idle, and the results of the samples dropped there are ignored.

The model of the protocol reached the same margin at the built size, and
about none at ``LINES`` = 16 (Euxenite-ESC protocol models, section 5).
The bench cannot build the chip at another size.

3. Mutant 96: crossbar capture
==============================

The crossbar takes the unpacker outputs on the CLK edge that ends phase 0,
and link k writes in the cycle of phase (k mod 4) + 1 (specification,
section 4.2). The unpacker outputs are CLK4 registers. They change only on
the CLK edge that starts phase 0, and a CLK4 register is read on the next
CLK edge (section 9). A register loaded on every CLK edge therefore holds,
in each of the four link turns, the value that the capture took:

* at the edges that start phases 1, 2 and 3 the unpacker output is the
  one captured,
* at the edge that starts the next phase 0 the old value is still read,
  and that is the register that the turn of links 3 and 7 uses.

The two registers can differ only around resets, and never while a
result waits for its turn:

* The chip reset resets the crossbar and the unpackers in the same
  instant (section 2.2).
* A receive soft reset changes the unpacker outputs between CLK4 edges,
  at cycle 8 of its sequence. The hold starts at cycle 0, so no capture
  from then on holds a result, and the last result captured before it is
  written within 4 cycles. The hold ends at cycle 64, after the receive
  domain has been released on a CLK4 edge.
* After a datapath soft reset the crossbar holds no result until its
  first capture, which loads both registers with the same value.

In the ``softreset`` run a register loaded on every CLK edge differed from
the crossbar's in 29 link-cycles: 8 inside the receive hold and 21 in the
three cycles between the datapath release and the next capture. None of
them was in a cycle that wrote a validity bit.

In test mode CLK4 is replaced by CLK and the mutant would differ, but the
specification gives the chip no function in test mode beyond the scan
shift (section 2.3), so no run can state an expected port value there.

4. Mutant 97: result parity
===========================

The receiver loads its result-valid flag and the line and parity of the
result on the same CLK4 edge, and the unpacker loads its result-valid
flag from that flag one CLK4 edge later. Whenever the unpacker's flag is
loaded high, the receiver's flag was high, so a parity register loaded on
every edge takes the same value as one loaded only with a valid result.
The crossbar reads the parity only to choose the half of a result write,
which needs that flag. The two differ only while no result is reported,
under any input, clock or reset, since the receiver and the unpacker
share the receive reset. The mutant is equivalent at the ports, and the
sign-off did not settle it by proof, so it counts as a survivor.

5. Measurements
===============

Each mutant was applied by hand to a copy of the RTL outside the
repository, and the eleven bench runs were run on each copy. Every run
passed on every copy, as on the RTL. The figures are given in the
following table.

============ ============ ============== =================
RTL          Runs passed  Wall time (s)  Bench verdict
============ ============ ============== =================
unchanged    11 of 11     18.0           every run passes
mutant 14    11 of 11     18.0           survives
mutant 19    11 of 11     18.0           survives
mutant 96    11 of 11     20.2           survives
mutant 97    11 of 11     21.4           survives
============ ============ ============== =================

A scratch copy of the testbench, kept outside the repository because it
reads signals inside the chip, counted the events behind sections 2 to 4
in every run. It also ran a worst-case stimulus: every link at offset +F
and every line starting at frame 10, in two seeds. The counts over all
runs are given in the following table.

=============================================== =============== ===========================
Event                                           Count           Runs
=============================================== =============== ===========================
sample dropped into an idle half                1,008           ``softreset`` only
sample dropped into a draining half             0               all
result written over a set drop bit              0               all
window closed at its deadline                   0               all
every-edge result-good copy differs             29 link-cycles  ``softreset`` only
... in a cycle that writes a validity bit       0               all
every-edge parity copy differs with a result    0               all
=============================================== =============== ===========================

The worst-case run printed the following lines for its first full window::

   PROBE close half 0 at 5281, last write request 5279, before the deadline
   PROBE timer at frame 29 from cycle 5299

No window of any run closed at its deadline, so the deadline flag of the
packet header was never set in these runs.

6. Sign-off
===========

The function checks were run with their own output folder::

   signoff run signoff/esc_chip.toml --only design,bench,coverage,mutants --out build/signoff_h11

They took 3 min 32 s and printed::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 212 s
           note: survivor 14 (all): rtl/esc_wxbar.v:197: 'sample_drop[k] && (smp_parity_q[k] == h[0])' stuck at 0 ...
           note: survivor 19 (all): rtl/esc_wxbar.v:200: '~drop_q[(8 * h + k) * LINES + s]' stuck at 1 ...
           note: survivor 96 (control): rtl/esc_wxbar.v:86: u_core.u_wxbar.capture stuck at 1 ...
           note: survivor 97 (control): rtl/esc_unpack.v:130: u_core.u_link_rx2.res_valid stuck at 1 ...

The survivors before and after are compared in the following table.

============ ======================= =====================================
Draw         Last whole run          This run
============ ======================= =====================================
all          14, 19 survive          14, 19 survive, 28 of 30 caught
control      96, 97 survive          96, 97 survive, 18 of 20 caught
============ ======================= =====================================

7. Open items
=============

The four survivors stay, within the bars. Mutants 14 and 19 can only be
caught on a chip built small enough that a link at +F meets the deadline
(``LINES`` = 16 is the case named in the protocol models), and mutant 96
only in test mode, where the specification states no function. Mutant 97
changes no port value. The sign-off run used about six cores on average
(21 min 56 s of user time), more than the four the bench runs are held
to, because the command has no setting for its thread count.
