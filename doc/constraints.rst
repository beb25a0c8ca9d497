..
   ==========================================================================
   constraints.rst    Euxenite-ESC timing constraints and their reasons
   ==========================================================================

===============================
Euxenite-ESC timing constraints
===============================

1. Design
=========

Euxenite-ESC is timed in two modes. In the functional mode the core runs
from the 150 MHz ``clk`` pad and from two clocks divided from it on chip,
and every port is timed at its pin against the clock that the far side
sees there. In the scan shift mode every register runs on the pad clock
at 25 MHz. Each mode has one constraint file, which synthesis, the layout
and the sign-off read alike. The clocks, budgets and margins come from
the specification (Euxenite-ESC error-sample concentrator), and the
sign-off limits add the port windows that it leaves open.

The constraints apply to releases 1.0 and 1.1 alike. The link-loss ECO of
release 1.1 adds one CLK4-to-CLK path group member, the unpackers'
alignment outputs into the crossbar's loss register, which is read on the
next CLK edge in one CLK period like every other CLK4 register, and adds
no exception.

The functional constraints set the CLK period on one line, and the
budgets that follow from it are computed from that line. Release 1.2,
the 160 MHz grade of release 1.1, uses the same files with that line set
to 6.25 ns (section 6).

The chip is one flat level, so both modes are timed flat with the pad
library beside the standard cells. The corners are given in the following
table. The slow corner is timed with the largest wire parasitics and the
fast corner with the least.

=================== =========== =========== ===========
Corner              Core supply IO supply   Temperature
=================== =========== =========== ===========
``slow_1p08V_125C`` 1.08 V      3.0 V       125 C
``typ_1p20V_25C``   1.20 V      3.3 V       25 C
``fast_1p32V_m40C`` 1.32 V      3.6 V       -40 C
=================== =========== =========== ===========

2. Clocks
=========

2.1 Functional mode
-------------------

Every clock comes from the ``clk`` pad (specification, section 2.1). The
functional clocks are given in the following table. The inner pins lie
under ``u_core/u_clkgen``, and each waveform gives the rising and the
falling edge.

======= ========================= ===================== ======= =========== ================
Clock   Defined at                Master                MHz     Period (ns) Waveform (ns)
======= ========================= ===================== ======= =========== ================
CLK     ``clk`` port              none                  150     6.6667      0, 3.3333
CLK2    ``u_clk2_mux/u_cell/X``   CLK, divided by 2     75      13.3334     0, 6.6667
CLK4    ``u_clk4_mux/u_cell/X``   CLK, divided by 4     37.5    26.6668     0, 13.3334
BCLK    ``bclk`` port             CLK4, divided by 1    37.5    26.6668     0, 13.3334
ECLK0   ``eclk0`` port            CLK, edges 4, 6, 8    75      13.3334     10.0, 16.6667
ECLK1   ``eclk1`` port            as ECLK0              75      13.3334     10.0, 16.6667
======= ========================= ===================== ======= =========== ================

Each clock is defined where the following table gives for the reason
stated.

============ =====================================================================
Clock        Reason for the point of definition
============ =====================================================================
CLK          The pad is the only clock source. With the clock defined at the
             port, every insertion delay includes the pad and the trunk, and
             the reset and scan ports are timed against the clock at its pin.
CLK2, CLK4   The divided clocks are defined at the clock mux outputs, where their
             trees start, and not at the divider registers, because the tree
             builder fails on a generated clock at a register output. The source
             is the ``clk`` port, so the pad, the trunk, the divider and its
             inverter count in their latency. Case analysis cuts the mux's test
             input (section 5). Both clocks rise at the CLK edge that starts
             phase 0.
BCLK         BCLK is a forwarded clock, so it is a generated clock on its output
             port, and the link inputs and ``bsync`` count from the ``bclk``
             pin, where the line cards see it. Its master is the CLK4 mux output
             that drives the pad.
ECLK0, ECLK1 The engine clocks are defined on their ports for the same reason, so
             that the engine outputs count from the ``eclk`` pins. They come from
             the falling-edge registers ``eclk0_q`` and ``eclk1_q``, which take
             bit 0 of the generator's phase count. Edges 4, 6 and 8 of CLK make
             them rise on the second falling CLK edge of a CLK2 period, 1.5 CLK
             periods (10.0 ns) after CLK2, which is 270 degrees. The register and
             the 30 mA pad count in their latency.
