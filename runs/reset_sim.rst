..
   ==========================================================================
   reset_sim.rst    Four-state outputs after the chip reset
   ==========================================================================

===================================
Run record: reset simulation
===================================

1. Check
========

``make reset-sim`` simulates the RTL of ``esc_chip`` in four states, with
every register starting unknown and the kit's models for the clock muxes,
clock gates, pads and SRAMs. ``test_mode`` and ``scan_en`` are low. The
clock runs at 150 MHz, ``rst_n`` is high for four cycles, falls at a
falling CLK edge and is held for the minimum of 16 CLK cycles. The links
stay idle (no slot marks, data 0) until each line card's frame 0 of
superframe 0, which the card launches 30 + 2k BCLK edges after the first
``bsync`` (link k), inside the alignment bound of 45 timeslots. From then
on each link carries the fragments of the bench's line-card model. The
run lasts 20,000 CLK cycles, which covers the close and drain of the
first windows.

From the first rising CLK edge after ``rst_n`` falls, every output is
read at each rising CLK edge, and the engine ports also at the rising
edge of their own ECLK. The outputs checked are listed in the following
table.

=============== ======== ===========================================
Output          Kind     Condition at each sample
=============== ======== ===========================================
``bclk``        clock    0 or 1
``bsync``       control  0 or 1
``eclk0/1``     clock    0 or 1
``eng0_valid``  control  0 or 1
``eng1_valid``  control  0 or 1
``eng0_data``   data     no bit X or Z
``eng1_data``   data     no bit X or Z
``scan_out``    test     0 on every bit
=============== ======== ===========================================

The engine data bytes are checked as well, because the transmitters
drive them to zero whenever ``eng_valid`` is low.

2. Results
==========

The runs were made at commit 0e6dc3c, whose RTL is that of the clock
generator change (395b0f7). A run, compile included, takes 0.5 to 1.3 s.

::

   first bsync at BCLK edge 3, engine bytes sent 6290 and 6290
   RESET PASS: 9 outputs, 20000 CLK cycles, 39975 samples, 0 unknown, 0.5 s

3. Bad input
============

The case ``tests/cases/fourstate_valid_unreset`` is a patch that takes
``eng_valid`` out of the reset branch of the engine transmitter. The
check applies it to a copy of ``rtl/`` and passes only when that run
fails on ``eng0_valid``. The register is unknown from the first sample in
reset until the transmit domain leaves reset and the first CLK2 edge
clears it. The results of both runs are given in the following table.

============================ ========= ======== ============ ===========
RTL                          Verdict   Samples  Unknown      Outputs hit
============================ ========= ======== ============ ===========
``rtl/``                     pass      39,975   0            none
``fourstate_valid_unreset``  fail      39,975   54           2
============================ ========= ======== ============ ===========

::

   eng0_valid: 27 unknown samples, the first at CLK cycle 5
   eng1_valid: 27 unknown samples, the first at CLK cycle 5
   RESET FAIL: 9 outputs, 20000 CLK cycles, 39975 samples, 54 unknown on 2 outputs, 0.5 s
   fourstate_valid_unreset: failed as expected

4. Open
=======

RTL simulation in four states takes the else branch of an ``if`` whose
condition is unknown, so an unreset register that only steers a branch
can stay hidden. The check reads the pins alone and runs the RTL, not a
netlist.
