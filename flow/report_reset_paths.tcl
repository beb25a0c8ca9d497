# ==============================================================================
# report_reset_paths.tcl    Soft reset assertions into running logic
# ==============================================================================

source [file dirname [info script]]/read_timing.tcl

proc one_register { pattern } {
  set cells [get_cells -hierarchical -filter "is_sequential == true && full_name =~ $pattern"]
  if { [llength $cells] != 1 } { error "[llength $cells] registers match $pattern" }
  return $cells
}

# A fanout search also stops at gates that a held input blocks and at
# diodes. Only register, clock gate, SRAM and pad inputs take a value.
proc is_storage_end { pin } {
  set cell [get_property $pin instance]
  if { [get_property $cell is_sequential] || [get_property $cell is_memory] } { return 1 }
  return [string match IO_BOND_* [get_full_name $cell]]
}

# A clock gate belongs to a domain when every register behind it does.
# Its clock output may run through buffers before it reaches them.
proc gated_registers { cell } {
  set registers {}
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  while { [llength $outputs] > 0 } {
    set next {}
    foreach pin $outputs {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set load_cell [get_property $load instance]
        if { [get_property $load_cell is_sequential] || [get_property $load_cell is_memory] } {
          lappend registers [get_full_name $load_cell]
        } else {
          lappend next {*}[get_pins -of_objects $load_cell -filter "direction == output"]
        }
      }
    }
    set outputs $next
  }
  return $registers
}

proc output_of { cell } {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# Each soft reset domain with its soft reset register, its synchronizer and
# the hold registers that its sequence sets from cycle 0 to the end of its
# reset. The sequence with bit 2 also sets quiet.
set domains {
  datapath {u_core/u_config/soft_reset?2?*} u_core/u_clkgen/u_rst_dp {u_core/u_config/hold_dp* u_core/u_config/quiet*}
  transmit {u_core/u_config/soft_reset?1?*} u_core/u_clkgen/u_rst_tx {u_core/u_config/quiet*}
  receive  {u_core/u_config/soft_reset?0?*} u_core/u_clkgen/u_rst_rx {u_core/u_config/hold_rx*}
}
if { [info exists ::env(RESET_HOLDS)] } {
  dict for {domain holds} $::env(RESET_HOLDS) {
    set index [lsearch -exact $domains $domain]
    lset domains [expr { $index + 3 }] $holds
  }
}

# Reached ends that the holds cannot block. Quiet sets each engine port's
# registers to their reset values on the CLK2 edge after cycle 0, so the
# clear does not change them (the testbench checks the ports through its
# soft reset runs). A datapath reset gives up the SRAM contents, because
# every validity bit is cleared with it.
set allowed {
  transmit {IO_BOND_pad_eng?_data_?/* IO_BOND_pad_eng?_valid/*}
  datapath {u_core/u_bank*/u_sram/u_macro/*}
  receive  {}
}
if { [info exists ::env(RESET_LISTED)] } {
  dict for {domain patterns} $::env(RESET_LISTED) { dict set allowed $domain $patterns }
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

set output [open $::env(REPORT_FILE) w]
puts $output "Soft reset assertions into logic outside the domain, corner $corner, mode $mode"
puts $output "Database [file tail $::env(ODB_FILE)], parasitics $parasitics"
puts $output ""

foreach {domain soft_pattern sync holds} $domains {
  set soft [one_register $soft_pattern]
  set bypass [get_pins $sync/u_bypass/X]
  set driven 0
  foreach pin [get_fanout -from [output_of $soft] -endpoints_only -trace_arcs timing] {
    if { [string match $sync/* [get_full_name $pin]] } { incr driven }
  }

  # Members: every register whose clear the synchronizer drives
  set members [dict create]
  set outputs {}
  foreach cell [get_cells $sync/*] { dict set members [get_full_name $cell] 1 }
  foreach pin [get_fanout -from $bypass -endpoints_only -trace_arcs timing] {
    if { [get_property $pin is_port] } { continue }
    set cell [get_property $pin instance]
    if { ![dict exists $members [get_full_name $cell]] } { lappend outputs {*}[output_of $cell] }
    dict set members [get_full_name $cell] 1
  }

  set hold_pins {}
  foreach pattern $holds {
    set pin [output_of [one_register $pattern]]
    set_case_analysis 1 $pin
    lappend hold_pins $pin
  }

  # A clear changes a member's output without a clock edge. Each end its
  # outputs reach, with the holds at their held values, is a crossing.
  set ends [get_fanout -from $outputs -endpoints_only -trace_arcs enabled]
  set crossing {}
  set excused {}
  foreach pin $ends {
    set name [get_full_name $pin]
    if { [string match */SCD $name] || ![is_storage_end $pin] } { continue }
    set cell [get_property $pin instance]
    if { [dict exists $members [get_full_name $cell]] } { continue }
    if { [string match sg13g2_*lgcp_* [get_property $cell ref_name]] } {
      set inside 1
      foreach register [gated_registers $cell] {
        if { ![dict exists $members $register] } { set inside 0 }
      }
      if { $inside } { continue }
    }
    set listed 0
    foreach pattern [dict get $allowed $domain] {
      if { [string match $pattern $name] } { set listed 1 }
    }
    if { $listed } { lappend excused $name } else { lappend crossing $name }
  }

  puts $output "$domain: [dict size $members] registers, holds [join [lmap pin $hold_pins {get_full_name $pin}] {, }]"
  puts $output "  ends reached outside the domain: [expr { [llength $crossing] + [llength $excused] }]"
  puts $output "  unheld: [llength $crossing]"
  foreach name [lsort $crossing] { puts $output "    $name" }
  puts $output "  listed: [llength $excused]"
  foreach name [lsort $excused] { puts $output "    $name" }
  puts $output ""
  result [expr { $driven > 0 && [dict size $members] > 0 && [llength $ends] > 0 }] "$domain traced" \
    "[get_full_name $soft] reaches $driven synchronizer pins, [dict size $members] registers, [llength $ends] ends"
  result [expr { [llength $crossing] == 0 }] "$domain held" \
    "[llength $crossing] unheld ends, [llength $excused] listed"

  foreach pin $hold_pins { unset_case_analysis $pin }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts $output [join $verdicts "\n"]
close $output

if { $failures > 0 } {
  puts "Reset path report ($corner, $mode): $failures items failed."
  exit 1
}
puts "Reset path report ($corner, $mode): all items passed."
