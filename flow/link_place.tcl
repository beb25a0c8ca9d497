# ==============================================================================
# link_place.tcl    Link capture registers kept at their pads
# ==============================================================================

# Global placement can pull a link's capture register towards its receiver's
# logic, 600 um from the pad. The delay chain that the tree stage sets behind
# the pad then drives that wire, which costs about 0.4 ns of link setup at
# the slow corner. Each register that a link pad feeds is put at the core
# edge beside its pad, where the other links place theirs, and detailed
# placement legalizes it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if { ![string match link* [$bterm getName]] } { continue }
  set pad "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } { set pad [$iterm getInst] }
  }
  if { $pad == "NULL" } { utl::error FLW 984 "No pad on [$bterm getName]." }
  set output [$pad findITerm p2c]
  lassign [$output getAvgXY] - x y
  set x [expr { max([$core xMin], min([$core xMax], int($x))) }]
  set y [expr { max([$core yMin], min([$core yMax], int($y))) }]
  foreach iterm [[$output getNet] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$inst getMaster] isSequential] } {
      $inst setLocation $x $y
      incr moved
    }
  }
}
utl::info FLW 985 "$moved link capture registers put at the core edge beside their pads."
