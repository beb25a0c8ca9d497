..
   ==========================================================================
   interface.rst    Euxenite-ESC ports and registers
   ==========================================================================

==================================
Euxenite-ESC ports and registers
==================================

1. Ports
========

Every signal port has its own pad cell. Inputs use ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut30mA``, the strongest output pad of the kit, so
that the 10 pF board load is driven within the port budgets. The ports are
listed in the following table.

================= === ===== ====== ================ ===========================================
Port              Dir Width Side   Timed against    Function
================= === ===== ====== ================ ===========================================
``clk``           in  1     S      clock            core clock, 150 MHz
``rst_n``         in  1     S      asynchronous     chip reset, active low, 16 CLK cycles minimum
``bclk``          out 1     S      clock            CLK4 to the backplane
``bsync``         out 1     S      BCLK             superframe mark
``link0_data``    in  4     N      BCLK             link 0 nibble
``link0_slot``    in  1     N      BCLK             link 0 slot mark
``link1..3_*``    in  4, 1  N      BCLK             links 1 to 3, as link 0
``link4..7_*``    in  4, 1  W      BCLK             links 4 to 7, as link 0
``eng0_data``     out 8     E      ECLK0            engine port 0 byte
``eng0_valid``    out 1     E      ECLK0            engine port 0 byte valid
``eclk0``         out 1     E      clock            CLK2 at 270 degrees
``eng1_data``     out 8     E      ECLK1            engine port 1 byte
``eng1_valid``    out 1     E      ECLK1            engine port 1 byte valid
``eclk1``         out 1     E      clock            CLK2 at 270 degrees
``test_mode``     in  1     S      static           clock and reset bypass for scan
``scan_en``       in  1     S      CLK in shift     scan enable
``scan_in``       in  4     S      CLK in shift     scan chain inputs
``scan_out``      out 4     S      CLK in shift     scan chain outputs, low unless ``test_mode``
================= === ===== ====== ================ ===========================================

2. Port timing
==============

The timing at the pins is given in the following table. Times count from
the rising edge of the named clock at its own pin.

====================== ========================================================
Signal                 Timing
====================== ========================================================
``link*``              valid from 3.5 ns to 13.5 ns after BCLK, sampled on the next BCLK edge
``bsync``              changes at the middle of a BCLK period
``eng*_data, valid``   at least 5.5 ns before and 1.0 ns after each rising ECLK edge, into 10 pF
====================== ========================================================

The budgets are stated in ns and hold for every release. The clocks that
they count from scale with the grade, as the following table gives.

=============================== =============== =============== ===============
Clock                           1.0 and 1.1     1.2 to 1.5      1.6
=============================== =============== =============== ===============
``clk`` (CLK)                   150 MHz         160 MHz         175 MHz
                                6.6667 ns       6.25 ns         5.714 ns
``bclk`` (BCLK, CLK / 4)        26.6668 ns      25 ns           22.856 ns
``eclk0``, ``eclk1`` (CLK / 2)  13.3334 ns      12.5 ns         11.428 ns
``bsync`` valid before the      6.6667 ns       6.25 ns         5.714 ns
sampling BCLK edge
=============================== =============== =============== ===============

Frames, packets and the reset sequences are counted in clock cycles, so
their durations scale with the period: at 175 MHz a superframe of 1,600
BCLK cycles takes 36.57 us. Every port of release 1.6 shows in every CLK
cycle what release 1.5's ports show. ``clk`` may be high for 40 to 60 %
of its period in the functional mode in every grade from 1.2 on.

3. Configuration registers
==========================

The registers are written by configuration packets on link 0 (see the
specification, section 7) and cannot be read back. The address map is
given in the following table, for a chip built with ``LINES`` = L.

=============== ================== ================================================ ===================
Address         Register           Data                                             Reset value
=============== ================== ================================================ ===================
0x000 + n       line map, entry n  bit 15 enable, bits 8:6 link, bits 5:0 line      enabled, link n / L,
(n < 8L)                                                                            line n mod L
0x200 + t       tone map, entry t  bits 7:0 engine tone of block tone t             t
(t < 16)
0x300           common exponent    bits 3:0                                         0
0x3F0           soft reset         bit 0 receive, bit 1 transmit, bit 2 datapath    none
=============== ================== ================================================ ===================

A line-map write whose line is L or more, or whose entry is 8L or more,
is ignored, as is any bit not listed. A soft reset write with no bit set
has no effect.

4. Meeting requests
===================

