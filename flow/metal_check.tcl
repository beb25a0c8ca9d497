# ==============================================================================
# metal_check.tcl    Timing and rules of a routed metal-only change
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set report [open $::env(METAL_CHECK_REPORT) w]

proc note { line } {
  puts $line
  puts $::report $line
}

set ::env(DEF_FILE) $::env(METAL_CHECK_DEF)
source [file dirname [info script]]/read_layout.tcl
set block [ord::get_db_block]
read_sdc $::env(METAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Whole chip
# ------------------------------------------------------------------------------

# Output pads drive the board load above their own Liberty limits, so their
# pins are left out of the rule counts.
proc rule_violations { } {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set counts {slew 0 capacitance 0 fanout 0}
  set kind {}
  foreach line [split $text "\n"] {
    if { [regexp {^max (slew|capacitance|fanout)} $line -> kind] } { continue }
    if { $kind == {} || ![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] } { continue }
    set pin [get_pins -quiet $name]
    if { $pin != {} } {
      set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
      if { $master != "NULL" && [$master isPad] } { continue }
    }
    dict incr counts $kind
  }
  return $counts
}

set faults {}
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    set slack [worst_slack -$delay -corner $corner]
    note [format "%-32s %10.3f" "Worst $check slack, $corner (ns)" $slack]
    if { round($slack * 1000) < 0 } { lappend faults "$check slack at $corner" }
  }
}
note [format "%-32s %10d" "Endpoints failing setup" [sta::endpoint_violation_count max]]
note [format "%-32s %10d" "Endpoints failing hold" [sta::endpoint_violation_count min]]
dict for {kind count} [rule_violations] {
  note [format "%-32s %10d" "[string totitle $kind] violations" $count]
  if { $count > 0 } { lappend faults "$kind violations" }
}

# ------------------------------------------------------------------------------
# New paths
# ------------------------------------------------------------------------------

# Each used spare: the worst path through its output, and for the register
# the paths to its data and scan pins.
proc path_slack { args } {
  with_output_to_variable text {
    report_checks {*}$args -format end -digits 3
  }
  foreach line [split $text "\n"] {
    if { [regexp {\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack] } {
      return $slack
    }
  }
  return "none"
}

if { [info exists ::env(METAL_USED)] && [file exists $::env(METAL_USED)] } {
  note ""
  note [format "%-30s %-8s %-22s %8s %8s %8s %8s" Spare Pin Cell "setup" "hold" "setup" "hold"]
  note [format "%-30s %-8s %-22s %8s %8s %8s %8s" "" "" "" slow slow fast fast]
  set stream [open $::env(METAL_USED)]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line name master
    set inst [$block findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] == "NULL" || [$iterm getSigType] in {POWER GROUND} } { continue }
      set pin [[$iterm getMTerm] getName]
      if { [$iterm isOutputSignal] } {
        lappend pins [list $pin -through]
      } elseif { $pin in {D SCD} } {
        lappend pins [list $pin -to]
      }
    }
    foreach item $pins {
      lassign $item pin option
      set values {}
      foreach corner {slow fast} {
        foreach delay {max min} {
          lappend values [path_slack $option [get_pins $name/$pin] -corner $corner -path_delay $delay]
        }
      }
      note [format "%-30s %-8s %-22s %8s %8s %8s %8s" $name $pin $master {*}$values]
    }
  }
  close $stream
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $::env(METAL_CHECK_REPORT).antenna]
note ""
note [format "%-32s %10d" "Nets over antenna limits" $antenna_nets]
if { $antenna_nets > 0 } { lappend faults "antenna nets" }

if { [llength $faults] > 0 } {
  note "FAIL  [join $faults {, }]"
  close $report
  exit 1
}
note "PASS  no negative slack, rule violation or antenna net"
close $report
if { [info exists ::env(METAL_ODB)] } {
  write_db $::env(METAL_ODB)
}
