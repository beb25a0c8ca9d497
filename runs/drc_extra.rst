..
   ==========================================================================
   drc_extra.rst    The kit's extra DRC rules on released GDS
   ==========================================================================

===========================================================================
Run record: extra DRC rules on the release 1.0, 1.3, 1.4, 1.5 and 1.6 chips
===========================================================================

1. Run
======

The sign-off's DRC leaves the kit's extra rules out above 10,000 cells, as
its release bar does, and on this die one extra deck had run for over two
hours without an end. ``make drc-extra`` runs the sign-off command's DRC
once on release 1.0's GDS with the extra rules, from
signoff/esc_chip_drc_extra.toml (patience 12, ``decks.extra_rules =
true``), and stops it after four hours. It is outside ``make signoff``
and CI. The run read the GDS of the base build (raw SHA-256
86df574b1e11..., the one in release 1.0's hand-off manifest), started at
04:48 and ran beside the ECO work on the same machine.

2. Decks
========

The sign-off split the rules into the main decks and six extra decks.
The following table gives each deck, its rules, its time and its result,
from the decks' own logs and marker files.

========== ============================ ========== =====================================
Deck       Rules                        Time       Result
========== ============================ ========== =====================================
front      main, front end              12 min     ended, no marker
back       main, back end               16 min     ended, 1,158 Pad.fR markers
wells      main, wells                  10 min     ended, no marker
density    density                      23 min     ended, no marker
extra1     LU.a                         15 min     ended, no marker
extra2     LU.d                         28 min     ended, no marker
extra3     LU.d1                        30 min     ended, no marker
extra4     LU.c, LU.c1                  114 min    ended, no marker
extra5     88 rules (M1.c, fill, ...)   19 min     ended, no marker
extra0     179 rules (AFil, Act, ...)   204 min    ended, no marker
========== ============================ ========== =====================================

The Pad.fR markers are the known ones where the kit's bond pad meets its
own I/O cell (658 on Metal2, 124 on TopMetal2 and 94 on each of Metal3,
Metal4, Metal5 and TopMetal1), which the sign-off notes and does not
count.

3. Result
=========

Every deck ended. The drc check passed its three items in 210 minutes
(12,575 s), having run 863 KLayout rules with the density deck, and found
no marker beyond the 1,158 Pad.fR markers that it notes and does not
count:

::

   PASS  drc          3 of 3 items passed, 12575 s
           pass deck: ran 863 KLayout rules, density
           note: not counted: 1158 markers inside black boxes, where a bond pad meets its I/O cell
   figures: drc_violations=0

The longest deck, extra0, took 12,248 s, so the earlier run that was
stopped after two hours had not been close to its end. Nothing in the
project changed on account of this run. The release 1.1 GDS was not run
with the extra rules.

4. Release 1.3
==============

``make drc-extra FLOW_VARIANT=spare`` ran the same deck set once on
release 1.3's GDS, the layout that later metal-only changes start from.
The GDS was the working build of 190f503 (raw SHA-256 801483058b32...,
content sum a28da9b0..., equal to runs/release_1.3_gds.sum). It started
at 15:39 beside the sign-off and clean-clone runs on the same machine.
The following table gives each deck's own run time and result from its
log.

========== ============================ ========== =====================================
Deck       Rules                        Time       Result
========== ============================ ========== =====================================
front      main, front end              9 min      ended, no marker
back       main, back end               11 min     ended, 1,158 Pad.fR markers
wells      main, wells                  7 min      ended, no marker
density    density                      20 min     ended, no marker
extra1     LU.a                         14 min     ended, no marker
extra2     LU.d                         22 min     ended, no marker
extra3     LU.d1                        19 min     ended, no marker
extra4     LU.c, LU.c1                  85 min     ended, no marker
extra5     88 rules (M1.c, fill, ...)   13 min     ended, no marker
extra0     179 rules (AFil, Act, ...)   185 min    ended, no marker
========== ============================ ========== =====================================

The drc check passed its three items in 190 minutes (11,421 s), having
run 863 KLayout rules with the density deck, and found no marker beyond
the 1,158 Pad.fR markers that it notes and does not count:

::

   PASS  drc          3 of 3 items passed, 11421 s
           pass deck: ran 863 KLayout rules, density
           note: not counted: 1158 markers inside black boxes, where a bond pad meets its I/O cell
   figures: drc_violations=0

The spare clusters, their ties and their unconnected diodes added no
marker. The release 1.2 GDS was not run with the extra rules.

5. Release 1.4
==============

``make drc-extra FLOW_VARIANT=metal`` ran the same deck set once on
release 1.4's GDS, the metal-only change on release 1.3. The GDS was the
working build of 996352b (raw SHA-256 fee7f9625bdf..., content sum
f50892d1..., equal to runs/release_1.4_gds.sum). It ran beside the
clean-clone ``make signoff`` of 39516f3 on the same machine. The
following table gives each deck's run time, from its log's start and end,
and its result.

========== ============================ ========== =====================================
Deck       Rules                        Time       Result
========== ============================ ========== =====================================
front      main, front end              8 min      ended, no marker
back       main, back end               10 min     ended, 1,158 Pad.fR markers
wells      main, wells                  6 min      ended, no marker
density    density                      17 min     ended, no marker
extra1     LU.a                         12 min     ended, no marker
extra2     LU.d                         19 min     ended, no marker
extra3     LU.d1                        18 min     ended, no marker
extra4     LU.c, LU.c1                  72 min     ended, no marker
extra5     88 rules (M1.c, fill, ...)   12 min     ended, no marker
extra0     179 rules (AFil, Act, ...)   162 min    ended, no marker
========== ============================ ========== =====================================

The drc check passed its three items in 167 minutes (10,031 s), having
run 863 KLayout rules with the density deck, and found no marker beyond
the 1,158 Pad.fR markers that it notes and does not count:

::

   PASS  drc          3 of 3 items passed, 10031 s
           pass deck: ran 863 KLayout rules, density
           note: not counted: 1158 markers inside black boxes, where a bond pad meets its I/O cell
   figures: drc_violations=0

The new wires on Metal2 to Metal5, their vias and the refilled Metal2 to
Metal5 added no marker.

6. Release 1.5
==============

``make drc-extra FLOW_VARIANT=lowpower`` ran the same deck set once on
release 1.5's GDS, laid out afresh with the clock gates for power. The
GDS was the working build of 3ba7132's layout (raw SHA-256
57f8c2560c43..., content sum fd3e9d00..., equal to
runs/release_1.5_gds.sum). It ran beside release 1.5's recorded sign-off,
two CI runs and the clean-clone ``make signoff`` on the same machine.

