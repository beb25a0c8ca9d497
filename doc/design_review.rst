..
   ==========================================================================
   design_review.rst    Review findings on the plan and their cover
   ==========================================================================

=====================================
Euxenite-ESC design review findings
=====================================

1. Review
=========

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, in two rounds. Each finding below is a case
that breaks the plan as it stood. The fix is now in the specification,
and the last column names the testbench run (``+test=NAME``), model or
flow check that covers it. Severity S is serious and M minor.

2. Findings of the first round
==============================

The first round gave the following findings.

==== === ============================================== ============================================== =====================================
Id   Sev Failing case                                   Fix                                            Covered by
==== === ============================================== ============================================== =====================================
S1   S   At 48 lines the flip-flops, SRAMs and          The core is fixed from the die first and       first synthesis (size datasheet),
         multiplexers need about 2.6 mm2, more than     ``LINES`` is the largest value that fits 62%   floorplan check, early sign-off
         62% of the core that a 7 mm2 die allows
S2   S   Four links of five pads and three supply       Two core supply pairs on the north and west    floorplan check (pads per side)
         pairs need 26 pad sites on a side of 25        sides, the rest south and east
S3   S   Line cards at free superframe phases let one   ``bsync`` from the chip, links aligned within  ``align``, ownership model
         link's window w+1 samples reach a half that    one frame, a link outside the bound is out
         still holds window w                           of alignment and its lines are invalid
S4   S   A datapath reset loses a sample while the      Samples carry their superframe parity,         ``softreset``, ``rstn``, pipeline
         receiver's CRC still passes, so a stale word   validity needs all four samples landed in      model
         goes out as valid                              the half since it opened, links are ignored
                                                        until the next block start after any reset
S5   S   A line card one superframe late labels its     ``bsync`` marks block starts, a fragment of    ``errors``
         tones with the wrong group                     another tone group is in error
S6   S   Closing on the last CRC puts 976 cycles        The window closes on its last sample write,    ``workload`` (window latency figure)
         between the last write and the first sample    the bitmap goes at the end of each packet
S7   S   Packets of 384 samples miss the drain time     A packet carries 8L samples                    ``workload`` (drain figure)
         below 48 lines
S8   S   A configuration packet takes effect in the     Packets commit whole after their CRC, the      ``config``
         middle of a window                             exponent changes between windows, map
                                                        writes wait for the end of a drain
M1   M   Timeslot and line numbering disagree           Line s is in timeslot s + 1                    ``config`` (first and last lines)
M2   M   Generator, pad, hold and SRAM read budget      Budgets restated, ECLK registers in the        insertion script, sign-off timing
         lines are wrong                                generator, SRAM read registers at the macro
M3   M   A falling-edge register inside a chain         The falling-edge ECLK registers head their     scan shift simulation
         shifts one bit short                           chain
M4   M   TopMetal2 spacing is looser than the kit's     5 um beside any TopMetal2 line wider than      own TopMetal2 spacing check, DRC
         TM2.bR rule                                    5 um over a run of 50 um
==== === ============================================== ============================================== =====================================

3. Findings of the second round
===============================

The second round gave the following findings.

==== === ============================================== ============================================== =====================================
Id   Sev Failing case                                   Fix                                            Covered by
==== === ============================================== ============================================== =====================================
R1   S   A window's samples complete while the          A window closes only when its samples are      ``contention``, both models
         previous window still drains, so a swap mixes  complete (or at its deadline), no half drains
         two windows                                    and no map write waits
R2   S   Slot marks repeat every frame, so a link 24    The slot mark is also high in timeslot 1 of    ``align``
         cycles early looks 36 cycles late              frame 0, and the offset is measured from it
R3   S   One idle line holds every close until the      A line counts as finished once its link's      ``contention`` (one silent line)
         deadline, 2,700 cycles after the last write    frame 10 ends with no fragment started
R4   S   The second packet of a window reports the      Each half keeps the exponent in force when it  ``config`` (exponent change)
         next window's exponent                         opens, for its samples and all its headers
