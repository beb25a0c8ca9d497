..
   ==========================================================================
   transmitters.rst    Engine transmitters at the east pads
   ==========================================================================

=============================
Run record: transmitters
=============================

1. Cause
========

The two transmitters were placed near the sequencer, 500 to 800 um from
their pads, and their output registers drove the pad inputs over long
wires.

::

   0.081  0.650  0.650 ^ u_core/u_eng_tx0/eng_data[7]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.116  0.177  0.983 ^ rebuffer11158/Y (sg13g2_inv_4)
  10.000  4.641  5.624 ^ pad_eng0_data_7/u_cell/pad (sg13g2_IOPadOut16mA)

2. Fix
======

Each transmitter is held in the column between its SRAM group and the east
pads, ``u_eng_tx0`` beside the north group and ``u_eng_tx1`` beside the
south group, next to its own engine port. The register then reaches its
pad input in 0.63 ns instead of 0.98 ns on the worst path.

3. Results
==========

Both runs placed the same netlist. The following table compares them.

============ ========= ========================= ================== ===========
Run          Commit    Transmitter centres (um)  Engine outputs     TNS
============ ========= ========================= ================== ===========
b_head       e66f051   1721, 1484 and 1733, 1166  -1.324 ns          -14.905 ns
c_senders    e66f051+  2253, 1582 and 2250, 635   -1.015 ns          -14.241 ns
============ ========= ========================= ================== ===========

4. Open
=======

The engine outputs are judged here against ideal clocks. Every engine path
ends in an output pad that takes 4.5 ns into 10 pF, which is more than
the 4.3 ns that an ideal ECLK leaves. ECLK0 and ECLK1 reach their pins
through ``eclk0_q`` and ``eclk1_q`` and their own pads, which delays them
by about as much, so this group can only be judged once the clocks are
propagated after the tree is built.
