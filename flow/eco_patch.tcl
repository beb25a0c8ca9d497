# ==============================================================================
# eco_patch.tcl    Functional ECO on the released routed chip
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start_time [clock seconds]
set report     [open $::env(ECO_REPORT) w]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc note { line } {
  puts $line
  puts $::report $line
}

proc fail { reason } {
  note "FAIL  $reason"
  close $::report
  exit 1
}

proc count_markers { file } {
  if { ![file exists $file] } {
    fail "no router marker file $file"
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Output pads drive the board load above their own Liberty limits, so their
# pins are left out of the rule counts.
proc rule_violations { } {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set counts {slew 0 capacitance 0 fanout 0}
  set kind {}
  foreach line [split $text "\n"] {
    if { [regexp {^max (slew|capacitance|fanout)} $line -> kind] } { continue }
    if { $kind == {} || ![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] } { continue }
    set pin [get_pins -quiet $name]
    if { $pin != {} } {
      set master [$::db findMaster [get_property [get_cells -of_objects $pin] ref_name]]
      if { $master != "NULL" && [$master isPad] } { continue }
    }
    dict incr counts $kind
  }
  return $counts
}

proc timing_state { } {
  foreach corner $::env(CORNERS) {
    dict set state setup_$corner [worst_slack -max -corner $corner]
    dict set state hold_$corner  [worst_slack -min -corner $corner]
  }
  dict set state setup_ends [sta::endpoint_violation_count max]
  dict set state hold_ends  [sta::endpoint_violation_count min]
  return [dict merge $state [rule_violations]]
}

proc note_states { args } {
  foreach {key label} {
    setup_slow  "Worst setup slack, slow (ns)"
    hold_slow   "Worst hold slack, slow (ns)"
    setup_fast  "Worst setup slack, fast (ns)"
    hold_fast   "Worst hold slack, fast (ns)"
    setup_ends  "Endpoints failing setup"
    hold_ends   "Endpoints failing hold"
    slew        "Slew violations"
    capacitance "Capacitance violations"
    fanout      "Fanout violations"
    markers     "Router markers"
  } {
    set line [format "  %-32s" $label]
    foreach state $args {
      set value [dict get $state $key]
      if { [string match *_slow $key] || [string match *_fast $key] } {
        set value [format %.3f $value]
      }
      append line [format " %10s" $value]
    }
    note $line
  }
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    fail "the edit names $name, which the layout does not hold"
  }
  return $inst
}

proc find_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc distance { inst_a inst_b } {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr { abs($xa - $xb) + abs($ya - $yb) }]
}

proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Edit procedures, called by the edit file
# ------------------------------------------------------------------------------

# Added cells and nets keep the names of the edit. Added registers take the
# scan twin and are stitched below; copied gates are named eco_cell_N.
proc eco_add_cell { name master_name register } {
  set master [$::db findMaster $master_name]
  if { $master == "NULL" } {
    fail "no cell $master_name in the libraries"
  }
  if { [$::block findInst $name] != "NULL" } {
    fail "the layout already holds a cell named $name"
  }
  # Hierarchical names are stored escaped, as those of the released cells.
  set inst [odb::dbInst_create $::block $master [string map {/ \\/ [ \\[ ] \\]} $name]]
  lappend ::added_cells $inst
  if { $register } {
    lappend ::added_registers $inst
  }
}

proc eco_add_net { name } {
  if { [$::block findNet $name] != "NULL" } {
    fail "the layout already holds a net named $name"
  }
  odb::dbNet_create $::block $name
}

# References: N NET, an added net; B INST PIN, the net on a released cell's
# pin; C 0 or C 1, a new tie cell.
proc eco_net { kind args } {
  switch -- $kind {
    N {
      return [$::block findNet [lindex $args 0]]
    }
    B {
      lassign $args name pin
      set iterm [find_iterm [find_inst $name] $pin]
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $::block "eco_net_[llength $::tie_cells]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    C {
      set value [lindex $args 0]
      set master [$::db findMaster [expr { $value ? "sg13g2_tiehi" : "sg13g2_tielo" }]]
      set name "eco_tie_[llength $::tie_cells]"
      set tie [odb::dbInst_create $::block $master $name]
      set net [odb::dbNet_create $::block "${name}_net"]
      [find_iterm $tie [expr { $value ? "L_HI" : "L_LO" }]] connect $net
      lappend ::tie_cells $tie
      lappend ::added_cells $tie
      return $net
    }
    P {
      fail "the edit reaches the port net [lindex $args 0], which no pad drives"
    }
  }
  fail "unknown reference $kind $args"
}

