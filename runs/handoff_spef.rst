..
   ==========================================================================
   handoff_spef.rst    Pad-net parasitics of the hand-off SPEF
   ==========================================================================

==========================================
Run record: pad-net parasitics at hand-off
==========================================

1. Pad nets
===========

Each of the 74 signal ports of ``esc_chip`` (48 inputs, 26 outputs) is
labelled on the Metal5 of its bond pad, and the bond pad abuts the pad pin
of its I/O cell. The net between them carries no routed wire. Its metal is
the bond pad's 70 x 70 um stack on Metal2 to TopMetal2, the I/O cell's
70 x 3 um pad pin on the same layers and the port's Metal5 shape, which
lies on the bond pad.

The flow's ``6_final.spef`` of variant ``base`` gives each of these nets
1.621 or 1.622 pF. An extraction of the saved ``6_final.odb`` with the same
rules, as the layout reports make it, gives 0.389 pF. All other 67,715
nets are equal in both files.

2. Cause
========

The flow's final step loads the slow and fast Liberty libraries, the mode's
constraints and the platform's layer values before it extracts
``6_1_fill.odb``. Each of these was added in turn to an extraction of
``6_final.odb``, two threads, rules model 0. The following table gives the
capacitance of the ``clk`` pad net in each run.

================================================ ============
Extraction                                       ``clk`` (pF)
================================================ ============
``6_final.odb``, nothing loaded                  0.389
``6_final.odb``, platform layer values           0.389
``6_final.odb``, supplies connected again        0.389
``6_1_fill.odb``, nothing loaded                 0.389
``6_final.odb``, slow libraries only             1.621
``6_final.odb``, I/O library only                1.621
``6_final.odb``, slow and fast libraries         1.621
``6_1_fill.odb``, all that the final step loads  1.621
================================================ ============

The last run wrote a file equal to ``6_final.spef`` line for line, the
date aside. So the step that makes 1.6 pF is the load of the Liberty
libraries ahead of the extraction. With no library loaded, the extraction
takes only the port's Metal5 shape as the net's metal (with that shape
removed the net is open and reads 0 pF). With the I/O library loaded,
alone or with the others, it also takes the pin shapes of the I/O cell and
of the bond pad. The standard-cell library loaded alone stopped the
extraction on 54 layout faults, so that run gave no figure.

The layers were separated on a one-pad layout (an ``sg13g2_IOPadIn``, its
bond pad and the port), extracted with copies of the bond pad LEF that keep
its pin on one layer at a time. The following table gives the net's
capacitance.

=============== ============== ================ ==========
Bond pad pin    No library     I/O library      Added
=============== ============== ================ ==========
Metal2          0.389 pF       0.784 pF         0.395 pF
Metal3          0.389 pF       0.762 pF         0.373 pF
Metal4          0.389 pF       0.790 pF         0.401 pF
Metal5          0.389 pF       0.389 pF         0.000 pF
TopMetal1       0.389 pF       0.428 pF         0.038 pF
TopMetal2       0.389 pF       0.413 pF         0.023 pF
All six (kit)   0.389 pF       1.620 pF         1.231 pF
=============== ============== ================ ==========

The added parts sum to 1.231 pF, the whole stack's excess. Each plate of
the stack is therefore priced as if it stood alone over the substrate,
although the plates of one net shield each other and only the lowest faces
the substrate. The Metal5 plate adds nothing because it coincides with the
port shape, and with the library loaded the I/O cell's 70 x 3 um pad pin
adds nothing measurable either. Metal2 to Metal4 give most of the excess. The platform's rules
tabulate a single wire width on each layer (0.16 um on Metal1, 0.2 um on
Metal2 to Metal5, 1.64 and 2 um on TopMetal1 and TopMetal2), so a 70 um
plate is priced from narrow-wire values.

3. Reference figure
===================

KLayout-PEX (its 2.5D engine and its own SG13G2 stack) was run first on
the kit's ``bondpad_70x70`` layout alone, Metal2 to TopMetal2 with their
vias, and then on a lone 70 x 70 um Metal5 plate. It printed these
capacitances in fF:

::

   C1;PAD;VSUBS;143.893;
   C1;PAD;VSUBS;42.746;

The bond pad is 0.144 pF against the substrate. The lone Metal5 plate is
0.043 pF, where the router's extraction gives the same plate 0.389 pF.

4. Fix
======

The cause lies in the stock final step and in the extraction's handling of
pin shapes, not in a project script, and the routed ``base`` is not rebuilt
for the hand-off. ``make handoff`` therefore writes the SPEF of each corner
with ``flow/extract_rc.tcl``, the extraction of the layout reports, in a
session with no Liberty loaded. The views were written from ``base``
(``6_final.odb``, sha256 b78fa7e53e87...) at commit c611de1. The following
table compares the flow's SPEF with the hand-off SPEF at the slow corner in
the functional mode, read with the hand-off netlist and constraints in a
fresh timer.

=================================== ================= =================
Item (slow, func)                   ``6_final.spef``  Hand-off SPEF
=================================== ================= =================
Pad net of ``clk``                  1.621 pF          0.389 pF
Pad net of ``eclk0``                1.622 pF          0.389 pF
Slew at the ``clk`` pad, rise/fall  1.63/1.32 ns      0.67/0.54 ns
``clk`` pad delay, fall             1.32 ns           0.90 ns
``eclk0`` pad delay, rise/fall      4.29/4.01 ns      4.21/3.95 ns
``eng0_data[0]`` arrival            10.04 ns          9.42 ns
Nets that differ                    --                74, pad nets only
=================================== ================= =================

The ``clk`` pad net reads as follows, first in ``6_final.spef`` and then in
the hand-off SPEF (``*94115`` is the I/O cell, ``*94891`` the bond pad):

::

   *D_NET *28910 1.6209
   1 clk 0.378863
   2 *94115:pad 0.93226
   3 *94891:pad 0.307335

   *D_NET *28910 0.389212
   1 clk 1.4097e-06
   2 *28910:1 0.386487
   3 *94115:pad 0
   4 *94891:pad 0.00272363

The read-back of ``make handoff`` reads the hand-off SPEF without error.
The names that the netlist without physical cells cannot match are the
bond pads and the one antenna diode, and one driver is left without
parasitics because its net has no load and no wire:

::

   PASS  spef_slow_func       unmatched physical-only cells: sg13g2_antennanp 1, bondpad_70x70 74, drivers without load or wire: max_cap19178/X

5. Open points
==============

The hand-off figure of 0.389 pF is still 0.245 pF above the reference
figure of the bond pad, so the pad nets stay pessimistic by about that
much. The I/O cell's own pad capacitance (0.221 pF for ``sg13g2_IOPadIn``
at the slow corner) is in its Liberty and in no SPEF.

The platform's rules hold one model, so the slow and fast SPEF come from
the same model and are equal. The reference figure comes from a 2.5D
engine, not a field solver, and covers the bond pad alone, without the
I/O cell and the neighbouring pads. Why the extraction takes pin shapes
only once a library is loaded was found from these runs alone.

The flow's ``6_final.spef`` is unchanged and still carries 1.6 pF. The
route check also loads the libraries before it extracts, so its pad nets
are expected to carry the same excess. It was not run here.
