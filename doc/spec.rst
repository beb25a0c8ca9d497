..
   ==========================================================================
   spec.rst    Euxenite-ESC specification
   ==========================================================================

======================================
Euxenite-ESC error-sample concentrator
======================================

1. Design
=========

Euxenite-ESC collects the clipped error reports of up to 384 DSL lines
from eight line-card links and hands them, tone by tone, to two vectoring
engines. Each link receiver checks the reports of its lines, the samples
are realigned to one common exponent, and a write crossbar turns the
line-major stream into tone-major windows in a ping-pong store of twelve
SRAMs. A read sequencer drains every window to two engine ports, even
tones on port 0 and odd tones on port 1. The chip is also the timing
master of the backplane: it drives BCLK and a superframe mark, ``bsync``,
to the line cards.

The chip is one flat level, ``esc_chip``, in IHP SG13G2 with its pad
ring. Its core, ``esc_core``, runs from a 150 MHz pad clock (160 MHz in
release 1.2, section 2.1) and two clocks divided from it on chip.

The sizing parameter ``LINES`` is the number of lines per link, a multiple
of 4 from 16 to 48. The chip is built with ``LINES`` = 40 (section 11),
so it serves 320 lines. Every rate below holds at any ``LINES``.

The following symbols are used throughout.

====== ============================= =====================
Symbol Meaning                       At ``LINES`` = 40
====== ============================= =====================
L      lines per link                40
F      timeslots per frame, 5L/4     50
N      lines served, 8L              320
W      CLK cycles per window, 160L   6,400
====== ============================= =====================

2. Clocks and resets
====================

2.1 Clocks
----------

All clocks come from the ``clk`` pad. The table below lists them.

======== ============ =========== ==================================================
Clock    Period (ns)  Source      Use
======== ============ =========== ==================================================
CLK      6.6667       ``clk`` pad crossbar, SRAMs, sequencer, configuration, timer
CLK2     13.3334      CLK / 2     engine transmitters
CLK4     26.6668      CLK / 4     link receivers and unpackers
BCLK     26.6668      CLK4        ``bclk`` pad, backplane clock at 0 degrees
ECLK0/1  13.3334      CLK2        ``eclk0`` and ``eclk1`` pads, at 270 degrees
======== ============ =========== ==================================================

Release 1.2 runs the same design with CLK at 160 MHz (6.25 ns), so CLK2
and ECLK0/1 run at 12.5 ns and CLK4 and BCLK at 25 ns. Throughput and
latency are unchanged in CLK cycles, and the port budgets of section 10
stay as given in ns.

The clock generator ``esc_clkgen`` sits at the centre of the core. A
2-bit counter ``div_count`` advances on every CLK rising edge. CLK2 is the
inverse of bit 0 and CLK4 the inverse of bit 1, so both rise on the CLK
edge where the counter wraps to 0, and CLK4 rises with CLK2. The CLK cycle
that starts at that edge is phase 0 of the CLK4 period, and phases 1 to 3
follow.

Each divided clock leaves the generator through a clock mux wrapper that
selects CLK in test mode. CLK passes an equal mux with its select tied, so
the three domain roots leave the generator through the same cell. The
instances are ``u_core/u_clkgen/u_clk_mux``, ``u_clk2_mux`` and
``u_clk4_mux``, each holding one ``sg13g2_mux2_2`` named ``u_cell``.

ECLK0 and ECLK1 come from two CLK falling-edge registers
(``u_core/u_clkgen/eclk0_q`` and ``eclk1_q``) that sample bit 0 of the
phase counter ``phase_q``, which counts with ``div_count`` on the CLK tree.
Each rises 1.5 CLK periods after CLK2, at 270 degrees.
BCLK is the CLK4 root driven to the ``bclk`` pad.

2.2 Resets
----------

``rst_n`` is asynchronous and active low. It is synchronized into four
reset domains by reset synchronizer wrappers, asserted asynchronously and
released on the second rising edge of the domain's clock.

=============== ======== ========================================== ==========================
Domain          Clock    Contents                                   Cleared by
=============== ======== ========================================== ==========================
control         CLK      divider, timer, ``bsync``, configuration   ``rst_n``
datapath        CLK      crossbar, banks, sequencer                 ``rst_n``, soft reset bit 2
transmit        CLK2     engine transmitters                        ``rst_n``, soft reset bit 1
receive         CLK4     link receivers, unpackers                  ``rst_n``, soft reset bit 0
=============== ======== ========================================== ==========================

The divider is held by the control reset, so CLK2 and CLK4 stop high
while it is asserted and their domains release after CLK.

``rst_n`` must be held low for at least 16 CLK cycles while ``clk``
runs. This covers the pad, the reset tree and the two-stage synchronizers.
After ``rst_n`` rises, the first superframe starts 8 CLK cycles after the
control domain releases (section 3.3).

