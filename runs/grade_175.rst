..
   ==========================================================================
   grade_175.rst    Release 1.6, the 175 MHz grade of release 1.5
   ==========================================================================

==================================================
Run record: release 1.6, the 175 MHz grade
==================================================

1. Release
==========

Release 1.6 is release 1.5's function and low-power RTL at a 175 MHz
core clock (CLK 5.714 ns, CLK2 and ECLK 11.428 ns, CLK4 and BCLK
22.856 ns), laid out afresh on the same die, pad ring, pinout, package,
power grid and floorplan, with release 1.3's spare plan. Every port must
show in every CLK cycle what release 1.5's ports show. The RTL change is
eco/grade175.patch, applied by ``make grade175-source`` after release
1.5's patches; the bench is locked and runs at 5.714 ns unchanged.
``make grade175`` lays the chip out as flow variant ``grade175``
(flow/config_175.mk, which includes release 1.5's settings), and
signoff/esc_chip_175.toml includes the locked limits
(signoff/esc_chip_175.limits.toml).

2. Path study before the change
===============================

``make path-study`` timed release 1.5's routed chip (the layout of
3ba7132, whose GDS still gives release 1.5's content sum) with release
1.5's constraints at a CLK period of 5.714 ns, and the first placement of
release 1.6's netlist with release 1.6's constraints. Each class is its
worst setup path at the slow corner. Release 1.2's routed study at
6.25 ns and the plan's estimate stand beside them. Release 1.6's
placement has ideal clocks, so its port, crossing and gating classes are
not comparable with routed figures and are left out; its SRAM read
carries the two-cycle path of section 3.

==================== ========== ========== ========== ==============
Class                1.2 routed 1.6 plan   1.5 routed 1.6 first
(setup, slow, ns)    6.25 ns    estimate   5.714 ns   placement
==================== ========== ========== ========== ==============
SRAM read            +0.305     -0.231     -0.212     +4.768
Link inputs          +1.838     -0.306     -0.383     (ideal clocks)
Map lookup           +0.677     +0.141     +0.198     +0.059
Bank select          +0.942     +0.406     +0.806     +0.987
Bank read registers  +1.080     +0.544     +1.567     +1.003
Clock gates          +1.328     +0.792     +0.512     +0.989
CLK4 to CLK          +2.829     +2.293     +2.144     +1.878
CLK to CLK2          +2.670     +2.134     +2.232     +2.058
CLK to CLK4          +2.964                +2.313     +2.348
Receive recovery     +2.964                +2.313     +2.462
Engine outputs       +2.623     +1.82      +1.987     (ideal clocks)
bsync                +3.383                +2.811     (ideal clocks)
SRAM write           +4.346                +3.794     +4.437
CLK to CLK           (SRAM read)           -0.212     -0.051
==================== ========== ========== ========== ==============

Release 1.5's chip at 5.714 ns misses on two classes only, the SRAM read
(``u_bank4`` ``A_DOUT[27]`` into its read register, -0.212 ns) and the
link inputs (``link4_data[0]`` into ``u_link_rx4/data_q[0]``,
-0.383 ns), as the plan expected, the link inputs by 0.077 ns more than
its estimate. Every other class keeps at least +0.198 ns (map lookup).
At the fast corner the worst hold is +0.094 ns.

The worst CLK to CLK path at release 1.6's first placement, before any
timing repair, is the validity bitmap's lookup (``u_rseq/vq_link[1]``
into ``u_rseq/bitmap[7]``, -0.051 ns with ideal clocks and estimated
wires). Its cone, the validity bit of a half, link and line, is release
1.0's and unchanged; it was watched through the layout (section 8) and
took no RTL change.

The link inputs were traced at the slow corner: BCLK reaches its pin
6.646 ns after the CLK4 edge, the input pad takes 0.836 ns, the seven
delay cells 4.747 ns, the last of them 0.873 ns into 52 fF of wire to the
capture register, and the scan flip-flop's setup is 0.413 ns. The BCLK
pad is the kit's strongest output pad (sg13g2_IOPadOut30mA), and only
0.27 ns of the BCLK path lies between the CLK4 root and that pad, so the
pad path offers little. In scan shift at the fast corner the same input
keeps +0.248 ns of hold against CLK (release 1.5's port report).
