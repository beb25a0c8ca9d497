..
   ==========================================================================
   mutant_survivors.rst    Surviving mutants 4, 14, 20, 96 and 97
   ==========================================================================

======================================
Run record: surviving mutants
======================================

1. Result
=========

The whole sign-off run at the built size (``LINES`` = 40) passes its
mutants check, and five of its drawn mutants survive every bench run.
Each was traced to the chip behaviour it changes and to the port stimulus
that would show it. None of the five changes a port value in functional
mode at this size, whatever the link inputs do, so no bench run was added
and the bench, the model and the run list are unchanged. A run that
cannot fail on these mutants would assert nothing about them. Sections 2
to 5 give the reasoning cycle by cycle, and section 6 the measurements
behind it.

At ``LINES`` = 36 the survivors were 14, 19, 96 and 97. Mutant 19 of that
draw is mutant 20 of this one, with the same expression. Mutant 4 is new,
because line-map entry 299 does not exist at 36, where the map has 288
entries.

The survivors, as the sign-off printed them, are listed in the following
table.

====== ======= ========================================================= ===================
Number Draw    Change                                                    Behaviour
====== ======= ========================================================= ===================
4      all     line-map entry 299 loaded whenever the apply index is 299 map write
14     all     drop bits of the crossbar never set                       dropped sample
20     all     drop bit ignored when a result writes a validity bit      dropped sample
96     control crossbar result-good register loaded on every CLK edge    receiver capture
97     control unpacker 2 result parity loaded on every CLK4 edge        result parity
====== ======= ========================================================= ===================

2. Mutant 4: line-map entry 299
===============================

Line-map and tone-map writes wait in the configuration queue and are
applied one per CLK cycle (Euxenite-ESC error-sample concentrator,
section 7.2). A pop loads the apply register (valid flag, tone flag,
index and value) from the head of the queue, and on the next edge the
map entry with that index takes the value. The mutant removes the valid
and tone terms from the write enable of line-map entry 299, so the entry
is loaded on every edge while the apply index is 299, whether a write
lands or not.

No register takes another value because of it. The apply index and the
apply value are loaded together on every pop and at no other time. A
tone-map write is queued with an index of at most 15, and a line-map
write only for an entry below 8L (320), with the entry as its index
(Euxenite-ESC ports and registers, section 3). ``rst_n`` clears the
queue, the apply register and the maps together, and leaves the apply
index at 0. The apply index is therefore 299 only after a line-map write
to entry 299 has been popped, and on the next edge the unchanged enable
loads entry 299 with that same value. Neither the index nor the value
moves until the next pop, so every extra load writes the value that the
entry already holds. On the edge of the next pop the enable still comes
from the old index and the load takes the old value. Soft resets do not
reach the configuration. With ``scan_en`` high every entry is loaded on
every edge, in the mutant as in the RTL, and entry 299 then equals the
apply value whatever the index. Only the gated clock of entry 299
differs, running in every cycle while the index rests at 299.

The mutant is therefore equivalent from reset under any input. The
sign-off's proof left it undecided, so it counts as a survivor. It
differs only from a state that no input reaches, with the apply index at
299 and a value other than the entry's, such as a scan load of the
netlist, which the mutants check does not model.

No bench run writes entry 299, so the bench never sets the apply index
to 299. A scratch run (section 6) wrote entry 299 three times, with a
write to entry 64 in between, and left the index at 299 for the rest of
the run. The mutated copy passed it, and a copy whose entry-299 enable
was held low failed it at logical line 299::

   ERROR cycle 8753: port 0: window 0 tone 0 from cycle 5860 differs at line 299 byte 0: expected 7f, got 80

3. Mutants 14 and 20: dropped samples
=====================================

A sample for a half that is not filling is dropped, and the validity bit
of its line in that half is then written clear by the fragment's result
(specification, section 4.3). Both mutants remove exactly this, so they
can only show where a line has a dropped sample and then a good result in
the same half, with no open of that half in between. An open clears the
drop bits, and a result for an idle half is ignored. The sample must
therefore arrive while its half drains, and the result later in the same
drain, ahead of the line's bitmap byte. There are two ways for that to
happen, and the link receivers close both.

**A sample of window w after the close of w.** A window closes on
completion or at its deadline (section 6.1).

* Completion needs every aligned link done for the superframe. A link is
  done only from its frame 11 and once every fragment it started has
  given its fourth sample (section 3.4). A header is taken only in link
  frames 0 to 10, so a done link has no fragment that can still give a
  sample in that superframe.
* The deadline is the timer past frame 28. The fourth sample is nibble
  17, so a fragment that starts in link frame 10 gives it in link frame
  27. At the latest offset, +F, that is chip frame 28, timeslot L. At
  L = 40 and F = 50 the frame has 9 more timeslots after it, and the
  receiver and the crossbar take about three of them, so the last write
  request comes 6 timeslots (24 CLK cycles) before the timer reaches
  frame 29. The margin grows with F - L = L/4. It was 5 timeslots at
  ``LINES`` = 36 and is about none at 16. In the worst-case run, with
  every link at +F and every line starting at frame 10, the last write
  request came 24 CLK cycles before the timer reached frame 29, and the
  window closed on completion 1 cycle after that request. An offset
  outside -F to +F loses alignment at the next frame-0 mark (section
  3.3), and a receiver out of alignment gives no sample. The receiver
  counts frames itself, so no nibble pattern on the pins moves a sample
  later.

**A sample of window w + 2 while w still drains.** The half of w + 2 would
then not be idle at its superframe start, and the window would be lost.
A drain takes at most 144L + 36 CLK cycles (5,796 at L = 40,
specification section 6.1) against a superframe of 160L (6,400). A close waits for a map write at most until
the queue empties, one write a cycle once the other drain ends (section
7.2), so no window is lost.