A soft reset is requested by a configuration write (section 7). Its
sequence is fixed, counted in CLK cycles from the commit of the write:

1. Cycle 0: the outgoing crossings of the domains to be reset are held.
   The crossbar and the configuration take nothing from the receivers
   while the receive domain is held, and both transmitters drive
   ``eng_valid`` low and ``eng_data`` to zero on their next CLK2 edge
   while the transmit or datapath domain is held. While the datapath is
   held, the configuration takes no write from its queue and the
   unpackers keep their copies of the common exponents.
2. Cycle 8: the reset of each selected domain is asserted, for 32 CLK
   cycles (8 CLK4 periods).
3. Cycle 40: the reset is removed and released by the synchronizers, and
   the datapath hold is removed with it. The datapath runs again from
   cycle 43, so after a datapath reset a block start up to cycle 42 opens
   no window.
4. Cycle 64: the other holds are removed.

A line-map or tone-map write that is in the queue when the datapath hold
is removed is taken from it in cycle 41 and lands in cycle 42. Releases
1.0 to 1.5 have no datapath hold, and their queue takes a write in the
cycle after the reset reaches the sequencer (release notes).

The soft reset length is therefore 32 CLK cycles and the whole sequence
64. A second reset write that commits during a sequence is ignored.

After a reset of any domain, the links behind it are ignored until the
next block start (section 3.3):

* After a receive reset, every link is out of alignment and aligns again
  only at a block start.
* After a datapath reset, both halves are idle and the sequencer opens no
  window until the next block start. Nothing is sent until that window
  closes.
* After a transmit reset, each transmitter discards words, with
  ``eng_valid`` low, until the first word of a packet.

No port accepts or sends a transfer while the logic behind it is in reset:
link inputs are not captured in receive reset, and ``eng_valid`` is low in
transmit reset.

2.3 Test mode
-------------

With ``test_mode`` high, CLK2 and CLK4 are replaced by CLK, the reset
synchronizers are bypassed so that ``rst_n`` drives every reset directly,
and the ``scan_out`` ports are enabled. Every flip-flop but the two of the
clock divider, which test mode bypasses, is a scan flip-flop on one of
four chains. The falling-edge ECLK registers head a chain. Clock gates
take ``scan_en`` on their test enable. The SRAMs are not scanned. Shift
runs at 25 MHz with ``test_mode`` and ``scan_en`` high. In functional
mode ``test_mode`` and ``scan_en`` are low and every ``scan_out`` is low.

3. Link format
==============

3.1 Frames
----------

Each link carries one nibble (``linkK_data``) and a slot mark
(``linkK_slot``) per BCLK cycle. The line card launches them on the
rising edge of BCLK. A frame is F timeslots. Timeslot 0 is reserved.
Timeslot s + 1 carries line s, for s from 0 to L - 1, and timeslots L + 1
to F - 1 are idle and ignored.

The slot mark is high in timeslot 0 of every frame. In frame 0 of each
superframe it is also high in timeslot 1, which marks the superframe
start. It is low in every other timeslot.

A superframe is 32 frames, 32F BCLK cycles or W CLK cycles. A block is
four superframes.

3.2 Fragments
-------------

In each superframe every line sends one fragment of 22 nibbles, one
nibble per frame in its timeslot. The fragment starts in any frame from
0 to 10 and occupies 22 consecutive frames. Outside its fragment a line
sends idle nibbles of 0. The fragment layout is given in the following
table.

====== ==========================================================
Nibble Content
====== ==========================================================
0      header: bit 3 start marker (1), bits 2:1 tone group, bit 0 flag U
1      block exponent E, 0 to 15
2..17  four tones, each I[7:4], I[3:0], Q[7:4], Q[3:0]
18..21 CRC-16 over nibbles 0 to 17, bits 15:12 first
====== ==========================================================

I and Q are two's complement mantissas. The sample is the mantissa times
2 to the power E relative to the common exponent (section 5).

A 16-tone block is sent as four fragments in consecutive superframes of
one block, tone groups 0 to 3. Fragment g carries tones 4g to 4g + 3.
Flag U marks a fragment that the line card knows to be unreliable. It is
stored like any other, and its validity bit stays clear.

The CRC is CRC-16 with polynomial x^16 + x^12 + x^5 + 1 (0x1021), initial
value 0xFFFF, no reflection and no final inversion, taken over the 72 bits
of nibbles 0 to 17, most significant bit first. Over the bytes of the
ASCII string "123456789" it gives 0x29B1.

3.3 Superframe timer, bsync and alignment
-----------------------------------------

A timer in the control domain counts timeslots, frames and superframes
of the chip. Its window number is 8 bits, starts at 0 after reset and
wraps. A window whose number is a multiple of 4 starts a block, and the
window number modulo 4 is the tone group that its fragments must carry.

