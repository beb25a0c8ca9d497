# ==============================================================================
# report_gates.tcl    Clock gate distance to its sinks
# ==============================================================================

set gate_master sg13g2_slgcp_1
set limit 100.0
if { [info exists ::env(GATE_DISTANCE_LIMIT)] && $::env(GATE_DISTANCE_LIMIT) ne "" } {
  set limit $::env(GATE_DISTANCE_LIMIT)
}

read_db $::env(ODB_FILE)
if { [info exists ::env(EDIT_FILE)] && $::env(EDIT_FILE) ne "" } {
  source $::env(EDIT_FILE)
}

set block [ord::get_db_block]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]

set failures 0
set verdicts {}

proc result { ok item detail } {
  set line [format "%-4s  %-28s %s" [expr { $ok ? "PASS" : "FAIL" }] $item $detail]
  puts $line
  lappend ::verdicts $line
  if { !$ok } { incr ::failures }
}

# ------------------------------------------------------------------------------
# Sinks through the gate trees
# ------------------------------------------------------------------------------

# A load passes the clock on through GCLK of a gate and through a buffer,
# inverter or delay cell of its tree; a register or macro is a sink.
set relays [dict create]
proc relay_pin { master } {
  set name [$master getName]
  if { [dict exists $::relays $name] } { return [dict get $::relays $name] }
  set inputs 0
  set outputs {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } { continue }
    switch -- [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { lappend outputs [$mterm getName] }
    }
  }
  set pin ""
  if { $name eq $::gate_master } {
    set pin GCLK
  } elseif { $inputs == 1 && [llength $outputs] == 1 && ![$master isSequential] } {
    set pin [lindex $outputs 0]
  }
  dict set ::relays $name $pin
  return $pin
}

proc gate_sinks { inst } {
  set sinks {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net == "NULL" } { continue }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set load [$iterm getInst]
      set pin [relay_pin [$load getMaster]]
      if { $pin eq "" } {
        lappend sinks $load
      } else {
        lappend pending [[$load findITerm $pin] getNet]
      }
    }
  }
  return $sinks
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc enable_driver { inst } {
  set net [[$inst findITerm GATE] getNet]
  if { $net == "NULL" } { return "" }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

set rows {}
set idle {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $gate_master } { continue }
  set sinks [gate_sinks $inst]
  if { [llength $sinks] == 0 } {
    lappend idle [$inst getName]
    continue
  }
  lassign [centre $inst] gate_x gate_y
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [centre $sink] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count    [llength $sinks]
  set centre_x [expr { $sum_x / $count }]
  set centre_y [expr { $sum_y / $count }]
  set farthest 0.0
  foreach sink $sinks {
    lassign [centre $sink] x y
    set farthest [expr { max($farthest, abs($x - $gate_x) + abs($y - $gate_y)) }]
  }
  set enable ""
  set driver [enable_driver $inst]
  if { $driver ne "" } {
    lassign [centre $driver] x y
    set enable [expr { (abs($x - $gate_x) + abs($y - $gate_y)) / $dbu }]
  }
  lappend rows [list [string map {\\ ""} [$inst getName]] $count [expr { $gate_x / $dbu }] [expr { $gate_y / $dbu }] \
                  [expr { (abs($centre_x - $gate_x) + abs($centre_y - $gate_y)) / $dbu }] \
                  [expr { $farthest / $dbu }] $enable]
}
set rows [lsort -dictionary -index 0 $rows]

set output [open $::env(REPORT_FILE) w]
puts $output "Clock gates and their sinks"
puts $output "Database [file tail $::env(ODB_FILE)], master $gate_master, limit [format %.1f $limit] um to the sinks' centre"
puts $output "Distances are Manhattan, between cell centres. Sinks are the registers and macros behind the gate's own tree."
puts $output ""
puts $output [format "%-56s %5s %9s %9s %10s %10s %10s" \
                Gate Sinks "X (um)" "Y (um)" "Centre (um)" "Farthest" "Enable"]
foreach row $rows {
  lassign $row name count x y distance farthest enable
  puts $output [format "%-56s %5d %9.1f %9.1f %10.1f %10.1f %10s" $name $count $x $y $distance $farthest \
                  [expr { $enable eq "" ? "-" : [format %.1f $enable] }]]
}
puts $output ""

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if { [llength $rows] == 0 } {
  result 0 "gates found" "no $gate_master instance drives a register"
}
foreach name $idle {
  result 0 "gate sinks" "$name drives no register"
}
set far 0
set sum 0.0
set worst 0.0
set worst_name ""
foreach row $rows {
  lassign $row name count x y distance
  set sum [expr { $sum + $distance }]
  if { $distance > $worst } {
    set worst $distance
    set worst_name $name
  }
  if { $distance > $limit } {
    incr far
    result 0 "gate distance" [format "%s %.1f um from the centre of its %d sinks, limit %.1f um" \
                                $name $distance $count $limit]
  }
}
if { [llength $rows] > 0 } {
  result [expr { $far == 0 }] "gates at their sinks" \
    [format "%d of %d gates within %.1f um, mean %.1f um, worst %.1f um at %s" \
       [expr { [llength $rows] - $far }] [llength $rows] $limit [expr { $sum / [llength $rows] }] $worst $worst_name]
}

puts $output [join $verdicts "\n"]
close $output

if { $failures > 0 } {
  puts "Gate report ([file tail $::env(ODB_FILE)]): $failures items failed."
  exit 1
}
puts "Gate report ([file tail $::env(ODB_FILE)]): all items passed."
