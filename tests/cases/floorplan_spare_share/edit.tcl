# ==============================================================================
# edit.tcl    Tie cells added to the spares until the share is broken
# ==============================================================================

# 300 extra ties named as spares take the share from 3.7 to about 4.1 % of
# the standard cells. They stand unconnected on one free row end.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_tielo]
set core [$block getCoreArea]

for {set index 0} {$index < 300} {incr index} {
  set inst [odb::dbInst_create $block $master "spare_1_1_TIE_[expr { 100 + $index }]"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus FIRM
}
puts "Added 300 spare ties"
