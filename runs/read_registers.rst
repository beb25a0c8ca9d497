..
   ==========================================================================
   read_registers.rst    SRAM read registers at their pins
   ==========================================================================

==================================
Run record: SRAM read registers
==================================

1. Cause
========

A_DOUT arrives 5.4 to 5.5 ns after A_CLK at the slow corner, so a read
register has about 0.65 ns for its wire and setup. Left free, the placer
pulled the read registers towards the sequencer, and the timing-driven
placement put two inverters on the long A_DOUT wire (run ``a_nostrips``).

::

   5.418 ^ u_core/u_bank2/u_sram/u_macro/A_DOUT[2]
   0.165 v rebuffer19440/Y (sg13g2_inv_2)
   0.057 ^ rebuffer19439/Y (sg13g2_inv_4)
   0.107   slack (MET)

A 16 um strip beside the pin edge of each SRAM (run ``a_head``) kept the
registers near their macro, but not near their own pins, since the 32 pins
are spread over 416 um. Run ``c_senders`` still had 0.087 pF between an
inverter pair and its register.

2. Fix
======

The strip is cut into slices of four bits at the pins' own positions, one
placement region each, so every register sits within about 30 um of its
pin and A_DOUT drives it directly.

::

   5.415 ^ u_core/u_bank7/u_sram/u_macro/A_DOUT[19]
   0.001 ^ u_core/u_bank7/rd_data[19]$_DFF_PP0_/D
   0.712   slack (MET)

3. Results
==========

All runs placed the same netlist. The ``+`` runs are the named commit with
one change, described above. The following table gives the worst SRAM read
path and the worst CLK path.

============ ========= ================= =============== =================
Run          Commit    Read registers    SRAM read (ns)  CLK worst (ns)
============ ========= ================= =============== =================
standin      d8a5f5f+  free              -0.100          (stand-in logic)
a_nostrips   1323b95+  free              0.107           -0.270
a_head       1323b95   strip per SRAM    0.330           0.330
c_senders    e66f051+  strip per SRAM    0.128           0.128
d_slices     c3f844e   4-bit slices      0.712           0.712
============ ========= ================= =============== =================

The CLK worst path of ``a_nostrips`` is a reset fan-out (u_rst_ctl to
eclk1_q), which the tree stage buffers.

4. Open
=======

The figures are at placement with ideal clocks. The SRAM clock pin and the
32 registers must share one leaf branch of the tree, which is set at the
clock tree stage.
