..
   ==========================================================================
   scan_shift.rst    Shift simulation through the stitched chains
   ==========================================================================

===================================
Run record: scan shift simulation
===================================

1. Check
========

The layout flow swaps every flop for a scan flop after the floorplan and
stitches four chains by location after global placement. Chain 0 is headed
by the two falling-edge ECLK registers. ``make scan-sim`` writes a Verilog
netlist of a layout database with ``flow/write_netlist.tcl``, reads the
four chain lengths from the stitch report in the placement log, and
simulates the netlist with the kit's cell, IO and SRAM models in four
states, with zero delay and every register starting unknown.

The database is ``6_final.odb`` of the variant unless ``SCAN_ODB`` names
another, and the stitch report is read from ``3_3_place_gp.log`` of the
same variant (``STITCH_LOG``). A missing database, netlist or report fails
the check.

With ``test_mode``, ``scan_en`` and ``rst_n`` high, each chain is driven
from its own ``scan_in`` and read on its own ``scan_out``. The stimulus
is given in the following table, where each part is as long as the
longest chain (L).

========= ============== ===============================================
Part      Clocks         Input of every chain
========= ============== ===============================================
Flush     L + 8          zeros
Walk      L + 8          a single one, then zeros
Repeat    L              0011 repeated
Random    L              random bits, a seed for each chain
Flush     L + 8          zeros
========= ============== ===============================================

Outputs are strobed a quarter period after each rising edge and inputs
change a quarter period before it. The falling-edge registers at the head
of chain 0 then take each bit half a period before the next rising edge,
and every chain returns a bit exactly its length in clocks later. Each
output bit from clock L on must equal the input bit L clocks before it,
and must be neither X nor Z. The walk is also timed on its own, without
the stitch length, and the clock count at which the one returns must
equal the length. At the end ``test_mode`` is lowered, and every
``scan_out`` must read 0.

2. Results
==========

The runs were made at commit e3904fc with three simulator threads. The
chip was placed after the clock generator change (395b0f7) with 18,644
scan flops. A trial clock tree (stage 4 in a separate variant, with the
flow's clock tree settings and without the post-tree hook) was built on
the same placement to see whether the simulator loses bits behind a tree.
It loses none, so the flops need no output delay. The results are given
in the following table.

======================= ========= ============= ======================= ============= ======== ======= =========
Netlist                 Instances Clock buffers Lengths                 Bits checked  Clocks   Unknown Run time
======================= ========= ============= ======================= ============= ======== ======= =========
``3_place``             63,251    0             4661 4661 4661 4661     74,672        23,329   0       43 to 53 s
trial tree              79,877    4,789         4661 4661 4661 4661     74,672        23,329   0       95 s
======================= ========= ============= ======================= ============= ======== ======= =========

The summary line of the placed netlist reads as follows.

::

   SCAN PASS: 4 chains, lengths 4661 4661 4661 4661, 74672 bits checked, 23329 clocks, 0 unknown, 53 s

Before the clock generator change, the placement held 18,643 scan flops
in chains of 4661, 4661, 4661 and 4660. That netlist passed in 71 s with
an empty compile cache, and a trial tree of 6,345 clock buffers on it
passed in 112 s. That tree's netlist was checked once more while the
placement was being rebuilt, and the stitch report read then gave chain 2
as 4660 flops. Chain 2 failed (the one returned after 4661 clocks), as it
must when a netlist and a stitch report of different runs are paired.

For comparison, the netlist of the trial tree was also run in Icarus
Verilog 13, with the same models and bench, on one thread. It took 20
minutes and lost bits behind the tree, so it is not used. The single one
came back early on every chain, as it does when a flop behind more clock
buffers takes its scan input after the flop before it has already
changed. The following lines are from that run.

::

   chain 0: length 4661, one returned after 4376 clocks, 18668 bits checked, 4808 wrong, 0 unknown
   chain 3: length 4661, one returned after 4076 clocks, 18668 bits checked, 4986 wrong, 0 unknown
   SCAN FAIL: 4 chains, lengths 4661 4661 4661 4661, 74672 bits checked, 17270 wrong, 23329 clocks, 0 unknown

3. Bad input
============

The case ``tests/cases/scan_broken_chain`` traces chain 1 from its pad
through buffers and hold delay cells, and swaps the scan inputs of its
flops 100 and 200 in a copy of the netlist. Flops 100 to 199 then form a
loop and leave the chain, which is 100 flops short. ``make scan-sim``
runs it after the good netlist and passes only when it fails on chain 1.

::

   chain 1: clock 9330 gave 0, expected 1
   chain 1: length 4661, one returned after 4561 clocks, 18668 bits checked, 2412 wrong, 0 unknown
   SCAN FAIL: 4 chains, lengths 4661 4661 4661 4661, 74672 bits checked, 2413 wrong, 23329 clocks, 0 unknown, 45 s
   scan_broken_chain: failed as expected

4. Open
=======

The routed database ``6_final.odb`` does not exist yet, so ``make
scan-sim`` without ``SCAN_ODB`` fails for now. The check covers shift
only. Capture, the clock gates' test enable in capture and the SRAMs,
which are not scanned, are not exercised. The trial trees were built for
this check alone and are not the flow's own.