``bsync`` is launched by CLK at the middle of a BCLK period. It is high for
one BCLK period, sampled at the superframe start edge S, before every
superframe, and for two at a block start, sampled at S and S + 1. S is
the BCLK rising edge at which the line card first samples ``bsync`` high,
and the chip's superframe starts in the BCLK cycle that begins at S.

A line card at offset d launches timeslot 0 of its frame 0 on the BCLK
edge S + d. The link is aligned while its offset stays within one frame,
-F to +F inclusive. Its superframe then takes the number of the chip's
superframe whose edge S is nearest.

A receiver out of alignment looks for slot marks. It aligns at a frame-0
mark with an offset inside the bound whose superframe starts a block. A
receiver that aligns processes the aligning frame from timeslot 1 on.
Line 0's nibble counts, and the configuration nibble of its timeslot 0 is
not taken. An aligned link loses alignment, and drops every fragment in
progress, when

* a slot mark is missing at timeslot 0 or at timeslot 1 of frame 0, or
  appears in any other timeslot,
* a frame-0 mark falls outside the bound, or frames do not count 0 to 31
  between two frame-0 marks.

A receiver never aligns at the slot mark at which it lost alignment, so
it is out for at least one CLK4 period. It can align at a frame-0 mark
whose first slot mark made it lose.

Every link starts out of alignment after a receive reset.

3.4 Fragment acceptance
-----------------------

An aligned receiver processes each line in its timeslot, using the line's
40-bit context (section 9). A line that is not in a fragment starts one
when its nibble has bit 3 set and the link frame is 0 to 10. The fragment
is in error when its tone group differs from its superframe's, or flag U
is set. Error or not, it runs its 22 nibbles, and each of its four
samples is written. At nibble 21 the receiver reports the fragment good
when it is not in error and its CRC matches.

A nibble with bit 3 set in frames 11 to 31, outside a fragment, is
ignored.

A line is finished for the superframe when its fourth sample has been
emitted, or when the link's frame 10 has ended with no fragment started.
A link is done when it is out of alignment, or when its frame is 11 or
later and every line is finished.

4. Store
========

4.1 Halves and addresses
------------------------

The twelve SRAMs (RM_IHPSG13_1P_256x32_c2_bm_bist, 256 words of 32 bits)
form half 0 (SRAMs 0 to 5) and half 1 (SRAMs 6 to 11). Window w fills half
w mod 2. A sample of link k, line s and window tone t (0 to 3) is stored
in the half given by its superframe's parity, at

* SRAM j = 3 x (k / 4) + (3 x s) / L, plus 6 for half 1,
* word t x 64 + 16 x (k mod 4) + (s mod 16),

with integer division. The word holds I in bits 31:16 and Q in bits
15:0. Each SRAM holds at most 16 lines of each link, so no two samples of
one window share a word.

4.2 Write crossbar
------------------

The crossbar captures the outputs of all eight unpackers on the CLK edge
that ends phase 0, and writes link k in the CLK cycle that it reserves for
k mod 4. Links 0 to 3 write only SRAMs 0 to 2 and 6 to 8, and links 4 to 7
only SRAMs 3 to 5 and 9 to 11, so the four writes of a CLK4 period never
meet on one SRAM in one cycle.

A sample nibble captured by the receiver at CLK4 edge E is written on the
SRAM clock edge E + 11 + (k mod 4) CLK cycles. This fixed delay is used to
measure the window latency (section 6.4).

A write is made only while its half is filling. A sample for a half that
is not filling is dropped, and its line is marked dropped in that half.
The write counts from the crossbar request, which is made in the cycle
that starts at E + 9 + (k mod 4), two edges before the SRAM writes. A
request in the cycle of a close belongs to the closing window, and its
word is written at the end of the cycle after the close. Links 3 and 7 can meet a deadline close in this way.
The first SRAM read of a drain is made on the seventh or eighth clock
edge after the close.

4.3 Validity bits
-----------------

Each half has one validity bit and one drop bit for every link and line
(2 x 8L of each). Both are cleared when the half opens. When a receiver
reports the end of a fragment, the validity bit of its line in the
fragment's half is written with "good and not dropped", while the half
is filling or draining. A result for an idle half is ignored. So a
validity bit is set only if the fragment's header, its four samples and
its CRC all landed in that half since it opened.

5. Unpacker
===========

The unpacker turns each 8-bit mantissa m with block exponent E into a
16-bit sample. With the common exponent C of the sample's half (section
7.3) and shift n = E - C,

* n >= 0: the value is m x 2^n, saturated to -32,767 .. +32,767,
* n < 0: the value is m shifted right arithmetically by -n (rounded
  towards minus infinity).

The code -32,768 (0x8000) marks an erased sample and is never produced by
the unpacker.

6. Windows and engine packets
=============================

