# ==============================================================================
# eco.tcl    Timing repair and reroute of the routed chip
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start_time [clock seconds]
set report     [open $::env(REPORTS_DIR)/5_2_eco.rpt w]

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

# The output pads drive the 10 pF board load, above the limits of their own
# Liberty, and no repair can change that. Their pins are left out of the
# count, so that they alone never start a repair.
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
      set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
      if { $master != "NULL" && [$master isPad] } { continue }
    }
    dict incr counts $kind
  }
  return $counts
}

# With RC_CORNER_SCALE (corner and factor pairs), each corner is timed on the
# extraction with its capacitance scaled by its factor, as the floorplan
# datasheet derives from the sign-off's extraction (section 11). Without it
# one extraction serves every corner.
proc extract_for_timing { rules } {
  if { ![env_var_exists_and_non_empty RC_CORNER_SCALE] } {
    extract_parasitics -for_timing -ext_model_file $rules
    return
  }
  set spef $::env(RESULTS_DIR)/eco_extracted.spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  set stream [open $spef]
  set text [read $stream]
  close $stream
  if { ![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $text - value unit] } {
    fail "no *C_UNIT line in $spef"
  }
  foreach {corner factor} $::env(RC_CORNER_SCALE) {
    set scaled [format "%.6g" [expr { $value * $factor }]]
    regsub -line {^\*C_UNIT\s.*$} $text "*C_UNIT $scaled $unit" corner_text
    set corner_spef [file rootname $spef]_$corner.spef
    set stream [open $corner_spef w]
    puts -nonewline $stream $corner_text
    close $stream
    read_spef -corner $corner $corner_spef
    note "Extraction for the $corner corner: *C_UNIT $value $unit scaled by $factor"
  }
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

# ------------------------------------------------------------------------------
# Routed chip and constraints
# ------------------------------------------------------------------------------

set input_odb  $::env(RESULTS_DIR)/5_2_drt.odb
set output_odb $::env(RESULTS_DIR)/5_2_route.odb
set drc_file   $::env(REPORTS_DIR)/5_route_drc.rpt

read_db $input_odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# A trial can tighten the constraints with an edit of its own.
if { [env_var_exists_and_non_empty ECO_EDIT_FILE] } {
  note "Constraints edited by $::env(ECO_EDIT_FILE)"
  source $::env(ECO_EDIT_FILE)
}

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing $rules

set before [timing_state]
dict set before markers [count_markers $drc_file]

# ------------------------------------------------------------------------------
# What needs repair
# ------------------------------------------------------------------------------

set repair_setup 0
set repair_hold  0
foreach corner $::env(CORNERS) {
  if { [dict get $before setup_$corner] < 0 } { set repair_setup 1 }
  if { [dict get $before hold_$corner] < 0 }  { set repair_hold 1 }
}
set repair_rules [expr { [dict get $before slew] + [dict get $before capacitance] \
                         + [dict get $before fanout] > 0 }]

if { !$repair_setup && !$repair_hold && !$repair_rules } {
  note "Nothing to repair in [file tail $input_odb]"
  note ""
  note [format "  %-32s %10s" Item Value]
  note_states $before
  note [format "  %-32s %10d" "Run time (s)" [expr { [clock seconds] - $start_time }]]
  note ""
  if { [dict get $before markers] > 0 } {
    fail "the detailed route left [dict get $before markers] router markers"
  }
  file copy -force $input_odb $output_odb
  note "PASS  [file tail $output_odb] is a copy of [file tail $input_odb]"
  close $report
  exit 0
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

if { $repair_rules } {
  repair_design
}

# Setup aims a little past zero, because the touched nets are routed anew
# after the repair has timed their estimated wires.
if { $repair_setup } {
  repair_timing -setup -setup_margin 0.05 -verbose
}

# Hold aims just below zero, because at zero or above the repair also pads
# the many ends that meet hold narrowly. For five failing ends, a trial took
# 1,880 buffers at a margin of 0.01 ns and 19 at this one.
if { $repair_hold } {
  repair_timing -hold -hold_margin -0.001 -verbose
}

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Changed cells and nets
# ------------------------------------------------------------------------------

set inserted {}
set resized  {}
set moved    {}
set touched  {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $cells_before $name] } {
    lappend inserted [list $name $master]
  } else {
    lassign [dict get $cells_before $name] old_master old_location old_orient
    dict unset cells_before $name
    if { $master != $old_master } {
      lappend resized [list $name $old_master $master]
    } elseif { [$inst getLocation] != $old_location || [$inst getOrient] != $old_orient } {
      lappend moved [list $name $old_location [$inst getLocation]]
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } { lappend touched [$net getName] }
  }
}
set removed [dict keys $cells_before]

foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != [net_pins $net] } {
    lappend touched $name
  }
}

set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
  lappend rerouted $name
  set wire [$net getWire]
  if { $wire != "NULL" } { odb::dbWire_destroy $wire }
}

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $drc_file -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
set routed [design_is_routed]

extract_for_timing $rules
set after [timing_state]
dict set after markers [count_markers $drc_file]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

note "Repair of [file tail $input_odb] into [file tail $output_odb]"
note ""
note [format "  %-32s %10s %10s" Item Before After]
note_states $before $after
note ""
note [format "  %-32s %10d" "Cells inserted" [llength $inserted]]
note [format "  %-32s %10d" "Cells removed" [llength $removed]]
note [format "  %-32s %10d" "Cells resized" [llength $resized]]
note [format "  %-32s %10d" "Cells moved" [llength $moved]]
note [format "  %-32s %10d" "Nets rerouted" [llength $rerouted]]
note [format "  %-32s %10d" "Nets over antenna limits" $antenna_nets]
note [format "  %-32s %10d" "Run time (s)" [expr { [clock seconds] - $start_time }]]
note ""

set dbu [expr { double([$block getDbUnitsPerMicron]) }]
foreach item $inserted {
  puts $report [format "inserted  %-56s %s" {*}$item]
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
  puts $report [format "rerouted  %s" $name]
}
puts $report ""

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set faults {}
if { !$routed } {
  lappend faults "nets are left unrouted"
}
if { [dict get $after markers] > 0 } {
  lappend faults "the detailed route ended with [dict get $after markers] router markers"
}

# A slack counts as worse when it ends below its value before the repair
# and below zero, both to the picosecond. One that gave up some margin and
# still meets is kept.
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    set old [expr { round([dict get $before ${check}_$corner] * 1000) / 1000.0 }]
    set new [expr { round([dict get $after ${check}_$corner] * 1000) / 1000.0 }]
    if { $new < $old && $new < 0 } {
      lappend faults [format "worst %s slack at %s fell from %.3f to %.3f ns" $check $corner $old $new]
    }
  }
}
foreach kind {slew capacitance fanout} {
  if { [dict get $after $kind] > [dict get $before $kind] } {
    lappend faults "$kind violations rose from [dict get $before $kind] to [dict get $after $kind]"
  }
}

foreach fault $faults {
  note "FAIL  $fault"
}
if { [llength $faults] > 0 } {
  close $report
  exit 1
}

write_db $output_odb
note "PASS  [file tail $output_odb] written"
close $report
