..
   ==========================================================================
   clock_reports.rst    Clock, crossing and port reports on the trial tree
   ==========================================================================

============================================
Run record: clock, crossing and port reports
============================================

1. Runs
=======

The layout reports were first run on the trial clock tree of variant
``cts_c`` (``4_cts.odb``), the only database with a tree so far, with wires
estimated from the placement. Each corner and mode ran in a session of its
own, with only that corner's libraries loaded, on two threads:

::

   make clock-report crossing-report port-report report-cases \
        FLOW_VARIANT=cts_c REPORT_STAGE=4_cts FLOW_THREADS=2

Clock times are late arrivals with the modes' 5 % derates, counted from the
input pin of the ``clk`` pad, so the board driver that the constraints put
on ``clk`` is left out. Skew is the spread of these arrivals within a
domain. At a crossing it is the capture register's arrival less the launch
register's, taken over every register pair that a timed path joins. Scan
hops between domains are counted apart, because the scan data pins keep
their setup arcs with ``scan_en`` held low. One sink was traced by hand
(``u_link_rx4/g_line[26].context_q[17]``, slow corner): its launch clock path
reaches the clock pin at 8.48 ns from the ideal edge and the pad pin at
0.15 ns, which gives the reported 8.325 ns.

2. Clock insertion and skew
===========================

The trial tree misses the targets (3.5 ns insertion, 0.6 ns skew) as
expected. The following table gives the figures of the four runs. In the
shift mode every register is clocked by CLK.

====================== ================ ================ ============== ==============
Item (ns)              Slow, func       Fast, func       Slow, shift    Fast, shift
====================== ================ ================ ============== ==============
CLK insertion          3.980 to 4.276   1.784 to 1.906   3.843 to 4.506 1.766 to 2.106
SRAM clock pins        4.119 to 4.181   1.822 to 1.860   4.119 to 4.181 1.822 to 1.860
Falling-edge registers 4.562 to 4.569   2.018 to 2.020   4.562 to 4.569 2.018 to 2.020
CLK2 insertion         6.500 to 6.640   2.812 to 2.888   --             --
CLK4 insertion         7.663 to 8.325   3.399 to 3.739   --             --
CLK skew               0.295            0.122            0.663          0.340
CLK2 skew              0.140            0.076            --             --
CLK4 skew              0.663            0.340            --             --
CLK4 to CLK pair skew  -3.970 to -3.481 -1.725 to -1.548 --             --
CLK to CLK2 pair skew  2.303 to 2.531   0.955 to 1.053   --             --
CLK to CLK4 pair skew  3.672 to 3.948   1.601 to 1.718   --             --
Items failed           9                4                4              0
====================== ================ ================ ============== ==============

The divided clocks start late. At the slow corner the CLK mux output is
1.83 ns from the pad pin, behind a buffered net between pad and mux. The
divider registers hang on ordinary leaves of the CLK tree (4.11 ns), so the
CLK2 and CLK4 roots at the mux outputs are at 5.00 ns and their registers
2.3 to 4.0 ns after the CLK registers that they exchange data with. A tree
that meets the targets must clock the divider from an early tap and start
the CLK branches no earlier than the divided roots.

::

   CLK4   rise  all     12535     4.998     7.663     8.325     0.663  u_core/u_link_rx4/g_line[26].context_q[17]$_DFF_PP0_/CLK
   FAIL  CLK4 to CLK pair skew        -3.970 to -3.481 ns over 447 pairs, limit 0.6 ns

3. Crossings
============

Every crossing group is timed as one CLK period for setup and at the same
edge for hold, with no exception. The following table gives the functional
paths. CLK2 to CLK has only six scan hops and no functional path.

============ ========= ================ ================ ================ ================
Group        Endpoints Setup slack slow Hold slack slow  Setup slack fast Hold slack fast
============ ========= ================ ================ ================ ================
CLK4 to CLK  443       0.834            3.762            3.982            1.617
CLK to CLK2  218       0.017            0.693            3.647            0.300
CLK2 to CLK  0         --               --               --               --
CLK to CLK4  90        1.803            1.284            4.327            0.418
============ ========= ================ ================ ================ ================

4. Port timing at the pins
==========================

The following table gives the worst slack in ns of each interface in the
functional mode, with the forwarded clock's arrival at its own pin.