proc eco_connect { name pin args } {
  set iterm [find_iterm [find_inst $name] $pin]
  $iterm connect [eco_net {*}$args]
}

proc eco_reconnect { name pin args } {
  set iterm [find_iterm [find_inst $name] $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $iterm disconnect
    lappend ::released_nets $old
  }
  $iterm connect [eco_net {*}$args]
  lappend ::changed_pins "$name/$pin"
}

proc eco_attach { name pin root_name root_pin } {
  lappend ::attachments [list $name $pin $root_name $root_pin]
}

proc eco_remove_cell { name } {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } { lappend ::released_nets $net }
  }
  odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------------------
# Released chip
# ------------------------------------------------------------------------------

set db    [ord::get_db]
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set rules    $::env(PLATFORM_DIR)/rcx_patterns.rules
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt

foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

extract_parasitics -for_timing -ext_model_file $rules
set released [timing_state]
dict set released markers 0

# Fill cells are taken out so that the new cells find room, and put back
# after the route where they still fit.
set fill_masters $::env(FILL_CELLS)
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $fill_masters } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
note "Released chip [file tail $::env(ECO_START_ODB)]: [llength $fillers] fill cells taken out"

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

set added_cells     {}
set added_registers {}
set tie_cells       {}
set released_nets   {}
set changed_pins    {}
set attachments     {}

global_route -start_incremental
source $::env(ECO_EDIT)
note "Edit [file tail $::env(ECO_EDIT)]: [llength $added_cells] cells added, [llength $changed_pins] pins reconnected"

