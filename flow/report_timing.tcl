# ==============================================================================
# report_timing.tcl    Placement timing of esc_chip by path group
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/timing_groups.rpt
set corner slow

set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------

set groups [list \
  "SRAM read"        [list -from $srams] \
  "SRAM write"       [list -to $srams] \
  "CLK to CLK"       [list -from [get_clocks CLK] -to [get_clocks CLK]] \
  "CLK4 to CLK"      [list -from [get_clocks CLK4] -to [get_clocks CLK]] \
  "CLK to CLK2"      [list -from [get_clocks CLK] -to [get_clocks CLK2]] \
  "CLK to CLK4"      [list -from [get_clocks CLK] -to [get_clocks CLK4]] \
  "CLK4 to CLK4"     [list -from [get_clocks CLK4] -to [get_clocks CLK4]] \
  "CLK2 to CLK2"     [list -from [get_clocks CLK2] -to [get_clocks CLK2]] \
  "Link inputs"      [list -from [get_ports {link*}]] \
  "Engine outputs"   [list -to [get_ports {eng*}]] \
  "bsync"            [list -to [get_ports bsync]] \
  "Scan chains"      [list]]

# The scan data pins have setup arcs in the kit's Liberty even with SCE held
# low, so paths into SCD count only in the scan group.
proc worst_path { arguments {scan 0} } {
  foreach path [find_timing_paths {*}$arguments -path_delay max -corner $::corner \
                  -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set scan_end [string match */SCD [get_full_name [get_property $path endpoint]]]
    if { $scan_end == $scan } { return $path }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set output [open $report_file w]
puts $output "Placement timing, corner $corner, ideal clocks, estimated wires"
puts $output ""
puts $output [format "%-16s %10s  %-40s %s" Group "Slack (ns)" Startpoint Endpoint]
foreach {name arguments} $groups {
  set path [worst_path $arguments [expr { $name == "Scan chains" }]]
  if { $path == "" } {
    puts $output [format "%-16s %10s" $name "no path"]
    continue
  }
  puts $output [format "%-16s %10.3f  %-40s %s" $name [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
}
puts $output ""
foreach clock {CLK CLK2 CLK4 BCLK ECLK0 ECLK1} {
  set path [worst_path [list -to [get_clocks $clock]]]
  if { $path != "" } {
    puts $output [format "Worst slack into %-6s %8.3f ns" $clock [get_property $path slack]]
  }
}
puts $output [format "Total negative slack  %10.3f ns" [sta::total_negative_slack -max]]

set hold [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack] 0]
puts $output [format "Worst hold slack, fast corner %8.3f ns (no clock tree yet)" [get_property $hold slack]]

# ------------------------------------------------------------------------------
# Worst endpoints and paths
# ------------------------------------------------------------------------------

report_checks -path_delay max -corner $corner -group_path_count 30 -format end \
  > $::env(REPORTS_DIR)/timing_endpoints.rpt

foreach {name arguments} $groups {
  set path_file $::env(REPORTS_DIR)/timing_[string map {" " _} [string tolower $name]].rpt
  report_checks {*}$arguments -path_delay max -corner $corner -fields {slew cap fanout} \
    -format full_clock_expanded -digits 3 > $path_file
}

close $output

exec cat $report_file
