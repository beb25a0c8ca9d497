# ==============================================================================
# report_power.tcl    Stage power on the workload's activity
# ==============================================================================

# Typical corner, as the sign-off's power figure
set typ_dir $::env(PLATFORM_DIR)/lib
read_liberty $typ_dir/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $typ_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach lib_file $::env(ADDITIONAL_TYP_LIBS) {
  read_liberty $lib_file
}

read_db $::env(ODB_FILE)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) != "" } {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted ([file tail $::env(SPEF_FILE)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

# The activity file holds one line per pin, set "::so::activity(PIN)"
# {toggles per second, high share}, with the hierarchy joined by dots, and
# only those lines are read. Pins
# that a later stage added, such as repair buffers, find no line and keep
# the default activity, so their count is reported.
namespace eval ::so {}
set stream [open $::env(ACTIVITY_FILE)]
while { [gets $stream line] >= 0 } {
  if { [string match {set "::so::activity(*} $line] } { eval $line }
}
close $stream
if { ![array exists ::so::activity] } {
  puts "FAIL  no activity in $::env(ACTIVITY_FILE)"
  exit 1
}
set period [get_property [get_clocks CLK] period]

set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set key [string map {/ .} [get_full_name $pin]]
  if { ![info exists ::so::activity($key)] } {
    incr missing
    continue
  }
  lassign $::so::activity($key) rate high
  set_power_activity -pins $pin -activity [expr { $rate * $period * 1e-9 }] -duty $high
  incr annotated
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [info exists ::so::activity($name)] } {
    lassign $::so::activity($name) rate high
    set_power_activity -input_ports $port -activity [expr { $rate * $period * 1e-9 }] -duty $high
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

with_output_to_variable text { report_power }
set output [open $::env(REPORT_FILE) w]
puts $output "Power of [file tail $::env(ODB_FILE)], typical corner, parasitics $parasitics"
puts $output "Activity from [file tail $::env(ACTIVITY_FILE)]: $annotated pins annotated, $missing without a line"
puts $output ""
puts $output $text
close $output
puts "Power report of [file tail $::env(ODB_FILE)]: $annotated pins annotated, $missing without a line"
if { $annotated == 0 } {
  puts "FAIL  no pin of the database matched the activity file"
  exit 1
}