6.1 Window protocol
-------------------

Each half is idle, filling or draining. The sequencer changes the states
at the following events only.

Open
  At the start of chip superframe w, half w mod 2 opens if it is idle: it
  becomes filling, its validity and drop bits (and in release 1.1 its
  link-loss flag, section 6.5) are cleared, and it takes
  window number w and the common exponent then in force. After a
  datapath reset, no half opens before a block start. A half that is not
  idle at its superframe start is not opened, and the window is lost. This
  cannot happen when links keep to the format.

Close
  A filling half closes, and becomes draining, in the first cycle in
  which all three of these hold:

  * its samples are complete (every link is done for its superframe,
    section 3.4, as seen by the crossbar after its writes, and the chip's
    timer is at frame 2 of the window's superframe or later) or the
    timer has passed frame 28 of that superframe (the deadline),
  * no half is draining,
  * no line-map or tone-map write is pending (section 7.2).

  The drain starts in the same cycle. The frame-2 condition matters only
  at a block start where links align: a link up to one frame late is not
  yet aligned when the window opens, and would otherwise count as done
  and close the window empty.

End
  The drain ends in cycle D, the last cycle of the final slot of the
  second packets, and the half is idle from D + 1. The last packet word
  (the last bitmap byte of the second packets) is handed to the
  transmitters two slots, 16 CLK cycles, before that. The first of these
  slots is the empty slot that follows every packet. The second keeps the
  next window's header from starting before the gap between packets has
  run out (section 6.3).

Rate
  The close starts a short header slot, so that the header and every
  later word are handed to the transmitters in a phase 0 or 2 cycle, where
  CLK2 falls. The header is handed over in C + 3 after a close in a phase
  1 or 3 cycle C, and in C + 4 after a close in a phase 0 or 2 cycle.
  2 x (9L + 2) slots of 8 CLK cycles follow: 9L + 1 slots that end the
  first packets and 9L + 3 slots for the second packets, which carry the
  extra empty slot. The drain therefore ends in the cycle given in the
  following table. The 3 or 4 cycles beyond the 144L + 32 cycles of the
  full slots are the header slot.

  ============== ============= ==========
  Close cycle C  Drain end D   At L = 40
  ============== ============= ==========
  phase 1 or 3   C + 144L + 35 C + 5,795
  phase 0 or 2   C + 144L + 36 C + 5,796
  ============== ============= ==========

  A close on completion falls in a phase 1 cycle, and a close at the
  deadline or at the frame-2 condition in a phase 0 cycle. With nothing
  holding it, a close on completion falls in the cycle that starts 13 CLK
  cycles after the CLK4 edge at which the receiver of the last link to be
  done takes its last fourth-sample nibble or the last nibble of its frame
  10, whichever is later. A close that waited for a drain falls in D + 1
  of that drain, a phase 1 or 3 cycle, and one that waited for a map write
  can fall in any phase.

  A drain thus lasts at most 144L + 36 cycles, against W = 160L. A window
  closes at the latest at its deadline, the first cycle of frame 29, which
  is 145L cycles after its open, unless a pending map write holds it for a
  few cycles more (section 7.2). Its drain ends by 289L + 36 cycles after
  the open (11,596 at L = 40), plus any such hold. That is before the
  next window's deadline at 305L (frame 61) and before the same half opens
  again at 320L (frame 64). A close that waits for the previous drain
  therefore never waits past its own deadline, and windows never queue.

6.2 Packets
-----------

Each window gives two packets on each port: port 0 sends tone 0 and then
tone 2 of the window, and port 1 tone 1 and then tone 3, in step. A packet
is

* a 4-byte header: engine tone, window number, common exponent (in bits
  3:0, bits 7:4 zero), flags (bit 0 set when the window closed at its
  deadline, bit 1 in release 1.1 set when a link was lost during the
  window (section 6.5), bit 2 in release 1.4 set when the maps may have
  changed (section 6.6), other bits 0),
* N samples of 4 bytes, logical lines 0 to N - 1: I[15:8], I[7:0],
  Q[15:8], Q[7:0],
* a validity bitmap of L bytes: bit b of byte i is logical line 8i + b,
* the CRC-16 of section 3.2 over all bytes from the header to the bitmap,
  high byte first.

The engine tone is the tone-to-engine map entry of block tone 4g + t,
where g is the window number modulo 4 and t the window tone. The
exponent is the one the half took when it opened, which is also the one
the unpacker used for all its samples.

Logical line n is read through line-map entry n (section 7.3). A disabled
entry gives an erased sample (0x8000 for I and Q) and a clear bitmap bit.
An enabled entry for link k and line s gives the stored word and the
validity bit of (k, s) in the half.

6.3 Port timing
---------------

Each port sends one byte per CLK2 cycle while ``engK_valid`` is high, and
``engK_data`` is zero while it is low. Bytes are counted only while valid
is high. The sequencer hands each transmitter one word per slot of 8 CLK
cycles: the header, then one sample per slot, then one bitmap byte per
slot. A word handed over in cycle H is taken by its transmitter on the
CLK2 edge that ends cycle H + 1, which drives its first byte on the pins.
A 4-byte word goes out on four consecutive CLK2 cycles, a bitmap byte
in one followed by three idle cycles. The two CRC bytes follow the last
bitmap byte directly. One empty slot follows the first packet of a window
and two follow the second (section 6.1).

Packets have no start signal. Inside a packet ``engK_valid`` is never low
for more than 3 consecutive CLK2 cycles, and between packets it is low
for at least 4. An engine therefore takes a gap of 4 cycles or more as a
packet boundary, and a packet of 6 + 33L bytes as whole. A packet cut by
a reset is followed by such a gap and is shorter, so it can be dropped.

The bitmap byte of a slot is read in the eight CLK cycles of the slot
before it, from the validity bits as they stand then. The last CRC results
of a window land during its drain, at least eight frames before the first
bitmap byte.

6.4 Latency
-----------

Without contention (no drain of the other half in progress and no map
write pending), the first sample byte of a window appears at an engine
pin at most 20 CLK cycles after the window's last SRAM write (section
4.2).