============ =====================================================================

2.2 Scan shift mode
-------------------

With ``test_mode`` high the CLK2 and CLK4 muxes pass CLK, so every
register, the ECLK registers included, is clocked by CLK and no divided or
engine clock is defined. The shift clocks are given in the following
table.

======= ================ ===================== ======= =========== ================
Clock   Defined at       Master                MHz     Period (ns) Waveform (ns)
======= ================ ===================== ======= =========== ================
CLK     ``clk`` port     none                  25      40.0        0, 20.0
BCLK    ``bclk`` port    CLK, divided by 1     25      40.0        0, 20.0
======= ================ ===================== ======= =========== ================

``bclk`` carries CLK itself in test mode. It stays a clock output, so that
the pad is checked as a clock net, but no port is timed against it.
``eclk0`` and ``eclk1`` are plain outputs in this mode and are timed as
data against CLK (section 4).

2.3 Margins
-----------

The margins of the specification (section 10) apply to every clock in
both modes, as the following table gives.

=========================== ====================================
Margin                      Value
=========================== ====================================
Setup uncertainty           0.200 ns
Hold uncertainty            0.050 ns
Late derate                 1.05 on cell and net delays
Early derate                0.95 on cell and net delays
=========================== ====================================

The specification does not divide the uncertainty between the jitter of
the board clock and other effects. The 200 ps is therefore the whole
allowance for the period jitter of ``clk``. The constraints take ``clk``
at a 50 % duty cycle, and releases 1.0 and 1.1 were timed at that duty
cycle only. The ECLK registers and the half-period paths into them use
the falling edge, so the duty cycle of the board clock sets the ECLK
phase and the time left on those paths. The 160 MHz grade was also timed
with ``clk`` high for 40 to 60 % of its period, which gives the duty
cycle that its board clock must hold (section 6.5).

3. Interface budgets
====================

3.1 Board model
---------------

Every port is timed at its pin against the clock that the far side uses.
The board is modelled as a ``sg13g2_buf_8`` driving every input and 10 pF
on every output, the load of the specification (section 10). The
functional budgets are given in the following table. A minimum output
delay below zero is a hold requirement at the far side. The maxima of
``bsync``, the reset, mode and scan ports follow from the CLK period
line (sections 3.4 and 3.5), and the others are fixed in ns.

======== ========= ========= ==================================================
Against  Min (ns)  Max (ns)  Ports
======== ========= ========= ==================================================
BCLK     3.5       13.5      ``link*_data``, ``link*_slot`` (inputs)
ECLK0    -1.0      5.5       ``eng0_data``, ``eng0_valid`` (outputs)
ECLK1    -1.0      5.5       ``eng1_data``, ``eng1_valid`` (outputs)
BCLK     0.0       6.6667    ``bsync`` (output)
CLK      0.0       1.6667    ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
                             (inputs)
CLK      0.0       1.6667    ``scan_out`` (outputs)
======== ========= ========= ==================================================

3.2 Link inputs
---------------

A line card launches each nibble and slot mark on the rising edge of
BCLK, 2 to 12 ns after that edge reaches it, and each way between chip
and card takes 0.75 ns of flight. These figures are stated with the link
budget in the sign-off limits. Counted from BCLK at the ``bclk`` pin, the
input delay is built up as the following table gives.

=============================== ========= =========
Term                            Min (ns)  Max (ns)
=============================== ========= =========
BCLK flight, chip to card       0.75      0.75
Line card clock to output       2.0       12.0
Data flight, card to chip       0.75      0.75
Input delay at the link pins    3.5       13.5
=============================== ========= =========

The receivers capture on the next BCLK rising edge, one BCLK period
later. With ideal clocks a link input has 26.6668 - 13.5 - 0.2 =
12.9668 ns of setup margin for its pad, its seven hold delay cells and
its wire, and 3.5 - 0.05 = 3.45 ns of hold margin before those delays
are added. The ``bclk`` pad delay into 10 pF, by which BCLK at its pin
trails the receiver registers, is taken from the setup margin and added
to the hold margin.

3.3 Engine outputs
------------------

The engines need 5.5 ns of setup and 1.0 ns of hold at the ``eclk``
pins, into 10 pF (specification, section 10). The transmitters launch on
the rising edge of CLK2, and ECLK rises 10.0 ns later, at 270 degrees.
With ideal clocks this gives the following margins.

