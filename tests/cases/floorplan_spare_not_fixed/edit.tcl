# ==============================================================================
# edit.tcl    One spare gate left movable
# ==============================================================================

set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_[0-9]+_[0-9]+_NAND2_[0-9]+$} [$inst getName]] } { lappend gates [$inst getName] }
}
if { [llength $gates] == 0 } { utl::error FLW 954 "No spare NAND2 found." }

set name [lindex [lsort -dictionary $gates] 0]
[$block findInst $name] setPlacementStatus PLACED
puts "Set $name to PLACED"
