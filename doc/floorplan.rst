..
   ==========================================================================
   floorplan.rst    Euxenite-ESC floorplan, pad ring and power grid
   ==========================================================================

================================
Euxenite-ESC floorplan
================================

1. Die and core
===============

The chip is one flat level in a 2,640 um square die. Each edge holds 70 um
for the seal ring, a 70 um bond pad row and 180 um of IO cells, so the IO
ring starts 320 um from the die edge and its corners are 180 um square. A
side between the corners is 2,640 - 2 x 320 = 2,000 um long, which gives
25 pad sites of 80 um.

The core is fixed from the die before anything is placed. It starts 20 um
inside the IO ring, rounded to the cell grid (0.48 um sites, 3.78 um rows),
as the following table gives.

================ =================================== ==============
Item             Corners (um)                        Size
================ =================================== ==============
Die              0, 0 to 2640, 2640                  6.97 mm2
IO ring inside   320, 320 to 2320, 2320              2,000 um
Core             340.32, 340.20 to 2299.68, 2298.24  3.836 mm2
================ =================================== ==============

The 20 um between the IO ring and the core hold the core ring (section 4)
and 4 um of clearance to the pads.

2. Pad ring
===========

The pads follow the side table of the specification (section 8). The
following table gives them in order, west to east on the north and south
sides and north to south on the west and east sides.

====== ===================================================================== =====
Side   Pads in order                                                         Pads
====== ===================================================================== =====
North  link 0, VDD, VSS, link 1, link 2, VDD, VSS, link 3                    24
West   link 4, VDD, VSS, link 5, link 6, VDD, VSS, link 7                    24
East   eng0 byte 7-4, eclk0, byte 3-0, valid, IOVDD, VDD, VSS, IOVSS,        24
       eng1 byte 7-4, eclk1, byte 3-0, valid
South  clk, rst_n, VDD, VSS, bclk, bsync, IOVDD, IOVSS, test_mode, scan_en,  22
       scan_in 0-3, VDD, VSS, scan_out 0-3, IOVDD, IOVSS
====== ===================================================================== =====

Each link is data bits 0 to 3 and then the slot mark. A supply pad must
not abut another pad, so the spare length of a side (80 um on the north,
west and east sides, 240 um on the south) is shared out as equal gaps on
both sides of every supply pad and filled with IO fillers. An input port
whose pad was dropped by synthesis gets its pad back under its netlist
name.

3. Macros and regions
=====================

The twelve SRAMs (416.64 x 118.78 um, pins on the bottom edge in R0) form
two groups of two rows of three. The upper row of a group is R0 and the
lower row MX, so both pin edges face a shared channel of 100.46 um. The
columns are 30 um apart, so that vertical routes can pass the group. The
positions are given in the following table.

=============== ============ ============ ============= ===========================
Row             SRAMs        y (um)       Orientation   x (um)
=============== ============ ============ ============= ===========================
North, upper    0, 1, 2      1738.80      R0            900.90, 1347.30, 1794.18
North, lower    6, 7, 8      1519.56      MX            900.90, 1347.30, 1794.18
South, upper    3, 4, 5      559.44       R0            900.90, 1347.30, 1794.18
South, lower    9, 10, 11    340.20       MX            900.90, 1347.30, 1794.18
=============== ============ ============ ============= ===========================

Every SRAM has a 10 um halo in which no row is left. A placement region
keeps every cell that is not its own out, so each region holds a unit
whole. The regions are given in the following table.

======================= ===================================== ==================================
Region                  Extent (um)                           Holds
======================= ===================================== ==================================
Receivers 0 to 3        489.8 wide from x = 340.32, 324 deep  one link each, west to east,
                        under the core's north edge           with the cones of its registers
Receivers 4 to 7        414 wide from the core's west edge,   one link each, north to south,
                        381.8 high from y = 1867.58 down      with the cones of its registers
Read slices             16 deep, 10 from each pin edge        4 read registers each, at their
                                                              own A_DOUT pins