=========== ======================================================= ==========
Check       Arithmetic                                              Margin (ns)
=========== ======================================================= ==========
Setup       10.0 (launch to ECLK rise) - 5.5 - 0.2                  4.3
Hold        13.3334 - 10.0 (previous ECLK rise to launch) - 1.0     2.2834
            - 0.05
=========== ======================================================= ==========

The output pad of a data bit into 10 pF uses most or all of the setup
margin on its own. The path closes because ECLK reaches its own pin through a register and an
equal pad, which delays the capture edge by about as much (Run record:
synthesis at LINES = 36, section 2). The 270 degree phase gives setup
three quarters of a CLK2 period and hold one quarter.

3.4 bsync
---------

The ``bsync`` register loads at the CLK edge that starts phase 2, half a
BCLK period (two CLK periods, 13.3334 ns) before the BCLK rising edge
that samples it (specification, sections 3.3 and 10). Its output window
is the general one of the sign-off limits for functional ports, 0 to 25 %
of the clock's period, so the maximum is 0.25 x 26.6668 = 6.6667 ns. The
constraints set it as one CLK period, taken from the period line, which
is the same figure. The multicycle paths of section 5 set the launch
edge, which gives the following margins with ideal clocks.

=========== ======================================================= ==========
Check       Arithmetic                                              Margin (ns)
=========== ======================================================= ==========
Setup       13.3334 (launch to sampling edge) - 6.6667 - 0.2        6.4667
Hold        13.3334 (previous BCLK edge to launch) - 0.0 - 0.05     13.2834
=========== ======================================================= ==========

3.5 Reset, mode and scan ports
------------------------------

These ports take the general window of the sign-off limits against CLK at
the ``clk`` pin, 0 to 25 % of its period, 0.25 x 6.6667 = 1.6667 ns. The
constraints compute the maximum from the period line and round it to
0.1 ps. In the functional mode ``test_mode`` and ``scan_en`` are constant
by case analysis, ``scan_in`` reaches only scan inputs that ``scan_en``
holds off, and ``scan_out`` is held low. The assertion of ``rst_n`` is bounded by a
maximum delay of two CLK periods, computed from the period line, and its
release is not timed from the pin (section 5).

4. Scan shift mode
==================

Shift runs at 25 MHz from the ``clk`` pad with ``test_mode`` and
``scan_en`` high (specification, section 2.3). Case analysis holds both
high. Every port is timed against CLK at the ``clk`` pin with the shift
window of the sign-off limits, 0 to 10 ns, which is 25 % of 40 ns. The
shift budgets are given in the following table.

======== ========= ========= ==================================================
Against  Min (ns)  Max (ns)  Ports
======== ========= ========= ==================================================
CLK      0.0       10.0      ``rst_n``, ``test_mode``, ``scan_en``,
                             ``link*_data``, ``link*_slot``, ``scan_in``
                             (inputs)
CLK      0.0       10.0      ``bsync``, ``eng*_data``, ``eng*_valid``,
                             ``eclk0``, ``eclk1``, ``scan_out`` (outputs)
======== ========= ========= ==================================================

An output launched on a rising edge must reach its pin within
40 - 10 - 0.2 = 29.8 ns. The ECLK outputs are launched by the
falling-edge registers, which leaves 20 - 10 - 0.2 = 9.8 ns for the clock
insertion, the register and the 10 pF pad. For this
reason the ECLK registers sit on a local clock root ahead of the CLK tree
(Euxenite-ESC floorplan, section 6).

An input may change at the clock edge at its pin, while the registers see
CLK at most 3.451 ns later at the slow corner (base at c4871f5, Run
record: clock trees, section 5). Each link input therefore passes seven ``sg13g2_dlygate4sd3_1``
cells behind its pad and ``rst_n`` six, at about 0.6 ns each at the slow
corner and 0.3 ns at the fast one. That is 7 x 0.6 = 4.2 ns and
6 x 0.6 = 3.6 ns at the slow corner, ahead of the clock.

In test mode the reset synchronizers are bypassed, so ``rst_n`` drives
every reset directly and is timed as an input against CLK. Recovery and
removal from ``rst_n`` are checked at every register in this mode. The
soft resets are blocked in test mode.

5. Exceptions
=============

5.1 Reasons
-----------

