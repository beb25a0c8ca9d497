# ==============================================================================
# link_place.tcl    Link capture registers kept at their pads
# ==============================================================================

# A link's capture register can land 400 to 600 um from its pad, pulled by
# its receiver's logic or held in the receiver's region, which for link 4
# starts 400 um below that link's pads. The delay chain that the tree stage
# sets behind the pad then drives that wire, which costs about 0.4 ns of
# link setup at the slow corner. Each register that a link pad feeds is put
# at the core edge beside its pad, where the other links place theirs. It
# joins the group of the region it then stands in, since detailed placement
# keeps other cells out of a region, and is legalized there.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0

proc group_at { block x y } {
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region == "NULL" } { continue }
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } { return $group }
    }
  }
  return "NULL"
}
foreach bterm [$block getBTerms] {
  if { ![string match link* [$bterm getName]] } { continue }
  set pad "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } { set pad [$iterm getInst] }
  }
  if { $pad == "NULL" } { utl::error FLW 984 "No pad on [$bterm getName]." }
  set output [$pad findITerm p2c]
  lassign [$output getAvgXY] - x y
  set inset [ord::microns_to_dbu 10]
  set x [expr { max([$core xMin], min([$core xMax] - $inset, int($x))) }]
  set y [expr { max([$core yMin], min([$core yMax] - $inset, int($y))) }]
  foreach iterm [[$output getNet] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$inst getMaster] isSequential] } {
      set group [$inst getGroup]
      if { $group != "NULL" } { $group removeInst $inst }
      set group [group_at $block $x $y]
      if { $group != "NULL" } { $group addInst $inst }
      $inst setLocation $x $y
      incr moved
    }
  }
}
utl::info FLW 985 "$moved link capture registers put at the core edge beside their pads."