6.5 Link-loss flag
------------------

This section applies to release 1.1. In release 1.0, flags bit 1 is
always 0.

Flags bit 1 is set in all four headers of a window when the crossbar sees
a link lost in a cycle of that window, and is clear otherwise. Acquiring
alignment alone does not set it, so a link that is out of alignment for
the whole window, or that acquires alignment during it, leaves it clear.
A link that acquires and then loses alignment in one window sets it.

The crossbar keeps a copy of each link's alignment. The copy is taken from
the unpacker at every capture edge, the CLK edge that ends phase 0 (section
4.2), and reads 0 while the receive domain is held by a soft reset (section
2.2). A link is lost at a capture edge when its copy changes from 1 to 0
there, and the loss is seen in the CLK cycle that follows, which is always
a phase 1 cycle. For a loss caused by the nibble that the receiver takes at
CLK4 edge E (the BCLK edge that samples it at the pins), that cycle starts
at E + 9 CLK cycles. A receiver never aligns again on the slot mark that
made it lose alignment (section 3.3), so it stays out of alignment for at
least one CLK4 period and every such loss reaches the copy, except while
the receive domain is held. A loss while the hold stands is not seen.

A receive reset of an aligned link is seen as a loss in the same way. The
configuration commits the reset write in a phase 2 cycle C, and the hold
is set at the edge that ends C. The capture edge that ends cycle C + 2
takes every copy as 0, and the losses are seen in cycle C + 3.

The cycles of a window run from its open cycle up to and including its
close cycle. The open cycle is the cycle in which the half is found idle
at the superframe start and opened (always phase 0), and the close cycle
is the cycle in which the close conditions of section 6.1 hold. A loss
seen in any of these cycles counts for the window. Only one half fills at
a time, because a window closes by its deadline and the other half opens
at frame 32. The rule still counts a loss for every half that is
filling.

A lost link counts as done from the capture edge after the one at which
its loss is seen, because the crossbar updates fill done at each capture
edge from the copies taken at the one before. So a loss can itself
complete a window, which then closes at the earliest in the phase 1 cycle
four cycles after the loss is seen, and carries the flag. A window that
reaches its deadline first closes there, with flags bit 0 set, and carries
bit 1 only for a loss seen up to that close cycle.

Every header of the window carries the flag as it stands at the end of
the close cycle. A loss seen after the close cycle counts only for a
window that is filling then. A loss seen while no half is filling counts
for no window.

Resets act on the flag as follows.

* A datapath reset clears the copy and the flag of both halves. The copy
  reads 0 up to the first capture edge after the release, so a link that
  loses alignment before that edge is not reported. No window opens before
  the next block start.
* A receive reset clears every link's alignment. A window that is still
  filling in cycle C + 3 has its flag set if any link was aligned at the
  capture edge that ended cycle C - 2, and then completes with every link
  done. A window that closes in cycle C, C + 1 or C + 2 does not carry the
  reset's losses.
* A transmit reset leaves the flag unchanged. Each packet sent after it
  carries its own window's flag.
* A chip reset (``rst_n``) clears the copy and the flag.

6.6 Map-change flag
-------------------

This section applies to releases 1.4 to 1.6. In earlier releases, flags
bit 2 is always 0.

