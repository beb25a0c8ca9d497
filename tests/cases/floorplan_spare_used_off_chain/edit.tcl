# ==============================================================================
# edit.tcl    Spare register put to use but left off the chains
# ==============================================================================

set block [ord::get_db_block]

# The first spare register by name takes the data input of the design
# register nearest to it, as a metal change would, and keeps its place off
# the chains.
set registers {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_[0-9]+_[0-9]+_SDFF_[0-9]+$} [$inst getName]] } { lappend registers [$inst getName] }
}
if { [llength $registers] == 0 } { utl::error FLW 954 "No spare register found." }
set spare [$block findInst [lindex [lsort -dictionary $registers] 0]]
lassign [$spare getLocation] spare_x spare_y

set nearest {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } { continue }
  set data [[$inst findITerm D] getNet]
  if { $data == "NULL" } { continue }
  lassign [$inst getLocation] x y
  set distance [expr { abs($x - $spare_x) + abs($y - $spare_y) }]
  if { $nearest == {} || $distance < [lindex $nearest 0] } { set nearest [list $distance $data [$inst getName]] }
}

lassign $nearest distance data design
[$spare findITerm D] disconnect
[$spare findITerm D] connect $data
puts "[$spare getName]/D joined to [$data getName], the data input of $design"
