# ==============================================================================
# edit.tcl    Every spare cell taken out of the layout
# ==============================================================================

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed $removed spare cells"