================ ====== =============== ============= ============= =============== =============
Interface        Clock  At pin, slow    Setup, slow   Hold, slow    Setup, fast     Hold, fast
================ ====== =============== ============= ============= =============== =============
Link inputs      BCLK   12.640          6.633         7.672         10.248          5.218
Engine 0         ECLK0  11.253          2.663         1.747         3.805           1.585
Engine 1         ECLK1  11.073          2.648         1.854         3.652           1.780
``bsync``        BCLK   12.640          8.099         9.658         6.989           11.557
================ ====== =============== ============= ============= =============== =============

Scan shift fails at the ports. The link and control inputs miss hold by
4.000 and 2.660 ns at the slow corner (1.921 and 1.228 fast), because their
least input delay of 0 ns is counted against CLK at its pin while the tree
delivers CLK 4 ns later. ``eclk0`` and ``eclk1`` miss setup by 1.453 ns at
the slow corner.

5. Utilization and TopMetal2 spacing
====================================

The floorplan check on a DEF written from the trial tree's database gave
59.1 % of the core, with the tree and 3,577 hold buffers, and passed all
items.

For TM2.bR the placed DEF of run ``base`` was merged with the kit's cell,
IO, bond pad and SRAM layouts by the flow's own DEF-to-GDS step. The check
found 189 merged TopMetal2 shapes and 122 parts wider than 5 um, all in
the pad ring, and no violation. The kit's DRC deck, run on the same GDS with only
its TopMetal2 table, agreed on TM2.bR but found three TM2.b edge pairs
1.0 um apart (rule 2.0 um) at x 2302 to 2310 um, y 1258.5 to 1259.5 um, where
an east pad strap meets the ring. On the bad case both the check and the
deck found exactly one TM2.bR violation.

6. Bad cases
============

Each report was run once on a bad input, which the following table lists.
The items that the three report cases fail pass on the trial tree without
their edits.

====================== ================================== ====================================
Case                   Bad input                          Failed item
====================== ================================== ====================================
clocks_late_leaf       1 ns on one CLK2 leaf wire         CLK2 skew 1.041 ns
crossings_false_path   CLK4 to CLK made a false path      CLK4 to CLK constraint, 437 untimed
ports_late_engine      engine 0 setup raised to 12 ns     Engine 0 outputs slack, -3.837 ns
tm2_close_straps       strap 4 um beside a 6 um line      TM2.bR, 1 violation at 4.000 um
====================== ================================== ====================================

7. Routed chip
==============

The first reports on the routed chip (``base`` at commit e95c3d9) read the
flow's ``6_final.spef``. The port report then put the shift-mode ECLK
outputs at -1.26 ns, where the sign-off's timing of the same path met by
+0.33 ns. The two path reports differed at the clock pad: the flow's
parasitics load the net from ``clk`` to the pad with 1.62 pF (0.93 pF of
it at the pad's ``pad`` pin), which slows the pad's falling output from
0.77 to 1.49 ns, and the ECLK pad nets likewise. An extraction of the saved
``6_final.odb`` with the same rules gives that net 0.39 pF, and the
sign-off's own extraction annotates none. Why the flow's last step extracts more has not been traced.
The reports now extract ``6_final.odb`` themselves
(``6_final_reports.spef``, in a few seconds). On ``base`` at e95c3d9 the shift ECLK
outputs then read +0.06 ns.

The divider registers of the clock generator are listed as a group of
their own and left out of the CLK skew, because they stand ahead of the
CLK2 and CLK4 trees as part of the generator in the insertion budget. The
following table gives the slow-corner items on ``base`` at commit
c4871f5, in func.

============================= ============== ========
Item                          Figure         Status
============================= ============== ========
CLK insertion                 3.061 to 3.451 PASS
CLK skew                      0.389 ns       PASS
CLK SRAMs insertion           3.061 to 3.096 PASS
CLK divider insertion         0.872 ns       PASS
CLK falling edge insertion    3.173 to 3.175 PASS
CLK2 insertion and skew       3.348, 0.052   PASS
CLK4 insertion and skew       3.421, 0.308   PASS
CLK4 to CLK pair skew         -0.066, 0.205  PASS
CLK to CLK2 pair skew         -0.030, 0.058  PASS
CLK to CLK4 pair skew         -0.173, 0.038  PASS
============================= ============== ========

Every item of the clock, crossing and port reports passes at both corners
in both modes on that database, and each bad case still fails on its item.
