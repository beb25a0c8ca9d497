# ==============================================================================
# report_crossings.tcl    Crossings between CLK, CLK2 and CLK4 by group
# ==============================================================================

source [file dirname [info script]]/read_timing.tcl

set crossing_groups {CLK4 CLK  CLK CLK2  CLK2 CLK  CLK CLK4}
set period [get_property [get_clocks CLK] period]

# Every crossing is timed as one CLK period for setup and at the same edge
# for hold, with no exception.
set setup_relation [format %.3f $period]
set hold_relation  [format %.3f 0.0]

proc ns { seconds } { return [expr { $seconds * 1e9 }] }

# Capture edge less launch edge. A path's own arrival counts from the start
# of its clock's cycle, so a falling launch adds half a period.
set falling [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -fall_clock $clock] {
    dict set falling [get_full_name [get_property $pin instance]] [expr { [get_property $clock period] / 2 }]
  }
}

proc relation { path } {
  set launch [ns [expr { [$path data_arrival_time] - [[$path path] arrival] }]]
  set start [get_full_name [get_property [get_property $path startpoint] instance]]
  if { [dict exists $::falling $start] } { set launch [expr { $launch + [dict get $::falling $start] }] }
  set distance [expr { [ns [$path target_clk_time]] - $launch }]
  return [format %.3f [expr { abs($distance) < 0.0005 ? 0.0 : $distance }]]
}

proc listed { values } {
  if { [llength $values] == 0 } { return "-" }
  return [join $values /]
}

proc ends_of { path } {
  return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# Ports start no crossing. Scan data pins keep their setup arcs with the scan
# enable held low, so the chain's hops between domains are reported apart
# from the functional paths.
proc split_scan { paths } {
  set functional {}
  set scan {}
  foreach path $paths {
    if { [get_property [get_property $path startpoint] is_port] } { continue }
    if { [string match */SCD [get_full_name [get_property $path endpoint]]] } {
      lappend scan $path
    } else {
      lappend functional $path
    }
  }
  return [list $functional $scan]
}

proc register_clock { pin } {
  if { [get_property $pin is_port] } { return "" }
  set clock_pin [lindex [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == true"] 0]
  if { $clock_pin == "" } { return "" }
  return [get_name [lindex [get_property $clock_pin clocks] 0]]
}

# Registers by the clock that reaches them, with their data inputs.
set data_pins [dict create]
foreach clock_pin [all_registers -clock_pins] {
  foreach pin [get_pins -of_objects [get_property $clock_pin instance] -filter "direction == input"] {
    if { [get_property $pin is_clock] || [string match */SC? [get_full_name $pin]] } { continue }
    dict lappend data_pins [get_name [lindex [get_property $clock_pin clocks] 0]] $pin
  }
}

# Launch registers that reach a domain's data inputs through the netlist,
# whatever the constraints say, so that a false path or a clock group shows
# as a crossing that is not timed.
proc wired_launches { from to } {
  set launches [dict create]
  if { ![dict exists $::data_pins $to] } { return $launches }
  foreach start [get_fanin -to [dict get $::data_pins $to] -startpoints_only -trace_arcs enabled] {
    if { [register_clock $start] == $from } {
      dict set launches [get_full_name [get_property $start instance]] 1
    }
  }
  return $launches
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set output [open $::env(REPORT_FILE) w]
puts $output "Crossings between CLK, CLK2 and CLK4, corner $corner, mode $mode"
puts $output "Database [file tail $::env(ODB_FILE)], parasitics $parasitics"
puts $output ""
puts $output [format "%-12s %-10s %6s %10s %10s %-10s %12s %11s  %s" \
                Group Paths Ends "Setup (ns)" "Hold (ns)" Exceptions "Setup slack" "Hold slack" "Worst setup path"]

foreach {from to} $crossing_groups {
  set group "$from to $to"
  if { [llength [get_clocks -quiet $from]] == 0 || [llength [get_clocks -quiet $to]] == 0 } {
    puts $output [format "%-12s %s" $group "no such clocks in this mode"]
    continue
  }
  set arguments [list -from [get_clocks $from] -to [get_clocks $to] \
                   -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  lassign [split_scan [find_timing_paths {*}$arguments -path_delay max]] setup_paths setup_scan
  lassign [split_scan [find_timing_paths {*}$arguments -path_delay min]] hold_paths hold_scan

  set timed [dict create]
  foreach path [find_timing_paths {*}[lrange $arguments 0 3] -path_delay min_max \
                  -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if { ![get_property $start is_port] } { dict set timed [get_full_name [get_property $start instance]] 1 }
  }
  set untimed {}
  foreach launch [dict keys [wired_launches $from $to]] {
    if { ![dict exists $timed $launch] } { lappend untimed $launch }
  }
  set untimed_count [llength $untimed]

  foreach kind {functional scan} setup [list $setup_paths $setup_scan] hold [list $hold_paths $hold_scan] {
    set setup_relations [lsort -unique [lmap path $setup {relation $path}]]
    set hold_relations  [lsort -unique [lmap path $hold {relation $path}]]
    set delays 0
    foreach path [concat $setup $hold] {
      if { [$path is_path_delay] } { incr delays }
    }
    set setup_slack -
    set hold_slack  -
    set worst_path  ""
    if { [llength $setup] > 0 } {
      set setup_slack [format %.3f [get_property [lindex $setup 0] slack]]
      set worst_path  [ends_of [lindex $setup 0]]
    }
    if { [llength $hold] > 0 } { set hold_slack [format %.3f [get_property [lindex $hold 0] slack]] }
    set exceptions none
    if { $delays > 0 } { set exceptions max_delay }
    if { $kind == "functional" && $untimed_count > 0 } { set exceptions untimed }
    puts $output [format "%-12s %-10s %6d %10s %10s %-10s %12s %11s  %s" $group $kind [llength $setup] \
                    [listed $setup_relations] [listed $hold_relations] $exceptions $setup_slack $hold_slack $worst_path]
    if { $kind == "functional" } {
      set judged [list $setup_relations $hold_relations $delays $setup_slack $hold_slack [llength [concat $setup $hold]]]
    }
  }

  lassign $judged setup_relations hold_relations delays setup_slack hold_slack path_count
  if { $path_count == 0 && $untimed_count == 0 } { continue }
  set plain [expr { [lsearch -exact -not -all $setup_relations $setup_relation] == {} \
                    && [lsearch -exact -not -all $hold_relations $hold_relation] == {} \
                    && $delays == 0 && $untimed_count == 0 }]
  result $plain "$group constraint" \
    [string trim [format "setup %s ns, hold %s ns against %s and %s, %d under set_max_delay, %d launches untimed %s" \
       [listed $setup_relations] [listed $hold_relations] $setup_relation $hold_relation \
       $delays $untimed_count [lrange $untimed 0 1]]]
  result [expr { $setup_slack != "-" && $setup_slack >= 0 && $hold_slack != "-" && $hold_slack >= 0 }] \
    "$group slack" "setup $setup_slack ns, hold $hold_slack ns"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts $output ""
puts $output [join $verdicts "\n"]
close $output

if { $failures > 0 } {
  puts "Crossing report ($corner, $mode): $failures items failed."
  exit 1
}
puts "Crossing report ($corner, $mode): all items passed."
