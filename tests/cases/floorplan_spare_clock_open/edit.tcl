# ==============================================================================
# edit.tcl    Clock pin of one spare register left open
# ==============================================================================

set block [ord::get_db_block]

set registers {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_[0-9]+_[0-9]+_SDFF_[0-9]+$} [$inst getName]] } { lappend registers [$inst getName] }
}
if { [llength $registers] == 0 } { utl::error FLW 953 "No spare register found." }

set name [lindex [lsort -dictionary $registers] 0]
[[$block findInst $name] findITerm CLK] disconnect
puts "Opened the clock pin of $name"