The constraint files and the sign-off configuration hold the exceptions
of the following table. Each has the reason given.

==== ============================================ ======= ===================================================
Id   Exception                                    Mode    Reason
==== ============================================ ======= ===================================================
E1   ``set_case_analysis 0`` on ``test_mode``     func    The clock muxes pass the divided clocks and the
                                                          reset synchronizers are in use.
E2   ``set_case_analysis 0`` on ``scan_en``       func    Every clock gate follows its functional enable and
                                                          every flip-flop takes its data input.
E3   ``set_case_analysis 1`` on ``test_mode``     shift   CLK reaches every clock mux output and ``rst_n``
                                                          passes the synchronizers.
E4   ``set_case_analysis 1`` on ``scan_en``       shift   Every scan flip-flop takes its scan input and every
                                                          clock gate is open.
E5   ``set_multicycle_path -setup 2 -start``      func    The ``bsync`` register loads only at the CLK edge
     from CLK to ``bsync``                                that starts phase 2, two CLK periods before the
                                                          BCLK edge that samples it.
E6   ``set_multicycle_path -hold 3 -start``       func    For the same reason ``bsync`` never changes at the
     from CLK to ``bsync``                                sampling edge, and hold is checked against the BCLK
                                                          edge two CLK periods before the launch.
E7   ``set_max_delay 13.3334                      func    ``rst_n`` is asynchronous. Its assertion is timed
     -ignore_clock_latency`` from ``rst_n``               up to the synchronizer clears and bounded there to
                                                          two CLK periods, well within the 16 CLK cycles for
                                                          which it is held. Past the clears it is not timed
                                                          (section 7.5).
E8   ``set_false_path -hold`` from ``rst_n``      func    The release is timed by the synchronizers, so
                                                          removal from the pin is not checked.
E9   Macro pins ``pad`` of every output pad       both    Every output pad drives the 10 pF board load, above
     (``eng*``, ``eclk*``, ``bclk``, ``bsync``,           the 0.7 to 2.6 pF and 1.2 ns limits of its Liberty.
     ``scan_out*``)                                       The pins are held to the range of the pad's delay
                                                          tables instead.
E10  Offset of ``eclk0_q*`` and ``eclk1_q*``      both    The ECLK registers take the falling CLK edge by
                                                          design, half a CLK period from the rising-edge port
                                                          registers. The first heads chain 0, which makes it
                                                          a port register of ``scan_in[0]``.
==== ============================================ ======= ===================================================

5.2 Cover
---------

The assertion, test or proof that holds each exception is given in the
following table. Where none exists, the table says so.

====== ==========================================================================
Id     Held by
====== ==========================================================================
E1, E2 No on-chip check. ``test_mode`` and ``scan_en`` are board straps. All
       eleven bench runs (``make bench``) and the reset simulation hold both
       low, and the pin monitor of the testbench fails any ``scan_out`` bit
       that is not low in the functional mode. The sign-off's function checks
       and the proof of the routed netlist against the RTL hold both at 0.
E3, E4 The scan shift simulation (``make scan-sim``) shifts all four chains of
       the layout netlist with ``test_mode``, ``scan_en`` and ``rst_n`` high,
       and its bad case ``scan_broken_chain`` must fail (Run record: scan
       shift simulation). No mode times the capture state, ``test_mode`` high
       with ``scan_en`` low, and no simulation exercises it.
E5, E6 In ``esc_clkgen`` the ``bsync`` register is enabled only while the phase
       count is 1, so it loads at the edge that starts phase 2. The pin monitor
       of the testbench (task ``sample_pins``) fails any change of ``bsync`` in
       another phase and checks its value at every BCLK edge, in all eleven
       bench runs. There is no formal proof, and no bad case of this check is
       recorded.
E7     The sign-off's slack check times the bound at every corner (slack
       42 of 42 at fb4245b). The 16-cycle minimum is exercised by the bench
       run ``rstn``, which holds ``rst_n`` for its minimum of 16 CLK cycles in
       each of the four phases, and by the reset simulation, whose bad case
       ``fourstate_valid_unreset`` must fail (Run record: reset simulation).
E8     The sign-off's crossing check fails in the functional mode unless the
       raw ``rst_n`` reaches only plain two-stage synchronizers, one in each
       domain. It found the reset that synthesis had folded into every
       released reset (Run record: sign-off of the chip, section 2), and it
       passes in the run at fb4245b. In the shift mode its entry for
       ``rst_n`` is taken on its reason alone, and ``rst_n`` is timed instead
       (section 4).