Flags bit 2 is set in all four headers of a window when, since the
previous drain ended, a line-map or tone-map write has landed or the
datapath has been reset, and is clear otherwise. It tells an engine that
the line map or the tone-to-engine map may differ from those of the
previous window, so that it reads its own copy of them again before it
uses the bitmap and the engine tone. A write lands in the cycle after the
configuration takes it from the queue (section 7.2), whether or not its
value differs from the entry's. A datapath reset is a soft reset with bit 2
set or a chip reset. The following do not set the flag: an exponent write,
a soft reset write without bit 2, a write to an ignored address, a
packet with a bad CRC, a receive reset and a transmit reset.

The sequencer keeps one register, cleared by the datapath reset, which is
set in the cycle in which a drain ends and cleared in the cycle in which a
write lands. Bit 2 of a header is its inverse when the header is formed.
Writes land only while no half is draining, and a window does not close
while a write is pending, so the register holds one value from a window's
close to its last word, and every header of the window carries that value.
The first window after a datapath reset carries the flag.

Events that meet in one cycle act as follows. D is the cycle in which a
drain ends.

* A write cannot land in cycle D or D + 1, because the queue is read only
  from D + 1 on. A write taken then lands in D + 2, and every write that
  commits during the drain or after it marks the next window.
* A write cannot land in the close cycle, since the window waits for it.
  A window that closes in the cycle after a landing carries the flag.
* A datapath reset in cycle D, or while a write lands, clears the
  register and wins. A write that lands while the datapath is held in
  reset, such as one that waited in the queue through the reset (section
  2.2), is covered by the reset's own setting of the flag.
* A receive reset or a transmit reset in any of these cycles changes
  nothing, and a packet sent after a transmit reset carries its own
  window's flag.

The flag compares each window with the previous one, whether or not the
previous window's packets reached the engines. A transmit reset that
commits near a packet boundary can cut one packet and suppress the next
(section 2.2), so that no packet of a window is delivered. The engines
then see the window number skip, and the next window's flag tells them
only of changes since the suppressed window. An engine that sees the
window number skip, or a cut packet, must treat the maps as changed.

7. Configuration
================

7.1 Packets
-----------

Configuration packets travel in timeslot 0 of link 0, one nibble per
frame, while link 0 is aligned. Idle nibbles are 0. A packet is 12
nibbles:

====== =======================================
Nibble Content
====== =======================================
0      start, 0xA
1..3   address, bits 11:0, high nibble first
4..7   data, bits 15:0, high nibble first
8..11  CRC-16 of section 3.2 over nibbles 0 to 7
====== =======================================

Between packets the parser looks for 0xA. A packet is held whole until
its CRC has passed and only then commits. A packet commits in the phase 2
cycle that starts 6 CLK cycles after the CLK4 edge at which link 0's
receiver takes its last nibble. A packet with a bad CRC is dropped with
no effect. The parser starts over when link 0 loses alignment.

7.2 When writes take effect
---------------------------

* Line-map and tone-map writes wait in a 4-entry queue and are applied, in
  order, one per CLK cycle while no half is draining and the datapath is
  not held (section 2.2). A window does not
  close while the queue holds a write. A drain lasts under 30 frames and a
  packet takes 12, so the queue never holds more than three.
* An exponent write takes effect at once for the next half to open, so
  the common exponent changes at a superframe start and every sample and
  header of a window uses one value.
* A soft reset write starts the sequence of section 2.2.
* A write to any other address is ignored.

7.3 Registers
-------------

The registers are listed in the interface datasheet, section 3.

8. Floorplan
============

The die is 2,640 um square (6.97 mm2) with its seal ring. The seal ring
and bond pads take 140 um at each edge and the IO cells 180 um, so each
side has 25 pad sites of 80 um and the core area inside the IO ring is
2,000 um square. The core ring takes about 20 um each side, leaving a core
of about 1,960 um square (3.84 mm2), which holds 2.38 mm2 of cells and
SRAMs at 62%.

The pads are placed as the following table gives.

====== ============================================================================
Side   Pads, in order
====== ============================================================================
North  links 0 to 3 (``data[3:0]``, ``slot`` each), west to east, two core supply pairs
West   links 4 to 7, north to south, two core supply pairs
East   ``eng0`` (north half) and ``eng1`` (south half), each ``eclk`` in the middle of its byte,
       with IO and core supply pairs
South  ``clk`` at the west end, ``rst_n``, ``bclk``, ``bsync``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, IO and core supply pairs
====== ============================================================================

The receivers of links 0 to 3 fill a band along the north edge of the
core and those of links 4 to 7 a band along the west edge. SRAMs 0 to 2
and 6 to 8 lie below the north band and SRAMs 3 to 5 and 9 to 11 along
the south edge, each group two rows of three whose pin edges face a
shared channel that holds the write stage and the read registers. The
crossbar, line map, sequencer and clock generator fill the centre, and the
transmitters sit against the east pads.

