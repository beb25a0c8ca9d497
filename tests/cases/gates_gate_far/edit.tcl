# ==============================================================================
# edit.tcl    One bank data gate moved 800 um west
# ==============================================================================

set block [ord::get_db_block]
set gate [$block findInst u_core/u_bank4/u_data_gate/u_cell]
if { $gate == "NULL" } { utl::error FLW 991 "No data gate in bank 4." }
lassign [$gate getLocation] x y
$gate setLocation [expr { $x - [ord::microns_to_dbu 800] }] $y
