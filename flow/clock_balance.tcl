# ==============================================================================
# clock_balance.tcl    Delay spokes and roots to one arrival
# ==============================================================================

# The receivers lie at different distances from the generator, so the
# shorter CLK4 spokes are delayed until every receiver's median register
# arrives with the latest one. CLK and CLK2 are then delayed ahead of their
# root buffers to the CLK4 median, so that the crossings see little skew.
set block  [ord::get_db_block]
set clkgen u_core/u_clkgen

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

proc domain_pins { clock_name } {
  set pins {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if { [string match *div_count* [get_full_name $pin]] } { continue }
    lappend pins $pin
  }
  return $pins
}

# Puts delay cells ahead of a root buffer until its pins' median arrival
# reaches the target, and returns the median reached.
proc delay_root { root_buffer pins target } {
  set block  [ord::get_db_block]
  set buffer [$block findInst $root_buffer]
  lassign [$buffer getLocation] x y
  set median [median_arrival $pins]
  set added  {}
  foreach cell $::delay_cells {
    set master [[ord::get_db] findMaster $cell]
    while { $median < $target - 0.02 && [llength $added] < 40 } {
      set index [llength $added]
      set input [[$buffer findITerm A] getNet]
      set stage [odb::dbInst_create $block $master ${root_buffer}_delay_$index]
      set wire  [odb::dbNet_create $block ${root_buffer}_delay_$index]
      $buffer setDoNotTouch 0
      [$buffer findITerm A] disconnect
      [$stage findITerm A] connect $input
      [$stage findITerm X] connect $wire
      [$buffer findITerm A] connect $wire
      $stage setLocation $x [expr { $y - 3780 * ($index + 1) }]
      $stage setPlacementStatus PLACED
      estimate_parasitics -placement
      set reached [median_arrival $pins]

      # A cell that overshoots is taken out, and the next finer one tried.
      if { $reached > $target + 0.02 } {
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $wire
        [$buffer findITerm A] connect $input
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
                       $root_buffer $median $target [expr { [llength $added] / 2 }]]
  return $median
}

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# CLK4 spokes
# ------------------------------------------------------------------------------

set clk4_pins [domain_pins CLK4]
set spokes [dict create]
foreach pin $clk4_pins {
  if { [regexp {u_(link_rx|unpack)(\d+)/} [get_full_name $pin] - - link] } {
    dict lappend spokes $link $pin
  }
}
set latest 0.0
dict for {link pins} $spokes {
  set latest [expr { max($latest, [median_arrival $pins]) }]
}
dict for {link pins} $spokes {
  delay_root clk4_spoke_${link}_buf_1 $pins $latest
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
delay_root clk_root_buf  $clk_pins  $target
delay_root clk2_root_buf $clk2_pins $target
