# ==============================================================================
# edit.tcl    One spare inverter of the wrong drive
# ==============================================================================

set block [ord::get_db_block]

set inverters {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_[0-9]+_[0-9]+_INV1_[0-9]+$} [$inst getName]] } { lappend inverters [$inst getName] }
}
if { [llength $inverters] == 0 } { utl::error FLW 955 "No spare INV1 found." }

set name [lindex [lsort -dictionary $inverters] 0]
set inst [$block findInst $name]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
puts "Swapped $name to sg13g2_inv_2"