Sender 0                2220.24, 1520.68 to 2299.68, 1858.24  ``u_eng_tx0``
Sender 1                2220.24, 340.20 to 2299.68, 677.76    ``u_eng_tx1``
Clock generator room    79 um square at the core centre       ``u_clkgen``
======================= ===================================== ==================================

A receiver is its registers and the logic in their fan-in cones, traced
back to the next register or port, about 123,000 um2 and 3,660 cells at
``LINES`` = 40. Its region is sized for 70 % density, so it is 359 um deep
in the north and 461 um wide in the west. The bands that the SRAM groups
leave are larger (440 um in the north, 560 um in the west), and the rest
of each band takes other logic. The west band sets the x of the SRAM
groups (900.90 um), and the column left at the east edge (79 um) holds the
transmitters. The room of the clock generator is sized for its cells at
half density.

4. Power grid
=============

The core ring and the straps run on the top metals, and signals stay on
Metal1 to Metal5. The following table gives the grid.

================= ============ ============ ============ ===============================
Part              Layer        Width (um)   Pitch (um)   Notes
================= ============ ============ ============ ===============================
Core ring         TopMetal1,   5.0          --           4.0 from the core, 2.0 between
                  TopMetal2                              VSS (inner) and VDD
Straps            TopMetal1    3.0          75.6         vertical, offset 13.6
Straps            TopMetal2    3.0          75.6         horizontal, offset 13.6
Rails             Metal1       0.44         3.78         along the rows
SRAM stripes      Metal5       1.8          24.0         across VDD!, VDDARRAY!, VSS!
Pad straps        TopMetal1,   3.0          10.0         three for each core supply pad
                  TopMetal2
================= ============ ============ ============ ===============================

No TopMetal2 shape is wider than 5 um, so the 5 um spacing of TM2.bR never
applies. The grid reaches each SRAM through its Metal5 stripes, which
cross the upright Metal4 supply pins and rise to the TopMetal1 straps.

Each core supply pad is joined to its ring by three straps. VDD lands on
the pad's TopMetal2 pin, 23.5 to 38.5 um inside the pad. VSS lands on the
pad's TopMetal1 bus, 2 to 20 um inside the pad, over TopMetal1 on the north
and south sides and over TopMetal2 on the west and east sides, so that it
crosses the VDD ring on the other layer.

5. Scan
=======

After the floorplan every flip-flop is swapped for its scan twin
(``sg13g2_sdfrbpq_1``, or ``sg13g2_sdfrbp_*`` where Q_N is used), with
``scan_en`` on SCE. After global placement the flip-flops are stitched into
four chains of equal length (to one flip-flop) along a serpentine of 40 um
stripes. The falling-edge ECLK registers head chain 0. Each chain ends in an
AND with ``test_mode`` that drives its ``scan_out`` pad, so ``scan_out`` is
low in the functional mode.

6. Clock distribution
=====================

The clock is built from the ``clk`` pad in the south-west corner to the
generator at the core centre, and from there to every register. The
regions have placed their units by then and are released at the start of
the clock stage, because tree and repair buffers join no group and the
legalizer would push them, and every cell near them, out of the fences.
The following table gives the parts of the distribution, in the order the
clock passes them.

====================== ============================================================
Part                   Built as
====================== ============================================================
Trunk                  three ``sg13g2_buf_16`` about 600 um apart, kept as built
Clock muxes            CLK, CLK2 and CLK4 leave the generator through equal muxes;
                       the test inputs of the CLK2 and CLK4 muxes are delayed to
                       the divided clocks' arrival, so shift sees one tree
Divider                clocked from the CLK mux output, ahead of the CLK tree;
                       each divided clock has its own inverter beside its mux
CLK and CLK2 roots     a root buffer each, delayed by delay cells to CLK4's median
                       (CLK aimed 0.1 ns below it)
CLK4 root              one buffer for the eight spokes alone, a side buffer for
                       the generator's own CLK4 registers and BCLK