The power grid has a core ring and straps on TopMetal1 (vertical) and
TopMetal2 (horizontal), Metal1 rails, and Metal5 stripes across the SRAMs'
Metal4 supply pins. Every core supply pad joins the ring. A TopMetal2
shape keeps 5 um from any TopMetal2 line wider than 5 um where they run
side by side for more than 50 um. Signals use Metal1 to Metal5.

9. Units
========

The units are listed in the following table in data-flow order.

=============== ====== ===== ===========================================================
Unit            Clock  Count Function
=============== ====== ===== ===========================================================
``esc_link_rx`` CLK4   8     alignment, line contexts, CRC, samples, configuration nibbles
``esc_unpack``  CLK4   8     exponent realignment and saturation
``esc_wxbar``   CLK    1     capture from CLK4, write crossbar, validity and drop bits
``esc_bank``    CLK    12    SRAM wrapper, read register at the macro
``esc_rseq``    CLK    1     window states, line-map reads, packet words
``esc_eng_tx``  CLK2   2     capture from CLK, byte serializer, CRC, output registers
``esc_config``  CLK    1     packet parser, line map, tone map, exponent, soft resets
``esc_clkgen``  CLK    1     divider, clock muxes, timer, reset synchronizers, BCLK, bsync, ECLK
=============== ====== ===== ===========================================================

The line context is 40 bits: running CRC (16), partial sample (12),
nibble position (5), block exponent (4), tone group (2) and error (1). In
each CLK4 cycle the receiver reads the context of the current timeslot
through an L:1 multiplexer, updates it with the nibble, and writes it back
through one clock gate per line.

Crossings between CLK, CLK2 and CLK4 are register to register and timed
as one CLK period. A CLK4 register is read on the next CLK edge, and a CLK
word enters CLK2 on the next CLK edge. A CLK register read in CLK2 or CLK4
changes only on CLK edges where that clock does not rise, so every
transfer takes exactly one CLK period in silicon and in zero-delay
simulation alike. The crossbar captures on the edge that ends phase 0, the receivers read a
copy of the timer taken at phase 2, and the sequencer and the
configuration change their signals to the transmitters only on CLK edges
where CLK2 falls.

Kit cells are used only behind these wrappers: ``esc_clock_gate``
(sg13g2_slgcp_1), ``esc_clock_mux`` (sg13g2_mux2_2), ``esc_reset_sync``,
``esc_sram`` (RM_IHPSG13_1P_256x32_c2_bm_bist, with A_DLY tied high and
the BIST inputs tied off), ``esc_pad_in`` and ``esc_pad_out``.

10. Timing budgets
==================

The budgets at the slow corner (1.08 V, 125 C), with 5% OCV, 200 ps of
setup uncertainty, 50 ps of hold uncertainty and scan flip-flops, are
given in the following table.

===================== =======================================================================
Path                  Budget
===================== =======================================================================
SRAM read             A_DOUT 5.2 to 5.3 ns after A_CLK, 5.5 with OCV, leaving about 0.65 ns,
                      so each macro and its 32 read registers share one leaf branch
CLK4 to CLK           one CLK period, 6.67 ns
CLK to CLK2, CLK4     one CLK period
Link inputs           3.5 to 13.5 ns after BCLK at its pin
Engine outputs        5.5 ns setup and 1.0 ns hold to ECLK at the pins, into 10 pF
``bsync``             launched half a BCLK period before the edge that samples it
Insertion             at most 3.5 ns from ``clk`` to every flip-flop and SRAM
Skew                  at most 0.6 ns in each domain and between CLK and each divided clock
                      at crossing registers
===================== =======================================================================

11. Size
========

The built value is the largest accepted ``LINES`` whose placed area fits
62% of the core. The first synthesis, at 48, gave 61,018 cells and an
estimated 2.76 to 2.85 mm2 as placed (72 to 74%). The estimate also put 40
over the limit, but placements on the floorplan measured 60.5% of the core
at 40 and 64.4% at 44. The chip is therefore built with ``LINES`` = 40, at
53,374 cells from synthesis and 2.32 mm2 as placed. The size datasheet
gives every value, the estimate and the placements.

12. Power
=========

12.1 Release 1.4
----------------

Power is the sign-off's figure for the testbench's sustained workload on
the final netlist, with extracted parasitics, at the typical corner and
160 MHz. Release 1.4 draws 121.37 mW, of which 71.70 mW is in the output
pads driving the board's 10 pF and 49.67 mW in the core. The pad part
follows the engine data, ECLK and BCLK, which the function fixes. The
following table gives the core's part by class, from the sign-off's
power per instance.

================================ ======= =================================
Class                            mW      Largest part
================================ ======= =================================
Clock buffers and inverters      11.98   CLK tree, 9.05
Clock gates                      1.02    line-map entries, line contexts
Registers behind a gate          6.51    line contexts, 0.81 per receiver
Registers clocked every cycle    22.74   validity and drop bits, 7.63
SRAMs                            2.43    0.20 per macro
Logic                            4.99
================================ ======= =================================

