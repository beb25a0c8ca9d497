# ==============================================================================
# edit.tcl    Design flop 100 of chain 1 taken off its chain
# ==============================================================================

set block [ord::get_db_block]

# Repair may have put buffers, inverter pairs and delay cells between a flop
# and the next one's SCD.
proc scan_successor { net depth } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SCD" } { return [$iterm getInst] }
  }
  if { $depth == 0 } { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set found [scan_successor [$output getNet] [expr { $depth - 1 }]]
          if { $found != "" } { return $found }
        }
      }
    }
  }
  return ""
}

foreach iterm [[[$block findBTerm "scan_in\[1\]"] getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] isPad] } {
    set net [[[$iterm getInst] findITerm p2c] getNet]
  }
}

set chain {}
while { [llength $chain] < 101 } {
  set next [scan_successor $net 100]
  if { $next == "" } { break }
  lappend chain $next
  set net [[$next findITerm Q] getNet]
}
if { [llength $chain] < 101 } {
  utl::error FLW 955 "Chain 1 traced only [llength $chain] flops."
}

# Flop 101 takes the scan input of flop 100, whose own scan input is left open.
set flop      [lindex $chain 99]
set successor [lindex $chain 100]
set input [[$flop findITerm SCD] getNet]
[$flop findITerm SCD] disconnect
[$successor findITerm SCD] disconnect
[$successor findITerm SCD] connect $input
puts "Took [$flop getName] off chain 1, [$successor getName] follows its predecessor"
