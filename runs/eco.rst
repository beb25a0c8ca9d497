..
   ==========================================================================
   eco.rst    Repair stage between detailed route and fill
   ==========================================================================

=====================================
Run record: repair after the route
=====================================

1. Stage
========

``make route`` now repairs the routed chip before the fill cells are
placed. The detailed route writes its database as before, the include
renames it ``5_2_drt.odb``, and ``flow/eco.tcl`` reads that file and writes
``5_2_route.odb``, which the stock fill step reads. The fill, the copy to
``5_route.odb`` and the final step are unchanged. The stage depends on
``flow/eco.tcl``, so editing it reruns the whole route stage.

The stage times the functional mode on extracted wires, in one session with
the slow and fast libraries loaded. On base this gave exactly the worst
slacks of the route check, which loads one corner a session (setup +0.802
and +1.426 ns, hold +0.218 and +0.071 ns, slow and fast).

The following table gives the files of the route stage in the order in
which they are written. Databases are in the variant's results folder, the
log and reports in its logs and reports folders.

==================== ================ ================================================
File                 Written by       Contents
==================== ================ ================================================
``5_2_drt.odb``      detailed route   the router's database, renamed
``5_route_drc.rpt``  detailed route   router markers, rewritten by a repair's route
``5_2_eco.log``      repair stage     log of the session
``5_2_eco.rpt``      repair stage     slack, violations, markers and changes
``5_2_route.odb``    repair stage     repaired chip, or a copy of ``5_2_drt.odb``
``5_3_fillcell.odb`` fill step        as before
``5_route.odb``      copy             as before
==================== ================ ================================================

A repair starts when a worst setup or hold slack at either corner is below
zero, or when a pin breaks a slew, capacitance or fanout limit. Pins of the
output pads are not counted, because they drive the 10 pF board load above
the limits of their own Liberty and no repair can change that. With
nothing to repair, the stage copies the database and says so.

A repair runs ``repair_design`` for the limits, ``repair_timing`` for setup
with a margin of 0.05 ns and for hold with a margin of -0.001 ns, then
``detailed_placement`` and ``check_placement``. Every cell and net is
compared with a snapshot taken before the repair. The nets of inserted,
resized and moved cells, and every net whose pins changed, lose their
wires. An incremental global route and ``detailed_route`` then wire them
again, and the chip is extracted and timed once more.

The stage fails, and writes no ``5_2_route.odb``, in the following cases:

* the route that it hands on has router markers (the incoming route when
  nothing is repaired, its own route otherwise),
* the marker file is missing, or a net is left unrouted,
* a worst slack ends below its value before the repair and below zero,
  both rounded to the picosecond,
* a count of slew, capacitance or fanout violations rises.

A worst slack that falls but still meets does not fail the stage, because
a sound repair of one check can take a few picoseconds from a path with
margin. The slew trial below shows such a case.

2. Runs
=======

Variant ``eco_trial`` was seeded by ``cp -p`` from the results, logs and
objects folders of ``base``. The checkout had left every source newer than
the results of base, so make would have synthesized again. The copied
results were touched in their stage order, and each make call was given
``-o`` with the synthesized netlist, which is the one base was built from.
``make -n`` then listed only the route stage (detailed route, repair, fill).

::

   ECO_EDIT_FILE=$PWD/build/flow/eco_trial_tight.tcl \
     make route FLOW_VARIANT=eco_trial FLOW_THREADS=4 -o $PWD/build/synth/esc_chip.v

``ECO_EDIT_FILE`` names a Tcl file that the stage sources after the
constraints. It serves trials only and the flow never sets it. The edits
lie in ``build/flow`` and are not committed. The following table gives
them.

=========== ==========================================================================
Trial       Edit
=========== ==========================================================================
tight       setup uncertainty 3.5 ns on CLK2 (0.2 ns in the constraints), hold
            uncertainty 0.14 ns on every clock (0.05 ns)
slew        ``set_max_transition 0.5`` on the whole design
blocked     the tight edit, and Metal1 to Metal5 obstructions reaching 2 um around
            ``_050831_``, the driver of the worst CLK2 path
none        no edit, the unchanged copy of base
=========== ==========================================================================

