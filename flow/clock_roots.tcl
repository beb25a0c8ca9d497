# ==============================================================================
# clock_roots.tcl    Clock trunk and tree roots at the generator
# ==============================================================================

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set clkgen u_core/u_clkgen

proc place_near { inst x y } {
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Regions released
# ------------------------------------------------------------------------------

# The regions have placed the receivers, the transmitters and the SRAM read
# registers. From the tree on they are released, because tree and repair
# buffers join no group: the legalizer would push them, and every cell near
# them, out of the fences.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# ------------------------------------------------------------------------------
# Trunk from the clk pad
# ------------------------------------------------------------------------------

# The pad sits on the south side and the generator at the centre. The trunk
# is a chain of strong buffers kept as built, so that the tree builder starts
# its trees at the generator and not at the pad. The buffers stand about
# 600 um apart, because a stage's own delay, not its wire, sets the trunk's
# delay: at 300 um apart six stages took 0.67 ns at the slow corner.
set repeater_pitch 600000.0
set pad_term  [[$block findInst pad_clk/u_cell] findITerm p2c]
set pad_net   [$pad_term getNet]
set clk_mux   [$block findInst $clkgen/u_clk_mux/u_cell]
lassign [$pad_term getAvgXY] - pad_x pad_y
lassign [$clk_mux getLocation] mux_x mux_y

set trunk_length [expr { abs($mux_x - $pad_x) + abs($mux_y - $pad_y) }]
set trunk_count  [expr { max(2, int(ceil($trunk_length / $repeater_pitch))) }]

$pad_term disconnect
set previous [odb::dbNet_create $block clk_trunk_0]
$pad_term connect $previous
for {set index 1} {$index <= $trunk_count} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master clk_trunk_buf_$index]
  [$buffer findITerm A] connect $previous
  if { $index == $trunk_count } {
    set previous $pad_net
  } else {
    set previous [odb::dbNet_create $block clk_trunk_$index]
  }
  [$buffer findITerm X] connect $previous

  # Along y first, then along x, inside the core.
  set share [expr { double($index) / $trunk_count }]
  set step  [expr { $share * $trunk_length }]
  set rise  [expr { abs($mux_y - $pad_y) }]
  if { $step <= $rise } {
    place_near $buffer $pad_x [expr { $pad_y + ($mux_y > $pad_y ? 1 : -1) * $step }]
  } else {
    place_near $buffer [expr { $pad_x + ($mux_x > $pad_x ? 1 : -1) * ($step - $rise) }] $mux_y
  }
  $buffer setDoNotTouch 1
}
foreach net [$block getNets] {
  if { [string match clk_trunk_* [$net getName]] } { $net setDoNotTouch 1 }
}
utl::info FLW 940 "Clock trunk: $trunk_count buffers over [expr { $trunk_length / 1000 }] um."

# ------------------------------------------------------------------------------
# CLK root
# ------------------------------------------------------------------------------

# The divider registers stay on the mux output itself, ahead of the CLK
# tree, because CLK2 and CLK4 start at the divider and would otherwise be
# late by a whole tree. A root buffer takes every other CLK load.
set clk_net  [[$clk_mux findITerm X] getNet]
set clk_root [odb::dbNet_create $block clk_root]
set root_buffer [odb::dbInst_create $block $buffer_master clk_root_buf]
foreach term [$clk_net getITerms] {
  set inst [$term getInst]
  if { $inst == $clk_mux } { continue }
  # Database names escape the hierarchy separators.
  if { [string match {*u_clkgen*div_count*} [$inst getName]] } { continue }
  $term disconnect
  $term connect $clk_root
}
[$root_buffer findITerm A] connect $clk_net
[$root_buffer findITerm X] connect $clk_root
place_near $root_buffer $mux_x [expr { $mux_y + 10000 }]
$root_buffer setDoNotTouch 1

# ------------------------------------------------------------------------------
# CLK port registers
# ------------------------------------------------------------------------------

# The two ECLK registers launch the ECLK outputs on CLK's falling edge and
# need an earlier clock than the tree gives them for shift mode. They get a
# local root fed from the CLK mux ahead of the tree, which is delayed once
# the trees stand. They are clocked through an inverter, so the inverter's
# input moves to the local root. The bsync register stays on the tree, at
# the CLK mean arrival that the port budgets count from.
set port_net    [odb::dbNet_create $block clk_port]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clk_port_buf]
set port_terms  {}
foreach inst [$block getInsts] {
  if { ![regexp {u_clkgen.*(eclk0_q|eclk1_q)\$} [$inst getName]] } { continue }
  set clock_term [$inst findITerm CLK]
  if { $clock_term == "NULL" } { continue }
  if { [[$clock_term getNet] getName] == "clk_root" } {
    lappend port_terms $clock_term
    continue
  }
  foreach term [[$clock_term getNet] getITerms] {
    if { [$term isOutputSignal] } {
      set driver [$term getInst]
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" && [[$input getNet] getName] == "clk_root" } {
          lappend port_terms $input
        }
      }
    }
  }
}
foreach term [lsort -unique $port_terms] {
  $term disconnect
  $term connect $port_net
}
[$port_buffer findITerm A] connect $clk_net
[$port_buffer findITerm X] connect $port_net
place_near $port_buffer $mux_x [expr { $mux_y + 20000 }]
$port_buffer setDoNotTouch 1
utl::info FLW 944 "ECLK registers on a local root: [llength [lsort -unique $port_terms]] clock pins."

