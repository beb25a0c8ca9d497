..
   ==========================================================================
   integration.rst    Euxenite-ESC board and package integration
   ==========================================================================

===============================
Euxenite-ESC integration notes
===============================

1. Design
=========

Euxenite-ESC collects the error reports of 320 DSL lines from eight
line-card links and hands them, tone by tone, to two vectoring engines.
It is built with ``LINES`` = 40 (L below). The chip is the timing master
of the backplane. It takes one 150 MHz clock (160 MHz in release 1.2,
section 12), drives BCLK and the superframe mark ``bsync`` to the line
cards, and forwards an engine clock with each of its two engine ports.
The specification is the datasheet Euxenite-ESC error-sample
concentrator, and the ports and registers are in Euxenite-ESC ports and
registers.

The die is 2,640 um square (6.97 mm2) with its seal ring. The kit's
seal ring generator writes two texts on layer TEXT (63/0) in the ring's
cell, ``sealring``: "Device registration size: x=2640.0 um ; y=2640.0
um" with "Calculated area: 7.0e-06 sq mm" (the generator's own figure;
the die is 6.97 mm2), and "PDK version: Unknown (Not a Git repo or Git
not installed)". The build keeps the generator from looking up a git
commit of the kit, so the second text, and with it the GDS content sum,
does not depend on whether the kit is a git checkout.

Each side has 25 pad sites of 80 um, each with a 70 um bond pad, and the
pads follow the order given in Euxenite-ESC floorplan, section 2. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``. The pads on each
side are counted in the following table.

====== ============================================ ======= ======= ======= =====
Side   Ports                                        Signal  Core    IO      Total
                                                            supply  supply
====== ============================================ ======= ======= ======= =====
North  links 0 to 3                                 20      4       0       24
West   links 4 to 7                                 20      4       0       24
East   ``eng0``, ``eclk0``, ``eng1``, ``eclk1``     20      2       2       24
South  ``clk``, ``rst_n``, ``bclk``, ``bsync``,     14      4       4       22
       ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
Total                                               74      14      6       94
====== ============================================ ======= ======= ======= =====

Every measured figure is given in section 9, with the run and commit it
comes from. They hold for ``LINES`` = 40. Figures and values that depend
on ``LINES`` are given with L, so that a build at another value changes
them in one place.

2. Clocks
=========

2.1 Clock input
---------------

``clk`` is the only clock input. It runs at 150 MHz (6.6667 ns) in the
functional mode and at 25 MHz at most in scan shift, and it must run
while ``rst_n`` is low. Releases 1.0 and 1.1 were timed with ``clk`` at
a 50 % duty cycle only. The ECLK registers use its falling edge, so its
duty cycle sets the phase of the engine clocks. The specification gives
no tolerance for the duty cycle. Release 1.2 was timed with ``clk`` high
for 40 to 60 % of its period in the functional mode and for 40 to 60 %
in scan shift, where the ECLK outputs miss setup above 50 % high. The
board clock must stay at 40 to 60 % high in the functional mode and at
40 to 50 % high in scan shift (section 12.2).

Every clock is timed with 200 ps of setup and 50 ps of hold uncertainty.
This is the whole allowance for the jitter of the board clock, since the
specification does not divide it further. The period jitter of ``clk``
must stay within it.

2.2 Forwarded clocks
--------------------

The chip divides ``clk`` by 2 and by 4 and drives clocks of those rates
to the board, as the following table gives. Phase counts from the rising edge
of CLK2, which rises with CLK4.

========= ========= ======== ============ ==========================================
Pin       Clock     MHz      Phase        Use
========= ========= ======== ============ ==========================================
``bclk``  BCLK      37.5     0 degrees    line cards launch link data and sample
                                          ``bsync`` on its rising edge
``eclk0`` ECLK0     75       270 degrees  engine 0 samples ``eng0_*`` on its rising
                                          edge
``eclk1`` ECLK1     75       270 degrees  engine 1 samples ``eng1_*`` on its rising
                                          edge
========= ========= ======== ============ ==========================================

ECLK0 and ECLK1 rise on a falling edge of ``clk``, 1.5 CLK periods
(10.0 ns) after CLK2, and so 10.0 ns and 23.3 ns after each BCLK rising
edge at the generator. BCLK leaves from the CLK4 root and each ECLK
from its own register, each through its own pad into 10 pF. The pin
timing of section 3 counts from each clock at its own pin, so the board
needs no delay from ``clk`` to these pins.

3. Pin timing
=============

3.1 Budgets at the pins
-----------------------