The machine was shared with other runs, so the times below vary by a few
seconds between repeats.

3. Results
==========

The following table gives the stage's report for each trial. Slacks are in
ns, and the run time is that of the repair session.

================================ ======== ======== ======== ======== ========
Item                             Tight    Tight    Slew     Slew     None
                                 before   after    before   after
================================ ======== ======== ======== ======== ========
Worst setup slack, slow          -0.171   0.128    0.802    0.801    0.802
Worst hold slack, slow           0.128    0.145    0.218    0.226    0.218
Worst setup slack, fast          1.426    1.426    1.426    1.437    1.426
Worst hold slack, fast           -0.019   0.007    0.071    0.061    0.071
Endpoints failing setup          12       0        0        0        0
Endpoints failing hold           5        0        0        0        0
Slew violations                  0        0        5874     194      0
Router markers                   0        0        0        0        0
Cells inserted                            122               1172     0
Cells resized                             105               427      0
Cells moved                               6                 0        0
Nets rerouted                             461               3173     0
Repair session (s)                        14 to 17          17       5
``make route`` (s)                        28 to 34          33       19 to 20
================================ ======== ======== ======== ======== ========

No cell was removed in any trial. In the tight trial the setup repair
resized 105 cells and added 103 buffers and inverters on the paths into
the CLK2 registers of ``u_eng_tx0`` and ``u_eng_tx1``. The hold repair
added 19 ``sg13g2_buf_1``, ten in front of scan data pins of receiver,
unpacker and configuration registers and nine in front of SRAM data inputs
(``A_DIN`` of banks 3, 8 and 9). The six moved cells moved by 0.48 to
9.48 um (Manhattan). The route of the 461 nets began with 27 violations
and ended clean after its third pass.

::

   inserted  hold26861                                                sg13g2_buf_1
   resized   _048775_                                                 sg13g2_or3_1 -> sg13g2_or3_2
   moved     _050786_                                                 (2250.72 1504.44) -> (2250.24 1504.44) um
   PASS  5_2_route.odb written

The route check, which reads the project's constraints without the edit,
passed on the repaired tight chip. The final step then ran on it and
extracted 67,911 nets, the 67,789 of base and the 122 new ones. The
following table gives the route check before and after the repair.

=================== ========== ==========
Item                Base       Tight
=================== ========== ==========
Router markers      0          0
Setup slow (ns)     +0.802     +0.802
Hold slow (ns)      +0.218     +0.235
Setup fast (ns)     +1.426     +1.426
Hold fast (ns)      +0.071     +0.097
=================== ========== ==========

In the slew trial ``repair_design`` left 194 of the 5,874 violating pins
and took 10 ps of fast hold slack, which still meets, so the stage passed.

On the unchanged copy the stage found nothing to repair and copied the
database. ``5_2_route.odb`` and ``5_route.odb`` came out identical to
those of base, byte for byte (SHA-1 ``f62f8142`` and ``57b97cf0``).

::

   Nothing to repair in 5_2_drt.odb
   PASS  5_2_route.odb is a copy of 5_2_drt.odb

In the blocked trial the repair was the same as in the tight one, but the
router could not reach the pins under the obstructions. The stage failed,
make stopped with an error, and neither ``5_2_route.odb`` nor
``5_route.odb`` was written. All 35 markers are shorts at the obstructions,
27 on Metal2 and 8 on Metal3.

::

   Router markers                            0         35
   FAIL  the detailed route ended with 35 router markers

A first setting of 0.01 ns for the hold margin made the repair pad the
many ends that meet hold narrowly. For the same five failing ends it added
1,880 buffers, and the reroute took 4,157 nets.

4. Open
=======

* Only the functional mode is timed and repaired. The shift mode is not
  checked by the stage, so a repair near the scan paths should be followed
  by the port and clock reports.
* Sign-off was not run on any trial.
* Only the marker rule was seen to fail on a bad input. The slack rule and
  the rise in violation counts were not, and the stage has no bad case
  under ``tests/cases`` or a make target that runs one.
* Antenna violations are counted in the report but do not fail the stage.
  The blocked trial had one.
* The margins of 0.05 ns (setup) and -0.001 ns (hold) rest on these trials
  only.