E9     The sign-off's electrical check holds each listed pin to the range of
       its delay tables. It passes in the run at fb4245b. No circuit
       simulation of the pad at 10 pF is recorded, so the pad's timing rests
       on the kit's Liberty tables alone.
E10    The testbench checks ``eclk0`` and ``eclk1`` at every rising CLK edge
       against bit 0 of the phase count taken on the falling edge before it.
       The project's clock report lists the falling-edge registers apart, and
       the scan shift simulation covers the falling-edge head of chain 0. The
       half-period offset itself is by design and has no check of its own.
====== ==========================================================================

5.3 Recorded figures
--------------------

The sign-off records what the exceptions cover, so that a wider one shows
in its record check. The recorded figures are given in the following
table.

============================= =========== ===================================
Figure                        Value       Source
============================= =========== ===================================
Exceptions                    8           sign-off run, fb4245b
Excepted endpoints            28          sign-off run, fb4245b
Timed endpoints               124,613     sign-off run, fb4245b
Longest maximum delay         13.3334 ns  sign-off run, fb4245b
============================= =========== ===================================

The count of eight matches the six exceptions of the functional mode
(E1, E2, E5 to E8) and the two of the shift mode (E3, E4).

6. Release 1.2, 160 MHz grade
=============================

6.1 Clocks
----------

Release 1.2 is release 1.1 laid out afresh with CLK at 160 MHz. Its
functional constraints are release 1.1's file with the period line set
to 6.25 ns, and ``make grade-source`` writes that copy for the grade's
build. Nothing else in the file changes, and the scan shift constraints
are the same file. The grade's sign-off limits give the periods of
6.25, 12.5 and 25 ns, the port budgets of section 3 in ns and the same
general windows of 25 % of the period.

The functional clocks of the grade are given in the following table.
Each is defined at the point and from the master of section 2.1. The
waveforms take ``clk`` at 50 %, as the constraints do.

======= ========================= ===================== ======= =========== ================
Clock   Defined at                Master                MHz     Period (ns) Waveform (ns)
======= ========================= ===================== ======= =========== ================
CLK     ``clk`` port              none                  160     6.25        0, 3.125
CLK2    ``u_clk2_mux/u_cell/X``   CLK, divided by 2     80      12.5        0, 6.25
CLK4    ``u_clk4_mux/u_cell/X``   CLK, divided by 4     40      25.0        0, 12.5
BCLK    ``bclk`` port             CLK4, divided by 1    40      25.0        0, 12.5
ECLK0   ``eclk0`` port            CLK, edges 4, 6, 8    80      12.5        9.375, 15.625
ECLK1   ``eclk1`` port            as ECLK0              80      12.5        9.375, 15.625
======= ========================= ===================== ======= =========== ================

ECLK still rises on the second falling CLK edge of a CLK2 period, 1.5 CLK
periods (9.375 ns) after CLK2. Scan shift stays at 25 MHz from the
``clk`` pad (section 2.2), and the margins of section 2.3 apply
unchanged.

6.2 Budgets derived from the period
-----------------------------------

Every budget that the constraints compute from the CLK period is given
again in the following table. The crossings from CLK4 to CLK and from
CLK to CLK2 and CLK4 take one CLK period from the clock definitions
alone.

=================================== ======================= =========== ===========
Budget                              Rule                    1.0, 1.1    1.2
                                                            (ns)        (ns)
=================================== ======================= =========== ===========
``bsync`` maximum output delay      one CLK period, 25 % of 6.6667      6.25
                                    the BCLK period
Static inputs, maximum input delay  a quarter CLK period,   1.6667      1.5625
                                    rounded to 0.1 ps
``scan_out`` maximum output delay   as static inputs        1.6667      1.5625
``rst_n`` maximum delay (E7)        two CLK periods         13.3334     12.5
Crossings with CLK, setup           one CLK period          6.6667      6.25
=================================== ======================= =========== ===========

The minimum delays of these ports stay at 0.0 ns, and every other budget
of section 3 is fixed in ns. The crossing report of the routed grade
(run g160 in the run table) times each of the three crossings at
6.250 ns setup and 0.000 ns hold, with no exception.

6.3 Margins with ideal clocks
-----------------------------

