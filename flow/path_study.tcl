# ==============================================================================
# path_study.tcl    Worst path of each timing class at one corner
# ==============================================================================

source [file dirname [info script]]/read_timing.tcl

# Estimates follow the extraction rules where the layout tool's hook can
# set that up, as in the clock tree stage.
if { $parasitics == "estimated from placement" && [info exists ::env(ESTIMATE_RULES_TCL)] } {
  source $::env(ESTIMATE_RULES_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement by the extraction rules"
}

# Before the tree, clocks stay ideal.
set stage [file rootname [file tail $::env(ODB_FILE)]]
if { [string match {[23]_*} $stage] } {
  unset_propagated_clock [all_clocks]
  set clocks ideal
} else {
  set clocks propagated
}

set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set rseq u_core/u_rseq

proc registers { pattern } {
  return [get_cells -hierarchical -filter "is_sequential == true && full_name =~ $pattern"]
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

set ports [registers $rseq/sample_port*]
set classes [list \
  "Bank select"          [list -from [registers $rseq/sample_bank*] -to $ports] \
  "Bank read registers"  [list -from [registers u_core/u_bank*/rd_data*] -to $ports] \
  "SRAM read"            [list -from $srams] \
  "SRAM write"           [list -to $srams] \
  "Map lookup"           [list -from [registers $rseq/map_index*]] \
  "CLK to CLK"           [list -from [get_clocks CLK] -to [get_clocks CLK]] \
  "CLK4 to CLK"          [list -from [get_clocks CLK4] -to [get_clocks CLK]] \
  "CLK to CLK2"          [list -from [get_clocks CLK] -to [get_clocks CLK2]] \
  "CLK2 to CLK"          [list -from [get_clocks CLK2] -to [get_clocks CLK]] \
  "CLK to CLK4"          [list -from [get_clocks CLK] -to [get_clocks CLK4]] \
  "CLK4 to CLK4"         [list -from [get_clocks CLK4] -to [get_clocks CLK4]] \
  "CLK2 to CLK2"         [list -from [get_clocks CLK2] -to [get_clocks CLK2]] \
  "Receive recovery"     [list -to [registers u_core/u_clkgen/u_rst_rx/*]] \
  "Clock gates"          [list -to [get_pins -of_objects $gates -filter "direction == input && name != CLK"]] \
  "Link inputs"          [list -from [get_ports link*]] \
  "Engine outputs"       [list -to [get_ports eng*]] \
  "bsync"                [list -to [get_ports bsync]] \
  "Static inputs"        [list -from [get_ports {rst_n test_mode scan_en scan_in*}]] \
  "scan_out"             [list -to [get_ports scan_out*]]]

# Paths into a scan data pin are left to the shift mode, because the kit's
# Liberty keeps their setup arcs with scan_en held low.
proc worst { arguments delay } {
  foreach path [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 400 \
                  -endpoint_path_count 1 -sort_by_slack] {
    if { $::mode == "func" && [string match */SCD [get_full_name [get_property $path endpoint]]] } {
      continue
    }
    return $path
  }
  return ""
}

proc row { stream name path } {
  if { $path == "" } {
    puts $stream [format "%-20s %9s" $name "no path"]
    return
  }
  puts $stream [format "%-20s %9.3f  %s -> %s" $name [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set delay [expr { $corner == "slow" ? "max" : "min" }]
set check [expr { $delay == "max" ? "setup" : "hold" }]
set stream [open $::env(REPORT_FILE) w]
puts $stream "Path study, $mode mode, $corner corner, $check, CLK [get_property [get_clocks CLK] period] ns"
puts $stream "Database $stage, $clocks clocks, wires $parasitics"
puts $stream ""
puts $stream [format "%-20s %9s  %s" Class "Slack" "Startpoint -> endpoint"]

foreach {name arguments} $classes {
  row $stream $name [worst $arguments $delay]
}
puts $stream ""
set worst_path [worst {} $delay]
row $stream "Worst of all" $worst_path
close $stream

set detail [open $::env(REPORT_FILE).paths w]
foreach {name arguments} $classes {
  set path [worst $arguments $delay]
  if { $path != "" } {
    puts $detail "==== $name"
    close $detail
    report_checks {*}$arguments -path_delay $delay -group_path_count 1 -fields {slew cap fanout} \
      -format full_clock_expanded >> $::env(REPORT_FILE).paths
    set detail [open $::env(REPORT_FILE).paths a]
  }
}
close $detail

if { $worst_path == "" } {
  puts "FAIL no timed path"
  exit 1
}
puts "path study report ([file tail $::env(REPORT_FILE)]): worst $check slack [format %.3f [get_property $worst_path slack]] ns"