Every budget counts from the rising edge of the named clock at its own
pin, with 10 pF on each output. The budgets are given in the following
table.

================================== ========== ==============================================
Signal                             Clock      Timing at the pins
================================== ========== ==============================================
``link*_data``, ``link*_slot``     BCLK       new value from 3.5 to 13.5 ns after the edge,
                                              sampled on the next rising edge
``eng*_data``, ``eng*_valid``      ECLK0,     valid at least 5.5 ns before and 1.0 ns after
                                   ECLK1      each rising edge
``bsync``                          BCLK       changes in the middle of a BCLK period, valid
                                              at least 6.6667 ns before the sampling edge
                                              and held until it
``rst_n``                          none       asynchronous, low for at least 16 CLK cycles
``test_mode``, ``scan_en``         none       held low in the functional mode
================================== ========== ==============================================

3.2 Links
---------

The link window is set by the line card and the backplane. A line card
launches 2 to 12 ns after the BCLK edge reaches it, and each way between
chip and card takes 0.75 ns. At the chip that gives 0.75 + 2 + 0.75 =
3.5 ns at the earliest and 0.75 + 12 + 0.75 = 13.5 ns at the latest. A
backplane with longer traces, or a card with a wider clock to output
range, must still keep the sum inside 3.5 to 13.5 ns.

Each link carries one nibble and a slot mark per BCLK cycle. A frame is
F = 5L/4 timeslots (50), a superframe 32 frames (1,600 BCLK cycles or
42.67 us), and a block four superframes. The frame format is given in the
specification, section 3.

3.3 bsync
---------

``bsync`` is high for one BCLK period, sampled at the superframe start
edge S, before every superframe, and for two at a block start, sampled at
S and S + 1. S is the BCLK rising edge at which the line card first
samples ``bsync`` high. A line card at offset d launches timeslot 0 of
its frame 0 on the edge S + d, and the link stays aligned while d lies
from -F to +F inclusive (specification, section 3.3).

3.4 Engine ports
----------------

Each engine port sends one byte per ECLK period while ``eng*_valid`` is
high, and ``eng*_data`` is zero while it is low. Packets have no start
signal. Inside a packet ``eng*_valid`` is never low for more than three
cycles in a row, and between packets it is low for at least four. A packet
is 6 + 33L bytes (1,326). Port 0 carries the even tones and port 1 the odd
ones, in step (specification, section 6).

4. Reset
========

4.1 Chip reset
--------------

``rst_n`` is asynchronous and active low. It must be held low for at least
16 CLK cycles while ``clk`` runs, which covers the pad, the reset tree and
the two-stage synchronizers. The states and events around a chip reset
are given in the following table, in CLK cycles.

=================================== ==========================================================
Event                               Pins and timing
=================================== ==========================================================
``rst_n`` low                       every domain is reset at once
While ``rst_n`` is low              ``bclk`` high, ``eclk0`` and ``eclk1`` low, ``bsync`` low,
                                    ``eng*_valid`` low and ``eng*_data`` zero, ``scan_out`` low
Control domain released             second rising ``clk`` edge after ``rst_n`` rises
First rising edge of ``bclk``       4 CLK cycles after the control domain is released
First superframe start S            8 CLK cycles after the control domain is released, a
                                    block start
Datapath domain released            with the control domain, both on CLK
Transmit, receive domains released  after the control domain, on the second rising edge of
                                    CLK2 and of CLK4
=================================== ==========================================================

After any reset, the links behind it are ignored until the next block
start. The first superframe after a chip reset is itself a block start,
so line cards that launch their frame 0 at an offset from 0 to +F align
there, and earlier ones at the next block start.

4.2 Soft resets
---------------

A configuration write to the soft reset register resets the selected
domains without touching ``rst_n``. The bits are given in the following
table.

=== =========== ===== ========================================================
Bit Domain      Clock Effect at the pins
=== =========== ===== ========================================================
0   receive     CLK4  links out of alignment until the next block start
1   transmit    CLK2  ``eng*_valid`` low, sending resumes at the next packet
2   datapath    CLK   ``eng*_valid`` low, no window opens before the next
                      block start
=== =========== ===== ========================================================

The sequence is fixed and counted in CLK cycles from the commit of the
write, as the following table gives. A second soft reset write that
commits during a sequence is ignored.

====== ===================================================================
Cycle  Step
====== ===================================================================
0      outgoing crossings of the selected domains held, both engine ports
       quiet from the next CLK2 edge while the transmit or datapath domain
       is selected
