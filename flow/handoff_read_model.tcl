# ==============================================================================
# handoff_read_model.tcl    Reads the chip's Liberty model back into a timer
# ==============================================================================

source [file dirname [info script]]/handoff_read.tcl

set corner $::env(CORNER)
set item model_$corner
set library esc_chip_$corner

foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
if { [catch { read_liberty $::env(MODEL_FILE) } message] } {
  result 0 $item "[file tail $::env(MODEL_FILE)] is not readable: $message"
  finish
}
set cell [get_lib_cells -quiet $library/esc_chip]
if { $cell == "" } {
  result 0 $item "no cell esc_chip in library $library"
  finish
}

# Pins against the netlist's ports
set ports [netlist_ports $::env(NETLIST_FILE)]
set bits {}
set buses {}
set names [lmap pin [get_lib_pins $library/esc_chip/*] { get_name $pin }]
foreach name $names {
  if { [regexp {^(.*)\[\d+\]$} $name -> bus] } {
    lappend bits $name
    dict incr buses $bus
  }
}
set scalars {}
foreach name $names {
  if { ![string match {*\]} $name] && ![dict exists $buses $name] } { lappend scalars $name }
}
set bits [lsort [concat $bits $scalars]]
set missing {}
foreach port $ports { if { $port ni $bits } { lappend missing $port } }
set extra {}
foreach bit $bits { if { $bit ni $ports } { lappend extra $bit } }
result [expr { [llength $missing] == 0 && [llength $extra] == 0 }] ${item}_pins \
  "[llength $bits] pins for [llength $ports] netlist ports[expr { [llength $missing] ? ", missing [listed $missing]" : "" }][expr { [llength $extra] ? ", not in the netlist [listed $extra]" : "" }]"

# Timing through the model
# A board netlist places the model with every pin on a port of its own, and
# the ports are timed against CLK at the period of the mode's constraints.
set board $::env(WORK_DIR)/esc_chip_board_$corner.v
set stream [open $board w]
set top_ports [concat $scalars [dict keys $buses]]
puts $stream "module esc_chip_board ([join $top_ports {, }]);"
foreach port $top_ports {
  set direction [get_property [get_lib_pins $library/esc_chip/$port] direction]
  set range [expr { [dict exists $buses $port] ? "\[[expr { [dict get $buses $port] - 1 }]:0\] " : "" }]
  puts $stream "  $direction $range$port;"
}
puts $stream "  esc_chip u_chip ([join [lmap port $top_ports { format ".%s(%s)" $port $port }] {, }]);"
puts $stream "endmodule"
close $stream

set period ""
set sdc [open $::env(MODE_SDC)]
regexp {create_clock -name CLK -period ([0-9.]+)} [read $sdc] -> period
close $sdc
if { $period == "" } {
  result 0 ${item}_timing "no CLK period in [file tail $::env(MODE_SDC)]"
  finish
}

if { [catch { read_verilog $board; link_design esc_chip_board } message] } {
  result 0 ${item}_timing "the model does not link into a board netlist: $message"
  finish
}
create_clock -name CLK -period $period [get_ports clk]
set data_inputs [lsearch -all -inline -not [lmap port [all_inputs] { get_name $port }] clk]
set_input_delay 0 -clock CLK [get_ports $data_inputs]
set_output_delay 0 -clock CLK [all_outputs]
set setup [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1]
set hold  [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1]
report_checks -path_delay min_max -format end
result [expr { [llength $setup] > 0 && [llength $hold] > 0 }] ${item}_timing \
  "[llength $setup] setup and [llength $hold] hold paths through the model at CLK $period ns"

finish
