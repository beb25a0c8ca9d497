# ==============================================================================
# report_ports.tcl    Port timing at the pins by interface
# ==============================================================================

source [file dirname [info script]]/read_timing.tcl

# Interfaces marked timed must have paths in every mode. Control inputs held
# by case analysis and clock ports may have none.
set groups {
  "Link inputs"      input  {link*_data[*] link*_slot}     timed
  "Engine 0 outputs" output {eng0_data[*] eng0_valid}      timed
  "Engine 1 outputs" output {eng1_data[*] eng1_valid}      timed
  "bsync"            output {bsync}                        timed
  "ECLK outputs"     output {eclk0 eclk1}                  -
  "Control inputs"   input  {rst_n test_mode scan_en}      -
  "Scan inputs"      input  {scan_in[*]}                   -
  "Scan outputs"     output {scan_out[*]}                  -
}

proc ns { seconds } { return [expr { $seconds * 1e9 }] }

# Forwarded clock at its own port
proc pin_latency { clock } {
  set source [get_property $clock sources]
  if { [llength $source] != 1 || ![get_property $source is_port] } { return "-" }
  set arrival [get_property $source arrival_max_rise]
  if { $arrival == "" } { return "-" }
  return [format %.3f [expr { $arrival - [ns [lindex [$clock waveform] 0]] }]]
}

proc worst { ports direction delay } {
  set side [expr { $direction == "input" ? "-from" : "-to" }]
  return [lindex [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 \
                    -endpoint_path_count 1 -sort_by_slack] 0]
}

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

set output [open $::env(REPORT_FILE) w]
puts $output "Port timing at the pins, corner $corner, mode $mode"
puts $output "Database [file tail $::env(ODB_FILE)], parasitics $parasitics"
puts $output ""
puts $output [format "%-17s %5s %-6s %11s %12s %11s  %s" \
                Interface Ports Clock "At pin (ns)" "Setup slack" "Hold slack" "Worst setup path"]

foreach {name direction patterns need} $groups {
  set ports [get_ports -quiet $patterns]
  if { [llength $ports] == 0 } {
    result 0 "$name ports" "no port matches $patterns"
    continue
  }
  set setup [worst $ports $direction max]
  set hold  [worst $ports $direction min]

  set clock_name -
  set at_pin -
  set setup_slack -
  set hold_slack -
  set setup_path ""
  if { $setup != "" } {
    set clock [get_property $setup [expr { $direction == "input" ? "startpoint_clock" : "endpoint_clock" }]]
    set clock_name [get_name $clock]
    set at_pin [pin_latency $clock]
    set setup_slack [format %.3f [get_property $setup slack]]
    set setup_path "[get_full_name [get_property $setup startpoint]] -> [get_full_name [get_property $setup endpoint]]"
  }
  if { $hold != "" } { set hold_slack [format %.3f [get_property $hold slack]] }
  puts $output [format "%-17s %5d %-6s %11s %12s %11s  %s" \
                  $name [llength $ports] $clock_name $at_pin $setup_slack $hold_slack $setup_path]

  if { $setup == "" && $hold == "" } {
    if { $need == "timed" } { result 0 "$name timed" "no timed path" }
    continue
  }
  set ok [expr { ($setup_slack == "-" || $setup_slack >= 0) && ($hold_slack == "-" || $hold_slack >= 0) }]
  result $ok "$name slack" "setup $setup_slack ns, hold $hold_slack ns against $clock_name"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts $output ""
puts $output [join $verdicts "\n"]
close $output

if { $failures > 0 } {
  puts "Port report ($corner, $mode): $failures items failed."
  exit 1
}
puts "Port report ($corner, $mode): all items passed."
