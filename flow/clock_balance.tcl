# ==============================================================================
# clock_balance.tcl    Delay spokes and roots to one arrival
# ==============================================================================

# The receivers lie at different distances from the generator, so the
# shorter CLK4 spokes are delayed until every receiver's median register
# arrives with the latest one. CLK and CLK2 are then delayed ahead of their
# root buffers to the CLK4 median, so that the crossings see little skew.
set block  [ord::get_db_block]
set clkgen u_core/u_clkgen

# The platform's wire figures put the long trunk and spoke wires, which the
# router takes on Metal4 and Metal5, at up to 0.09 ns a stage more than the
# routed chip, so the short spokes were delayed to the long ones by 0.15 ns
# too much. Where the layout tool can estimate from the extraction rules,
# its hook sets that up for this stage.
if { [info exists ::env(ESTIMATE_RULES_TCL)] } {
  source $::env(ESTIMATE_RULES_TCL)
}
estimate_parasitics -placement

# Coarse to fine, each is added while it does not overshoot.
set ::delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

proc median_arrival { pins } {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } { lappend values $arrival }
  }
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

# Spare registers (flow/spare_cells.tcl) ride on the branch that they joined
# and set no target: the medians are the design's registers'.
proc domain_pins { clock_name } {
  set pins {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if { [string match *div_count* [get_full_name $pin]] } { continue }
    if { [string match spare_* [get_full_name $pin]] } { continue }
    lappend pins $pin
  }
  return $pins
}

# Puts delay cells ahead of a root buffer until its pins' median arrival
# reaches the target, and returns the median reached.
proc delay_root { root_buffer pins target {input_pin A} {stem ""} } {
  if { $stem == "" } { set stem $root_buffer }
  set block  [ord::get_db_block]
  set buffer [$block findInst $root_buffer]
  lassign [$buffer getLocation] x y
  set median [median_arrival $pins]
  set added  {}
  foreach cell $::delay_cells {
    set master [[ord::get_db] findMaster $cell]
    while { $median < $target - 0.02 && [llength $added] < 40 } {
      set index [llength $added]
      set input [[$buffer findITerm $input_pin] getNet]
      set stage [odb::dbInst_create $block $master ${stem}_delay_$index]
      set wire  [odb::dbNet_create $block ${stem}_delay_net_$index]
      $buffer setDoNotTouch 0
      [$buffer findITerm $input_pin] disconnect
      [$stage findITerm A] connect $input
      [$stage findITerm X] connect $wire
      [$buffer findITerm $input_pin] connect $wire
      $stage setLocation $x [expr { $y - 3780 * ($index + 1) }]
      $stage setPlacementStatus PLACED
      estimate_parasitics -placement
      set reached [median_arrival $pins]

      # A cell that overshoots is taken out, and the next finer one tried.
      if { $reached > $target + 0.02 } {
        [$buffer findITerm $input_pin] disconnect
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $wire
        [$buffer findITerm $input_pin] connect $input
        $buffer setDoNotTouch 1
        estimate_parasitics -placement
        break
      }
      $buffer setDoNotTouch 1
      lappend added $stage $wire
      set median $reached
    }
  }
  foreach object $added { $object setDoNotTouch 1 }
  utl::info FLW 951 [format "%s: median arrival %.3f ns, target %.3f ns, %d delay cells." \
                       $stem $median $target [expr { [llength $added] / 2 }]]
  return $median
}

# ------------------------------------------------------------------------------
# Fanout at the roots
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 holds for the roots set up ahead of the tree
# builder too. A root with more loads gets a level of buffers, each taking
# a group of neighbouring loads.
set split_master [[ord::get_db] findMaster sg13g2_buf_16]

# Loads sorted by x, cut into columns of equal count, each column sorted by
# y and cut into rows; empty if a group would take more than eight loads.
proc grid_groups { loads columns rows } {
  set column_size [expr { int(ceil(double([llength $loads]) / $columns)) }]
  set result {}
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $loads [expr { $column * $column_size }] [expr { ($column + 1) * $column_size - 1 }]]
    if { [llength $slice] == 0 } { continue }
    set slice [lsort -integer -index 1 $slice]
    set row_size [expr { int(ceil(double([llength $slice]) / $rows)) }]
    if { $row_size > 8 } { return {} }
    for {set row 0} {$row < $rows} {incr row} {
      set members [lrange $slice [expr { $row * $row_size }] [expr { ($row + 1) * $row_size - 1 }]]
      if { [llength $members] > 0 } { lappend result $members }
    }
  }
  return $result
}

