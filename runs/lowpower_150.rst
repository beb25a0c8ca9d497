..
   ==========================================================================
   lowpower_150.rst    Release 1.5, power recovery by clock gating
   ==========================================================================

===================================================
Run record: release 1.5, power recovery by gating
===================================================

1. Release
==========

Release 1.5 is release 1.4's function (release 1.0's RTL with the
link-loss and map-change patches) at 160 MHz, laid out afresh on release
1.3's die, pads, pinout, floorplan, power grid, clock roots and spare
clusters, with less power on the testbench's workload. The RTL change is
eco/low_power.patch, applied by ``make lowpower-source`` after release
1.4's patches. The bench is release 1.4's and is not changed.
``make lowpower`` lays the chip out as flow variant ``lowpower``
(flow/config_lowpower.mk, which includes release 1.3's settings), and
signoff/esc_chip_lowpower.toml includes the locked low-power limits,
which bound power_mw at 113.9 mW.

The figures below come from the layout of 3ba7132 and the whole sign-off
run recorded on it at 5401637, unless a paragraph names another run.

2. Release 1.4's power
======================

The sign-off's power check ran alone on release 1.4's routed chip
(``signoff run signoff/esc_chip_metal.toml --only power``) before any
change, and ``make power-breakdown`` split its per-instance result. The
following table gives the measured pad and core power beside the plan's
estimate.

=============== ========= =========
Part            Estimate  Measured
=============== ========= =========
Total, mW       121.4     121.37
Pads, mW        71.7      71.70
Core, mW        49.7      49.67
=============== ========= =========

The estimate scaled release 1.0's pad power by 160/150 and holds to
0.01 mW. The split by class, by clock domain and by unit is in the
specification, section 12.1. The registers clocked in every CLK cycle
took 22.74 mW, the clock buffers 11.98 mW. The following table gives the
register groups that decided the measures, with the workload's clock
activity (the share of cycles in which the clock pin rises) and data
activity (D toggles per cycle).

================= ============= ===== ======== ======== =====
Unit              Registers     Flops Clock    D        mW
================= ============= ===== ======== ======== =====
u_wxbar           drop_q        640   1.000    0.0000   4.344
u_wxbar           valid_q       640   1.000    0.0001   3.286
u_wxbar           smp_data_q    256   1.000    0.0117   1.388
u_bank0 to 11     data_q        384   1.000    0.46     3.72
u_link_rx0 to 7   context_q     12800 0.014    0.30     6.50
u_config          queue_q       80    1.000    0.0000   0.543
================= ============= ===== ======== ======== =====

Each SRAM was accessed in about 3% of the CLK cycles (writes 1.4 to
2.0%, reads 1.4 to 1.5%), while its data and address pins took about 15
toggles a cycle, and each macro drew 0.20 mW. The line contexts are gated
already, and their power is the data toggling of the shared write bus at
the context inputs.

3. Measures and RTL
===================

The breakdown supports four measures, given with their expected savings
in the specification, section 12.2. eco/low_power.patch builds them with
48 ``esc_clock_gate`` instances, each with ``scan_en`` on its test
enable. The following table gives the gates.

===================== ===================================== ===== =====
Gates                 Enable                                Gates Flops
===================== ===================================== ===== =====
validity and drop     half clear, or a drop or result of    16    1,280
bits of a half and    that link to that half
link (M1)
capture registers of  ``capture`` (phase 0)                 8     432
a link (M2)
bank data (M3)        write                                 12    384
bank address (M3)     write or read                         12    96
===================== ===================================== ===== =====

Each gated register keeps its hold in its own next state, so a gate held
open changes no register value. The crossbar's group bus is now driven by
a link only when its sample is written (M4), so it rests at zero between
writes. Synthesis gave 54,401 cells against release 1.4's 53,366. The
1,035 more are mostly the hold multiplexers of the bank registers.

The locked bench passed all 12 runs on the patched RTL. The sign-off's
mutant check (``--only lock,design,bench,mutants``) ran on it beside the
first layout, started together with it and ended before that layout's
sign-off, and again in the recorded run, with the same draw: 26 of 30 over all modules and 19 of 20 in control
logic, against bars of 26 and 14. The following table gives every draw
on the new logic and on the logic whose registers are now gated.

====== ================================================= ========
Mutant Change                                            Verdict
====== ================================================= ========
0      ``done_q[2]`` stuck at 0 (capture registers)      caught
8      a new gate's test enable stuck at 1               caught
10     ``data_q[12]`` inverted at the macro (bank data)  caught
21     bit 31 of the data hold multiplexer stuck at 1    caught
14     drop set for every line of a link                 caught
19     ``half_clear[1]`` stuck at 0 in the bit update    caught
26     ``drop_next[317]`` inverted                       caught
103    result written to every line of a link            caught
15     drop never set                                    survived
22     validity set although the line was dropped        survived
28     result written to both halves                     survived
====== ================================================= ========

Mutants 15 and 22 are the same changes that survived in release 1.4
(numbered 14 and 20 there): no bench run drops a sample at 40 lines.
Mutant 28 is new. Release 1.4 caught it, because every bit updated in
every cycle, while the gate of the other half now opens only for that
half's own updates, so the change shows only when a drop on the same link
meets the result write. The release 1.4 survivors 4 (a map entry written
in every cycle) and 108 (a result field loaded without its valid) stay.
The bench is locked in this release, so the survivors stand, and the
README lists them.

4. Runs that decided something
==============================

Three layouts were made. Each took about 5.5 minutes from floorplan to
GDS at 6 threads, so every measure was judged on the routed chip with the
sign-off's own power check.

First layout (8 threads, not kept). ``signoff run --only power`` gave
101.33 mW, 29.65 mW in the core. The whole sign-off failed only its
clock check: the typical-corner slew at ``spare_830_830_SDFF_1/CLK`` was
153 ps against 150. The local CLK4 root's split buffers took its 42
loads in groups by x alone, and one group of 7 spare registers spanned
about 1.4 mm in y on a buf_16. flow/clock_balance.tcl now cuts such a
root into columns by x and groups by y when CLOCK_SPLIT_GRID is set,
which the low-power variant does. Other variants split as before, and
their GDS are unchanged.

Second layout. The slew fell to 110 ps, but setup failed by 0.135 ns on
``sample_bank[6]`` to ``sample_port0[19]``, the bank select. The
following lines of the sign-off's setup report show the cause: weak cells
driving long wires, with slews up to 1.85 ns under the kit's limit of
2.5 ns.

::

  Fanout   Cap    Slew   Delay    Time   Description
       6 160.52 1.0054  0.7582  4.5942 ^ rebuffer3307/Y (sg13g2_inv_1)
       1  96.27 1.2640  1.1647  6.4346 ^ _057389_/Y (sg13g2_a22oi_1)
       2 123.30 1.8508  1.5489  8.6919 ^ _057394_/Y (sg13g2_o21ai_1)
                                -0.1346   slack (VIOLATED)

The flow's own timing of the same path, on its own extraction, gave
+0.397 ns. The sign-off's extraction gives about 10% more capacitance on
these nets, which slow edges turn into 0.53 ns. The repair stage after
the detailed route (flow/eco.tcl) now takes a tighter slew limit for this
variant, 0.75 ns on every net (flow/eco_lowpower.tcl through
ECO_EDIT_FILE). It inserted 404 buffers, resized 224 cells and rerouted
1,268 nets with no router marker, and the slew violations under that
limit fell from 2,159 to 154.

Third layout. ``signoff run --only slack,clocks,electrical`` passed:
setup +0.322 ns on the SRAM read (release 1.3's floor), hold +0.075 ns,
clock-pin slew 110 ps. The whole sign-off follows in section 5.

Flow power report after the clock tree. flow/report_power.tcl (``make
power-report``) times a stage's database at the typical corner with each
pin's activity from a sign-off power run's workload, and was written
after the layouts above, so it did not decide them. The following table
gives it after the clock tree, with placement parasitics, beside the
sign-off on the routed chip (mW). Release 1.4's tree is release 1.3's
(``FLOW_VARIANT=spare``), taken with release 1.4's workload activity.

=================== ============ ============ ============ ============
Group               1.4 at CTS   1.5 at CTS   1.4 sign-off 1.5 sign-off
=================== ============ ============ ============ ============
Registers           17.5         8.86         29.25        15.44
Logic               5.28         3.10         4.99         2.96
Clock               13.7         11.6         13.00        11.13
SRAMs               2.43         0.131        2.43         0.131
Pads                71.7         71.7         71.70        71.68
Total               111          95.3         121.37       101.35
=================== ============ ============ ============ ============

After the clock tree the flow's report already shows 15.6 mW of the 20.0
mW that the sign-off measured on the routed chip. The two split the
registers and the clock differently, so only totals and changes are
compared. On release 1.5's routed chip with its own extraction the flow's
report gives 102 mW against the sign-off's 101.35.

Gate placement, read on the routed chip. The placer puts each gate at the
edge of its registers' area, on the side of its enable, and the tree is
built from the gate's output. The distance from a new gate to the centre
of its registers is 111 um on average (all 704 gates 72 um, release 1.4's
656 gates 68 um). The capture gates are the farthest, 295 to 392 um,
because each link's 54 capture registers spread over up to 0.35 by
0.47 mm between the receivers' and the banks' sides. No step moves a gate
to the centre of its registers in this release, and the clock and
crossing reports pass with the gates where they are.

5. Sign-off
===========

``signoff run signoff/esc_chip_lowpower.toml --record`` on the third
layout ended SIGNOFF PASS with 29 checks (frozen, rebuilt, levels, faults
and record not applicable), and signoff/pending is empty. The following
lines are from its log.

::

  pass total: 101.3 mW on the run test=workload,seed=1,period_ns=6.25, mode func, corner typ_1p20V_25C
  pass setup/func/slow_1p08V_125C: 0.3219 ns (at least 0), u_core/u_bank4/u_sram/u_macro/A_DOUT[27] to u_core/u_bank4/rd_data[27]$_DFF_PN0_/D
  pass hold/shift/fast_1p32V_m40C: 0.06311 ns (at least 0)
  pass slew/func/typ_1p20V_25C: 109.88 ps (at most 150), spare_1418_2005_SDFF_1/CLK; 0 of 20448 pins over
  pass drop/VSS: 0.37367 % (at most 3), 4.48 mV at clkbuf_1_0_0__002774_ (1349.52, 1655.25)
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS esc_chip_lowpower: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

power_mw is 101.35 mW against the goal of 113.9, and core power 29.66 mW
against release 1.4's 49.67, 40.3% less where 15% was asked. Mutants
stand at 26 of 30 and 19 of 20, coverage at 100% of lines and 98.5% of
branches. The GDS content sum is fd3e9d00... (runs/release_1.5_gds.sum),
and a second build folder rebuilt the same GDS.

``make signoff`` in a clean clone of 5401637 ran 101 steps of releases
1.0 to 1.5 in 222 minutes. It rebuilt release 1.5's GDS equal to its
sum and ended SIGNOFF PASS for it with 30 checks, the record check
holding 22 figures to the recorded run, with releases 1.0 to 1.4 SIGNOFF
PASS and equal to their sums in the same run. 100 steps passed. The
routed floorplan check of release 1.5 (``make final-check
FLOW_VARIANT=lowpower``) failed when the disk filled while it wrote its
DEF (ODB-0172, no space left on device), and passed when run again in
the same clone after space was freed.

6. Power beside release 1.4
===========================

``make power-breakdown POWER_RUN=build/signoff/esc_chip_lowpower`` split
the recorded run as it split release 1.4's. The following table gives
each class beside release 1.4's (mW).

================================ ======= ======= ========
Class                            1.4     1.5     Change
================================ ======= ======= ========
Clock buffers and inverters      11.98   9.96    -2.03
Clock gates                      1.02    1.18    +0.16
Registers behind a gate          6.51    7.31    +0.79
Registers clocked every cycle    22.74   8.13    -14.60
SRAMs                            2.43    0.13    -2.30
Logic                            4.99    2.96    -2.03
Core                             49.67   29.66   -20.00
Pads                             71.70   71.68   -0.02
Total                            121.37  101.35  -20.02
================================ ======= ======= ========

The following table traces each change to its measure, by register group
and unit (mW).

========================================= ======= ======= ========= =======
Part                                      1.4     1.5     Change    Measure
========================================= ======= ======= ========= =======
validity and drop registers               7.630   0.032   -7.60     M1
capture registers                         2.388   0.656   -1.73     M2
crossbar clock tree                       3.679   1.196   -2.48     M1, M2
crossbar gates, logic, other registers    0.511   0.592   +0.08     M1, M2
bank data and address registers           4.308   0.109   -4.20     M3
bank clock tree and gates                 2.001   1.419   -0.58     M3
bank logic (hold multiplexers, buses)     1.140   0.161   -0.98     M3, M4
SRAM macros                               2.427   0.131   -2.30     M3, M4
bank read and enable registers            2.679   2.413   -0.27     none
shared cells between units                1.826   0.606   -1.22     M4
every other unit                          21.074  22.347  +1.27     none
Core                                      49.663  29.662  -20.00
========================================= ======= ======= ========= =======

The shared cells are those that the breakdown cannot give to one unit,
mostly the group bus that fans out to six banks, which now rests at zero
between writes. The macros' own power fell because their data and
address pins no longer toggle between accesses. The 1.27 mW that rose
elsewhere is mostly in the clock trees of the configuration (2.24 to 2.78
mW), the receivers (1.73 to 2.07) and the unpackers (0.51 to 0.62), which
were built anew. No measure touched them. The measured parts took 21.0
mW, against the 17.2 mW expected in the specification, section 12.2.

7. Timing and clocks beside release 1.4
=======================================

The chip was laid out afresh, so every tree and path moved. The
following table gives each slack and clock figure that moved by more
than 0.05 ns from release 1.4, from the sign-off (setup) and the
project's clock and port reports at the slow corner.

=============================== =============== =============== ==========================================
Figure                          1.4             1.5             Cause
=============================== =============== =============== ==========================================
Setup, worst                    +0.131          +0.322          release 1.4's metal cone is gone; the
                                                                SRAM read binds again, as in release 1.3
CLK skew, func                  0.398           0.331           CLK tree built anew around 48 more gates
CLK insertion and skew, shift   3.465, 0.475    3.369, 0.349    the same tree, with the scan clock
CLK4 insertion, skew            3.468, 0.384    3.379, 0.239    CLK4 tree built anew; the latest sink was
                                                                a line context of u_link_rx1, now
                                                                u_unpack2's parity register
SRAM and read register gap      0.381           0.220           both on the same rebuilt leaves, no gate
CLK4 to CLK pair skew, highest  0.218           0.086           the capture registers' gates are placed
                                                                at their sinks and balanced by the tree
CLK to CLK2 pair skew, range    0.022 to 0.094  0.102 to 0.224  the sequencer's leaves arrive earlier
                                                                against an unchanged CLK2 tree
CLK to CLK4 pair skew, lowest   -0.210          -0.093          CLK4 tree built anew
Engine outputs setup            2.553, 2.679    2.897, 2.791    the transmitters' leaves arrive later
bsync setup                     3.021           3.347           clock generator placed anew
Control inputs setup            3.613           2.675           rst_n to the receive reset synchronizer's
                                                                bypass, placed anew
Scan inputs setup               1.190           1.482           the chain heads moved
ECLK outputs setup, shift       0.287           0.813           as in release 1.0 and 1.1 (0.779)
=============================== =============== =============== ==========================================

Every figure stays within its limit with at least 0.12 ns (CLK4
insertion, 3.379 against 3.5 ns).

8. Not checked
==============

* The measures were judged on the routed chip with the sign-off's power
  check, since the whole layout took 5.5 minutes and the check 4. The
  flow's power report after the clock tree was written afterwards
  (section 4) and agrees with the change.
* The proof of release 1.5's RTL against release 1.4's
  (``make eqv-lowpower-metal``) ends NOT-EQUIVALENT at
  ``u_core.u_bank1.u_sram.u_macro.A_ADDR[6]``, with the 480 bank data
  and address registers as the points that differ: they hold where
  release 1.4 reloads them, and the proof compares the macros at their
  pins. The port comparison (``make port-compare``, 12 of 12 runs, no
  mismatch) stands in, from the first reset release on. It does not see
  scan shift or anything before the first reset.
* Mutant 28 survives (section 3) and cannot get a better test in this
  release.
* The kit's extra DRC rules ran once on the release 1.5 GDS outside the
  sign-off (``make drc-extra FLOW_VARIANT=lowpower``): the drc check
  passed in 169 minutes with 863 rules and no marker beyond the 1,158
  Pad.fR markers that it does not count (Run record: extra DRC rules on
  the release 1.0, 1.3, 1.4 and 1.5 chips, section 6).
