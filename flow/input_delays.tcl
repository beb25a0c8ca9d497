# ==============================================================================
# input_delays.tcl    Hold delay at the link, reset and engine pads
# ==============================================================================

# In shift mode every input is timed against CLK at the clk pin with a
# minimum delay of 0 ns, while the registers see CLK about 4 ns later at the
# slow corner. The link inputs reach their capture registers, and rst_n the
# resets that test mode passes straight through, in far less. A chain of
# delay cells behind each of these pads holds them past the clock. The flow
# repairs hold in the functional mode only, where these paths have ample
# margin, so the chains are set here. Each delay cell gives about 0.6 ns at
# the slow corner and 0.3 ns at the fast one, in step with the clock tree.
# LINK_HOLD_CELLS lists the masters of each link chain from the pad on, so
# that a faster grade can trim it by less than a whole cell.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set link_masters [lrepeat 7 $master]
if { [info exists ::env(LINK_HOLD_CELLS)] } {
  set link_masters {}
  foreach name $::env(LINK_HOLD_CELLS) {
    set found [[ord::get_db] findMaster $name]
    if { $found == "NULL" } { utl::error FLW 979 "LINK_HOLD_CELLS: no master $name." }
    lappend link_masters $found
  }
}

proc delay_behind_pad { block masters port } {
  set stages [llength $masters]
  set bterm [$block findBTerm $port]
  set pad {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } { set pad [$iterm getInst] }
  }
  set output [$pad findITerm p2c]
  set loads  [$output getNet]
  lassign [$output getAvgXY] - x y
  set stem [string map {[ _ ] {}} $port]

  $output disconnect
  set previous [odb::dbNet_create $block ${stem}_hold_net_0]
  $output connect $previous
  for {set index 1} {$index <= $stages} {incr index} {
    set stage [odb::dbInst_create $block [lindex $masters [expr { $index - 1 }]] ${stem}_hold_$index]
    [$stage findITerm A] connect $previous
    if { $index == $stages } {
      set previous $loads
    } else {
      set previous [odb::dbNet_create $block ${stem}_hold_net_$index]
    }
    [$stage findITerm X] connect $previous
    $stage setLocation [expr { int($x) }] [expr { int($y) }]
    $stage setPlacementStatus PLACED
    $stage setDoNotTouch 1
  }
}

set delayed 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { [string match link* $port] } {
    delay_behind_pad $block $link_masters $port
    incr delayed
  }
}
delay_behind_pad $block [lrepeat 6 $master] rst_n
utl::info FLW 970 "Hold delay behind $delayed link pads ([llength $link_masters] cells each) and the rst_n pad."

# ECLK rises on a falling clk edge, so the engine data's hold at the pins
# shrinks as clk's high time grows. ENGINE_HOLD_CELLS lists the delay cells
# set ahead of each engine output pad, nearest the register first.
proc delay_ahead_of_pad { block masters port } {
  set bterm [$block findBTerm $port]
  set pad {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } { set pad [$iterm getInst] }
  }
  set input   [$pad findITerm c2p]
  set drivers [$input getNet]
  lassign [$input getAvgXY] - x y
  set stem [string map {[ _ ] {}} $port]

  $input disconnect
  set previous $drivers
  set index 0
  foreach master $masters {
    incr index
    set stage [odb::dbInst_create $block $master ${stem}_hold_$index]
    [$stage findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${stem}_hold_net_$index]
    [$stage findITerm X] connect $previous
    $stage setLocation [expr { int($x) }] [expr { int($y) }]
    $stage setPlacementStatus PLACED
    $stage setDoNotTouch 1
  }
  $input connect $previous
}

if { [info exists ::env(ENGINE_HOLD_CELLS)] } {
  set engine_masters {}
  foreach name $::env(ENGINE_HOLD_CELLS) {
    set found [[ord::get_db] findMaster $name]
    if { $found == "NULL" } { utl::error FLW 979 "ENGINE_HOLD_CELLS: no master $name." }
    lappend engine_masters $found
  }
  set delayed 0
  foreach bterm [$block getBTerms] {
    if { [string match eng* [$bterm getName]] } {
      delay_ahead_of_pad $block $engine_masters [$bterm getName]
      incr delayed
    }
  }
  utl::info FLW 978 "Hold delay ahead of $delayed engine pads ([llength $engine_masters] cells each)."
}
