# ==============================================================================
# edit.tcl    All spare registers but two wired into the logic
# ==============================================================================

set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_\d+_\d+_SDFF_\d+$} [$inst getName]] } { lappend registers $inst }
}
if { [llength $registers] < 3 } {
  utl::error FLW 981 "Only [llength $registers] spare registers in the layout."
}

# A wired output marks a spare as used.
foreach inst [lrange $registers 2 end] {
  [$inst findITerm Q] connect [odb::dbNet_create $block "used_[$inst getName]"]
}
puts "Wired [expr { [llength $registers] - 2 }] of [llength $registers] spare registers"
