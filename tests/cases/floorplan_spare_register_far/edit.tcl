# ==============================================================================
# edit.tcl    Spare registers beside the transmitters removed
# ==============================================================================

# The transmitters stand east of the SRAM groups, so without the spare
# registers east of 2,100 um their CLK2 registers have none within reach.
set block [ord::get_db_block]
set limit [ord::microns_to_dbu 2100]

set removed {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_[0-9]+_[0-9]+_SDFF_[0-9]+$} [$inst getName]] } { continue }
  lassign [$inst getLocation] x y
  if { $x < $limit } { continue }
  foreach pin {D SCD} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } { $net setDoNotTouch 0 }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
if { [llength $removed] == 0 } { utl::error FLW 956 "No spare register east of 2100 um." }
puts "Removed [llength $removed] spare registers: $removed"