8      reset of each selected domain asserted, for 32 CLK cycles
40     reset removed and released by the synchronizers, and in release 1.6
       the datapath hold on the configuration's write queue removed
64     holds removed
====== ===================================================================

5. Configuration
================

The chip is configured in-band. Packets travel in timeslot 0 of link 0,
one nibble per frame, while link 0 is aligned, and idle nibbles are 0.
The full description is in the specification, section 7, and the register
map in Euxenite-ESC ports and registers, section 3. A packet is laid out
as the following table gives.

====== =======================================
Nibble Content
====== =======================================
0      start, 0xA
1..3   address, bits 11:0, high nibble first
4..7   data, bits 15:0, high nibble first
8..11  CRC-16 over nibbles 0 to 7
====== =======================================

The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final inversion. A packet commits only after its CRC
has passed, and one with a bad CRC has no effect. The registers cannot be
read back. Their addresses are given in the following table.

=============== ============================ ===============================
Address         Register                     Reset value
=============== ============================ ===============================
0x000 + n       line map, entry n (n < 8L)   enabled, link n / L, line n mod L
0x200 + t       tone map, entry t (t < 16)   t
0x300           common exponent              0
0x3F0           soft reset                   none
=============== ============================ ===============================

Map writes wait in a queue while a window drains, and an exponent write
takes effect for the next window to open, so no window mixes two settings.

6. Output pads and board load
=============================

All 26 outputs use ``sg13g2_IOPadOut30mA``, the strongest output pad of
the kit, and every one is timed into 10 pF. That load lies above the
0.7 to 2.6 pF and 1.2 ns limits of the pad's Liberty, so the
sign-off holds each output pad to the range of its delay tables instead.
A load above 10 pF is outside what was timed. The inputs are modelled as
driven by a ``sg13g2_buf_8``.

The link inputs and ``rst_n`` each pass a chain of delay cells behind the
pad (seven and six cells), which hold them past the clock in scan shift.
They take part of the link setup margin in the functional mode and are
included in its timing.

7. Power and supplies
=====================

The core is timed at 1.2 V and the pads at 3.3 V at the typical corner.
The sign-off corners
cover 1.08 to 1.32 V on the core and 3.0 to 3.6 V on the pads, at 125 C
down to -40 C. The supply pads are given in the following table.

======= ================ ============================================
Supply  Pads             Sides
======= ================ ============================================
VDD     7                two on the north, west and south, one east
VSS     7                two on the north, west and south, one east
IOVDD   3                two on the south, one east
IOVSS   3                two on the south, one east
======= ================ ============================================

Every core supply pad is joined to the core ring by three 3 um straps,
which carry 135 mA at the 15 mA/um of TopMetal1. The static drop is
computed on the core nets VDD and VSS, fed at the core supply pads, at
the power of the sign-off workload. The limit is 3 % of 1.2 V, 36 mV on
each rail. The power, the drop and the current per pad are given in
section 9.2.

8. Test mode and scan
=====================

With ``test_mode`` high, CLK2 and CLK4 are replaced by ``clk``, the reset
synchronizers are bypassed so that ``rst_n`` drives every reset directly,
the soft resets are blocked and the ``scan_out`` pins are enabled. Every
flip-flop but the two of the clock divider, which test mode bypasses, is a
scan flip-flop on one of four chains, chain k running from ``scan_in[k]``
to ``scan_out[k]``. The two falling-edge ECLK registers head chain 0.
The SRAMs are not scanned, and their built-in test inputs are tied off.
The chain lengths are given in section 9.3.

Shift runs at 25 MHz at most with ``test_mode``, ``scan_en`` and
``rst_n`` high. The pins are timed against ``clk`` at its own pin, as the
following table gives.

=========== ====================================================================
Pins        Timing in shift
=========== ====================================================================
``clk``     40 ns period or longer
Inputs      new value from 0 to 10 ns after the rising ``clk`` edge, ``scan_in``,
            ``scan_en`` and ``rst_n`` included
Outputs     settled 10.2 ns before the next rising ``clk`` edge and held until it,
            ``scan_out`` included
``bclk``    carries ``clk``
=========== ====================================================================

``rst_n`` is a synchronous input in this mode, because it reaches every
register without a synchronizer. Only shift is timed and simulated. The
capture state, ``test_mode`` high with ``scan_en`` low, has no timing of
its own and no simulation.

9. Measured figures
===================

9.1 Timing and clocks
---------------------

The layout is run ``base`` at ``LINES`` = 40, built by the flow of commit
29dd4ef and signed off by the whole sign-off run at fb4245b. The timing
figures are given in the following table. The port budgets of section 3 are met at every
corner in both modes, and no figure per interface is recorded.