The arithmetic of sections 3.2 to 3.4 is redone at the grade's periods in
the following table. The link receivers capture one BCLK period after
launch, the engine ports are launched on CLK2 and captured 9.375 ns later
at ECLK, and ``bsync`` is launched two CLK periods (12.5 ns) before the
BCLK edge that samples it.

================ =================================================== ===========
Check            Arithmetic                                          Margin (ns)
================ =================================================== ===========
Link setup       25.0 - 13.5 - 0.2                                   11.3
Link hold        3.5 - 0.05                                          3.45
Engine setup     9.375 - 5.5 - 0.2                                   3.675
Engine hold      12.5 - 9.375 - 1.0 - 0.05                           2.075
``bsync`` setup  12.5 - 6.25 - 0.2                                   6.05
``bsync`` hold   12.5 - 0.0 - 0.05                                   12.45
================ =================================================== ===========

Against release 1.0, the link setup margin loses 1.6668 ns and the
engine setup margin 0.625 ns. The link pads, delay cells and wires, and
the ``bclk`` pad into 10 pF, take their share of these margins as in
section 3.2.

6.4 Measured slack
------------------

The port and crossing reports of the routed grade (run g160 in the run
table) time every interface at its pins with propagated clocks and
extracted wires, ``clk`` at 50 %. Their worst slacks are given in the
following table.

======================== ============ ============ ============ ============
Interface                Setup, slow  Hold, slow   Setup, fast  Hold, fast
                         (ns)         (ns)         (ns)         (ns)
======================== ============ ============ ============ ============
Link inputs              1.838        10.468       7.235        6.529
Engine outputs           2.623        0.751        3.156        1.285
``bsync``                3.383        13.555       4.937        12.618
Reset and mode inputs    2.458        not timed    7.376        not timed
Scan inputs              1.404        0.599        1.427        0.228
CLK4 to CLK              2.829        0.424        4.729        0.185
CLK to CLK2              2.670        0.623        4.643        0.225
CLK to CLK4              2.964        0.732        4.757        0.257
======================== ============ ============ ============ ============

The engine rows give the worse of the two ports. The path study of the
same layout gives a worst setup slack of +0.305 ns at the slow corner, on
the SRAM read into the bank read registers, and a worst hold slack of
+0.091 ns at the fast corner, on a bank address into its SRAM.

6.5 Duty cycle of ``clk``
-------------------------

ECLK follows the falling edge of ``clk``. With ``clk`` high for a
fraction d of its period, ECLK rises (1 + d) x 6.25 ns after CLK2, so
each 5 % of duty cycle moves it by 0.3125 ns. A longer high phase gives
the engine setup check that time and takes it from the engine hold
check. The duty-cycle study (``make duty-study``) timed the routed grade
with ``clk`` high for 40, 45, 50, 55 and 60 % of the period, with the
same margins, at both corners. The engine figures are given in the
following table.

========= ============ ============ ============ ============ ============
High (%)  ECLK rise    Setup, slow  Hold, slow   Setup, fast  Hold, fast
          (ns)         (ns)         (ns)         (ns)         (ns)
========= ============ ============ ============ ============ ============
40        8.75         1.998        1.376        2.531        1.910
45        9.0625       2.310        1.064        2.843        1.597
50        9.375        2.623        0.751        3.156        1.285
55        9.6875       2.935        0.439        3.468        0.972
60        10.0         3.248        0.126        3.781        0.660
========= ============ ============ ============ ============ ============

In the functional mode ``clk`` must be high for 40 to 60 % of its
period at the ``clk`` pin, the range that was timed. At 60 % the engine
hold at the slow corner binds, with 0.126 ns left on the ``eng0`` port.
At 40 % the engine setup at the slow corner keeps 1.998 ns on the
``eng1`` port, and the limit is
the range of the study. No other path class of the path study moved across the range.
The port report's scan input row also moves, to 0.802 ns of setup at
40 % and the fast corner, because its worst path ends at the scan input
of the falling-edge register ``eclk0_q``. That path is timed only because
the kit's Liberty keeps its setup arc with ``scan_en`` held low, and the
path study leaves it to the shift mode. The duty cycle is held in
addition to the period jitter, which stays within the 200 ps of setup
uncertainty.