# Gates of the released cones that now drive nothing are removed, with the
# antenna diodes on their nets, back to the registers.
set removed_gates {}
set queue $released_nets
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [$block findNet [$net getName]] == "NULL" } { continue }
  set driver {}
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$master getName] == "sg13g2_antennanp" } {
      lappend diodes [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 || $driver == {} } { continue }
  if { [regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp|IOPad)} [[$driver getMaster] getName]] } { continue }
  if { [[$driver getMaster] getType] ne "CORE" || [$driver getName] in [lmap cell $added_cells {$cell getName}] } {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { $input != "NULL" && [$input getSigType] eq "SIGNAL" && ![$iterm isOutputSignal] } {
      lappend queue $input
    }
  }
  foreach diode $diodes {
    lappend removed_gates [$diode getName]
    odb::dbInst_destroy $diode
  }
  lappend removed_gates [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
note "Dead gates removed: [llength $removed_gates]"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the centre of the released cells that it connects
# to, found over three passes so that chains of new cells follow their ends.
set added_names [lmap cell $added_cells {$cell getName}]
set core [$block getCoreArea]
set placed {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if { $cell == $inst } { continue }
        if { [$cell getName] in $added_names && ![dict exists $placed [$cell getName]] } { continue }
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] == 0 } { continue }
    set x [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
    set y [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
    set x [expr { max([$core xMin], min($x, [$core xMax])) }]
    set y [expr { max([$core yMin], min($y, [$core yMax])) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $added_cells {
  if { ![dict exists $placed [$inst getName]] } {
    fail "[$inst getName] connects to no placed cell"
  }
}

# Every released cell is locked while the new cells are legalized.
proc lock_released { lock } {
  foreach inst [$::block getInsts] {
    if { [$inst getName] in $::added_names } { continue }
    if { $lock && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
  if { !$lock } {
    foreach inst $::locked { $inst setPlacementStatus PLACED }
    set ::locked {}
  }
}
set locked {}
lock_released 1
detailed_placement
lock_released 0

# ------------------------------------------------------------------------------
# Clock, reset and scan enable from the nearest leaf
# ------------------------------------------------------------------------------

# A tree is followed from its root through buffers. A leaf is a net of the
# tree that drives registers' pins of the pin's kind and no buffer, and each
# new pin joins the nearest leaf that is below the fanout limit. Nets that
# drive clock gates are not leaves: registers there would be clocked a gate
# delay early.
set fanout_limit $::env(ECO_TREE_FANOUT)

proc tree_leaves { root_iterm pin } {
  set leaves {}
  set queue [list [$root_iterm getNet]]
  set seen {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    set sinks 0
    set loads 0
    set branches 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set inst [$iterm getInst]
      incr loads
      if { [is_buffer $inst] } {
        incr branches
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } elseif { [[$iterm getMTerm] getName] eq $pin && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
        incr sinks
      } else {
        incr branches
      }
    }
    if { $sinks > 0 && $branches == 0 } {
      lappend leaves [list $net $loads]
    }
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return {}
}

proc attach { inst pin leaves } {
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net loads
    if { $loads >= $::fanout_limit } { continue }
    set driver [net_driver $net]
    if { $driver == {} } { continue }
    set gap [distance $inst $driver]
    if { $best == {} || $gap < $best_distance } {
      set best $net
      set best_distance $gap
    }
  }
  if { $best == {} } {
    fail "no leaf below $::fanout_limit loads for [$inst getName]/$pin"
  }
  [find_iterm $inst $pin] connect $best
  note [format "  %-44s %-8s %-40s %8.1f um" [$inst getName] $pin [$best getName] \
          [expr { $best_distance / double([$::block getDbUnitsPerMicron]) }]]
  return $best
}

note "Tree pins of added registers: register, pin, leaf net, distance to its driver"
set attached_nets {}
foreach item $attachments {
  lassign $item name pin root_name root_pin
  set root [find_iterm [find_inst $root_name] $root_pin]
  set leaves [tree_leaves $root $pin]
  if { [llength $leaves] == 0 } {
    fail "the tree of $root_name/$root_pin has no $pin loads"
  }
  lappend attached_nets [attach [find_inst $name] $pin $leaves]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each added register goes into the chain after the nearest scan register of
# its own clock leaf's tree, and takes that register's scan enable leaf.
# The load of a net that carries the chain on: a scan data pin, a scan_out
# gate, or a buffer or inverter that leads to one of them. Repair has left
# buffers and inverter pairs on some scan paths.
proc is_inverter { inst } {
  return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

proc cell_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getNet] }
  }
  return "NULL"
}

proc chain_successor { net { parity 0 } } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    if { $name eq "SCD" || [string match scan_out_gate_* [$inst getName]] } {
      if { $parity == 0 } { return $iterm }
      continue
    }
    if { [is_buffer $inst] || [is_inverter $inst] } {
      set output [cell_output $inst]
      if { $output == "NULL" } { continue }
      if { [chain_successor $output [expr { $parity ^ [is_inverter $inst] }]] != {} } {
        return $iterm
      }
    }
  }
  return {}
}

# The scan data or scan_out gate pin that a chain load reaches
proc chain_end { iterm } {
  set parity 0
  while { [is_buffer [$iterm getInst]] || [is_inverter [$iterm getInst]] } {
    set parity [expr { $parity ^ [is_inverter [$iterm getInst]] }]
    set iterm [chain_successor [cell_output [$iterm getInst]] $parity]
  }
  return $iterm
}

proc chain_register { iterm } {
  return [[chain_end $iterm] getInst]
}

foreach inst $added_registers {
  set clock_net [[find_iterm $inst CLK] getNet]
  set best {}
  set best_distance {}
  foreach other [$block getInsts] {
    if { $other == $inst || ![string match sg13g2_sdfrbp* [[$other getMaster] getName]] } { continue }
    if { [$other getName] in $added_names } { continue }
    set gap [distance $inst $other]
    if { $best == {} || $gap < $best_distance } {
      set best $other
      set best_distance $gap
    }
  }
  # The new register goes in just ahead of the successor's scan pin, so that
  # buffers and inverters that the scan path shares with logic stay as they
  # are.
  set successor [chain_successor [[find_iterm $best Q] getNet]]
  if { $successor == {} } {
    fail "[$best getName] leads to no scan successor"
  }
  set successor [chain_end $successor]
  set scan_net [$successor getNet]
  set own_q [[find_iterm $inst Q] getNet]
  if { $own_q == "NULL" } {
    set own_q [odb::dbNet_create $block "[$inst getName]__scan_q"]
    [find_iterm $inst Q] connect $own_q
  }
  $successor disconnect
  $successor connect $own_q
  [find_iterm $inst SCD] connect $scan_net
  [find_iterm $inst SCE] connect [[find_iterm $best SCE] getNet]
  note [format "  %-44s after %s, %.1f um" [$inst getName] [$best getName] \
          [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}

# Chain lengths, counted from each scan input pad to its scan_out gate
proc pad_core_net { port pin } {
  set bterm [$::block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  fail "port $port reaches no pad cell"
}

for {set chain 0} {$chain < 4} {incr chain} {
  set net [pad_core_net "scan_in\[$chain\]" p2c]
  set length 0
  while { 1 } {
    set next [chain_successor $net]
    if { $next == {} } {
      fail "scan chain $chain breaks after $length registers, at net [$net getName] with loads [net_pins $net]"
    }
    set register [chain_register $next]
    if { [string match scan_out_gate_* [$register getName]] } { break }
    incr length
    set net [[find_iterm $register Q] getNet]
  }
  utl::info FLW 933 "Scan chain $chain: $length flops."
  note "Scan chain $chain: $length registers"
}

global_connect

# ------------------------------------------------------------------------------
# Route of the changed nets
# ------------------------------------------------------------------------------

proc changed_nets { } {
  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::cells_before $name] } {
      lassign [dict get $::cells_before $name] master location orient
      if { [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location \
             && [$inst getOrient] eq $orient } {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } { lappend touched [$net getName] }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if { ![dict exists $::nets_before $name] || [dict get $::nets_before $name] != [net_pins $net] } {
      lappend touched $name
    }
  }
  set nets {}
  foreach name [lsort -unique $touched] {
    set net [$::block findNet $name]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
    lappend nets $net
  }
  return $nets
}

proc reroute { label } {
  set nets [changed_nets]
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_patch.rpt
  set route_args [list -output_drc $::drc_file -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args
  extract_parasitics -for_timing -ext_model_file $::rules
  set state [timing_state]
  dict set state markers [count_markers $::drc_file]
  note "$label: [llength $nets] nets without wires routed again"
  return $state
}

set states [list $released [reroute "Route of the edit"]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# What the change breaks is repaired in up to two rounds, each with the
# released cells locked, so that only new and repair cells are placed.
for {set round 1} {$round <= 2} {incr round} {
  set state [lindex $states end]
  set repair_setup 0
  set repair_hold  0
  foreach corner $::env(CORNERS) {
    if { [dict get $state setup_$corner] < 0 } { set repair_setup 1 }
    if { [dict get $state hold_$corner] < 0 }  { set repair_hold 1 }
  }
  set repair_rules [expr { [dict get $state slew] + [dict get $state capacitance] \
                           + [dict get $state fanout] > [dict get $released slew] \
                           + [dict get $released capacitance] + [dict get $released fanout] }]
  if { !$repair_setup && !$repair_hold && !$repair_rules } { break }

  global_route -start_incremental
  if { $repair_rules } { repair_design }
  if { $repair_setup } { repair_timing -setup -setup_margin 0.05 -verbose }
  if { $repair_hold } { repair_timing -hold -hold_margin -0.001 -verbose }
  foreach inst [$block getInsts] {
    if { ![dict exists $cells_before [$inst getName]] && [$inst getName] ni $added_names } {
      lappend added_names [$inst getName]
      lappend added_cells $inst
    }
  }
  lock_released 1
  detailed_placement
  lock_released 0
  lappend states [reroute "Repair round $round"]
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Each released fill cell goes back to its own place unless a new cell now
# covers it. The gaps left are filled with cells of their own prefix.
set sites_taken {}
set refilled 0
set fill_removed {}
# New cells, and released cells that repair made wider, can cover them.
set new_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] \
         && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] } {
    continue
  }
  lappend new_boxes [$inst getBBox]
}
foreach item $fillers {
  lassign $item name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x y
  set x2 [expr { $x + [$master getWidth] }]
  set y2 [expr { $y + [$master getHeight] }]
  set covered 0
  foreach box $new_boxes {
    if { $x < [$box xMax] && $x2 > [$box xMin] && $y < [$box yMax] && $y2 > [$box yMin] } {
      set covered 1
      break
    }
  }
  if { $covered } {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr refilled
}
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

set inserted {}
set resized  {}
set moved    {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $cells_before $name] } {
    if { $master ni $fill_masters } { lappend inserted [list $name $master] }
    continue
  }
  lassign [dict get $cells_before $name] old_master old_location old_orient
  dict unset cells_before $name
  if { $master != $old_master } {
    lappend resized [list $name $old_master $master]
  } elseif { [$inst getLocation] != $old_location || [$inst getOrient] != $old_orient } {
    lappend moved [list $name $old_location [$inst getLocation]]
  }
}
set removed [dict keys $cells_before]
set new_fill [expr { [llength [$block getInsts]] - [llength $inserted] }]

set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != [net_pins $net] } {
    lappend rerouted $name
  }
}

