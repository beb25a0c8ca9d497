..
   ==========================================================================
   synthesis.rst    Synthesized netlist timing, sizing and equivalence
   ==========================================================================

=====================================
Run record: synthesis at LINES = 36
=====================================

1. Runs
=======

The RTL was synthesized at every accepted ``LINES`` from 16 to 48 for the
slow corner with ``constraints/esc_chip_func.sdc``, from the RTL of commit
4a93042 with the receiver, unpacker, configuration and clock generator
units as they stood in the working tree. The sizing is in
``doc/size.rst`` and sets ``LINES`` = 36. The netlist at 36 was then timed
at the slow corner with ideal clocks (``make synth-timing``), proved equal
to the RTL (``make eqv``) and read by the early sign-off run.

2. Timing by group
==================

The following table gives the worst setup path of each group at
``LINES`` = 36 and, for comparison, at 48. Recovery checks and reset clear
arcs are left out, because the reset nets are buffered only in layout.
Nets with more than eight loads are also unbuffered here and carry no wire.

================= ========== ========== ===========================================================
Group             Slack 36   Slack 48   Worst path at 36
                  (ns)       (ns)
================= ========== ========== ===========================================================
SRAM read         0.882      0.882      ``u_bank0/u_sram/u_macro/A_DOUT[0]`` to ``u_bank0/rd_data[0]``
CLK to CLK        2.416      1.385      ``u_clkgen/div_count[0]`` to ``eclk0_q``, half a period
CLK4 to CLK       5.296      5.408      ``u_link_rx0/g_config.cfg_valid_q`` to ``u_config/gap_q[3]``
CLK to CLK2       3.754      3.908      ``u_rseq/tx_first`` to ``u_eng_tx1/crc[4]``
CLK to CLK4       4.939      5.009      ``u_clkgen/frame_q[2]`` to ``u_link_rx0/chip_group_q[1]``
CLK2 to CLK       no path    no path
CLK4 to CLK4      21.058     20.137     ``u_link_rx0/slot_count_q[5]`` to ``u_link_rx0/rx_done``
CLK2 to CLK2      10.441     10.578     ``u_eng_tx1/in_packet`` to ``u_eng_tx1/crc[4]``
Link inputs       11.905     11.905     ``link0_data[0]`` to ``u_link_rx0/data_q[0]``
Engine outputs    -0.709     -0.709     ``u_eng_tx0/eng_data[0]`` to ``eng0_data[0]``
``bsync``         1.431      1.431      ``u_clkgen/bsync`` to ``bsync``
================= ========== ========== ===========================================================

No RTL path needs pipelining. The SRAM read is the tightest register path,
as planned, and has no logic between A_DOUT and the read register:

::

   5.380    5.380 ^ u_core/u_bank0/u_sram/u_macro/A_DOUT[0] (RM_IHPSG13_1P_256x32_c2_bm_bist)
   0.000    5.380 ^ u_core/u_bank0/rd_data[0]$_DFF_PP0_/D (sg13g2_dfrbpq_1)
           -0.205    6.262   library setup time
                     0.882   slack (MET)

At ``LINES`` = 48 the worst CLK path is the line-map write data, one
register driving 384 map entries without buffers. At 36 it drives 288, and
the half-period path to the ECLK registers is the worst.

The engine outputs and ``bsync`` are short with ideal clocks only. Their
budgets count from ECLK and BCLK at the pins, and ideal clocks leave out the
register and the 10 pF pad of the forwarded clock, while the data path keeps
its own pad. The ECLK0 pad alone adds 4.37 ns at its pin:

::

   c2p ^ -> pad ^
   Table value = 4.370
   Delay = 4.370

With the ECLK register and pad counted, the engine outputs have about
3.8 ns. A hand-made netlist of the clock generator, one transmitter
register and the pads, timed with the same constraints and propagated
clocks, gave 3.83 ns for this path and 6.06 ns for ``bsync``.

3. Equivalence
==============

The netlist at ``LINES`` = 36 was proved equal to the RTL in 16 s, with
``scan_en`` and ``test_mode`` held at 0 and the 86 pads and SRAMs compared
at their pins. A copy of the netlist with one NOR2 turned into a NAND2 was
not proved, so the check can fail.

4. Early sign-off
=================

The early sign-off run on the netlist at ``LINES`` = 36 passed the lock,
sdc, constrained and exceptions checks in both modes. It notes that the
``bsync`` multicycle paths (setup and hold) need the project's own proof.
The ``bsync`` register is loaded only at the CLK edge that starts phase 2,
which the testbench should assert.

5. Open
=======

* Timing with a clock tree, wires and the fast corner is left to the layout.
* The reset trees and high-fanout nets were not timed here.
* The shift mode was read by the early run only, since the chains are not
  stitched in the synthesized netlist.
* The CLK2 and CLK4 registers that read CLK registers take the new value at
  a common edge in simulation and the old one in the gates, as the crossing
  is timed. This matters where the CLK register changes at a rising edge of
  CLK2 or CLK4: the timer (``tm_slot``, ``tm_frame``, ``tm_window``) steps at
  the phase-0 edge where ``bound_q`` and ``chip_group_q`` in every receiver
  sample it, and ``quiet`` can change at any CLK edge. A simulation of
  ``esc_clkgen`` alone showed a CLK4 register taking the new slot at every
  CLK4 edge, in both simulators tried.