The drc check passed its three items in 169 minutes (10,114 s), having
run 863 KLayout rules with the density deck, and found no marker beyond
the 1,158 Pad.fR markers that it notes and does not count:

::

   PASS  drc          3 of 3 items passed, 10114 s
           pass deck: ran 863 KLayout rules, density
           note: not counted: 1158 markers inside black boxes, where a bond pad meets its I/O cell
   figures: drc_violations=0

The 404 buffers and 224 resized cells of the repair after routing, the
48 new gates and the refilled layers added no marker.

7. Release 1.6
==============

``make drc-extra FLOW_VARIANT=grade175`` ran the same deck set once on
release 1.6's GDS, the 175 MHz grade with the tight metal fill. The GDS
was the working build of 2c33946's layout (raw SHA-256 2b2bc11fd58a...,
content sum 84621794..., equal to runs/release_1.6_gds.sum). It ran
beside two clean-clone CI runs and a clean-clone ``make signoff
RELEASES=1.6`` on the same machine.

The drc check passed its three items in 171 minutes (10,247 s), having
run 863 KLayout rules with the density deck, and found no marker beyond
the 1,158 Pad.fR markers that it notes and does not count:

::

   PASS  drc          3 of 3 items passed, 10247 s
           pass deck: ran 863 KLayout rules, density
           note: not counted: 1158 markers inside black boxes, where a bond pad meets its I/O cell
   figures: drc_violations=0

The fill brought up to the minimum space from drawn metal on Metal1 to
Metal3 added no marker.
