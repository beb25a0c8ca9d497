# ==============================================================================
# report_clocks.tcl    Clock insertion and skew against the chip targets
# ==============================================================================

source [file dirname [info script]]/read_timing.tcl

set insertion_limit 3.5
set skew_limit      0.6
set crossing_groups {CLK4 CLK  CLK CLK2  CLK2 CLK  CLK CLK4}
set sram_master     RM_IHPSG13_1P_256x32_c2_bm_bist
set divider_sinks   {*u_clkgen/div_count*}

# ------------------------------------------------------------------------------
# Arrivals from the clk pin
# ------------------------------------------------------------------------------

# Times count from the pad's input pin, so the board driver that the SDC puts
# on clk is left out. Every flip-flop and SRAM of the kit samples on the
# rising edge at its own clock pin, also where the source edge is falling.
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
  if { [get_property $pin liberty_port] != "" } { set clk_pin $pin }
}
set pin_arrival(rise) [get_property $clk_pin arrival_max_rise]
set pin_arrival(fall) [get_property $clk_pin arrival_max_fall]

proc latency { pin edge } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" } { return "" }
  return [expr { $arrival - $::pin_arrival($edge) }]
}

proc spread { sinks edge } {
  set times {}
  set untimed 0
  foreach pin $sinks {
    set time [latency $pin $edge]
    if { $time == "" } { incr untimed; continue }
    lappend times [list $time [get_full_name $pin]]
  }
  set times [lsort -real -index 0 $times]
  return [list $times $untimed]
}

# ------------------------------------------------------------------------------
# Sinks by domain
# ------------------------------------------------------------------------------

# A clock that generates others also names their registers as its own, so
# each clock pin goes by the clock that reaches it. The divider registers
# belong to the clock generator, ahead of the CLK2 and CLK4 trees in the
# insertion budget, so they form a group of their own and stay out of the
# CLK domain's skew.
set falling [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -fall_clock $clock] {
    dict set falling [get_full_name $pin] 1
  }
}
set domains [dict create]
foreach pin [all_registers -clock_pins] {
  set edge [expr { [dict exists $falling [get_full_name $pin]] ? "fall" : "rise" }]
  set master [get_property [get_property [get_property $pin instance] liberty_cell] name]
  foreach clock [get_property $pin clocks] {
    if { [string match $divider_sinks [get_full_name $pin]] } {
      dict lappend domains [list [get_name $clock] $edge divider] $pin
      continue
    }
    dict lappend domains [list [get_name $clock] $edge ""] $pin
    if { $master == $sram_master } { dict lappend domains [list [get_name $clock] $edge SRAMs] $pin }
  }
}
set rows {}
foreach key [lsort -index 0 [dict keys $domains]] {
  lappend rows [list {*}$key [dict get $domains $key]]
}

set output [open $::env(REPORT_FILE) w]
puts $output "Clock insertion and skew, corner $corner, mode $mode"
puts $output "Database [file tail $::env(ODB_FILE)], parasitics $parasitics"
puts $output "Late arrivals with the mode's derates, from the clk pin; skew is their spread."
puts $output "The divider registers of the clock generator are listed apart and are not in the CLK skew."
puts $output ""
puts $output [format "%-6s %-5s %-6s %6s %9s %9s %9s %9s  %s" \
                Clock Edge Group Sinks "Root (ns)" "Min (ns)" "Max (ns)" "Skew (ns)" "Latest sink"]

foreach row $rows {
  lassign $row name edge part sinks
  lassign [spread $sinks $edge] times untimed
  set root 0.0
  set clock [get_clocks $name]
  if { [get_property $clock is_generated] } {
    set root [latency [get_property $clock sources] $edge]
  }
  set earliest [lindex $times 0 0]
  set latest   [lindex $times end 0]
  set skew     [expr { $latest - $earliest }]
  puts $output [format "%-6s %-5s %-6s %6d %9.3f %9.3f %9.3f %9.3f  %s" \
                  $name $edge [expr { $part == "" ? "all" : $part }] [llength $times] $root $earliest $latest $skew [lindex $times end 1]]

  set label [join [concat $name $part [expr { $edge == "fall" ? "falling edge" : "" }]]]
  if { $untimed > 0 } {
    result 0 "$label clocked" "$untimed clock pins get no clock arrival"
  }
  result [expr { $latest <= $insertion_limit }] "$label insertion" \
    [format "%.3f to %.3f ns, limit %.1f ns" $earliest $latest $insertion_limit]
  # Skew over each whole rising domain
  if { $edge == "rise" && $part == "" } {
    result [expr { $skew <= $skew_limit }] "$label skew" \
      [format "%.3f ns over %d sinks, limit %.1f ns" $skew [llength $times] $skew_limit]
  }
}

# ------------------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------------------