# ------------------------------------------------------------------------------
# Divided clocks
# ------------------------------------------------------------------------------

# Synthesis and placement treat the divider's inverters as logic, so they
# may sit far from the generator behind repair buffers. Each clock mux gets
# an inverter of its own beside it, straight from its divider bit.
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
foreach { mux bit } {u_clk2_mux 0 u_clk4_mux 1} {
  set divider {}
  foreach inst [$block getInsts] {
    if { [regexp {u_clkgen.*div_count\\?\[(\d)} [$inst getName] - found] && $found == $bit } {
      set divider $inst
    }
  }
  if { $divider eq "" } { utl::error FLW 943 "No divider register for bit $bit." }
  set mux_inst [$block findInst $clkgen/$mux/u_cell]
  set divided  [odb::dbNet_create $block ${mux}_divided]
  set inverter [odb::dbInst_create $block $inverter_master ${mux}_divided_inv]
  [$inverter findITerm A] connect [[$divider findITerm Q] getNet]
  [$inverter findITerm Y] connect $divided
  [$mux_inst findITerm A0] disconnect
  [$mux_inst findITerm A0] connect $divided
  lassign [$mux_inst getLocation] x y
  place_near $inverter $x [expr { $y - 3780 }]
  $inverter setDoNotTouch 1
  $divided setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# CLK2 root
# ------------------------------------------------------------------------------

# CLK2 gets a root buffer of its own as well, so that its tree can be
# delayed ahead of that buffer once the trees stand.
set clk2_mux  [$block findInst $clkgen/u_clk2_mux/u_cell]
set clk2_net  [[$clk2_mux findITerm X] getNet]
set clk2_root [odb::dbNet_create $block clk2_root]
set root2_buffer [odb::dbInst_create $block $buffer_master clk2_root_buf]
foreach term [$clk2_net getITerms] {
  if { [$term getInst] == $clk2_mux } { continue }
  $term disconnect
  $term connect $clk2_root
}
[$root2_buffer findITerm A] connect $clk2_net
[$root2_buffer findITerm X] connect $clk2_root
lassign [$clk2_mux getLocation] mux2_x mux2_y
place_near $root2_buffer $mux2_x [expr { $mux2_y + 10000 }]
$root2_buffer setDoNotTouch 1

# ------------------------------------------------------------------------------
# CLK4 root and spokes to the receivers
# ------------------------------------------------------------------------------

# Each receiver lies beside its pads, up to 1.4 mm from the generator. A
# spoke of strong buffers carries CLK4 from a root buffer to the middle of
# each receiver's loads, and the tree builder starts a local tree there.
# Every spoke has as many stages as the longest, so that they start close
# in delay; the last of it is balanced once the trees stand.
set clk4_mux  [$block findInst $clkgen/u_clk4_mux/u_cell]
set clk4_net  [[$clk4_mux findITerm X] getNet]
set clk4_root [odb::dbNet_create $block clk4_root]
set root4_buffer [odb::dbInst_create $block $buffer_master clk4_root_buf]
foreach term [$clk4_net getITerms] {
  if { [$term getInst] == $clk4_mux } { continue }
  $term disconnect
  $term connect $clk4_root
}
[$root4_buffer findITerm A] connect $clk4_net
[$root4_buffer findITerm X] connect $clk4_root
lassign [$clk4_mux getLocation] mux4_x mux4_y
place_near $root4_buffer $mux4_x [expr { $mux4_y - 10000 }]
$root4_buffer setDoNotTouch 1

array set spoke_terms {}
foreach term [$clk4_root getITerms] {
  if { [regexp {u_(link_rx|unpack)(\d+)} [[$term getInst] getName] - - link] } {
    lappend spoke_terms($link) $term
  }
}
set spoke_ends [dict create]
set spoke_stages 1
foreach link [array names spoke_terms] {
  set sum_x 0
  set sum_y 0
  foreach term $spoke_terms($link) {
    lassign [[$term getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $spoke_terms($link)]
  set end_x [expr { $sum_x / $count }]
  set end_y [expr { $sum_y / $count }]
  dict set spoke_ends $link [list $end_x $end_y]
  set length [expr { abs($end_x - $mux4_x) + abs($end_y - $mux4_y) }]
  set spoke_stages [expr { max($spoke_stages, int(ceil($length / $repeater_pitch))) }]
}

set spoke_nets {}
set spoke_wires {}
foreach link [lsort -integer [array names spoke_terms]] {
  lassign [dict get $spoke_ends $link] end_x end_y
  set previous $clk4_root
  for {set index 1} {$index <= $spoke_stages} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master clk4_spoke_${link}_buf_$index]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block clk4_spoke_${link}_$index]
    [$buffer findITerm X] connect $previous
    set share [expr { double($index) / $spoke_stages }]
    place_near $buffer [expr { $mux4_x + $share * ($end_x - $mux4_x) }] \
                       [expr { $mux4_y + $share * ($end_y - $mux4_y) }]
    $buffer setDoNotTouch 1
    if { $index < $spoke_stages } { lappend spoke_wires $previous }
  }
  foreach term $spoke_terms($link) {
    $term disconnect
    $term connect $previous
  }
  lappend spoke_nets [$previous getName]
}
foreach net $spoke_wires { $net setDoNotTouch 1 }

# The generator's own CLK4 registers get a local root, so that they can be
# delayed to the receivers' arrival as well. The BCLK pad stays on the root.
set local4_net    [odb::dbNet_create $block clk4_local]
set local4_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clk4_local_buf]
foreach term [$clk4_root getITerms] {
  set inst [$term getInst]
  if { [$inst findITerm CLK] == "NULL" || $inst == $root4_buffer } { continue }
  if { [string match clk4_spoke_* [$inst getName]] } { continue }
  $term disconnect
  $term connect $local4_net
}
[$local4_buffer findITerm A] connect $clk4_root
[$local4_buffer findITerm X] connect $local4_net
place_near $local4_buffer $mux4_x [expr { $mux4_y - 20000 }]
$local4_buffer setDoNotTouch 1