CLK4 spokes            one spoke of three strong buffers to the middle of each
                       receiver's loads, each delayed to the latest receiver
ECLK registers         on a root of their own, fed from the CLK mux and 1.2 ns
                       ahead of the CLK tree; bsync stays on the CLK tree
Clock gates            a small tree behind each gate, built before the domain trees
                       so that these count the delay behind the gates
Domain trees           built by the tree builder from 2x to 16x buffers, 16x
                       roots, at most 8 loads a leaf, repeaters up to 600 um
                       apart and a slew aim of 0.2 ns; a tree root that only
                       repeats a strong root or spoke buffer is taken out
====================== ============================================================

The balance estimates wires from the extraction rules, since the
platform's wire figures put the long spoke wires, routed on Metal4 and
Metal5, up to 0.09 ns a stage too slow. The ECLK registers are early because the shift-mode ECLK outputs launch
on the falling edge and must reach their pins 10 ns before the next rising
edge through the 10 pF board load. They take CLK's falling edge by design,
and the sign-off lists them as clocked apart from the port registers.
A repeater's own delay, not its wire, sets the delay of the trunk and the
spokes, so their buffers stand 600 um apart. The link inputs and ``rst_n``
each pass a chain of delay cells behind their pads (seven and six
``sg13g2_dlygate4sd3_1``), which holds them past the clock in shift mode,
where every input is timed against CLK at the pin with a minimum delay of
0 ns.

7. Checks
=========

``make floorplan-check`` holds the placed DEF and the settings to this
floorplan and exits non-zero on any miss; ``make final-check`` holds the
routed chip to it. It checks the die and core, the
utilization (50 to 62 % of the core for cells and SRAMs at placement, at
least 50 % later), the SRAM groups,
orientations and halos, the sides of the receivers and transmitters, the
clock generator room, the pads on each side
and their order, the layers of signals and supplies, TM2.bR, the pad
straps, the supply pins of every cell and the scan chains (within 1 % of
each other), and the pad ring against the pinout datasheet. The bad
floorplans under ``tests/cases/floorplan_*`` must fail it.

8. Placed and routed chip
=========================

The picture ``doc/placed.png`` shows the placed chip at ``LINES`` = 40, with
the registers and named cells coloured by unit: receivers green,
unpackers yellow, crossbar cyan, banks magenta, sequencer red,
configuration dark green and clock generator blue. The SRAMs are the
purple blocks. Cells without a unit name (most of the logic) are not
coloured. The picture ``doc/routed.png`` shows the routed chip's GDS with
its seal ring, drawn with the kit's layer colours.

9. Spare cells (release 1.3)
============================

Release 1.3 carries spare cells, so that a later functional change can be
made on Metal1 to Metal5 alone. ``flow/spare_cells.tcl`` places them at the
end of the floorplan, after the power grid and before the design's cells,
on free sites that it finds by query. Each spare is fixed and named
``spare_X_Y_KIND_N``, where X and Y give its cluster's anchor in um. Every
data input of a spare, the scan data input of a spare register too, is
held low by a ``sg13g2_tielo`` of its cluster, and every output is open.
Gates and ties are kept out of repair, resizing and buffering. Scan
stitching leaves out every spare register whose data input is still on a
tie, so an unused spare is on no chain.

9.1 Clusters
------------

The picture ``doc/placed_spare.png`` (``make spare-picture``) shows the
placed release 1.3 chip with its spare clusters in green.

Full clusters stand on a grid of 10 by 10 squares of about 196 um over the
core. Each square that holds standard-cell rows outside the SRAM groups,
and whose rows the clusters already placed do not reach, gets one at the
free point nearest its centre. In the squares that the SRAM groups cut
into, the cluster moves to the group's edge or into the transmitter
column. The SRAM channels hold a channel cluster at each quarter point of
each SRAM column, between the two rows of read-data registers. A cluster
holds the following cells, each drawn from the kit. A channel cluster
holds no register unless section 9.2 gives it one.