The study times the ports in the shift mode at the same duty cycles. With
``clk`` high for a fraction d of the 40 ns period, the ECLK outputs have
(1 - d) x 40 - 10 - 0.2 ns to reach their pins (section 4), so each
percent of high time takes 0.4 ns from them. The recovery from ``rst_n``
at the ECLK registers, which also sample on the falling edge, gains the
same time. These two slacks, which give the worst setup of the shift
mode at each duty cycle and corner, are given in the following table.

========= ============ ============ ============ ============
High (%)  ECLK setup   ECLK setup   ``rst_n``    ``rst_n``
          slow (ns)    fast (ns)    recovery     recovery
                                    slow (ns)    fast (ns)
========= ============ ============ ============ ============
40        4.426        9.793        2.816        4.514
45        2.426        7.793        4.816        6.514
50        0.426        5.793        6.816        8.514
55        -1.574       3.793        8.816        10.514
60        -3.574       1.793        10.816       12.514
========= ============ ============ ============ ============

In the shift mode ``clk`` must be high for 40 to 50 % of its period at
the ``clk`` pin. At 55 % the ``eclk1`` output fails its setup at the slow
corner by 1.574 ns, and the 0.426 ns left at 50 % is about one percent of
high time. The hold slacks of the shift mode do not move with the duty
cycle, and the worst is 0.235 ns at the fast corner on ``scan_in[1]``.

7. Release 1.6, 175 MHz grade
=============================

7.1 Clocks and budgets
----------------------

Release 1.6 is release 1.5 laid out afresh with CLK at 175 MHz.
``make grade175-source`` writes its functional constraints as the
project's file with the period line set to 5.714 ns and the two lines of
section 7.2 appended; the scan shift constraints are unchanged. The
budgets that follow from the period (section 6.2) are then 5.714 ns for
``bsync`` (one period), 1.4285 ns for the static inputs and ``scan_out``
(a quarter) and 11.428 ns for the ``rst_n`` maximum delay (two periods).
The board's budgets in ns (section 3) do not move.

======= ========================= ===================== ======= =========== ================
Clock   Defined at                Master                MHz     Period (ns) Waveform (ns)
======= ========================= ===================== ======= =========== ================
CLK     ``clk`` port              none                  175     5.714       0, 2.857
CLK2    ``u_clk2_mux/u_cell/X``   CLK, divided by 2     87.5    11.428      0, 5.714
CLK4    ``u_clk4_mux/u_cell/X``   CLK, divided by 4     43.75   22.856      0, 11.428
BCLK    ``bclk`` port             CLK4, divided by 1    43.75   22.856      0, 11.428
ECLK0   ``eclk0`` port            CLK, edges 4, 6, 8    87.5    11.428      8.571, 14.285
ECLK1   ``eclk1`` port            as ECLK0              87.5    11.428      8.571, 14.285
======= ========================= ===================== ======= =========== ================

7.2 Two-cycle SRAM read
-----------------------

========= =============================================== ======= ===============================================
Id        Constraint                                      Mode    Reason and cover
========= =============================================== ======= ===============================================
E11       ``set_multicycle_path -setup 2`` from every     func    A_DOUT settles 5.4 to 5.5 ns after A_CLK at the
          SRAM's ``A_CLK`` to its read registers'                 slow corner, more than a 5.714 ns period allows.
          ``D``                                                   Each read register loads only on the second
                                                                  edge after a read of its macro, enabled by the
                                                                  bank's read flag, and no macro is read on two
                                                                  edges in a row (specification, section 13.2)
E12       ``set_multicycle_path -hold 1`` on the same     func    The read register does not load on the edge
          paths                                                   between, so hold is checked at the read edge
========= =============================================== ======= ===============================================

The rule behind E11 and E12 is an assertion in esc_bank, which holds from
the bank's first reset on and runs in every bench run; ``make
read-rule-cases`` shows it failing on a schedule that reads a macro on
two edges in a row. The sign-off's exceptions check lists E11 and E12
with the ``bsync`` pair (E5, E6) as in need of the project's proof or
assertion.

7.3 Link window
---------------