Soft resets give no way round this. A receive reset closes the window
early through the hold, but the crossbar ignores every receiver output
while the receive domain is held, and the receivers leave reset out of
alignment until the next block start. After a datapath reset both halves
are idle, and the results of the samples dropped there are ignored.

The protocol models give the same margin, six timeslots at 40, and about
none at ``LINES`` = 16 (Euxenite-ESC protocol models, section 5). The
bench cannot build the chip at another size.

4. Mutant 96: crossbar capture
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

In the ``softreset`` run at ``LINES`` = 40 a register loaded on every CLK
edge differed from the crossbar's in 29 link-cycles, as at 36. Of these,
8 were inside the receive hold and 21 in the three cycles between the
datapath release and the next capture (seven links in phases 2, 3 and
0). None of them was in a cycle that wrote a validity bit.

In test mode CLK4 is replaced by CLK and the mutant would differ, but the
specification gives the chip no function in test mode beyond the scan
shift (section 2.3), so no run can state an expected port value there.

5. Mutant 97: result parity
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

6. Measurements
===============

Each mutant was applied by hand to a copy of the RTL outside the
repository, and the twelve bench runs were run on each copy, four at a
time. Every run passed on every survivor's copy, as on the RTL. To show
that a copy made this way can fail, mutant 1, which the sign-off caught,
was applied in the same way and failed all twelve runs. The figures are
given in the following table.

============ ============ ============== =================
RTL          Runs passed  Wall time (s)  Bench verdict
============ ============ ============== =================
unchanged    12 of 12     22.5           every run passes
mutant 4     12 of 12     22.1           survives
mutant 14    12 of 12     19.8           survives
mutant 20    12 of 12     23.0           survives
mutant 96    12 of 12     21.2           survives
mutant 97    12 of 12     20.7           survives
mutant 1     0 of 12      21.6           caught
============ ============ ============== =================

A scratch copy of the testbench, kept outside the repository because it
reads signals inside the chip, counted the events behind sections 2 to 5
on the unchanged RTL. Besides the twelve bench runs it ran the
worst-case stimulus of section 3 in two seeds, and the entry 299 run of
section 2. All fifteen runs passed. The counts over all runs are given in
the following table.

=============================================== ================= ===========================
Event                                           Count             Runs
=============================================== ================= ===========================
sample dropped into an idle half                1,120             ``softreset`` only
sample dropped into a draining half             0                 all
result written over a set drop bit              0                 all
window closed at its deadline                   0 of 89 closes    all
every-edge result-good copy differs             29 link-cycles    ``softreset`` only
... in a cycle that writes a validity bit       0                 all
every-edge parity copy differs, no result       467,604 periods   all
every-edge parity copy differs with a result    0                 all
apply index at 299                              47,140 cycles     entry 299 run only
... with another value and no write landing     0                 all
=============================================== ================= ===========================

The parity copy differs in most CLK4 periods without a result, so the
zero beside a result is not for want of a difference. The worst-case
runs printed the following lines for their first window::

   PROBE close half 0 at 5855, last write request 5854, before the deadline
   PROBE timer at frame 29 from cycle 5878

In every window of both runs the last write request came 24 cycles
before frame 29, and the close followed it by one cycle. No window of
any run closed at its deadline, so the deadline flag of the packet
header was never set in these runs.

7. Sign-off
===========

The survivors and counts come from the whole sign-off run at
``LINES`` = 40, whose mutants check printed::

   PASS  mutants      2 of 2 items passed, 420 s
           note: survivor 4 (all): rtl/esc_config.v:219: 'apply_valid_q & ~apply_tone_q' stuck at 1 ...
           note: survivor 14 (all): rtl/esc_wxbar.v:197: 'sample_drop[k] && (smp_parity_q[k] == h[0])' stuck at 0 ...
           note: survivor 20 (all): rtl/esc_wxbar.v:200: '~drop_q[(8 * h + k) * LINES + s]' stuck at 1 ...
           note: control: set aside by rule, without proof, and redrawn: 102. ...
           note: survivor 96 (control): rtl/esc_wxbar.v:86: u_core.u_wxbar.capture stuck at 1 ...
           note: survivor 97 (control): rtl/esc_unpack.v:130: u_core.u_link_rx2.res_valid stuck at 1 ...

Its mutant table gives 27 of the 30 mutants drawn over all modules as
caught. In the control draw 18 of 20 are caught, and mutants 102 (set
aside by rule) and 107 (equivalent) are not counted. The bars are 85 %
and 70 %, that is 26 of 30 and 14 of 20. The two runs are compared in
the following table.

============ ======================================= =====================================
Draw         ``LINES`` = 36                          ``LINES`` = 40
============ ======================================= =====================================
all          14, 19 survive, 28 of 30 caught         4, 14, 20 survive, 27 of 30 caught
control      96, 97 survive, 18 of 20 caught         96, 97 survive, 18 of 20 caught
============ ======================================= =====================================

8. Open items
=============

The five survivors stay, within the bars. Mutant 4 changes no register
value from reset, and mutant 97 no port value. Mutants 14 and 20 can only be
caught on a chip built small enough that a link at +F meets the deadline
(``LINES`` = 16 is the case named in the protocol models), and mutant 96
only in test mode, where the specification states no function.

The following were not checked here. No sign-off run was made for this
record, and the mutants check was not repeated. The margin at
``LINES`` = 16 rests on the protocol models and the arithmetic of
section 3, since the bench builds only the built size. The scan-loaded
state in which mutant 4 would differ was not simulated. The wall times
were taken on a busy machine (load about 7) and vary by a few seconds
from run to run.