=========== ============================== ===== =====================================
Kind        Cell                           Count Use in a change
=========== ============================== ===== =====================================
SDFF        ``sg13g2_sdfrbpq_1``           0-2   register, the design's scan flip-flop
INV1, INV4  ``sg13g2_inv_1``, ``_4``       2, 2  inverters in two drives
NAND2       ``sg13g2_nand2_1``             3
NOR2        ``sg13g2_nor2_1``              2
AND2, OR2   ``sg13g2_and2_1``, ``or2_1``   1, 1
AOI22       ``sg13g2_a22oi_1``             2
AOI21       ``sg13g2_a21oi_1``             1
MUX2, XOR2  ``sg13g2_mux2_1``, ``xor2_1``  1, 1
BUF2, BUF4  ``sg13g2_buf_2``, ``_4``       1, 1  fanout buffers
DLY         ``sg13g2_dlygate4sd3_1``       1     hold delay
DIODE       ``sg13g2_antennanp``           2     antenna repair, unconnected
TIE         ``sg13g2_tielo``               5-6   at most 8 inputs each
=========== ============================== ===== =====================================

9.2 Spare registers
-------------------

A spare register's clock, reset and scan enable pins are joined at build
to a domain's nets, ahead of every clock gate, so that the tree is built
and balanced with it and no metal-only change has to join a loaded leaf.
At the floorplan each takes the domain of its area (CLK4 in the receiver
regions, CLK2 in the transmitter regions, CLK elsewhere). After global
placement ``flow/spare_domains.tcl`` gives each spare register the domain
that the registers around it need, by a greedy cover that puts every
register within 280 um of a spare register of its own domain, and takes
out the spare registers that no domain needs with the ties that they
leave over. A CLK4 spare register hangs on the generator's local CLK4
root, not on a receiver's spoke. No constraint names a spare.

9.3 Counts and rules
--------------------

The counts of the routed chip are given in the following table with the
rule that sets each (Euxenite-ESC release notes, section 4, gives the
run).

====================== ======= ===========================================================
Item                   Count   Rule it meets
====================== ======= ===========================================================
Full clusters          88      reach: every standard cell within 200 um of spare gates
                               (farthest 176.8 um)
Channel clusters       12      reach in the SRAM channels (farthest 138.4 um)
Spare gates            1,900   cluster content, 19 a cluster
Antenna diodes         200     two a cluster, since a metal-only change cannot add one
Spare registers        69      register reach: every register within 300 um of a spare
                               register of its domain (30 CLK, 3 CLK2, 36 CLK4, farthest
                               282.7 um); 10 of them in channel clusters
Tie cells              508     tie fanout: at most 8 inputs each
All spares             2,677   share: 3.74 % of 71,521 standard cells at placement and
                               3.53 % of 75,935 routed (at most 4 %), 0.735 % of the
                               core area (at most 1.5 %)
====================== ======= ===========================================================

Capacity is held by a dry run on the layout (``make spare-rehearsal``). It
maps the 88 cells of release 1.1's change onto the nearest free spares of
each kind, with a written table for the cells that the clusters lack, and
every kind has enough spares within 300 um of the changed logic.

9.4 Checks
----------

``make floorplan-check`` and ``make final-check`` hold the spares on the
spare variant: placed and fixed, names and masters, gate and register
reach, share, tie fanout, each spare register on one domain's clock and
reset and on ``scan_en``, and the scan chains with the unused spares
counted apart by name. The cases ``tests/cases/floorplan_spare_*`` must
fail it. ``make spare-report`` writes the spares by kind and region, each
cluster, the reach figures with the farthest cell of each region, the tie
fanout and the share. On a changed chip it also counts used and free
spares by kind, lists each used spare with its place and nets, and gives
the reach of the free spares as figures. A spare is used when an input
has left its cluster's tie nets or its output drives a load.

9.5 Metal-only changes
----------------------

