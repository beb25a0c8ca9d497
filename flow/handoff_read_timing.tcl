# ==============================================================================
# handoff_read_timing.tcl    Times the hand-off netlist, SPEF and SDC
# ==============================================================================

source [file dirname [info script]]/handoff_read.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)

foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
if { [catch { read_verilog $::env(NETLIST_FILE); link_design esc_chip } message] } {
  result 0 netlist_${corner}_$mode "[file tail $::env(NETLIST_FILE)] does not link: $message"
  finish
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set item spef_${corner}_$mode
sta::redirect_string_begin
set failed [catch { read_spef $::env(SPEF_FILE) } message]
set messages [sta::redirect_string_end]
if { $failed } {
  result 0 $item "[file tail $::env(SPEF_FILE)] is not readable: $message"
}

# The SPEF holds the bond pads and the antenna diode, which the netlist
# without physical cells leaves out. Every name that the timer cannot match
# must be such a cell of the physical netlist.
set physical_cells {}
set stream [open $::env(PHYSICAL_NETLIST_FILE)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*([A-Za-z_]\w*)\s+(\\?\S+)\s*\(} $line -> master name] } {
    dict set physical_cells [string map {\\ ""} $name] $master
  }
}
close $stream

set unmatched {}
set strays {}
foreach line [split $messages "\n"] {
  if { [regexp {^Warning 1648: .* instance (\S+):\S+ not found\.} $line -> name]
       || [regexp {^Warning 1650: .* net (\S+) not found\.} $line -> name] } {
    set name [string map {\\ ""} $name]
    if { [dict exists $physical_cells $name] && [get_cells -quiet $name] == "" } {
      dict set unmatched $name [dict get $physical_cells $name]
    } else {
      lappend strays $name
    }
  } elseif { [regexp {^(Warning|Error)} $line] } {
    lappend strays $line
  }
}
set by_master {}
foreach master [dict values $unmatched] { dict incr by_master $master }
set unmatched_text [join [lmap {master count} $by_master { format "%s %d" $master $count }] ", "]

# A driver with no load has no wire, so the SPEF has no net for it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set dangling {}
set unannotated {}
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers} $line] } { set section full; continue }
  if { [regexp {^Found (\d+) partially unannotated drivers} $line -> count] } {
    set section partial
    set partial $count
    continue
  }
  set pin_name [string trim $line]
  if { $pin_name == "" || $section != "full" } { continue }
  set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin_name]]]]
  set loads [expr { $loads + [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin_name]]]] }]
  if { $loads <= 1 } { lappend dangling $pin_name } else { lappend unannotated $pin_name }
}

if { !$failed } {
  set ok [expr { [llength $strays] == 0 && [llength $unannotated] == 0 && $partial == 0 }]
  set detail "unmatched physical-only cells: [expr { $unmatched_text == "" ? "none" : $unmatched_text }]"
  append detail ", drivers without load or wire: [expr { [llength $dangling] ? [listed $dangling] : "none" }]"
  if { [llength $strays] } { append detail ", other unmatched names or messages: [listed $strays 3]" }
  if { [llength $unannotated] } { append detail ", unannotated drivers: [llength $unannotated] ([listed $unannotated 3])" }
  if { $partial } { append detail ", partially annotated drivers: $partial" }
  result $ok $item $detail
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set item sdc_${corner}_$mode
if { [catch { read_sdc $::env(SDC_FILE) } message] } {
  result 0 $item "[file tail $::env(SDC_FILE)] is not readable: $message"
  finish
}

set expected {}
set source [open $::env(SOURCE_SDC_FILE)]
foreach {match name} [regexp -all -inline {create(?:_generated)?_clock\s[^\n]*?-name\s+(\S+)} [read $source]] {
  lappend expected $name
}
close $source
set expected [lsort $expected]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
result [expr { $clocks == $expected && [llength $clocks] > 0 }] $item \
  "clocks $clocks, source constraints define $expected"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set item timing_${corner}_$mode
report_checks -path_delay min_max -format end -group_path_count 2
set setup [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1]
set hold  [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1]
result [expr { [llength $setup] > 0 && [llength $hold] > 0 }] $item \
  "[llength $setup] setup and [llength $hold] hold paths (1000 a group at most), worst setup [format %.3f [worst_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns"

finish
