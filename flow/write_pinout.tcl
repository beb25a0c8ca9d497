# ==============================================================================
# write_pinout.tcl    Pinout datasheet from the routed chip
# ==============================================================================

source [file dirname [info script]]/read_layout.tcl

set block [ord::get_db_block]
proc um { dbu } { return [ord::dbu_to_microns $dbu] }

# ------------------------------------------------------------------------------
# Drive and rail voltages from the IO library
# ------------------------------------------------------------------------------

set io_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
set drive_of [dict create]
set volts_of [dict create]
set pad_rail_of [dict create]
set cell ""
set pin ""
set liberty [open $io_liberty]
foreach line [split [read $liberty] "\n"] {
  regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell
  regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin
  if { [regexp {^\s*drive_current\s*:\s*([0-9.]+)} $line -> current] } {
    dict set drive_of $cell $current
  }
  if { $pin == "pad" && [regexp {^\s*related_power_pin\s*:\s*"?(\w+)} $line -> rail] } {
    dict set pad_rail_of $cell $rail
  }
  if { [regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.]+)\s*\)} $line -> supply_pin volts] } {
    dict set volts_of $supply_pin $volts
  }
}
close $liberty

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

set die_side [um [[$block getDieArea] xMax]]

proc centre { box } {
  return [list [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2 }] \
               [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2 }]]
}

proc nearest_side { x y die_side } {
  set distances [list N [expr { $die_side - $y }] S $y W $x E [expr { $die_side - $x }]]
  set side N
  foreach {name distance} $distances {
    if { $distance < [dict get $distances $side] } { set side $name }
  }
  return $side
}

set pads {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { ![string match sg13g2_IOPad* $cell] } { continue }

  lassign [centre [$inst getBBox]] x y
  set side [nearest_side $x $y $die_side]
  set bond [$block findInst "IO_BOND_[$inst getName]"]
  if { $bond == "NULL" } {
    puts "ERROR: pad [$inst getName] has no bond pad"
    exit 1
  }
  lassign [centre [$bond getBBox]] bond_x bond_y
  set bond_size [format %.0f [um [[$bond getMaster] getWidth]]]

  # Supply cells have no pad pin, so their signal is read from their bond pad.
  set pin [$inst findITerm pad]
  if { $pin == "NULL" } { set pin [$bond findITerm pad] }
  set net [expr { $pin == "NULL" ? "NULL" : [$pin getNet] }]
  if { $net == "NULL" || [llength [$net getBTerms]] == 0 } {
    puts "ERROR: pad [$inst getName] reaches no port"
    exit 1
  }
  set signal [join [lsort [lmap bterm [$net getBTerms] { $bterm getName }]] /]

  set drive ""
  if { [dict exists $drive_of $cell] } { set drive "[dict get $drive_of $cell] mA" }

  switch -- [$net getSigType] {
    POWER   { set direction power }
    GROUND  { set direction ground }
    default { set direction [string tolower [[lindex [$net getBTerms] 0] getIoType]] }
  }
  if { $direction == "inout" } { set direction bidirectional }

  set rail ""
  if { [dict exists $pad_rail_of $cell] } { set rail [dict get $pad_rail_of $cell] }
  if { $direction in {power ground} } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] == $net } { set rail [[$iterm getMTerm] getName] }
    }
  }
  set supply ""
  if { $rail != "" && [dict exists $volts_of $rail] } {
    set supply "[expr { [string match io* $rail] ? {I/O} : {core} }] [dict get $volts_of $rail] V"
  }

  set along [expr { $side in {N S} ? $x : -$y }]
  lappend pads [list $side $along $signal $direction $cell $drive $supply \
                  [format %.2f $bond_x] [format %.2f $bond_y]]
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

proc table { rows } {
  set widths [lmap field [lindex $rows 0] { string length $field }]
  foreach row $rows {
    set widths [lmap field $row width $widths { expr { max($width, [string length $field]) } }]
  }
  set border [join [lmap width $widths { string repeat = $width }] " "]
  set lines [list $border]
  foreach row $rows {
    set cells [lmap field $row width $widths { format "%-*s" $width $field }]
    lappend lines [string trimright [join $cells " "]]
    if { [llength $lines] == 2 } { lappend lines $border }
  }
  lappend lines $border
  return [join $lines "\n"]
}

proc paragraph { text } {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if { $line != "" && [string length "$line $word"] > 74 } {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines "\n"]
}

set side_rows [dict create]
set cell_uses [dict create]
set cell_counts [dict create]
set supply_count 0
foreach side {N W E S} {
  set position 0
  set rows [list {Pad Signal Direction Cell Drive Supply "x (um)" "y (um)"}]
  foreach pad [lsort -real -index 1 [lsearch -all -inline -index 0 $pads $side]] {
    lassign $pad - - signal direction cell drive supply bond_x bond_y
    incr position
    lappend rows [list $side$position $signal $direction $cell $drive $supply $bond_x $bond_y]

    set use $direction
    if { $direction in {power ground} } {
      incr supply_count
      set use "[lindex $supply 0] supply"
    }
    dict set cell_uses $cell [list $use $drive]
    dict incr cell_counts $cell
  }
  dict set side_rows $side $rows
}

set cell_table [list {Cell Use Drive Pads}]
foreach cell [lsort [dict keys $cell_uses]] {
  lappend cell_table [list $cell {*}[dict get $cell_uses $cell] [dict get $cell_counts $cell]]
}

# ------------------------------------------------------------------------------
# Datasheet
# ------------------------------------------------------------------------------

set die_text [regsub {^(\d)(\d{3})$} [format %.0f $die_side] {\1,\2}]

set output [open $::env(PINOUT_FILE) w]
puts $output "..
   ==========================================================================
   pinout.rst    Euxenite-ESC pads, side by side
   ==========================================================================

   Generated by flow/write_pinout.tcl from the routed chip
   ([file tail $::env(DEF_FILE)]) with make pinout. Change the pad ring, not
   this file.

===================
Euxenite-ESC pinout
===================

1. Pad ring
===========

[paragraph "The pad ring of esc_chip holds [llength $pads] pads in a $die_text um square
die, [expr {[llength $pads] - $supply_count}] signal pads and $supply_count supply pads. Every pad
is an IO cell of the kit's sg13g2 IO library with a $bond_size um bond pad between
it and the seal ring. Each cell takes VDD, VSS, IOVDD and IOVSS from its
neighbours by abutment. The core side of a signal pad runs on VDD and its
pad side on IOVDD."]

[paragraph "Pads are named by side and counted from the west on the north and
south sides and from the north on the west and east sides, so N1 is the
north-west pad and S1 the south-west pad. Positions are bond pad centres in
um from the lower-left corner of the die. The drive is the drive current
of an output cell. The supply is the rail that a supply pad feeds, or the
rail of a signal pad's pad pin, at its nominal voltage."]

The pad cells are listed in the following table.

[table $cell_table]"

set side_names  {N North W West E East S South}
set side_orders {N "west to east" W "north to south" E "north to south" S "west to east"}
set section 1
foreach side {N W E S} {
  incr section
  set name [dict get $side_names $side]
  set title "$section. $name side"
  set rows [dict get $side_rows $side]
  puts $output "
$title
[string repeat = [string length $title]]

[paragraph "The [string tolower $name] side holds [expr {[llength $rows] - 1}] pads, given
from [dict get $side_orders $side] in the following table."]

[table $rows]"
}
close $output

puts "Pinout: [llength $pads] pads, $supply_count of them supply pads, written to $::env(PINOUT_FILE)"