================================= ================================== =====================================
Figure                            Value                              Source
================================= ================================== =====================================
Worst setup slack                 +0.571 ns (func, slow)             sign-off run at fb4245b
Worst hold slack                  +0.048 ns (shift, fast, scan path) sign-off run at fb4245b
Timing items                      42 of 42 passed                    sign-off run at fb4245b
Port register skew, CLK, slow     0.072 ns (against the CLK mean of  sign-off run at fb4245b
                                  3.295 ns)
Clock pin slew at typical         103 ps                             sign-off run at fb4245b
CLK insertion from ``clk``, slow  2.953 to 3.326 ns                  clock report, base at 29dd4ef
ECLK registers, slow              2.918 to 2.922 ns                  clock report, base at 29dd4ef
CLK2 and CLK4 insertion, slow     3.371 and 3.423 ns at most         clock report, base at 29dd4ef
``clk`` pad-to-bond-pad net       0.39 pF (own extraction), 1.62 pF  port report, base at e95c3d9;
                                  (flow's last step), none           hand-off SPEF record
                                  (sign-off)
================================= ================================== =====================================

9.2 Power and supply
--------------------

The power and drop of the sign-off are given in the following table, with
the figures derived from them.

================================= ================================== =====================================
Figure                            Value                              Source
================================= ================================== =====================================
Total power, sign-off workload    113.3 mW                           sign-off run at fb4245b
Power in the pads, 10 pF loads    67.2 mW                            sign-off run at fb4245b
Power outside the pads            46.1 mW                            difference of the two rows above
Core current at 1.2 V             38.4 mA, 5.5 mA a VDD pad          row above over 1.2 V and 7 pads
Static drop, VDD                  5.11 mV (limit 36 mV)              sign-off run at fb4245b
Static drop, VSS                  7.13 mV (limit 36 mV)              sign-off run at fb4245b
================================= ================================== =====================================

9.3 Test, reset and function
----------------------------

The test and reset figures are given in the following table.

================================= ================================== =====================================
Figure                            Value                              Source
================================= ================================== =====================================
Scan chains                       2 chains of 5,093 and 2 of 5,092,  floorplan check, base at 29dd4ef
                                  20,370 scan flip-flops
Time to load the chains, 25 MHz   5,093 x 40 ns = 203.72 us          derived from the row above
Scan shift simulation             passed                             ``make scan-sim``, base at 29dd4ef
Reset simulation                  0 unknown in 39,975 output samples commit 0e6dc3c (reset simulation
                                                                     record)
Reset simulation, built chip      passed                             ``make reset-sim`` at fb4245b
Bench runs                        12 of 12 passed                    sign-off run at fb4245b
================================= ================================== =====================================

9.4 Physical checks
-------------------

The physical checks are given in the following table.

================================= ================================== =====================================
Figure                            Value                              Source
================================= ================================== =====================================
LVS                               23 of 23 items passed              sign-off run at fb4245b
DRC, kit's main and density rules no marker, 3 of 3 items passed     sign-off run at fb4245b
DRC, kit's extra rules            not run                            sign-off run at fb4245b
Pad.fR, bond pad against I/O cell 1,158 markers, noted and not       sign-off runs at e95c3d9 (third and
                                  counted                            fourth)
Extra DRC deck, whole chip        over two hours without an end      sign-off run at e95c3d9 (third)
Extra fill rules, fill layers     no marker on the new fill          fill of dad42c2 on base at e95c3d9
                                                                     (density fill record, section 5.4)
Off-grid table                    6,456 markers, all on Metal1 pins  fill of dad42c2 on base at e95c3d9
                                  of the kit's SRAM subcells and I/O (density fill record, section 5.4)
                                  clamps
================================= ================================== =====================================

10. Not checked
===============

The following points were left unchecked or are not given in the
records.

* The kit's extra DRC rules are left out of the sign-off above 10,000
  cells, as its release bar does. They were run once to an end on the
  release 1.0 GDS, apart from the sign-off, in 210 minutes, and found no
  marker beyond the Pad.fR ones (Run record: extra DRC rules on the
  release 1.0 chip). They were not run on the release 1.1 GDS.
* The Pad.fR markers lie where the kit's own bond pad meets its own I/O
  cell. The sign-off notes them and does not count them, and they have
  not been resolved.
* The drop on IOVDD and IOVSS was not analysed, and the core drop leaves
  the pads' own current out. The records do not split the pad power
  between the supplies.
* The pad centres are not listed in the documents. The spare length of
  each side is shared out as equal gaps beside the supply pads
  (Euxenite-ESC floorplan, section 2).
* The delay of the 30 mA output pad into 10 pF, the arrival of BCLK and
  ECLK at their pins and the slack of each interface are not recorded
  for the built layout.
* The flow's last step puts 1.6 pF on every pad-to-bond-pad net, because
  it loads the Liberty libraries before it extracts and the bond pad's
  plates are then priced one by one (Run record: hand-off SPEF). The
  hand-off SPEF and the project's own reports come from an extraction
  without the libraries (0.39 pF), which is still above the bond pad's
  0.14 pF from a 2.5D extraction. The sign-off's extraction annotates no
  capacitance on that net.
* The capture state of scan, the clock gates' test enable in capture and
  the SRAMs are not tested.
* The specification gives no duty cycle tolerance for ``clk`` and does
  not divide the 200 ps of uncertainty between jitter and other effects.
  Releases 1.0 and 1.1 were timed at 50 % only. Release 1.2 was timed from
  40 to 60 % in both modes, and scan shift holds only from 40 to 50 %.

11. Release 1.1
===============

Release 1.1 differs from release 1.0 in one function: bit 1 of the packet
header's flags reports a link lost during the window (Euxenite-ESC ports
and registers, section 5). An engine that ignores the bit sees no other
change. Everything else in this datasheet applies to both releases, as
the following table gives.