# The worst slew over every register and SRAM clock pin is given as a
# figure. The sign-off judges clock-pin slew at the typical corner.
set slew_worst 0.0
set slew_pin   ""
set slew_pins  0
foreach pin [all_registers -clock_pins] {
  incr slew_pins
  foreach slew [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
    if { $slew == "" } {
      result 0 "$mode clocked" "no slew at [get_full_name $pin]"
      continue
    }
    if { $slew > $slew_worst } {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
  }
}
puts $output ""
puts $output [format "Worst clock-pin slew %.3f ns at %s, over %d clock pins" $slew_worst $slew_pin $slew_pins]

# ------------------------------------------------------------------------------
# Crossing register pairs
# ------------------------------------------------------------------------------

# Scan data pins keep their setup arcs with the scan enable held low, so the
# chain's hops between domains are counted apart and left out of the pairs.
proc clock_pin_of { pin } {
  if { [get_property $pin is_port] } { return "" }
  return [lindex [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == true"] 0]
}

proc edge_of { pin } {
  if { [dict exists $::falling [get_full_name $pin]] } { return fall }
  return rise
}

puts $output ""
puts $output [format "%-12s %6s %6s %9s %9s  %s" Crossing Pairs "Scan" "Min (ns)" "Max (ns)" "Widest pair (launch clock pin -> capture clock pin)"]

set crossings 0
foreach {from to} $crossing_groups {
  if { [llength [get_clocks -quiet $from]] == 0 || [llength [get_clocks -quiet $to]] == 0 } { continue }
  incr crossings
  set group "$from to $to"
  set pairs [dict create]
  set scan_hops 0
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    if { [string match */SCD [get_full_name [get_property $path endpoint]]] } { incr scan_hops; continue }
    set launch  [clock_pin_of [get_property $path startpoint]]
    if { $launch == "" } { continue }
    set capture [get_property $path endpoint_clock_pin]
    set key "[get_full_name $launch] [get_full_name $capture]"
    if { [dict exists $pairs $key] } { continue }
    dict set pairs $key [expr { [latency $capture [edge_of $capture]] - [latency $launch [edge_of $launch]] }]
  }
  if { [dict size $pairs] == 0 } {
    puts $output [format "%-12s %6d %6d %9s %9s  %s" $group 0 $scan_hops - - "no register pair"]
    continue
  }
  set sorted [lsort -real -stride 2 -index 1 [dict get $pairs]]
  set low  [lindex $sorted 1]
  set high [lindex $sorted end]
  set widest [lindex $sorted end-1]
  if { abs($low) > abs($high) } { set widest [lindex $sorted 0] }
  puts $output [format "%-12s %6d %6d %9.3f %9.3f  %s" $group [dict size $pairs] $scan_hops $low $high \
                  [join $widest " -> "]]
  set worst [expr { max(abs($low), abs($high)) }]
  result [expr { $worst <= $skew_limit }] "$group pair skew" \
    [format "%.3f to %.3f ns over %d pairs, limit %.1f ns" $low $high [dict size $pairs] $skew_limit]
}

if { $crossings == 0 } {
  puts $output "No divided clock in this mode."
}

# ------------------------------------------------------------------------------
# SRAM leaves
# ------------------------------------------------------------------------------

# The SRAM read leaves about 0.65 ns of setup, so no clock gate may stand
# ahead of a macro or of the 32 read registers of its bank. The widest gap
# between their clock arrivals is given as a figure, since the SRAM read's
# own slack judges it.
proc gate_ahead { pin } {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } { return 0 }
    set cell [get_cells -of_objects $driver]
    if { [string match sg13g2_slgcp* [get_property $cell ref_name]] } { return 1 }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if { [llength $inputs] != 1 } { return 0 }
    set pin $inputs
  }
  return 0
}

set apart {}
set gated {}
set banks 0
set widest 0.0
foreach macro [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  incr banks
  set bank [file dirname [file dirname [get_full_name $macro]]]
  set macro_pin [get_pins -of_objects $macro -filter "name == A_CLK"]
  set macro_time [latency $macro_pin rise]
  set readers [get_cells -hierarchical -filter "is_sequential == true && full_name =~ $bank/rd_data*"]
  set pins [list $macro_pin]
  set worst 0.0
  foreach reader $readers {
    set clock_pin [get_pins -of_objects $reader -filter "is_clock == true"]
    lappend pins $clock_pin
    set time [latency $clock_pin rise]
    if { $time == "" || $macro_time == "" } { set worst 99.0; continue }
    set worst [expr { max($worst, abs($time - $macro_time)) }]
  }
  foreach pin $pins {
    if { [gate_ahead $pin] } {
      lappend gated $bank
      break
    }
  }
  set widest [expr { max($widest, $worst) }]
  if { [llength $readers] != 32 || $worst >= 99.0 } {
    lappend apart [format "%s (%d read registers, %.3f ns)" $bank [llength $readers] $worst]
  }
}
result [expr { $banks == 12 && [llength $apart] == 0 && [llength $gated] == 0 }] "SRAM leaves" \
  [format "%d macros, %d with a gate ahead, read registers within %.3f ns of their macro %s" \
     $banks [llength $gated] $widest [lrange $apart 0 2]]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts $output ""
puts $output [join $verdicts "\n"]
close $output

if { $failures > 0 } {
  puts "Clock report ($corner, $mode): $failures items failed."
  exit 1
}
puts "Clock report ($corner, $mode): all items passed."
