# ==============================================================================
# layer_rc_compare.tcl    Worst setup ends under four parasitic models
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

set mode      $::env(LAYER_RC_MODE)
set ends_file $::env(LAYER_RC_ENDS)
set out_file  $::env(LAYER_RC_OUT)
set corner    slow
set end_count 20

read_db $::env(LAYER_RC_ODB)
read_sdc $::env(LAYER_RC_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

switch $mode {
  signoff {
    read_spef -corner $corner $::env(LAYER_RC_SPEF)
  }
  extract {
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  scaled {
    # The extraction of the repair after routing with RC_CORNER_SCALE: the
    # slow corner's capacitance unit scaled by 1.12
    source $::env(PLATFORM_DIR)/setRC.tcl
    set spef [file rootname $out_file].spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    set stream [open $spef]
    set text [read $stream]
    close $stream
    if { ![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $text - value unit] } {
      puts "FAIL  no *C_UNIT line in $spef"
      exit 1
    }
    regsub -line {^\*C_UNIT\s.*$} $text "*C_UNIT [expr { $value * 1.12 }] $unit" text
    set stream [open $spef w]
    puts -nonewline $stream $text
    close $stream
    read_spef -corner $corner $spef
  }
  platform {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics $::env(LAYER_RC_ESTIMATE)
  }
  fitted {
    source $::env(LAYER_RC_TCL)
    estimate_parasitics $::env(LAYER_RC_ESTIMATE)
  }
  default {
    puts "FAIL  unknown mode $mode"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# The sign-off run picks the endpoints, and the other runs time the same ones.
# With LAYER_RC_REGISTERS set, paths from or to a port are left out, since
# the pad's net to its bond pad is extracted differently by the flow's
# session and the sign-off.
if { $mode == "signoff" } {
  set ends {}
  set registers [expr { [info exists ::env(LAYER_RC_REGISTERS)] && $::env(LAYER_RC_REGISTERS) != "" }]
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 1000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set end_pin [get_property $path endpoint]
    if { $registers && ([get_property $end_pin is_port] || [get_property [get_property $path startpoint] is_port]) } {
      continue
    }
    set end [get_full_name $end_pin]
    if { [info exists ::env(LAYER_RC_SKIP)] && $::env(LAYER_RC_SKIP) != "" && [string match $::env(LAYER_RC_SKIP) $end] } {
      continue
    }
    if { [llength $ends] < $end_count && $end ni $ends } { lappend ends $end }
  }
  set stream [open $ends_file w]
  puts $stream [join $ends "\n"]
  close $stream
} else {
  set stream [open $ends_file]
  set ends [split [string trim [read $stream]] "\n"]
  close $stream
}
if { [llength $ends] != $end_count } {
  puts "FAIL  [llength $ends] endpoints, not $end_count"
  exit 1
}

proc path_nets { path } {
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" || [get_property $pin is_port] } {
      set net [get_nets -quiet -of_objects $pin]
      if { $net != {} } { lappend nets $net }
    }
  }
  return [lsort -unique $nets]
}

# report_net gives a rise-fall range where the two differ; the larger is kept.
proc net_caps { net corner } {
  with_output_to_variable text { report_net -corner $corner -digits 6 [get_full_name $net] }
  set caps {}
  foreach kind {Pin Wire} {
    if { ![regexp "$kind capacitance: (\\S+)" $text -> range] } {
      puts "FAIL  no [string tolower $kind] capacitance for net [get_full_name $net]"
      exit 1
    }
    set value [lindex [split $range -] end]
    if { ![string is double -strict $value] } {
      puts "FAIL  net [get_full_name $net]: $kind capacitance $range is not understood"
      exit 1
    }
    lappend caps $value
  }
  return $caps
}

# Wire capacitance of every signal net with a route, unannotated nets aside
set block [ord::get_db_block]
set chip_wire 0.0
set chip_nets 0
foreach db_net [$block getNets] {
  if { [$db_net isSpecial] || [$db_net getWire] == "NULL" } { continue }
  set net [get_nets -quiet [$db_net getName]]
  if { $net == {} } { continue }
  set chip_wire [expr { $chip_wire + [lindex [net_caps $net $corner] 1] }]
  incr chip_nets
}

set stream [open $out_file w]
puts $stream [format "# %-10s %s" mode $mode]
puts $stream [format "# %-10s %.4f" wns_ns [worst_slack -max -corner $corner]]
puts $stream [format "# %-10s %.2f" wire_pf $chip_wire]
puts $stream [format "# %-10s %d" chip_nets $chip_nets]
foreach end $ends {
  set path [find_timing_paths -to $end -path_delay max -corner $corner]
  if { $path == {} } {
    puts "FAIL  no path to $end"
    exit 1
  }
  set pin_total 0.0
  set wire_total 0.0
  set nets [path_nets $path]
  foreach net $nets {
    lassign [net_caps $net $corner] pin_cap wire_cap
    set pin_total  [expr { $pin_total + $pin_cap }]
    set wire_total [expr { $wire_total + $wire_cap }]
  }
  puts $stream [format "%-60s %8.4f %3d %10.2f %10.2f" $end [get_property $path slack] \
                  [llength $nets] [expr { $pin_total * 1e3 }] [expr { $wire_total * 1e3 }]]
}
close $stream
puts "Wrote $out_file"
