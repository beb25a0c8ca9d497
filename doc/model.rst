..
   ==========================================================================
   model.rst    Euxenite-ESC protocol models
   ==========================================================================

===============================
Euxenite-ESC protocol models
===============================

1. Models
=========

Two Murphi models check the window protocol of the store. The ownership
model follows the store halves frame by frame, from the line cards to the
engines. The pipeline model follows the write crossbar (``esc_wxbar``), the
SRAM banks and the read sequencer (``esc_rseq``) CLK cycle by CLK cycle,
with the registers and tables of the RTL. Both are explicit-state models
for rumur, compiled with ``-O2 -mcx16`` and run with two threads by
``make model``. The build outputs are placed in build/model.

1.1 Ownership model
-------------------

The ownership model steps the chip timer one frame at a time and the two
links one timeslot at a time. Each link has a line card offset of -1, 0
or +1 frame or out of bound, aligns only at a block start and can slip at
any frame. Fragments start in frame 0 or 10. The drain takes its steps in
frames at ``LINES`` = 40 (bitmap reads, second packet, end), and the
soft reset sequence, the map-write queue and both transmitters are
modelled at that grain.

1.2 Pipeline model
------------------

The pipeline model holds, for each CLK edge, the crossbar capture
registers, the validity and drop bits, ``fill_done``, the bank input,
macro and read registers, the window states, the drain step, slot and
packet counters, the tone-map and line-map lookups, the SRAM read
requests, the sample registers of both ports, the validity lookup and the
bitmap shift register, and the configuration queue with its apply
register and the line map. Each link is a receiver and unpacker reduced
to one line, whose outputs change at every capture as its window allows.
The chip timer is kept in stages, and a datapath reset can be asserted in
any cycle.

The timer stages are listed in the following table.

============= ======== =====================================================
Stage         Frames   Link events allowed
============= ======== =====================================================
early         0 to 1   open, alignment at a block start, results and
                       superframe end of a link one frame late
open          2 to 10  first sample of a fragment, samples
late          11 to 28 samples, results, a link counts as past frame 10
deadline      29 to 31 results, and samples of a link that overruns
============= ======== =====================================================

A link may send a sample in any CLK4 period of its own window after
frame 1, also past the frame-28 limit that the format sets, so that the
last write of a window can meet the deadline close. The timer holds a
stage while a link still has to act in it, and a drain that starts in
window w must end before the deadline of window w + 1, as a drain takes
29 of the 32 frames of a superframe (specification, section 6.1).

2. Size
=======

The sizes of both models are given in the following table.

=========================== ========================== ===========================
Item                        Ownership model            Pipeline model
=========================== ========================== ===========================
Links                       2                          2, turns of links 3 and 0
Lines per link              1                          1, two logical lines
Tones per fragment          4 samples, frame grain     4
Window number               modulo 4                   modulo 2, even windows
                                                       start a block
Time step                   frame (timer),             CLK cycle
                            timeslot (links)
Packet                      steps in frames            header, 2 sample slots,
                                                       1 bitmap slot, empty slot,
                                                       tail slot, 8 steps each
Map writes                  up to 3 queued             one at a time, frames 2 to 10
Resets                      soft reset, all domains    datapath, any cycle
=========================== ========================== ===========================

3. Properties
=============

A property that fails stops the run with an error trace. The properties
are listed in the following table.

========================================== =========== ========== ====================================
Property                                   Ownership   Pipeline   Message
========================================== =========== ========== ====================================
a filling half takes samples of its own    yes         yes        sample of another window written
window only                                                       into a filling half
no SRAM write into a half being drained,   --          yes        SRAM write into a half being drained
but in the first drain cycle (section 5)
no SRAM write into an idle half            --          yes        SRAM write into an idle half
no SRAM read of a half being written       --          yes        SRAM read of a half being written
a validity bit needs its four samples      yes         yes        validity bit without its samples
landed since the half opened
a good fragment of an aligned link is      yes         --         good fragment of an aligned link
not lost                                                          lost
the last result lands before the bitmap    yes         --         result too close to the bitmap
a set bitmap bit vouches for both samples  --          yes        valid line sent a sample not written
of its line in the packet                                         in this window
a disabled line sends the erased word      --          yes        disabled line sent a stored word
bitmap bit n comes from line n             --          yes        bitmap bit of another line
packets in window order, packet 0 then 1   yes         yes        window sent out of order
first window after a reset is a block      --          yes        first window after a reset is no
start                                                             block start
header tone-map entry of tone 4g + t       --          yes        port 0 header with the wrong
                                                                  tone-map entry