Where two requests can meet on one register or resource, the outcome is
fixed as the following table gives.

================================================== ==========================================================
Requests                                           Outcome
================================================== ==========================================================
line-map or tone-map write while a half drains     queued; applied after the drain ends, before the next close
line-map write and a window close in one cycle     the write is applied first and the close waits a cycle
two writes to one entry in the queue               applied in order, the later one stands
exponent write during a window                     the window keeps the exponent it opened with
four links writing one SRAM in a CLK4 period       each link has its own CLK cycle, all four are written
sample for a half that is not filling              dropped, and its line's validity bit in that half is cleared
fragment result while its half drains              the validity bit is written, ahead of the bitmap
fragment result for an idle half                   ignored
soft reset write at a window close                 the close completes, the reset sequence then clears the domain
soft reset write during a reset sequence           ignored
receive reset during a fragment                    the fragment is lost, its bit stays clear
datapath reset during a drain                      the drain stops, the transmitters drop the partial packet
                                                   and the next window opens at the next block start
map write queued when a datapath reset commits     release 1.6 holds the queue until the reset is removed and
                                                   the write lands in C + 42, C being the reset's commit
                                                   cycle; releases 1.0 to 1.5 take it as the reset arrives
transmit reset during a packet                     the rest of the packet is discarded, sending resumes at the
                                                   next packet start
================================================== ==========================================================

In release 1.1, the link-loss flag of section 5 adds the following cases.
A loss is seen in the phase 1 cycle after a capture edge, 9 CLK cycles
after the BCLK edge that samples the nibble causing it (the specification,
section 6.5). C is the phase 2 cycle in which a soft reset write commits.

================================================== ==========================================================
Requests                                           Outcome (release 1.1)
================================================== ==========================================================
link loss and a window close in one cycle          the loss counts for the closing window, whose headers
                                                   carry flags bit 1
link loss that completes a window                  the window closes at the earliest four cycles after the
                                                   loss is seen, with flags bit 1 set
link loss and the deadline close                   bit 1 is set only for a loss seen up to the close cycle
link loss in a cycle after a window's close        not counted for that window; counted for a half that is
                                                   filling then, else for no window
link loss and a window open                        cannot meet, since opens fall in phase 0; a loss in the
                                                   cycle after the open counts for the new window
link acquires and then loses in one window         bit 1 set
link loss while a receive hold stands              not seen, and counted for no window
receive reset while a window fills                 every aligned link is seen lost in cycle C + 3, so a
                                                   window still filling then carries flags bit 1
receive reset and a window close in C to C + 2     the closing window does not carry the reset's losses
datapath reset while a flag is set                 both flags are cleared with the halves, and the window
                                                   opened at the next block start starts clear
transmit reset while a window drains               the flag is unchanged, and each packet sent after the
                                                   reset carries its own window's flag
================================================== ==========================================================

In releases 1.4 to 1.6, the map-change flag of section 5 adds the
following cases. D is the cycle in which a drain ends (the specification, section
6.6).

================================================== ==========================================================
Requests                                           Outcome (releases 1.4 to 1.6)
================================================== ==========================================================
map write that commits during a drain or after D   lands in D + 2 or later and marks the next window
map write landing and a drain end in one cycle     cannot meet, since the queue is read from D + 1 on
map write landing and a window close               cannot meet, since the window waits for the write; a
                                                   close in the next cycle carries flags bit 2
map write of the value an entry already holds      lands and sets the flag
datapath reset and a drain end in one cycle        the reset wins, and the next window carries flags bit 2
map write landing while the datapath is held       the flag is set by the reset in any case
receive or transmit reset at any of these          the flag is unchanged
transmit reset that suppresses a whole window      the next window carries only the changes since the
                                                   suppressed one; the engines see the window number skip
================================================== ==========================================================

5. Packet header flags
======================

The fourth byte of every packet header holds the window's flags, as the
following table gives for each release.

===== ============ =======================================================================
Bit   Release      Meaning
===== ============ =======================================================================
0     1.0 to 1.6   the window closed at its deadline
1     1.1 to 1.6   the crossbar saw a link lost, by a loss of alignment or a receive
                   reset, in a cycle of the window (the specification, section 6.5)
1     1.0          always 0
2     1.4 to 1.6   since the previous drain ended, a line-map or tone-map write has
                   landed or the datapath has been reset (the specification, section 6.6)
2     1.0 to 1.3   always 0
7:3   1.0 to 1.4   always 0
===== ============ =======================================================================

All four headers of a window carry the same flags.