# The root buffer keeps the eight spokes alone, within the fanout limit of
# 8, so that they need no split level. The local root and the BCLK pad
# move to a side buffer beside it on the CLK4 mux output.
set side4_net    [odb::dbNet_create $block clk4_side]
set side4_buffer [odb::dbInst_create $block $buffer_master clk4_side_buf]
foreach term [$clk4_root getITerms] {
  set inst [$term getInst]
  if { $inst == $root4_buffer || [string match clk4_spoke_* [$inst getName]] } { continue }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $term disconnect
  $term connect $side4_net
  $inst setDoNotTouch $kept
}
[$side4_buffer findITerm A] connect $clk4_net
[$side4_buffer findITerm X] connect $side4_net
place_near $side4_buffer $mux4_x [expr { $mux4_y - 30000 }]
$side4_buffer setDoNotTouch 1
utl::info FLW 942 "CLK4 spokes: [llength $spoke_nets] of $spoke_stages buffers each."

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------

# Every clock gate's output gets a small tree first. The domain trees are
# built afterwards on the three roots alone, and the builder then counts the
# delay behind each gate when it balances them.
set gate_nets {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated != "NULL" && [$gated getNet] != "NULL" } {
    lappend gate_nets [[$gated getNet] getName]
  }
}
utl::info FLW 941 "Clock gate trees on [llength $gate_nets] nets."
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gate_nets

# ------------------------------------------------------------------------------
# Domain roots
# ------------------------------------------------------------------------------

set root_nets [concat clk_root clk2_root $spoke_nets]
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $root_nets

# ------------------------------------------------------------------------------
# Single-load tree roots
# ------------------------------------------------------------------------------

# The tree builder starts every tree with a root buffer of its own, also
# where one of the strong root or spoke buffers above already drives the
# net. That adds a stage of delay and no drive, so such a root buffer is
# taken out and its loads join the net above it.
set collapsed 0
foreach net_name $root_nets {
  set net   [$block findNet $net_name]
  set loads {}
  foreach term [$net getITerms] {
    if { [$term isInputSignal] } { lappend loads $term }
  }
  if { [llength $loads] != 1 } { continue }
  set tree_root [[lindex $loads 0] getInst]
  if { ![string match clkbuf_* [$tree_root getName]] } { continue }
  set tree_net [[$tree_root findITerm X] getNet]
  set moved {}
  foreach term [$tree_net getITerms] {
    if { [$term isInputSignal] } { lappend moved $term }
  }
  odb::dbInst_destroy $tree_root
  foreach term $moved {
    $term disconnect
    $term connect $net
  }
  odb::dbNet_destroy $tree_net
  incr collapsed
}
utl::info FLW 945 "Tree root buffers taken out behind strong roots: $collapsed."

# The flow's own call keeps these trees.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -keep_tree]
