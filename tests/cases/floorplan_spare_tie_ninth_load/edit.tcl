# ==============================================================================
# edit.tcl    Spare tie cell given a ninth input
# ==============================================================================

set block [ord::get_db_block]

proc loads { net } {
  set inputs {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend inputs $iterm }
  }
  return $inputs
}

# The first tie by name that holds 8 inputs takes one from the next tie of
# its cluster.
set ties {}
foreach inst [$block getInsts] {
  if { [regexp {^(spare_[0-9]+_[0-9]+)_TIE_([0-9]+)$} [$inst getName] -> cluster index] } {
    lappend ties [list [$inst getName] $cluster $index]
  }
}
set moved ""
foreach tie [lsort -dictionary -index 0 $ties] {
  lassign $tie name cluster index
  set full [[[$block findInst $name] findITerm L_LO] getNet]
  set other [$block findInst ${cluster}_TIE_[expr { $index + 1 }]]
  if { [llength [loads $full]] != 8 || $other == "NULL" } { continue }
  set iterm [lindex [loads [[$other findITerm L_LO] getNet]] 0]
  $iterm disconnect
  $iterm connect $full
  set moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to $name"
  break
}
if { $moved == "" } { utl::error FLW 952 "No spare tie with 8 inputs and a neighbour found." }
puts $moved
