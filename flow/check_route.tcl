# ==============================================================================
# check_route.tcl    Router markers and slack of the routed chip
# ==============================================================================

# The project's constraints are read, because the flow's copy names the slow
# library, which a session of the fast corner does not load.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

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
