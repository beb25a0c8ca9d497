# ==============================================================================
# edit.tcl    Scan inputs of two flops on chain 1 swapped
# ==============================================================================

set block [ord::get_db_block]

# Repair may have put buffers and chains of hold delay cells between a flop
# and the next one's SCD.
proc scan_successor { net depth } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SCD" } { return [$iterm getInst] }
  }
  if { $depth == 0 } { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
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

# Chain 1 from its pad, first 200 flops
foreach iterm [[[$block findBTerm "scan_in\[1\]"] getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] isPad] } {
    set net [[[$iterm getInst] findITerm p2c] getNet]
  }
}

set chain {}
while { [llength $chain] < 200 } {
  set next [scan_successor $net 100]
  if { $next == "" } { break }
  lappend chain $next
  set net [[$next findITerm Q] getNet]
}
if { [llength $chain] < 200 } {
  utl::error FLW 951 "Chain 1 traced only [llength $chain] flops."
}

# Swap the scan inputs of flops 100 and 200
set first  [[lindex $chain 99] findITerm SCD]
set second [[lindex $chain 199] findITerm SCD]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "Swapped the scan inputs of [[lindex $chain 99] getName] and [[lindex $chain 199] getName]"
