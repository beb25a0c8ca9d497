# ==============================================================================
# read_timing.tcl    Loads a saved layout at one corner and mode
# ==============================================================================

# Each corner is timed in a session of its own, because with several corners
# loaded a divided clock takes the slow corner's latency up to its divider.
set corner $::env(CORNER)
switch -- $corner {
  slow    { set lib_files $::env(SLOW_LIB_FILES) }
  fast    { set lib_files $::env(FAST_LIB_FILES) }
  default { error "CORNER is $corner, not slow or fast" }
}
foreach lib_file $lib_files {
  read_liberty $lib_file
}

read_db $::env(ODB_FILE)
read_sdc $::env(MODE_SDC)
set mode [regsub {^esc_chip_} [file rootname [file tail $::env(MODE_SDC)]] ""]

# The mode SDCs keep ideal clocks for the stages before the tree.
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) != "" } {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted ([file tail $::env(SPEF_FILE)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

if { [info exists ::env(EDIT_FILE)] && $::env(EDIT_FILE) != "" } {
  source $::env(EDIT_FILE)
}

set failures 0
set verdicts {}

proc result { ok item detail } {
  set line [format "%-4s  %-28s %s" [expr { $ok ? "PASS" : "FAIL" }] $item $detail]
  puts $line
  lappend ::verdicts $line
  if { !$ok } { incr ::failures }
}