A later change is made on the routed release 1.3 database. It rewires
spare inputs from their tie cells to the new logic, joins a used spare
register's scan data to a chain, and leaves the clock, reset and scan
enable nets as they are, since a buffer that already drives 8 loads
cannot take a ninth in metal. A buffer, delay cell or antenna diode that
the change needs must come from the spares, because the base layers
cannot change. Its sign-off configuration freezes ``base_layers`` and
``clock_tree``. A spare register used by the change keeps the domain that
it has, so the change takes its registers from spares of the domain that
it needs (``make spare-report`` lists the domain of each cluster's
registers).

Release 1.4 is the first such change. It used 48 spares in ten clusters
east of the centre. Two spare inverters could not be reached,
because release 1.3 routed over their open outputs, and the change took
others (Run record: release 1.4, the map-change flag in metal only).

10. Release 1.5
===============

Release 1.5 is laid out on this floorplan, power grid, pin placement,
clock plan and spare plan unchanged, with 48 more clock gates in the
crossbar and the banks (Euxenite-ESC error-sample concentrator, section
12). The following table gives what differs in its flow variant
``lowpower``.

========================== ====================================================
Setting                    Release 1.5
========================== ====================================================
Split of a root's loads    by columns and rows (CLOCK_SPLIT_GRID), so that the
                           spare registers on the local CLK4 root, spread over
                           the whole core, get short wires
Repair after routing       every net held to 0.75 ns of slew
                           (flow/eco_lowpower.tcl)
Gates                      placed by the placer, each at the edge of its
                           registers' area, with a small tree behind it
========================== ====================================================

Placement reaches 61.6 % of the core for cells and SRAMs, within the band
of 50 to 62 %. The CLK4 spokes keep their three buffers each.

11. Wire resistance and capacitance of release 1.6
==================================================

Release 1.6 is release 1.5 laid out afresh at a 175 MHz core clock (CLK
5.714 ns) as flow variant ``grade175``. Its estimates of wire resistance
and capacitance are taken from flow/layer_rc.tcl in place of the platform's
own values. That file is generated by scripts/layer_rc.py (``make
layer-rc``) from the sign-off's extraction of release 1.5's routed chip.

11.1 Derivation
---------------

The inputs are release 1.5's routed DEF (6_final.def of variant
``lowpower``) and the sign-off's SPEF of the same layout at each corner.
For each of the 75,997 routed nets, the routed length on each layer and
the number of vias on each via layer are taken from the DEF, and the total
capacitance (grounded and coupling) and the sum of all resistors from the
SPEF. Capacitance per unit length of each layer is fitted to the nets'
capacitance by least squares, and resistance per unit length and per via to
their resistance. The routed chip has wire on Metal2 to Metal5 only, so
Metal1 and the top metals are not set.

The three SPEF files differ only in their capacitance unit (``*C_UNIT``):
1.12 pF at the slow corner, 1 pF at the typical and 0.88 pF at the fast.
Resistance is the same at all corners. The file gives the slow corner's
values to both corners of the flow (``--only slow``): the estimates steer
placement, the tree and the setup repair, which the slow corner binds. The
repair after routing times each corner on the flow's own extraction, whose
rules are the sign-off's, with its capacitance unit scaled by 1.12 at the
slow corner and 0.88 at the fast one (RC_CORNER_SCALE in
flow/config_175.mk, read by flow/eco.tcl).

The following table gives the fitted values beside the platform's.

=========== ============ ============ ============ ============ ============
Layer       C slow       C fast       C platform   R fitted     R platform
            (fF/um)      (fF/um)      (fF/um)      (ohm/um)     (ohm/um)
=========== ============ ============ ============ ============ ============
Metal2      0.1588       0.1248       0.1691       0.441        2.535
Metal3      0.1830       0.1438       0.1828       0.443        1.543
Metal4      0.1481       0.1164       0.1665       0.435        0.631
Metal5      0.1396       0.1097       0.0857       0.442        0.684
Via1 to 4                                          20.0 ohm     2.0 ohm
=========== ============ ============ ============ ============ ============

