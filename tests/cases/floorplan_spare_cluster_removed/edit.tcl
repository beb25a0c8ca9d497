# ==============================================================================
# edit.tcl    Spare cluster nearest the core's centre removed
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]

set clusters [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> x y] } {
    dict lappend clusters "$x $y" $inst
  }
}

set nearest {}
foreach anchor [dict keys $clusters] {
  lassign $anchor x y
  set distance [expr { abs([ord::microns_to_dbu $x] - $centre_x) + abs([ord::microns_to_dbu $y] - $centre_y) }]
  if { $nearest == {} || $distance < [lindex $nearest 0] } { set nearest [list $distance $anchor] }
}

# Tie nets go with their tie cells.
set anchor [lindex $nearest 1]
foreach inst [dict get $clusters $anchor] {
  set tie_net {}
  if { [string match *_TIE_* [$inst getName]] } { set tie_net [[$inst findITerm L_LO] getNet] }
  odb::dbInst_destroy $inst
  if { $tie_net != {} && $tie_net != "NULL" } { odb::dbNet_destroy $tie_net }
}
puts "Removed the [llength [dict get $clusters $anchor]] cells of the spare cluster at $anchor um"