R5   S   A domain reset lands around a crossing's       Outgoing crossings are held from 8 CLK cycles  ``softreset``
         capture edge and a half-cleared word is taken  before the reset until 24 after its release,
                                                        the transmitters go quiet on a CLK2 edge
R6   M   After a transmit reset a port resumes in the   A transmitter discards words until the first   ``softreset``
         middle of a packet                             word of a packet, and the gap rule lets an
                                                        engine drop the cut one
==== === ============================================== ============================================== =====================================

4. Findings on release 1.1
==========================

The link-loss flag of release 1.1 (specification, section 6.5) was
reviewed in the same way before its bench was written, against the
requirements and the specification and port datasheet only. The
following table gives the findings. The bench runs are those of the
patched bench of release 1.1, where ``linklost`` and ``linkreset`` are the
second tests of the ``unfinished`` and ``softreset`` runs.

==== === ============================================== ============================================== =====================================
Id   Sev Failing case                                   Fix                                            Covered by
==== === ============================================== ============================================== =====================================
L1   S   A receive reset commits in a close cycle: one  The losses are seen in cycle C + 3, and a      ``linkreset`` (receive reset
         rule sets the closing window's flag, another   window closing in C to C + 2 does not carry    mid-window); a close in C to C + 2 is
         clears it                                      them                                           not run
L2   S   The cycle in which the hold clears the copy    The hold is set at the edge that ends the      ``linkreset`` (receive reset
         is not given, so a close two cycles later      phase 2 commit cycle C, and the capture edge   mid-window)
         reads both ways                                that ends C + 2 takes the copies as 0
L3   S   A link that acquires and then loses in one     Acquiring alone leaves the flag clear, a       no run
         window reads as set and as clear               later loss in the same window sets it
L4   S   A receiver that loses at a frame-0 mark might  A receiver never aligns at the mark that       no run
         align at the same mark, and no loss is seen    made it lose, so it is out for a CLK4 period
L5   S   The delay from a completing loss to the close  A lost link counts as done from the next       ``linklost`` (window 1 closes four
         was not derivable, nor its meeting with the    capture edge, the close follows at the         cycles after the loss)
         deadline                                       earliest four cycles later
L6   M   A link aligns and loses while a receive hold   A loss while the hold stands is not seen, as   no run
         stands, and no loss is seen                    the specification and port datasheet state
L7   M   The port datasheet timed the flag by the loss  It counts a loss by the cycle the crossbar     ``linklost`` (windows 2 and 3, a
         itself, the specification by the cycle it is   sees it, 9 CLK cycles after the BCLK edge      loss in the close cycle and one CLK4
         seen                                           that samples the nibble                        period later)
L8   M   Both halves filling at once cannot happen, so  One half fills at a time; the rule still       no run (cannot happen)
         its datasheet row cannot be tested             counts a loss for every filling half
L9   M   The open did not say that it clears the flag   Section 6.1 names the flag among what an       ``linklost`` (windows 5 and 6, losses
                                                        open clears                                    either side of an open)
L10  M   After a transmit reset, packets could carry    Each packet carries its own window's flag      ``linkreset`` (transmit reset)
         the flag that stood at the reset
L11  M   Section 10 said the crossbar captures at       It captures on the edge that ends phase 0      none needed
         phase 1, which would move the loss a cycle
==== === ============================================== ============================================== =====================================

5. Findings on release 1.2
==========================

The 160 MHz grade (release 1.2) keeps release 1.1's RTL, bench, package
and floorplan plan and is laid out afresh at a CLK period of 6.25 ns. Its
plan was reviewed in the same way before layout. The following table
gives the findings and the run or check that covers each.

==== === ============================================== ============================================== =====================================
Id   Sev Failing case                                   Fix                                            Covered by
==== === ============================================== ============================================== =====================================
G1   S   Every CLK path loses 0.417 ns, so release      The path study judges the bank select and the  ``make path-study`` at placement, on
         1.1's worst path, the bank select into         SRAM read first, and the SRAM read is taken    the first tree and on the routed
         ``sample_port0``, projects to +0.05 ns, and    as the floor that no logic change moves        chip; the sign-off's slack check
         the SRAM read into the bank read registers
         to +0.3 ns
G2   S   Ideal clocks misstate the engine and link      Ports, crossings, receive recovery and clock   ``make path-study``, clock, crossing
         ports, the ``bsync`` budget, the crossings     gates are judged on the first tree with        and port reports on ``4_cts``; the
         and the falling-edge ECLK registers, both      propagated clocks, and hold at the fast        same reports and the sign-off on the
         ways                                           corner                                         routed chip
G3   S   A logic change to close a path could move a    A grade patch may only restructure logic that  ``make grade-rtl-check`` (no patch:
         register or its next state, which the locked   keeps every register and its next state, and   the RTL equals release 1.1's file for
         bench does not check in every cycle            needs a proof against release 1.1              file); ``make eqv-grade``
G4   M   A change to a shared file (functional          ``make signoff`` holds the GDS of releases     ``make release-check`` in
         constraints, design file, layout settings)     1.0 and 1.1 to their recorded content sums     ``make signoff``
         can move releases 1.0 and 1.1
G5   M   A pending row could let release 1.0 or 1.1     Pending rows name only ``esc_chip_160``        sign-off of ``esc_chip`` and
         end OPEN                                       items, and ``make signoff`` requires SIGNOFF   ``esc_chip_eco`` in ``make signoff``
                                                        PASS of the other two
==== === ============================================== ============================================== =====================================

6. Findings on release 1.3
==========================

Release 1.3 is release 1.2 laid out afresh with spare-cell clusters, so
that a later functional change can be made on Metal1 to Metal5 alone. Its
spare plan was reviewed against the sign-off's checks and the project's
own before layout. The following table gives the findings and the run or
check that covers each.

==== === ============================================== ============================================== =====================================
Id   Sev Failing case                                   Fix                                            Covered by
==== === ============================================== ============================================== =====================================
SP1  S   A spare register with its clock pin on a tie   Spare registers are clock tree sinks from the  ``make spare-early`` on the placed
         cell is an unclocked register in the           floorplan on, on an ungated branch of a        spare chip (CI); clock and crossing
         sign-off's timing checks, and the crossing     domain, with data and scan data tied low. No   reports on the routed spare chip in
         report stops on it                             constraint names a spare                       both modes and at both corners
SP2  S   The scan-chain item counts every scan          Unused spare registers are counted apart by    ``make floorplan-check`` and ``make
         flip-flop as a chain member, so unused spares  name; every other scan flip-flop and every     final-check`` on the spare chip; the
         fail it                                        used spare must be on a chain                  cases ``floorplan_spare_flop_off_chain``
                                                                                                       and ``floorplan_spare_used_off_chain``
SP3  S   A spare register joined to the tree in metal   Spare registers join their domain's clock,     clock report and the sign-off's
         overloads a leaf or a gate-driving branch,     reset and scan enable nets at build; a         clock and fanout checks on the spare
         and the same holds for reset and scan enable   metal-only ECO freezes the clock tree          chip; the case
                                                                                                       ``floorplan_spare_clock_open``
SP4  M   The read registers in the SRAM channels lie    A gate-only cluster at each quarter point of   the reach figures of ``make
         beyond the 200 um reach of any full cluster    each SRAM column in the channels               spare-report``, by region
==== === ============================================== ============================================== =====================================

Two points were found in the layout itself. The register reach rule left
57 read registers in the channels up to 374 um from a spare register of
CLK, and the CLK2 and CLK4 registers of the clock generator and the
unpackers up to 1,367 um from one of their own domain, because a spare
register took the domain of its area. The spare registers are therefore
given the domains that the registers around them need after global
placement, ten channel clusters get one spare register each, and the
registers that no domain needs are taken out (``make floorplan-check``,
item spare register reach). Second, on a receiver's spoke the CLK4 spare
registers made the spoke's tree deeper, which the balance passed on to
every CLK4 register (3.554 ns of insertion against 3.5). They hang on the
generator's local CLK4 root instead (clock report, CLK4 insertion).

7. Findings on release 1.4
==========================

Release 1.4 adds flags bit 2, the map-change flag, to release 1.3 as a
metal-only change built from its spare cells. The plan of the change was
reviewed against the requirements, the sequencer, configuration and
transmitter RTL, the spare-cell scripts and the sign-off's documentation.
The following table gives the findings and the run or check that covers
each.

==== === ============================================== ============================================== =====================================
Id   Sev Failing case                                   Fix                                            Covered by
==== === ============================================== ============================================== =====================================
MO1  S   A transmit reset near a packet boundary cuts   The flag compares each window with the         bench run ``softreset``: window 2 is
         packet 0 of a window and suppresses packet 1,  previous one whether or not its packets        suppressed on both ports, the bench
         so the window that carried bit 2 never         arrived. The engines see the window number     checks that whole packets go from
         arrives and the next one goes out clear        skip and must then treat the maps as changed   window 1 to window 3 and that window
                                                        (specification, section 6.6)                   3 carries bit 2 clear
MO2  S   The incremental router moves neighbour nets    Every net whose pins the stage did not change  the sign-off's frozen check
         and clock wires, which the frozen clock tree   is held as special wiring while the changed    (nets_rerouted 106, the nets whose
         could not mend                                 nets are routed in a scratch session, and      pins changed); every other net's DEF
                                                        their wiring is spliced into the patched DEF   entry equal to release 1.3's; the
                                                                                                       clock report beside release 1.3's
MO3  S   New loads on tapped nets break the fanout      Before a tap the stage reads the net's loads   the sign-off's slew, capacitance and
         limit of 8, and long legs break slew and       and capacitance, taps a buffer branch with     fanout checks; the tapped-net table
         capacitance, with no cell to add               room or moves a load to a spare buffer, and    of the stage's report
                                                        buffers every leg over 300 um from spares
==== === ============================================== ============================================== =====================================

Three points were found while the change was built. Matching only by
random runs with every input at one half of the time took the header
register's old data net for its new one, because the difference shows
only when the slot count is zero, so the cone copy now matches values
with inputs also biased to one eighth and seven eighths and never reuses a
changed pin's own net. The proof of the final netlist against the release
1.4 RTL covers what matching leaves open. Second, two spare inverters had
their output pins shut in by released wires, since release 1.3 routed
over open outputs, so the stage passes such spares over and runs again.
Third, the global router does not see the held special wiring, and only
the detailed router keeps the new wires clear of it.

8. Findings on release 1.5
==========================

Release 1.5 is release 1.4's function laid out afresh with clock gates
for power (specification, section 12). The plan was reviewed against the
requirements, the bank, crossbar, unpacker and clock-gate RTL, the kit's
SRAM and cell Liberty, the surviving mutants and the sign-off's
documentation of power and mutants. The following table gives the
findings and the run or check that covers each.

==== === ============================================== ============================================== =====================================
Id   Sev Failing case                                   Fix                                            Covered by
==== === ============================================== ============================================== =====================================
PR1  S   A new gate forced open gives back release      Each gate's enable is its group's existing     the sign-off's mutant check on the
         1.4's RTL, which no test can tell apart, and   update condition, each gated register keeps    patched RTL beside the first layout
         a gate of its own on the drop bits forced      its hold in its own next state, and registers  and in the recorded run (26 of 30,
         shut behaves like an existing survivor, so     that update together share a gate (validity    19 of 20); the run record lists each
         two draws could take the mutant bar below 26   and drop bits by half and link)                draw on the new and gated logic
         of 30 with the bench locked
PR2  S   A clock gate at an SRAM saves about 0.9 uW a   No gate at the macros. The bank loads its      the power breakdown beside release
         macro, costs more, and takes the macro off     data only with a write and its address only    1.4's (SRAMs, banks, crossbar); the
         the leaf of its read registers, which the      with an access, and the crossbar drives a      clock report's SRAM leaves item; the
         SRAM read path needs                           group's bus only with a write                  SRAM read path in the path study
PR3  S   Synthesis would insert bare kit gates with     Every gate is an ``esc_clock_gate`` instance   the floorplan check's scan items, the
         the test enable tied, absent from the RTL      in the patch with ``scan_en`` on its test      scan shift through all four chains,
         that the reset run and the mutants read        enable                                         the four-state reset run on the RTL
PR4  M   The power goal stood only in the release's     The locked limits file bounds power_mw at      the recorded sign-off run with the
         own configuration, where the lock cannot see   113.9 mW and records core power                goal met; the run record gives the
         an edit                                                                                       measured pad and core power
==== === ============================================== ============================================== =====================================

Two points were found while the release was built. The gates on the
validity bits hide one mutant that release 1.4's bench caught: with the
half-parity term of a result write stuck at 1, the other half's bits would
be written, but their gate opens only for that half's own updates, so the
change shows only when a drop on the same link meets the write. The bench
never drops a sample at 40 lines, so the mutant survives, and the README
lists it. Second, the local CLK4 root's split buffers took their loads
by x alone, which left one group of spare registers a wire of about
1.4 mm and a clock-pin slew of 153 ps at the typical corner, over the
sign-off's 150 ps. The low-power variant now splits that root by columns
and rows.

9. Findings on release 1.6
==========================

Release 1.6 is release 1.5 at a 175 MHz core clock, laid out afresh
(specification, section 6.6). The plan was reviewed against the
requirements, the specification, the constraints and floorplan
datasheets, release 1.2's path study, release 1.5's run record, the SDC,
the bank, sequencer, clock generator and receiver RTL, the locked bench
and the kit's SRAM, I/O and cell Liberty. The following table gives the
findings and the run or check that covers each.

==== === ============================================== ============================================== =====================================
Id   Sev Failing case                                   Fix                                            Covered by
==== === ============================================== ============================================== =====================================
F1   S   With a two-cycle read alone, port 0's word     Every register stage stays; the map lookup     the port comparison of release 1.5's
         reaches ``rd_data`` on step 5 and port 1's on  and the read enables start two cycles          and 1.6's RTL on all 12 bench runs
         step 7, so both sample registers take stale    earlier in every slot, the first slot's from   (no mismatch) and its bad cases; the
         words in every slot of every run               the header slot, so the first read of a        sign-off's bench
                                                        drain uses an entry registered after the close
F2   S   ECLK rises on a falling ``clk`` edge, so at    Two short delay cells ahead of each engine     the duty study at 175 MHz, 40 and
         60 % high the engine hold falls to about       pad; the datasheet's 40 to 60 % range stays    60 % high, both corners (run record,
         -0.09 ns, which the sign-off's 50 % timing                                                    section 5)
         does not see
F3   S   Removing a whole delay cell from each link     One of the seven long delay cells becomes a    the sign-off's port budgets and hold
         chain gains setup but leaves scan-shift hold   short one; shift hold at the fast corner is    in both modes; the port report's link
         at the fast corner at about -0.03 ns; a check  named as the bound; the link window is         window at both corners (constraints
         of functional hold alone passes anything       derived again in both modes at both corners    datasheet, section 6)
F4   S   The random-start run begins with random read   The assertion holds from the bank's first      the assertion in every bench run, and
         flags, so an assertion guarded by the reset    reset on                                       ``make read-rule-cases``, which fails
         alone fails before any reset                                                                  on a schedule that reads on the edge
                                                                                                       between
F5   M   A power goal scaled from release 1.5's limit   The locked limits bound core power at          the recorded sign-off run with both
         passes a chip without the validity, drop and   35.7 mW and the total at 114.1 mW              goals; the power breakdown beside
         capture gates                                                                                 release 1.5's
==== === ============================================== ============================================== =====================================
