..
   ==========================================================================
   receiver_bands.rst    Link receivers in their pad bands
   ==========================================================================

================================
Run record: receiver bands
================================

1. Cause
========

Without constraints the placer put seven receivers near their pads, but
link 7, whose pads are in the south of the west row, ended up between the
two SRAM groups, where its 60 output bits meet the crossbar (run
``a_nobands``, register centre of ``u_link_rx7`` at 1538, 908 um).

2. Fix
======

The registers of links 0 to 3 are held in a north band (full core width,
from 10 um above the north SRAM group to the core edge) and those of links
4 to 7 in a west band (560 um wide, from the core floor to the north band).
The logic of each receiver follows its registers. All eight receivers
then sit in their bands.

3. Results
==========

Both runs placed the same netlist. The following table compares them.

============ ========= ========== ================ =============== ============
Run          Commit    Bands      Cell area (um2)  Utilization     CLK worst
============ ========= ========== ================ =============== ============
a_nobands    1323b95+  none       2,292,217        59.7 %          0.252 ns
a_head       1323b95   N and W    2,404,406        62.7 %          0.330 ns
============ ========= ========== ================ =============== ============

The bands cost 112,000 um2 (4.9 %) of buffers and larger drivers on the
longer wires from the bands to the centre, which lands the utilization on
the planned 62 %. The bands were kept because they are the floorplan of the
specification and they keep the receivers off the centre, which holds the
crossbar, the sequencer and the line map.

4. Open
=======

The north-west corner is left thinly filled, since both bands pull their
cells towards the centre. Routing congestion has not been judged yet.