The via resistance of the fit is that of the technology LEF (20 ohm a cut),
ten times the platform's. The values of ``set_wire_rc`` are the layer values
weighted by each kind of net's routed length on each layer: 0.1609 fF/um
for signal and 0.1526 fF/um for clock nets at the slow corner, and
0.44 ohm/um for both.

The fit quality is given in the following table. The spread is the ratio
of extracted to fitted value over the 26,481 nets of 50 um or more.

============== ====== ================== ============ ============ ============
Fit            R²     Sum fitted /       Spread 5 %   Median       Spread 95 %
                      sum extracted
============== ====== ================== ============ ============ ============
Capacitance    0.962  1.0045             0.766        0.963        1.278
Resistance     1.000  1.0001             0.995        1.001        1.003
============== ====== ================== ============ ============ ============

Resistance follows the layer lengths closely. Capacitance of a single net
varies by about a quarter either way with its neighbours, which a per-layer
value cannot follow.

11.2 Comparison on release 1.5's routed chip
--------------------------------------------

All figures in this section are from release 1.5's routed chip (variant
``lowpower``), timed at the slow corner with the constraints at CLK
5.714 ns (flow/layer_rc_compare.tcl). The 20 worst setup endpoints under
the sign-off's SPEF are timed in every run. The estimates use the global
routes stored with the routed chip. The following table gives the results.

============================== ========== ============ ============== ===========
Parasitics                     WNS (ns)   Mean slack,  Wire C, their  Wire C, all
                                          20 ends (ns) paths (fF)     nets (pF)
============================== ========== ============ ============== ===========
Sign-off SPEF                  -0.216     -0.208       59.6           794.6
Flow extraction (as eco.tcl)   -1.704     -0.204       54.5           733.5
Estimate, platform values      -0.203     -0.196       57.6           722.9
Estimate, layer_rc.tcl         -0.349     -0.215       77.5           931.4
Estimate, slow values alone    -0.243     -0.203       55.6           760.8
============================== ========== ============ ============== ===========

The last row gives layer_rc.tcl's slow values without ``-corner``. The 20
worst endpoints are all SRAM read data of bank 4 into registers, on
a single short net each, so their slack moves by less than 0.03 ns between
runs. The flow's extraction gives 7.7 % less wire capacitance over the chip
than the sign-off, close to the sign-off's 1.12 scale at the slow corner.
Its worst slack is an input-port path (``link4_data[0]`` through its pad)
whose port net carries 1.854 pF in that run. The sign-off's SPEF has no
parasitics for 74 nets.

The layout tool's estimates from a per-corner file (``-corner slow`` and
``-corner fast``) came out 22 % above the same slow values given without
``-corner``, and 17 % above the sign-off; the cause was not found. The
slow values without ``-corner`` come within 4.3 % of the sign-off, so the
file is written in that form.

12. Release 1.6
===============

Release 1.6 keeps release 1.3's die, pad ring, macro places, power grid,
clock roots and spare clusters. Its changes to the placement are the
following.

=========================== ================================================================
Item                        Release 1.6
=========================== ================================================================
Read registers              in their strips at the SRAM pins as before; flow/macros.tcl
                            follows A_DOUT through the read enable's logic to the register
Clock gates                 moved to the centre of their sinks after global placement
                            (flow/gate_place.tcl): 712 gates, mean 12.6 um, worst 89.9 um
                            routed
Link pads                   seven delay cells behind each, the last a short one, and the
                            capture register at the core edge beside the pad, in the
                            group of the region it stands in (flow/link_place.tcl)
Engine pads                 two short delay cells ahead of each
Local CLK4 root             split by the grid of at most eight groups of at most eight
                            loads whose largest group spans least
Metal fill                  Metal1 to Metal3 at the minimum space, up to the minimum space
                            from drawn metal
=========================== ================================================================

Placement reaches 61.8 % of the core for cells and SRAMs, within the band
of 50 to 62 %, and 68.1 % with the tree and repair buffers after routing.
