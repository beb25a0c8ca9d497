# ==============================================================================
# edit.tcl    Bits 0 and 1 of engine port 0 swapped in the pad ring
# ==============================================================================

set block [ord::get_db_block]

proc io_cell_of { block port } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } { return [$iterm getInst] }
  }
  error "$port reaches no IO cell"
}

set first  [io_cell_of $block {eng0_data[0]}]
set second [io_cell_of $block {eng0_data[1]}]
lassign [$first getLocation] first_x first_y
lassign [$second getLocation] second_x second_y

foreach pad [list $first $second] { $pad setPlacementStatus PLACED }
$first setLocation $second_x $second_y
$second setLocation $first_x $first_y
foreach pad [list $first $second] { $pad setPlacementStatus FIRM }