========================== ================================ ================================
Item                       Release 1.0                      Release 1.1
========================== ================================ ================================
Header flags bit 1         always 0                         link lost in the window
Die, pad ring and pinout   as section 1                     unchanged (frozen, 7 of 7 items)
Constraints                Euxenite-ESC timing constraints  unchanged
Scan chains                5,093, 5,093, 5,092, 5,092       5,093, 5,096, 5,092, 5,092
Flow variant and views     ``base``, build/handoff/base/    ``eco``, build/handoff/eco/
Worst setup, hold (ns)     +0.571, +0.048                   +0.471, +0.047
========================== ================================ ================================

The figures of section 9 are release 1.0's. Release 1.1's are in
Euxenite-ESC release notes, section 2, and in Run record: release 1.1,
the link-loss flag as an ECO. Release 1.2 is given in section 12.

12. Release 1.2
===============

12.1 Design
-----------

Release 1.2 is the 160 MHz speed grade of release 1.1. It has the same
RTL, with the link-loss flag, the same die and the same pad ring, and it
is laid out afresh with CLK at 6.25 ns. Its pinout is identical to
release 1.1's. The floorplan check holds the pad ring of the routed grade
to Euxenite-ESC pinout pad by pad, and it passed with 0 of 94 pads
differing.

Frames, packets, the reset sequences and configuration are counted in
clock cycles and do not change. Their durations are 150/160 of release
1.1's, so a superframe of 1,600 BCLK cycles takes 40.0 us and the 16 CLK
cycles of the shortest chip reset take 100 ns.

12.2 Clocks and pin timing
--------------------------

The board supplies ``clk`` and receives the forwarded clocks and
``bsync`` as the following table gives. The budgets count from each
clock at its own pin, as in section 3, with 10 pF on each output.

=============================== ==== =========================== ========================================
Pin                             Dir  Releases 1.0 and 1.1        Release 1.2
=============================== ==== =========================== ========================================
``clk``                         in   150 MHz (6.6667 ns), timed  160 MHz (6.25 ns), high for 40 to 60 %
                                     at 50 % high                of the period
``clk`` in scan shift           in   25 MHz at most              unchanged
``bclk``                        out  37.5 MHz (26.6668 ns)       40 MHz (25 ns)
``eclk0``, ``eclk1``            out  75 MHz (13.3334 ns), rise   80 MHz (12.5 ns), rise 1.5 CLK periods
                                     10.0 ns after CLK2          after CLK2, 9.375 ns at 50 % high
``bsync``                       out  valid 6.6667 ns before the  valid 6.25 ns before the sampling edge
                                     sampling edge and held      and held until it
                                     until it
``link*_data``, ``link*_slot``  in   new value 3.5 to 13.5 ns    unchanged
                                     after BCLK
``eng*_data``, ``eng*_valid``   out  valid 5.5 ns before and     unchanged
                                     1.0 ns after ECLK
``rst_n``                       in   low for at least 16 CLK     low for at least 16 CLK cycles (100 ns)
                                     cycles (106.7 ns)
=============================== ==== =========================== ========================================