words handed over only where CLK2 falls    --          yes        word handed over on a CLK2 rising
                                                                  edge
the map-write queue holds at most three    yes         --         map queue holds more than three
                                                                  writes
map unchanged while a half drains          --          yes        map write applied during a drain
every window opens (none lost)             yes         yes        window lost
every drain ends, in 84 CLK cycles         --          yes        drain does not end
========================================== =========== ========== ====================================

The ownership model forces each drain to end by its step count, and the
messages of its properties differ slightly from those above.

4. Omissions
============

To keep the pipeline model under five minutes with two threads, it
leaves out the following, each of which is covered as the last column
gives.

========================================== ==============================================
Left out                                   Covered by
========================================== ==============================================
the other pairs of link turns              not covered; the four turns of a group are
                                           distinct by construction, and links k and
                                           k + 4 write different SRAMs
both links changing their outputs in one   ownership model, ``contention`` run
CLK4 period (one link acts per capture)
line-map entries other than their reset    ``config`` run
value, so no disabled or remapped line is
read (map writes rewrite entry 1)
tone-map writes and two writes in the      ownership model, ``config`` run
queue
a link one frame early, and a fragment     ownership model, ``align`` runs
whose first sample comes after frame 10
bad CRC results (every result is good; a   ``errors`` run
bad one leaves the bit clear as a lost
result does)
common exponent, header exponent and       ``config`` run (exponent change)
deadline flag
window numbers beyond modulo 2             ownership model (modulo 4)
receive and transmit resets, and the       ownership model, ``softreset`` run
transmitter holds
a datapath reset held for many cycles      none needed; while held the datapath keeps its
(the model releases it at once)            reset values and only the map queue moves
a macro output held past the cycle after   none needed; the model is stricter, and the
its read                                   sequencer takes every word in that cycle
========================================== ==============================================

With line-map writes that switch entry 1 between disabled and link 1, the
pipeline model grows past 22 M states and 330 s. Its mutant cases below
run with the model as built.

5. Findings
===========

The pipeline model found one case that the specification did not settle.
A deadline close happens in a phase-0 cycle, because the timer steps at
the end of phase 3. Links 3 and 7 write in that same cycle, from the
capture made four cycles before, and ``fill_done`` does not hold a
deadline close back for them. Their write request is made while the half
still fills, and it reaches the macro on the next edge, in the first cycle
of the drain. The trace was:

=========== ================================================================
Edge        Event
=========== ================================================================
E           capture: link 3 gives tone 1 of its fragment (timer at frame 28)
E + 3       the timer passes frame 28
E + 4       close of half 0 at its deadline; link 3 requests its write
E + 5       the SRAM write of tone 1 lands in half 0, now draining
=========== ================================================================

The RTL is kept. The first SRAM read of a drain is made on the seventh or
eighth edge after the close, so the word is in place before it is read,
and the crossbar does not set the drop bit, so the validity bit of the
line is right. The rule is now in the specification, section 4.2, and the
model allows a write into a draining half in the first drain cycle only.
A link that keeps to the format gives its fourth sample in frame 28 at
the latest. Ahead of frame 29 it then has the idle timeslots of the frame
less the receive pipeline, about five timeslots at ``LINES`` = 36 and six
at 40, so at
the built size the case needs a link that overruns the format. At
``LINES`` = 16 the margin is about none, which no run has checked.

6. Runs
=======

The following table gives the run ``make model`` at commit 9c53491.

============== ============ ============== ======== =============
Model          States       Rules fired    Seconds  Result
============== ============ ============== ======== =============
ownership      19,340,362   142,709,692    210      no error
pipeline       15,929,194   40,079,182     229      no error
============== ============ ============== ======== =============

Other jobs shared the machine during the run (load about 9), so the
times are upper figures. Each mutant case below failed within a second.

Every case under tests/cases/model_* is the pipeline model with one
mutation, and the run must fail on the property named in the case. The
cases and their results are given in the following table.

================================ =============================================== ==================================
Case                             Mutation                                        Failed on
================================ =============================================== ==================================
model_pipeline_bitmap_late       validity lookups start one step late            bitmap bit taken before its lookup
model_pipeline_close_pending     a close ignores a pending map write             map write applied during a drain
model_pipeline_write_draining    the crossbar writes a draining half             SRAM write into a half being
                                                                                 drained
================================ =============================================== ==================================
