# ==============================================================================
# pad_ring.tcl    Pad ring of esc_chip, side by side
# ==============================================================================

# ------------------------------------------------------------------------------
# Side table
# ------------------------------------------------------------------------------

# North and south run west to east, west and east run north to south. An
# entry is a port, which stands for its own pad, or a supply pad instance.
proc link_pads { link } {
  return [list link${link}_data\[0\] link${link}_data\[1\] link${link}_data\[2\] \
            link${link}_data\[3\] link${link}_slot]
}

proc engine_pads { engine } {
  set byte {}
  foreach bit {7 6 5 4} { lappend byte eng${engine}_data\[$bit\] }
  lappend byte eclk$engine
  foreach bit {3 2 1 0} { lappend byte eng${engine}_data\[$bit\] }
  return [concat $byte [list eng${engine}_valid]]
}

set pad_sides [dict create \
  IO_NORTH [concat [link_pads 0] pad_vdd_n0 pad_vss_n0 [link_pads 1] \
                   [link_pads 2] pad_vdd_n1 pad_vss_n1 [link_pads 3]] \
  IO_WEST  [concat [link_pads 4] pad_vdd_w0 pad_vss_w0 [link_pads 5] \
                   [link_pads 6] pad_vdd_w1 pad_vss_w1 [link_pads 7]] \
  IO_EAST  [concat [engine_pads 0] pad_iovdd_e0 pad_vdd_e0 pad_vss_e0 pad_iovss_e0 \
                   [engine_pads 1]] \
  IO_SOUTH [list clk rst_n pad_vdd_s0 pad_vss_s0 bclk bsync pad_iovdd_s0 pad_iovss_s0 \
                 test_mode scan_en scan_in\[0\] scan_in\[1\] scan_in\[2\] scan_in\[3\] \
                 pad_vdd_s1 pad_vss_s1 scan_out\[0\] scan_out\[1\] scan_out\[2\] scan_out\[3\] \
                 pad_iovdd_s1 pad_iovss_s1]]

# ------------------------------------------------------------------------------
# Pad lookup
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}

proc pad_of { block entry } {
  set inst [$block findInst $entry]
  if { $inst != "NULL" } {
    return $inst
  }
  set bterm [$block findBTerm $entry]
  if { $bterm == "NULL" } {
    utl::error FLW 901 "$entry of the side table is neither a pad nor a port."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [$iterm getInst]
    }
  }

  # Synthesis drops the pad of an input that drives nothing yet, such as
  # scan_in before the chains are stitched. The pad is put back under the
  # name that the netlist of the chip gives it.
  if { [$bterm getIoType] != "INPUT" } {
    utl::error FLW 902 "Port $entry reaches no pad cell."
  }
  set name "pad_[string map {\[ _ \] {}} $entry]\\/u_cell"
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_IOPadIn] $name]
  [$pad findITerm pad] connect [$bterm getNet]
  [$pad findITerm p2c] connect [odb::dbNet_create $block "[string map {\[ _ \] {}} $entry]_core"]
  utl::warn FLW 906 "Port $entry had no pad cell; $name was added."
  return $pad
}

# ------------------------------------------------------------------------------
# Rows and sites
# ------------------------------------------------------------------------------

set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set pad_width $::env(IO_WIDTH)
set corner    $::env(IO_LENGTH)

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1 -height $corner
make_fake_io_site -name IOLibCSite -width $corner -height $corner

make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

# Each side has 25 sites of 80 um. A supply pad that abuts another pad breaks
# the kit's rules, so the spare length of a side goes into equal gaps on both
# sides of every supply pad.
set die_side [expr { [ord::dbu_to_microns [[$block getDieArea] xMax]] }]
set row_start [expr { $io_offset + $corner }]
set row_length [expr { $die_side - 2 * $row_start }]

set placed_pads [dict create]
dict for {row entries} $pad_sides {
  set kinds [lmap entry $entries {
    expr { [[[pad_of $block $entry] getMaster] getName] in $supply_masters }
  }]
  set gaps 0
  set previous 0
  foreach supply [concat $kinds 0] {
    if { $supply || $previous } { incr gaps }
    set previous $supply
  }
  set spare [expr { $row_length - [llength $entries] * $pad_width }]
  if { $spare < 0 } {
    utl::error FLW 903 "$row holds [llength $entries] pads, more than its [expr {int($row_length / $pad_width)}] sites."
  }
  set gap [expr { $gaps > 0 ? floor($spare / $gaps) : 0.0 }]

  set position 0.0
  set previous 0
  foreach entry $entries supply $kinds {
    if { $supply || $previous } { set position [expr { $position + $gap }] }
    set previous $supply
    set inst [pad_of $block $entry]

    # West and east rows count from the south, so their order is turned.
    if { $row in {IO_NORTH IO_SOUTH} } {
      set location [expr { $row_start + $position }]
    } else {
      set location [expr { $die_side - $row_start - $position - $pad_width }]
    }
    place_pad -row $row -location $location [$inst getName]
    dict set placed_pads [$inst getName] 1
    set position [expr { $position + $pad_width }]
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isPad] && ![dict exists $placed_pads [$inst getName]] } {
    utl::error FLW 905 "Pad [$inst getName] is missing from the side table."
  }
}

place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

set pad_cells {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]] \
  $pad_cells

remove_io_rows

# ------------------------------------------------------------------------------
# Port pins on the bond pads
# ------------------------------------------------------------------------------

# The bond pad is a full metal stack. Signal ports are labelled on its
# Metal5 rather than its TopMetal2, because no signal may be drawn above
# Metal5; supply ports stay on TopMetal2 with the grid.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } { continue }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes { odb::dbBox_create $pin $metal5 {*}$box }
    $pin setPlacementStatus $status
  }
}