``clk`` must be high for 40 to 60 % of its period at the ``clk`` pin in
the functional mode, the range over which the grade was timed, and for 40
to 50 % in scan shift. In scan shift the ECLK outputs launch on the
falling edge of the 40 ns period and keep 0.426 ns of setup at 50 % high
at the slow corner, and each 5 % of longer high time takes 2 ns from it
(setup -1.574 ns at 55 %, Euxenite-ESC timing constraints, section 6.5). ECLK0 and ECLK1 follow the
falling edge of ``clk``, so their rise moves by 0.3125 ns with each 5 %
of duty cycle, from 8.75 ns after CLK2 at 40 % to 10.0 ns at 60 %. ECLK
itself stays at 50 %, because all its edges come from falling edges of
``clk``. The engines see no change, because their budgets count from
ECLK at its own pin, but the chip's own margins do change. At 60 % the
engine hold slack falls to 0.126 ns at the slow corner, and at 40 % the
engine setup slack falls to 1.998 ns (Euxenite-ESC timing constraints,
section 6.5). The period jitter of ``clk`` must still stay within the
200 ps of section 2.1.

A line card gets ``bsync`` at least 6.25 ns before the BCLK edge that
samples it, counted at the chip's pins, which is 0.42 ns less than in
releases 1.0 and 1.1. A line card or backplane laid out against the
6.6667 ns window must be checked again against 6.25 ns. The link window
is unchanged in ns and now lies in a BCLK period of 25 ns.

Scan shift runs at 25 MHz at most with the pin timing of section 8. The
grade's chains hold 5,094, 5,093, 5,093 and 5,093 scan flip-flops
(20,373), so a load takes 5,094 x 40 ns = 203.76 us.

12.3 Measured figures
---------------------

The figures of the routed grade (run g160 in the run table) are given in
the following table, with ``clk`` at 50 % unless the row says otherwise.

================================= ================================== =====================================
Figure                            Value                              Source
================================= ================================== =====================================
BCLK delay, ``clk`` to ``bclk``   6.574 ns slow, 2.912 ns fast       port report
ECLK delay, ``clk`` to ``eclk*``  9.129 and 9.375 ns slow, 3.934 and port report
                                  4.006 ns fast, from the falling
                                  edge
Link input slack                  setup 1.838 ns (slow), hold        port report
                                  6.529 ns (fast)
Engine output slack               setup 2.623 ns, hold 0.751 ns      port report
                                  (both slow)
``bsync`` slack                   setup 3.383 ns (slow), hold        port report
                                  12.618 ns (fast)
Engine hold, ``clk`` 60 % high    0.126 ns (slow)                    duty-cycle study
Engine setup, ``clk`` 40 % high   1.998 ns (slow)                    duty-cycle study
ECLK output slack in shift        setup 0.426 ns (slow)              port report, shift mode
CLK insertion from ``clk``, slow  2.893 to 3.302 ns, limit 3.5 ns    clock report
Power on the workload             120.8 mW (113.3 mW at 150 MHz)     sign-off, typical corner
Static IR drop                    5.45 mV VDD, 7.80 mV VSS           sign-off
Pinout                            94 pads, 0 differ                  floorplan check
Scan chains                       5,094, 5,093, 5,093, 5,093         floorplan check
================================= ================================== =====================================

12.4 Not checked
----------------

The following points were left unchecked for release 1.2.

* Scan shift was timed at 40, 45, 50, 55 and 60 % high only, so nothing
  between 50 and 55 % was timed.
* The kit's extra DRC rules were not run on the grade's GDS.

13. Hand-off views
==================

``make handoff`` builds the views that chip integration takes from the
routed database into build/handoff/base/, with a manifest of each file's
corner or mode, checksum, commit and database, and reads each one back in
a fresh database or timer. The following table lists them.

=========================== ===============================================
View                        Files
=========================== ===============================================
Chip GDS, sealed and filled ``esc_chip.gds``
Abstract LEF                ``esc_chip.lef``
Liberty, function mode      ``esc_chip_slow.lib``, ``esc_chip_fast.lib``
Netlist                     ``esc_chip.v``, ``esc_chip_physical.v``
SPEF                        ``esc_chip_slow.spef``, ``esc_chip_fast.spef``
Constraints as read         ``esc_chip_func.sdc``, ``esc_chip_shift.sdc``
Source constraints          ``source/esc_chip_func.sdc``, ``source/esc_chip_shift.sdc``
=========================== ===============================================