The link inputs keep the budget of section 3.2 and no exception. In the
functional mode they are timed against BCLK at its pin (3.5 to 13.5 ns);
in scan shift against CLK at the ``clk`` pin with a minimum delay of 0 ns,
which the chain of delay cells behind each link pad covers. At 175 MHz the
CLK4 period loses 2.144 ns, all of it from the link setup, while scan
shift keeps its 40 ns. Removing a whole delay cell (about 0.6 ns slow,
0.27 ns fast) would leave shift hold at about -0.03 ns at the fast
corner, so release 1.6 makes the last of the seven cells a short one
(sg13g2_dlygate4sd1_1 in place of sg13g2_dlygate4sd3_1, about 0.4 ns
less at the slow corner into its load and 0.18 ns less at the fast).
Shift hold at the fast corner is the bound.

Each link's capture register stands at the core edge beside its pad
(flow/link_place.tcl), so the chain, not a wire, sets the delay. The
following table gives the window of the worst link input, as setup and
hold slack in ns from the project's port report, before (release 1.5's
routed chip timed at 5.714 ns) and after (release 1.6's routed chip).
The port report's extraction is heavier on the pad's net than the
sign-off's; the sign-off's own figures follow the table.

======= ====== ======================= =======================
Mode    Corner Release 1.5 at 5.714 ns Release 1.6
                (setup, hold)           (setup, hold)
======= ====== ======================= =======================
func    slow   -0.383, +10.385         +0.143, +10.084
func    fast   +5.063, +6.499          +5.269, +6.330
shift   slow   +26.681, +0.697         +27.178, +0.439
shift   fast   +28.572, +0.248         +28.802, +0.063
======= ====== ======================= =======================

The sign-off's own figures for release 1.6 (run recorded at 4efb76c):
functional setup +0.524 ns and hold +9.806 ns at the slow corner, +5.435
and +6.245 ns at the fast corner; scan shift setup +27.361 and hold
+0.376 ns at the slow corner, +28.841 and +0.113 ns at the fast corner.

7.4 Engine ports and the duty cycle
-----------------------------------

ECLK rises on a falling CLK edge, so every 10 % of ``clk`` high time
moves it by 0.571 ns at 5.714 ns. Two short delay cells ahead of each
engine pad hold the engine data's hold over 40 to 60 % high; the duty
study (``make duty-study DUTY_CYCLES="40 60" SHIFT_DUTY_CYCLES=40``) gave
the worst engine setup +0.711 ns at 40 % and the worst engine hold
+0.488 ns at 60 %, both at the slow corner, and every other port class
passing at both duty cycles and corners. In scan shift ``clk`` stays at
40 to 50 % high (section 6.5); at 40 % the ECLK outputs keep +4.645 ns of
setup at the slow corner.

7.5 Reset assertions
--------------------

A reset synchronizer clears its two stages, and through them every
register of its domain, without a clock. The router's timer has no
clear-to-output arcs (it does not take the variable that would enable
them), so no timed path runs through a clear. The chip reset is timed up
to the synchronizer clears (E7), a soft reset from its register in the
configuration to the same clears, and each domain's reset tree only for
the release, from its synchronizer's clock. A soft reset leaves the
control domain, and every domain it does not select, running. Release
1.6 therefore holds every signal that leaves a domain being reset, from
cycle 0 of the sequence until the reset is removed (specification,
section 2.2), and needs no exception for it.

``make reset-paths`` checks the holds on the layout at both corners. For
each soft reset it takes the registers whose clears the domain's
synchronizer drives, sets that sequence's hold registers to their held
value by case analysis, and traces the fanout of those registers'
outputs to every register, clock gate, SRAM and pad input outside the
domain. A clock gate counts as inside the domain when every register
behind it is. Every end reached fails the report, except the ends listed
in the following table with their reasons.

========= ==================== ======================= ==================================================
Domain    Holds set            Listed ends             Reason
========= ==================== ======================= ==================================================
receive   ``hold_rx``          none
transmit  ``quiet``            the 18 engine pad       quiet sets the transmit registers to their reset
                               outputs                 values on the CLK2 edge after cycle 0, so the
                                                       clear does not change them (the testbench checks
                                                       the engine ports through its soft reset runs)
datapath  ``hold_dp``,         the 516 SRAM inputs     the reset gives up the SRAM contents, because it
          ``quiet``                                    clears every validity bit, and a bit is set again
                                                       only by samples written after its half opens
========= ==================== ======================= ==================================================

``make reset-paths-cases FLOW_VARIANT=grade175`` fails the report on a
datapath sequence without its own hold and on the SRAM inputs left off
the list. ``make hold-probe`` checks the same holds inside the RTL on
every bench run (specification, section 2.2).
