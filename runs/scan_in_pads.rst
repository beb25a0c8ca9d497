..
   ==========================================================================
   scan_in_pads.rst    Input pads that synthesis dropped
   ==========================================================================

=============================
Run record: scan_in pads
=============================

1. Cause
========

The first netlist of the real RTL (run ``own``) stopped in the pad ring.
Before the chains are stitched, the ``scan_in`` inputs drive nothing, so
synthesis removed their four pad cells as dead logic.

::

   [ERROR FLW-0902] Port scan_in[0] reaches no pad cell.

2. Fix
======

The pad ring now adds an input pad for an input port that has none, under
the name that the chip netlist gives it (``pad_scan_in_0/u_cell``), and
reports it. The stitch then joins the new pad to the head of its chain.

::

   [WARNING FLW-0906] Port scan_in[0] had no pad cell; pad_scan_in_0/u_cell was added.
   PASS  scan chains            lengths 5090 5090 5089 5089, 20358 scan flops, 0 plain flops

3. Results
==========

The following table compares the runs.

============ ========= ================== ==============================
Run          Commit    Stage reached      scan_in pads
============ ========= ================== ==============================
own          0d9a5f5   floorplan failed   missing
own_nokeep   b8edd86   place              4 added by the pad ring
============ ========= ================== ==============================

4. Open
=======

Synthesis should keep the pad cells itself, so that its netlist matches the
RTL at the ports. The later netlists of the same script kept all 48 input
pads, and the pad ring then adds none.
