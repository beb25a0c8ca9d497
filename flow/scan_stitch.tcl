# ==============================================================================
# scan_stitch.tcl    Four scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 4

proc pad_core_iterm { block port pin } {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isPad] } {
      return [$inst findITerm $pin]
    }
  }
  utl::error FLW 931 "Port $port reaches no pad cell."
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# The falling-edge ECLK registers head chain 0. A chain never ends on the
# first stage of a reset synchronizer, whose output is not a clean capture.
set heads {}
set others {}
# Unused spare registers, whose data input is still on their cluster's tie
# cell, stay off the chains (flow/spare_cells.tcl).
proc unused_spare { inst } {
  if { ![string match spare_* [$inst getName]] } { return 0 }
  set data_net [[$inst findITerm D] getNet]
  return [expr { $data_net != "NULL" && [string match spare_*_TIE_*_net [$data_net getName]] }]
}

foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } { continue }
  if { [unused_spare $inst] } { continue }
  if { [regexp {eclk[01]_q} [$inst getName]] } {
    lappend heads $inst
  } else {
    lappend others $inst
  }
}
set heads [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $heads]
if { [llength $heads] != 2 } {
  utl::warn FLW 932 "Found [llength $heads] ECLK registers to head chain 0, expected 2."
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Serpentine through stripes of 40 um: west to east, then back.
set stripe [ord::microns_to_dbu 40.0]
set keyed {}
foreach inst $others {
  lassign [$inst getLocation] x y
  set band [expr { $y / $stripe }]
  set along [expr { $band % 2 == 0 ? $x : -$x }]
  lappend keyed [list $band $along $inst]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
set ordered [concat $heads $ordered]

set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
  set members [lrange $ordered $start [expr { $start + $length - 1 }]]
  if { [regexp {stage1_q} [[lindex $members end] getName]] } {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }
  lappend chains $members
  incr start $length
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set test_mode [[pad_core_iterm $block test_mode p2c] getNet]
set and_master [$db findMaster sg13g2_and2_1]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[pad_core_iterm $block "scan_in\[$chain\]" p2c] getNet]
  foreach inst [lindex $chains $chain] {
    set scan_data [$inst findITerm SCD]
    if { [$scan_data getNet] != "NULL" } { $scan_data disconnect }
    $scan_data connect $previous
    set q [$inst findITerm Q]
    if { [$q getNet] == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
      $q connect $net
    }
    set previous [$q getNet]
  }

  # The netlist ties scan_out low. Its driver gives way to an AND with
  # test_mode, so scan_out stays low in functional mode.
  set pad_input [pad_core_iterm $block "scan_out\[$chain\]" c2p]
  set out_net [$pad_input getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
      }
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $out_net
  lassign [[$pad_input getInst] getLocation] pad_x pad_y
  set core [$block getCoreArea]
  $gate setLocation [expr { max([$core xMin], min($pad_x, [$core xMax])) }] [$core yMin]
  $gate setPlacementStatus PLACED

  utl::info FLW 933 "Scan chain $chain: [llength [lindex $chains $chain]] flops."
}

# The new gates need their supply pins on the grid.
global_connect
