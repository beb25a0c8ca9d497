# ==============================================================================
# handoff_read_lef.tcl    Reads the chip's abstract back into a new database
# ==============================================================================

source [file dirname [info script]]/handoff_read.tcl

set db [ord::get_db]
read_lef $::env(TECH_LEF)
read_lef $::env(BONDPAD_LEF)
if { [catch { read_lef $::env(LEF_FILE) } message] } {
  result 0 lef "[file tail $::env(LEF_FILE)] is not readable: $message"
  finish
}

set macro [$db findMaster esc_chip]
if { $macro == "NULL" } {
  result 0 lef "no macro esc_chip in [file tail $::env(LEF_FILE)]"
  finish
}

proc um { dbu } { return [format %.3f [ord::dbu_to_microns $dbu]] }

# Outline against the chip GDS
set size "[um [$macro getWidth]] [um [$macro getHeight]]"
set outline $::env(GDS_OUTLINE)
if { [llength $outline] != 2 } {
  result 0 lef_outline "no GDS outline to compare with ($outline)"
} else {
  set equal [expr { abs([lindex $size 0] - [lindex $outline 0]) < 0.001
                    && abs([lindex $size 1] - [lindex $outline 1]) < 0.001 }]
  result $equal lef_outline "macro [join $size { x }] um, chip GDS [join $outline { x }] um"
}

# Pins against the netlist's ports
set bondpad [$db findMaster $::env(BONDPAD_NAME)]
set pad_size "[um [$bondpad getWidth]] [um [$bondpad getHeight]]"
set pad_layers {}
foreach mpin [[$bondpad findMTerm pad] getMPins] {
  foreach box [$mpin getGeometry] { lappend pad_layers [[$box getTechLayer] getName] }
}

set ports [netlist_ports $::env(NETLIST_FILE)]
set missing {}
set off_pad {}
set signal_layers {}
foreach port $ports {
  set mterm [$macro findMTerm $port]
  if { $mterm == "NULL" } { lappend missing $port; continue }
  set on_pad 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict incr signal_layers $layer
      if { "[um [$box getDX]] [um [$box getDY]]" == $pad_size && $layer in $pad_layers } {
        set on_pad 1
      }
    }
  }
  if { !$on_pad } { lappend off_pad $port }
}
result [expr { [llength $missing] == 0 }] lef_pins \
  "[expr { [llength $ports] - [llength $missing] }] of [llength $ports] netlist ports[expr { [llength $missing] ? ", missing [listed $missing]" : "" }]"
result [expr { [llength $ports] > 0 && [llength $off_pad] == 0 && [llength $missing] == 0 }] lef_bond_pads \
  "signal pins on [join $pad_size { x }] um bond pad shapes, layers [dict keys $signal_layers][expr { [llength $off_pad] ? ", not on a bond pad: [listed $off_pad]" : "" }]"

set extra {}
set supplies {}
foreach mterm [$macro getMTerms] {
  set name [$mterm getName]
  if { [$mterm getSigType] in {POWER GROUND} } {
    set shapes 0
    foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
    if { $shapes > 0 } { dict set supplies $name [$mterm getSigType] }
  } elseif { $name ni $ports } {
    lappend extra $name
  }
}
set power  [llength [lsearch -all [dict values $supplies] POWER]]
set ground [llength [lsearch -all [dict values $supplies] GROUND]]
result [expr { $power > 0 && $ground > 0 && [llength $extra] == 0 }] lef_supplies \
  "supply pins [lsort [dict keys $supplies]][expr { [llength $extra] ? ", pins not in the netlist: [listed $extra]" : "" }]"

# Obstructions
set obstruction_layers {}
foreach box [$macro getObstructions] {
  dict incr obstruction_layers [[$box getTechLayer] getName]
}
result [expr { [dict size $obstruction_layers] > 0 }] lef_obstructions \
  "[llength [$macro getObstructions]] shapes on [lsort [dict keys $obstruction_layers]]"

finish
