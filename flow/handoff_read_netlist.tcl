# ==============================================================================
# handoff_read_netlist.tcl    Links a hand-off netlist against the kit's LEF
# ==============================================================================

source [file dirname [info script]]/handoff_read.tcl

set kind $::env(NETLIST_KIND)
set item netlist_$kind

foreach lef_file $::env(LEF_FILES) {
  read_lef $lef_file
}
if { [catch { read_verilog $::env(NETLIST_FILE); link_design esc_chip } message] } {
  result 0 $item "[file tail $::env(NETLIST_FILE)] does not link: $message"
  finish
}

set physical_classes {COVER COVER_BUMP PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set logic 0
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set type [[$inst getMaster] getType]
  set is_physical 0
  foreach class $physical_classes {
    if { [string match $class $type] } { set is_physical 1; break }
  }
  if { $is_physical } { dict incr physical $type } else { incr logic }
}

# The shell compares the logic count of both netlists.
puts "LOGIC_INSTANCES $logic"
set counts [join [lmap {type count} $physical { format "%s %d" $type $count }] ", "]
if { $kind == "logical" } {
  result [expr { $logic > 0 && [dict size $physical] == 0 }] $item \
    "$logic instances linked, physical-only: [expr { $counts == "" ? "none" : $counts }]"
} else {
  set complete [expr { [dict exists $physical CORE_SPACER] && [dict exists $physical COVER] }]
  result [expr { $logic > 0 && $complete }] $item \
    "$logic logic instances linked, physical-only: [expr { $counts == "" ? "none" : $counts }]"
}

finish