``make handoff FLOW_VARIANT=eco`` builds the same views of the release
1.1 chip into build/handoff/eco/, with a manifest of its own. In the build
of commit c05278e all 26 of its items read back. ``make handoff
FLOW_VARIANT=g160`` builds the grade's views into build/handoff/g160/,
with its Liberty models and constraints at 6.25 ns. In the build of
commit fd94bad all 26 of its items read back.

``make handoff-cases`` shows the read-back failing on a truncated SPEF, a
LEF without pins and a missing model. The SPEF comes from an extraction
without the Liberty libraries (Run record: pad-net parasitics at
hand-off), and slow and fast carry the same wires, since the kit's rules
hold one RC model.

14. Release 1.3
===============

Release 1.3 is release 1.2 laid out afresh with spare-cell clusters
(Euxenite-ESC floorplan, section 9). Its package, pinout, clocks, pin
timing and constraints are release 1.2's, so sections 12.1 and 12.2 hold
for it unchanged, the duty cycle of ``clk`` included. A board built for
release 1.2 takes release 1.3 as it is.

The chip's own margins move a little. The following table gives the
figures of the routed spare chip that differ from section 12.3.

================================= ================================== =====================================
Figure                            Value                              Source
================================= ================================== =====================================
ECLK output slack in shift        setup 0.290 ns (slow), clk 50 %    port report, shift mode
                                  high
Engine output slack               setup 2.550 ns, hold 0.772 ns      port report
                                  (both slow)
``bsync`` slack                   setup 3.021 ns (slow)              port report
Engine hold, ``clk`` 60 % high    0.147 ns (slow)                    duty-cycle study
CLK insertion from ``clk``, slow  2.990 to 3.465 ns, limit 3.5 ns    clock report
Power on the workload             121.3 mW                           sign-off, typical corner
Static IR drop                    5.67 mV VDD, 7.54 mV VSS           sign-off
================================= ================================== =====================================

The spare cells add unconnected outputs and tied inputs. The hand-off
netlist and SPEF carry them, and the read-back lists their outputs as
drivers without a load. ``make handoff FLOW_VARIANT=spare`` builds the
views into build/handoff/spare/, and in the build of commit 096c06c all
26 of its items read back.

15. Release 1.4
===============

Release 1.4 is release 1.3 with the map-change flag in bit 2 of the
header's flags byte (Euxenite-ESC error-sample concentrator, section
6.6), changed on Metal1 to Metal5 and Via1 to Via4 only. Its package,
pinout, clocks, pin timing and constraints are release 1.3's, so a board
built for release 1.2 or 1.3 takes it as it is.

An engine that reads bit 2 must read its own copy of the line map and the
tone-to-engine map again before it uses the window's bitmap and engine
tone. The flag compares each window with the previous one whether or not
that window's packets arrived, so an engine must also treat the maps as
changed when the window number skips or a packet is cut. A transmit
reset near a packet boundary can suppress every packet of a window.

The following table gives the figures of the routed release 1.4 chip
that differ from section 14.

================================= ================================== =====================================
Figure                            Value                              Source
================================= ================================== =====================================
ECLK output slack in shift        setup 0.287 ns (slow), clk 50 %    port report, shift mode
                                  high
Engine output slack               setup 2.553 ns, hold 0.769 ns      port report
                                  (both slow)
Power on the workload             121.4 mW                           sign-off, typical corner
================================= ================================== =====================================

The two gates that drove the old header bit 2 now drive nothing, and the
used spares' ties hold fewer inputs. ``make handoff FLOW_VARIANT=metal``
builds the views into build/handoff/metal/, and in the build of commit
996352b all 26 of its items read back. The read-back lists the two old
header gates (``_055178_``, ``_060442_``) among the drivers without a
load.

16. Release 1.5
===============

Release 1.5 is release 1.4's function laid out afresh with clock gates
for power (Euxenite-ESC error-sample concentrator, section 12). Its
package, pinout, clocks, pin timing, constraints and every port value in
every cycle are release 1.4's, so a board built for release 1.2 to 1.4
takes it as it is. The following table gives the board's power figures
on the sign-off workload at the typical corner.

================================= ================================== =====================================
Figure                            Release 1.5                        Release 1.4
================================= ================================== =====================================
Total power                       101.35 mW                          121.37 mW
Power in the pads, 10 pF loads    71.68 mW                           71.70 mW
Core power                        29.66 mW                           49.67 mW
Static IR drop, VDD and VSS       3.30 mV and 4.48 mV                5.67 mV and 7.54 mV
================================= ================================== =====================================