The registers clocked in every cycle are the largest part, and most of
them hold their value in most cycles. Each of the crossbar's 1,280
validity and drop bits changes in fewer than one cycle in 10,000, its 432
capture registers
load in one CLK cycle in four, and each bank reloads its 40 data and
address registers in every cycle while the macro is accessed in about 3%
of cycles.

12.2 Release 1.5 measures
-------------------------

Release 1.5 must draw at most 113.9 mW on the same workload, 15% of the
core's power less than release 1.4. The following table gives each
measure with its expected saving, estimated from the release 1.4 figures
above, including the clock-tree leaves that the gated registers no
longer load.

==== ========================================================= ======== ==========
No.  Measure                                                   Gates    Saving, mW
==== ========================================================= ======== ==========
M1   validity and drop bits gated by half and link             16       9.5
M2   crossbar capture registers gated by link, enable capture  8        2.4
M3   bank data registers gated by the write, address registers 24       5.0
     by the access
M4   group data and address bus driven only with a write       0        0.3
==== ========================================================= ======== ==========

Every gate is an ``esc_clock_gate`` with ``scan_en`` on its test enable.
Its enable is the group's existing update condition, and each gated
register keeps its hold in its own next state, so a gate held open
changes no register value. Registers that update together share one
gate. No gate is placed at an SRAM, because the macro draws no clock
power while its enables are low, and it must stay on the clock leaf of
its read registers for the read path (section 10). The release 1.4
breakdown supports no other measure of this size. The receivers' line
contexts and the line-map entries are gated already. The next largest
ungated group, the configuration queue (80 registers, 0.54 mW), is left
as it is, because the four measures are expected to pass the goal by
about 9 mW and every new gate adds draws to the mutant check that the
unchanged testbench must answer.

No measure changes the value of any port in any cycle. The crossings
stay one-period paths, the scan chains stay four and balanced, and every
new gate is open in scan shift.

The budget by class for release 1.5 follows from the measures.

================================ ======= =======
Class                            1.4, mW 1.5, mW
================================ ======= =======
Clock buffers and inverters      11.98   8.0
Clock gates                      1.02    1.2
Registers behind a gate          6.51    7.5
Registers clocked every cycle    22.74   9.5
SRAMs                            2.43    2.0
Logic                            4.99    4.8
Core                             49.67   33.0
Pads                             71.70   71.70
Total                            121.37  104.7
================================ ======= =======

13. Release 1.6: the 175 MHz grade
==================================

13.1 Clocks and budgets
-----------------------

Release 1.6 is release 1.5's function at a 175 MHz core clock: CLK
5.714 ns, CLK2 and ECLK 11.428 ns, CLK4 and BCLK 22.856 ns; scan shift
stays at 25 MHz. The board's budgets are stated in ns and do not move:
links 3.5 to 13.5 ns from BCLK at its pin, engine ports 5.5 ns setup and
1.0 ns hold to ECLK at the pins into 10 pF. Insertion (3.5 ns), skew
(0.6 ns), uncertainty and IR drop are as in section 10. Every port shows
in every CLK cycle what release 1.5's ports show.

13.2 Two-cycle SRAM read
------------------------

A_DOUT comes 5.4 to 5.5 ns after A_CLK at the slow corner with OCV,
which does not fit in 5.714 ns with setup and uncertainty. Each bank's
read register therefore loads on the second CLK edge after a read of its
macro, enabled by a read flag that the bank registers from its input
register, and holds its word until the next read. No macro is read on
two edges in a row. The sequencer keeps every register stage and starts
the line-map lookup and the read enables two cycles earlier in every
sample slot: the lookup at step 5 of the slot ahead (for the first
sample slot, in the header slot after the close), port 0's read enable
at step 7 of the slot ahead and port 1's at step 1, so the two reads of a
slot fall two edges apart and both words reach the sample registers at
steps 5 and 6 as before. The constraints give the path from the macros'
clock pins to the read registers two CLK periods for setup and check hold
at the read edge; an assertion in the bank checks the rule in simulation
from the bank's first reset on.

13.3 Pads
---------

The link chains keep seven delay cells behind each link pad, the last a
short one, so that link setup fits the 22.856 ns CLK4 period while scan
shift, where the link inputs have a minimum delay of 0 ns against CLK,
keeps hold at the fast corner. ECLK rises on a falling CLK edge, so its
phase follows ``clk``'s duty cycle; two short delay cells ahead of each
engine output pad keep the engine hold over 40 to 60 % high.

13.4 Power
----------

Power scales with the clock on the same workload. The goals are the core
at most 35.7 mW (release 1.5's 29.66 mW times 175/160, with 10 % for
repair) and the total at most 114.1 mW (that core limit and the pads'
78.4 mW), so the measures of section 12.2 stay in force.