proc largest_span { partitions } {
  set largest 0
  foreach members $partitions {
    set xs [lsort -integer [lmap member $members { lindex $member 0 }]]
    set ys [lsort -integer [lmap member $members { lindex $member 1 }]]
    set span [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
    if { $span > $largest } { set largest $span }
  }
  return $largest
}
foreach inst [$block getInsts] {
  if { ![regexp {^clk(2|4)?_(root|local)_buf$|^clk4_spoke_\d+_buf_\d+$} [$inst getName]] } { continue }
  set net   [[$inst findITerm X] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if { [$term getInst] == $inst } { continue }
    lassign [$term getAvgXY] - x y
    lappend loads [list $x $y $term]
  }
  if { [llength $loads] <= 8 } { continue }
  set loads  [lsort -integer -index 0 $loads]
  set groups [expr { int(ceil([llength $loads] / 8.0)) }]
  set size   [expr { int(ceil(double([llength $loads]) / $groups)) }]
  set partitions {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend partitions [lrange $loads [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
  }

  # Loads spread over the whole die, such as the spare registers on the
  # local CLK4 root, would leave each group a wire across the die in y. With
  # CLOCK_SPLIT_GRID set, the loads are cut into columns by x and each column
  # into groups by y.
  # With CLOCK_SPLIT_GRID = best, every grid of at most eight groups of at
  # most eight loads is tried, and the one whose largest group spans the
  # least (width plus height) is kept.
  if { [env_var_equals CLOCK_SPLIT_GRID best] } {
    set best_span {}
    for {set columns 1} {$columns <= 8} {incr columns} {
      for {set rows 1} {$columns * $rows <= 8} {incr rows} {
        set trial [grid_groups $loads $columns $rows]
        if { $trial == {} } { continue }
        set span [largest_span $trial]
        if { $best_span == {} || $span < $best_span } {
          set best_span $span
          set partitions $trial
        }
      }
    }
    if { $best_span == {} } { utl::error FLW 992 "[$inst getName]: no grid of eight groups of eight loads." }
    set groups [llength $partitions]
    utl::info FLW 991 "[$inst getName]: largest group spans [format %.0f [ord::dbu_to_microns $best_span]] um."
  }
  if { [env_var_equals CLOCK_SPLIT_GRID 1] } {
    set columns    [expr { int(ceil(sqrt($groups))) }]
    set column_size [expr { int(ceil(double([llength $loads]) / $columns)) }]
    set partitions {}
    for {set column 0} {$column < $columns} {incr column} {
      set slice [lrange $loads [expr { $column * $column_size }] [expr { ($column + 1) * $column_size - 1 }]]
      if { [llength $slice] == 0 } { continue }
      set slice [lsort -integer -index 1 $slice]
      set slice_groups [expr { int(ceil([llength $slice] / 8.0)) }]
      set slice_size   [expr { int(ceil(double([llength $slice]) / $slice_groups)) }]
      for {set group 0} {$group < $slice_groups} {incr group} {
        lappend partitions [lrange $slice [expr { $group * $slice_size }] [expr { ($group + 1) * $slice_size - 1 }]]
      }
    }
    set groups [llength $partitions]
  }

  $net setDoNotTouch 0
  for {set group 0} {$group < $groups} {incr group} {
    set members [lindex $partitions $group]
    set name    [$inst getName]_split_$group
    set buffer  [odb::dbInst_create $block $split_master $name]
    set wire    [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y term
      incr sum_x $x
      incr sum_y $y
      set load [$term getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $term disconnect
      $term connect $wire
      $load setDoNotTouch $kept
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $wire
    $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }
  utl::info FLW 952 "[$inst getName]: [llength $loads] loads split over $groups buffers."
}

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# CLK4 spokes
# ------------------------------------------------------------------------------

set clk4_pins [domain_pins CLK4]
set spokes [dict create]
set local_pins {}
foreach pin $clk4_pins {
  if { [regexp {u_(link_rx|unpack)(\d+)/} [get_full_name $pin] - - link] } {
    dict lappend spokes $link $pin
  } else {
    lappend local_pins $pin
  }
}
set latest 0.0
dict for {link pins} $spokes {
  set latest [expr { max($latest, [median_arrival $pins]) }]
}
dict for {link pins} $spokes {
  delay_root clk4_spoke_${link}_buf_1 $pins $latest
}
if { [llength $local_pins] > 0 } {
  delay_root clk4_local_buf $local_pins $latest
}

# ------------------------------------------------------------------------------
# CLK and CLK2 roots
# ------------------------------------------------------------------------------

set clk2_pins [domain_pins CLK2]
set divided   [dict create]
foreach pin [concat $clk4_pins $clk2_pins] { dict set divided [get_full_name $pin] 1 }
set clk_pins {}
foreach pin [domain_pins CLK] {
  if { ![dict exists $divided [get_full_name $pin]] } { lappend clk_pins $pin }
}

set target [median_arrival $clk4_pins]
utl::info FLW 950 [format "CLK4 median arrival %.3f ns over %d registers." $target [llength $clk4_pins]]

# On the routed chip the CLK tree spreads 0.09 ns further above its median
# than the CLK4 trees, which the estimate here does not show (latest CLK
# register 3.514 ns against 3.428 ns for CLK4). CLK is therefore aimed
# 0.1 ns below the CLK4 median, well inside the 0.6 ns crossing limit.
set clk_target [expr { $target - 0.1 }]
delay_root clk_root_buf  $clk_pins  $clk_target
delay_root clk2_root_buf $clk2_pins $target

# The ECLK registers arrive 1.2 ns ahead of the CLK tree, measured at
# their inverters' inputs on the local root. In shift mode the ECLK outputs
# launch on the falling edge and must reach their pins 10 ns before the next
# rising one through a 10 pF load, which the full tree delay leaves no time
# for. The engine outputs keep 2 ns of setup against the earlier ECLK.
set port_pins [get_pins -of_objects [get_nets clk_port] -filter "direction == input"]
if { [llength $port_pins] > 0 } {
  delay_root clk_port_buf $port_pins [expr { [median_arrival $clk_pins] - 1.2 }]
}

# ------------------------------------------------------------------------------
# Test inputs of the divided-clock muxes
# ------------------------------------------------------------------------------

# In test mode the CLK2 and CLK4 muxes pass CLK from the trunk, which reaches
# them ahead of the divided clock by the CLK mux, the divider register and
# its inverter. Delay cells on each test input bring it to the divided
# input's arrival, so that in shift mode the CLK2 and CLK4 trees arrive with
# the CLK tree as they do in the functional mode.
foreach {mux stem} {u_clk2_mux clk2_test u_clk4_mux clk4_test} {
  set cell      $clkgen/$mux/u_cell
  set divided   [get_pins $cell/A0]
  set test_pins [get_pins $cell/A1]
  delay_root $cell $test_pins [get_property $divided arrival_max_rise] A1 $stem
}