The pad power follows the engine data, ECLK and BCLK, which the function
fixes, so a board's supply for the pad ring is sized as for release 1.4.
``make handoff FLOW_VARIANT=lowpower`` builds the views into
build/handoff/lowpower/, and all 26 of its items read back.

17. Release 1.6
===============

17.1 Design
-----------

Release 1.6 is the 175 MHz speed grade of release 1.5 (Euxenite-ESC
error-sample concentrator, section 13). It has the same function, every
port showing release 1.5's value in every CLK cycle, the same die, pad
ring, pinout and package, and it is laid out afresh with CLK at
5.714 ns. Frames, packets, the reset sequences and configuration are
counted in clock cycles, so their durations are 160/175 of release 1.5's:
a superframe of 1,600 BCLK cycles takes 36.57 us and the 16 CLK cycles of
the shortest chip reset take 91.4 ns.

17.2 Clocks and pin timing
--------------------------

=============================== ==== ===================================== ========================================
Pin                             Dir  Releases 1.2 to 1.5                   Release 1.6
=============================== ==== ===================================== ========================================
``clk``                         in   160 MHz (6.25 ns), high for 40 to     175 MHz (5.714 ns), high for 40 to 60 %
                                     60 % of the period                    of the period
``clk`` in scan shift           in   25 MHz at most, 40 to 50 % high       unchanged
``bclk``                        out  40 MHz (25 ns)                        43.75 MHz (22.856 ns)
``eclk0``, ``eclk1``            out  80 MHz (12.5 ns), rise 1.5 CLK        87.5 MHz (11.428 ns), rise 1.5 CLK
                                     periods after CLK2                    periods after CLK2, 8.571 ns at 50 %
``bsync``                       out  valid 6.25 ns before the sampling     valid 5.714 ns before the sampling edge
                                     edge and held until it                and held until it
``link*_data``, ``link*_slot``  in   new value 3.5 to 13.5 ns after BCLK   unchanged
``eng*_data``, ``eng*_valid``   out  valid 5.5 ns before and 1.0 ns after  unchanged
                                     ECLK
``rst_n``                       in   low for at least 16 CLK cycles        low for at least 16 CLK cycles (91.4 ns)
                                     (100 ns)
=============================== ==== ===================================== ========================================

A line card gets ``bsync`` at least 5.714 ns before the BCLK edge that
samples it, 0.536 ns less than in releases 1.2 to 1.5, and a backplane
laid out against 6.25 ns must be checked again. The link window is
unchanged in ns and now lies in a BCLK period of 22.856 ns. ECLK follows
the falling edge of ``clk``; two short delay cells ahead of each engine
pad keep the engine hold over the whole range of 40 to 60 % high (duty
study below). Scan shift runs at 25 MHz at most; the chains hold 5,100,
5,100, 5,100 and 5,099 scan flip-flops, so a load takes 5,100 x 40 ns =
204.0 us.

17.3 Measured figures
---------------------

The figures of the routed release 1.6 (layout of d9c608b, sign-off run
recorded at 4efb76c), with ``clk`` at 50 % unless the row says otherwise.

================================= ================================== =====================================
Figure                            Value                              Source
================================= ================================== =====================================
BCLK at its pin after the CLK4    6.605 ns (slow)                    port report
edge
Link input slack                  setup 0.524 ns (slow), hold        sign-off
                                  6.245 ns (fast); shift hold
                                  0.113 ns (fast)
Engine output slack               setup 1.322 ns, hold 1.182 ns      sign-off
                                  (both slow)
Engine setup, ``clk`` 40 % high   0.711 ns (slow)                    duty-cycle study
Engine hold, ``clk`` 60 % high    0.488 ns (slow)                    duty-cycle study
``bsync`` slack                   setup 2.514 ns (slow), hold        port report
                                  11.615 ns (fast)
ECLK output slack in shift        setup 0.907 ns (slow)              sign-off, shift mode
CLK insertion from ``clk``, slow  2.906 to 3.346 ns, limit 3.5 ns    clock report
Total power on the workload       110.79 mW                          sign-off, typical corner
Power in the pads, 10 pF loads    78.42 mW                           power breakdown
Core power                        32.38 mW                           sign-off
Static IR drop                    3.4 mV VDD, 4.84 mV VSS            sign-off
Pinout                            94 pads, 0 differ                  floorplan check
================================= ================================== =====================================

The pad power follows the engine data, ECLK and BCLK, which scale with
the clock: 78.42 mW against release 1.5's 71.68 mW at 160 MHz. ``make
handoff FLOW_VARIANT=grade175`` builds the views into
build/handoff/grade175/, and all 26 of its items read back.
