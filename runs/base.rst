..
   ==========================================================================
   base.rst    Team netlist placed on the floorplan
   ==========================================================================

==================================
Run record: base placement
==================================

1. Run
======

Run ``base`` placed the team's netlist (``build/synth/esc_chip.v`` from
the synthesis include, ``LINES`` = 36, 49,371 cells, 18,643 registers) on
the floorplan of commit 838ce09, with the functional constraints. Each
stage took under a minute at 6 threads: floorplan with pads and grid, scan
swap, global placement with scan stitch, repair and detailed placement.
The floorplan check passed every item, and the flipped-SRAM case failed as
it must.

::

   PASS  utilization            56.8 % of the core (cells and SRAMs), band 50 to 62 %
   PASS  unit sides             10 receivers and transmitters, 0 away from their pads
   PASS  scan chains            lengths 4661 4661 4661 4660, 18643 scan flops, 0 plain flops
   Floorplan check: all items passed.
   floorplan_flipped_sram: failed as expected

2. Timing by group
==================

The timing is at the slow corner with scan flip-flops, clock gates, 5 %
OCV and 200 ps of setup uncertainty, on estimated wires and ideal clocks.
The following table gives the worst path of each group.

=============== =========== ==================================================================
Group           Slack (ns)  Worst path
=============== =========== ==================================================================
SRAM read       0.716       ``u_bank3`` A_DOUT[12] to ``rd_data[12]``, no cell between
SRAM write      5.156       ``u_bank11/enable_q`` to A_MEN
CLK to CLK      0.716       the SRAM read above
CLK4 to CLK     2.975       ``u_link_rx0`` cfg_valid_q to ``u_config/nibble_q[2]``
CLK to CLK2     2.640       ``u_config/soft_reset[1]`` to a reset pin in ``u_eng_tx0``
CLK to CLK4     2.455       ``u_clkgen/rx_slot[1]`` to ``u_link_rx7/bound_q``
Link inputs     11.552      ``link4_data[0]`` to ``u_link_rx4/data_q[0]``
Engine outputs  -1.439      ``u_eng_tx0/eng_data[7]`` to ``eng0_data[7]``
bsync           0.164       ``u_clkgen/bsync`` to ``bsync``
Scan chains     -0.135      ``scan_in[0]`` to the SCD pin of ``eclk0_q``
=============== =========== ==================================================================

The worst CLK path is +0.716 ns, within the -0.33 ns allowed at this
stage, and no path inside the core needs pipelining. Setup TNS is
-14.37 ns, all of it in the two groups below. Hold is -0.231 ns at the
fast corner before any tree or hold repair.

The engine outputs cannot meet an ideal ECLK. The output pad alone takes
4.6 ns into 10 pF, and an ideal ECLK leaves 4.3 ns after the launch.

::

   0.123  0.829  0.829 ^ u_core/u_eng_tx0/eng_data[7]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
  10.000  4.598  5.739 ^ pad_eng0_data_7/u_cell/pad (sg13g2_IOPadOut16mA)
          4.300   data required time

ECLK0 reaches its pin through ``eclk0_q`` and its own output pad, which
delays it by about as much, so the group is judged once the clocks are
propagated after the tree. The scan input path is a shift path: the kit
gives SCD a setup arc that SCE held at 0 does not remove.

3. Grid and early sign-off
==========================

A pad-fed static IR estimate at the typical corner, with every net
toggling 0.1 times a period (111 mW, a quarter of it in the pads), gave
the following drops.

===== ============ ============================== ===========
Net   Worst (mV)   Beyond 50 um of clkgen (mV)    99.9 % (mV)
===== ============ ============================== ===========
VDD   45.4         7.3                            6.7
VSS   85.6         7.6                            6.8
===== ============ ============================== ===========

The worst nodes share rails with the clock muxes, which drive their whole
domain until the tree is built. The early sign-off on the placed DEF
passed lock, exceptions, constrained and sdc (SIGNOFF PARTIAL, the best
that an early run gives).

4. Open
=======

Not run here: clock tree, routing, fill, DRC, LVS and the full sign-off.
The engine outputs, ``bsync`` and the link inputs are only meaningful with
propagated clocks. Hold repair and the tree of ``scan_en`` come after the
tree. The pad straps and the TopMetal2 shapes have not been through the
kit's DRC deck.
