# ==============================================================================
# check_route.tcl    Router markers and slack of the routed chip
# ==============================================================================

# The project's constraints are read, because the flow's copy names the slow
# library, which a session of the fast corner does not load.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The routed chip is timed on the reports' extraction of its final database
# (ROUTE_SPEF), since the extraction handed to the timer in this session
# puts about 2 pF on each pad's net to its bond pad, where the written one
# has 0.39 pF (runs/clock_reports.rst). With RC_CORNER_SCALE the corner's
# capacitance is scaled as in the repair after routing.
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set spef $::env(ROUTE_SPEF)
if { [info exists ::env(RC_CORNER_SCALE)] && [dict exists $::env(RC_CORNER_SCALE) $::env(CORNERS)] } {
  set stream [open $spef]
  set text [read $stream]
  close $stream
  if { ![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $text - value unit] } {
    error "no *C_UNIT line in $spef"
  }
  set factor [dict get $::env(RC_CORNER_SCALE) $::env(CORNERS)]
  regsub -line {^\*C_UNIT\s.*$} $text "*C_UNIT [expr { $value * $factor }] $unit" text
  set spef $::env(REPORTS_DIR)/route_check_$::env(CORNERS).spef
  set stream [open $spef w]
  puts -nonewline $stream $text
  close $stream
}
read_spef $spef

set report [open $::env(REPORT_FILE) w]
proc result { name passed detail } {
  set line [format "%-5s %-14s %s" [expr { $passed ? "PASS" : "FAIL" }] $name $detail]
  puts $line
  puts $::report $line
  if { !$passed } { incr ::failures }
}
set failures 0

# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------

set markers 0
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file exists $drc_file] } {
  result router_drc 0 "no marker file $drc_file"
} else {
  set stream [open $drc_file]
  foreach line [split [read $stream] "\n"] {
    if { [string match "violation type:*" $line] } { incr markers }
  }
  close $stream
  result router_drc [expr { $markers == 0 }] "$markers markers left by the detailed router"
}

# ------------------------------------------------------------------------------
# Slack, functional mode
# ------------------------------------------------------------------------------

# One corner is loaded in each session (CORNERS), since with several loaded
# a divided clock's latency mixes them.
set corner $::env(CORNERS)
set setup [worst_slack -max]
set hold  [worst_slack -min]
result setup_$corner [expr { $setup >= 0 }] [format "worst setup slack %.3f ns" $setup]
result hold_$corner  [expr { $hold >= 0 }]  [format "worst hold slack %.3f ns" $hold]

close $report
if { $failures > 0 } { exit 1 }
