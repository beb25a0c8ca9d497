# ==============================================================================
# clock_balance.tcl    Delay CLK and CLK2 roots to meet CLK4
# ==============================================================================

# CLK4 comes out of the divider and reaches the receivers at the pad ring,
# so its tree is the latest. CLK and CLK2 are delayed ahead of their root
# buffers until their median register arrives with CLK4's, so that the
# crossings between them see little skew.
set block       [ord::get_db_block]
set delay_cell  [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set clkgen      u_core/u_clkgen

proc median_arrival { pins } {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } { lappend values $arrival }
  }
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

proc domain_pins { clock_name } {
  set pins {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if { [string match *div_count* [get_full_name $pin]] } { continue }
    lappend pins $pin
  }
  return $pins
}

set clk4_pins [domain_pins CLK4]
set clk2_pins [domain_pins CLK2]
set clk4_set  [dict create]
foreach pin [concat $clk4_pins $clk2_pins] { dict set clk4_set [get_full_name $pin] 1 }
set clk_pins {}
foreach pin [domain_pins CLK] {
  if { ![dict exists $clk4_set [get_full_name $pin]] } { lappend clk_pins $pin }
}

estimate_parasitics -placement
set target [median_arrival $clk4_pins]
utl::info FLW 950 "CLK4 median arrival [format %.3f $target] ns over [llength $clk4_pins] registers."

# ------------------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------------------

foreach { name root_buffer pins } [list CLK clk_root_buf $clk_pins CLK2 clk2_root_buf $clk2_pins] {
  set buffer [$block findInst $root_buffer]
  lassign [$buffer getLocation] x y
  set median [median_arrival $pins]
  set before $median
  set stages 0
  set chain_cells {}
  while { $median < $target - 0.05 && $stages < 40 } {
    set input [[$buffer findITerm A] getNet]
    set stage [odb::dbInst_create $block $delay_cell ${root_buffer}_delay_$stages]
    set wire  [odb::dbNet_create $block ${root_buffer}_delay_$stages]
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    [$stage findITerm A] connect $input
    [$stage findITerm X] connect $wire
    [$buffer findITerm A] connect $wire
    $buffer setDoNotTouch 1
    $stage setLocation $x [expr { $y - 3780 * ($stages + 1) }]
    $stage setPlacementStatus PLACED
    lappend chain_cells $stage $wire
    incr stages
    estimate_parasitics -placement
    set last $median
    set median [median_arrival $pins]

    # A stage that overshoots by more than it helps is taken back.
    if { $median > $target && $median - $target > $target - $last } {
      set chain_cells [lrange $chain_cells 0 end-2]
      $buffer setDoNotTouch 0
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $wire
      [$buffer findITerm A] connect $input
      $buffer setDoNotTouch 1
      estimate_parasitics -placement
      set median [median_arrival $pins]
      incr stages -1
      break
    }
  }
  foreach object $chain_cells { $object setDoNotTouch 1 }
  utl::info FLW 951 "$name median arrival [format %.3f $before] to [format %.3f $median] ns by $stages delay cells."
}