set final [lindex $states end]
set routed [design_is_routed]
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_patch_antennas.log]

note ""
note [format "  %-32s %10s %10s %10s" Item Released Edit Final]
note_states $released [lindex $states 1] $final
note ""
note [format "  %-32s %10d" "Cells added" [llength $inserted]]
note [format "  %-32s %10d" "Cells removed, fill excluded" [llength [lsearch -all -inline -not -regexp $removed {^FILLER_}]]]
note [format "  %-32s %10d" "Fill cells removed" [llength $fill_removed]]
note [format "  %-32s %10d" "Fill cells put back" $refilled]
note [format "  %-32s %10d" "Cells resized" [llength $resized]]
note [format "  %-32s %10d" "Cells moved" [llength $moved]]
note [format "  %-32s %10d" "Nets with changed pins" [llength $rerouted]]
note [format "  %-32s %10d" "Nets over antenna limits" $antenna_nets]
note [format "  %-32s %10d" "Run time (s)" [expr { [clock seconds] - $start_time }]]
note ""

set dbu [expr { double([$block getDbUnitsPerMicron]) }]
foreach item $inserted {
  puts $report [format "added     %-56s %s" {*}$item]
}
foreach name $removed {
  puts $report [format "removed   %s" $name]
}
foreach item $resized {
  puts $report [format "resized   %-56s %s -> %s" {*}$item]
}
foreach item $moved {
  lassign $item name old new
  puts $report [format "moved     %-56s (%.2f %.2f) -> (%.2f %.2f) um" $name \
    [expr { [lindex $old 0] / $dbu }] [expr { [lindex $old 1] / $dbu }] \
    [expr { [lindex $new 0] / $dbu }] [expr { [lindex $new 1] / $dbu }]]
}
foreach name $rerouted {
  puts $report [format "net       %s" $name]
}
puts $report ""

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set faults {}
if { !$routed } {
  lappend faults "nets are left unrouted"
}
if { [dict get $final markers] > 0 } {
  lappend faults "the detailed route ended with [dict get $final markers] router markers"
}
if { [llength $moved] > 0 } {
  lappend faults "[llength $moved] released cells moved"
}
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    set value [expr { round([dict get $final ${check}_$corner] * 1000) / 1000.0 }]
    if { $value < 0 } {
      lappend faults [format "worst %s slack at %s is %.3f ns" $check $corner $value]
    }
  }
}
foreach kind {slew capacitance fanout} {
  if { [dict get $final $kind] > [dict get $released $kind] } {
    lappend faults "$kind violations rose from [dict get $released $kind] to [dict get $final $kind]"
  }
}
foreach fault $faults {
  note "FAIL  $fault"
}
if { [llength $faults] > 0 } {
  close $report
  exit 1
}

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/5_route.sdc
note "PASS  5_route.odb written"
close $report
