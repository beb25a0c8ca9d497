# ==============================================================================
# edit.tcl    SRAM 4 turned with its pins away from the channel
# ==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {bank[^0-9/]*4([^0-9]|$)} [$inst getName]] \
         && [[$inst getMaster] getName] == "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}
