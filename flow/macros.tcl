# ==============================================================================
# macros.tcl    SRAM placement and the floorplan regions
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# ------------------------------------------------------------------------------
# SRAMs by bank number
# ------------------------------------------------------------------------------

# The bank number is the first number after "bank" in the instance path
# (u_bank_3, g_bank[3].u_bank and the like).
set srams [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "RM_IHPSG13_1P_256x32_c2_bm_bist" } { continue }
  if { ![regexp {bank[^0-9/]*([0-9]+)} [$inst getName] -> bank] } {
    utl::error FLW 911 "No bank number in SRAM instance [$inst getName]."
  }
  dict set srams [scan $bank %d] $inst
}
if { [lsort -integer [dict keys $srams]] != {0 1 2 3 4 5 6 7 8 9 10 11} } {
  utl::error FLW 912 "Expected SRAMs 0 to 11, found [lsort -integer [dict keys $srams]]."
}

# ------------------------------------------------------------------------------
# Group geometry
# ------------------------------------------------------------------------------

# The pins are on the bottom edge in R0. In each group the upper row stays R0
# and the lower row is MX, so both pin edges face the channel between them.
# The north and west bands hold the receivers.
set sram_width   416.64
set sram_height  118.78
set column_gap   30.0
set channel      100.0
set north_band   440.0
set west_band    560.0

set group_width [expr { 3 * $sram_width + 2 * $column_gap }]
set group_x     [expr { $core_lx + $west_band }]

set south_lower [expr { $core_ly }]
set south_upper [expr { $south_lower + $sram_height + $channel }]
set north_upper [expr { $core_uy - $north_band - $sram_height }]
set north_lower [expr { $north_upper - $channel - $sram_height }]

set rows [dict create \
  north_upper [list $north_upper R0 {0 1 2}] \
  north_lower [list $north_lower MX {6 7 8}] \
  south_upper [list $south_upper R0 {3 4 5}] \
  south_lower [list $south_lower MX {9 10 11}]]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Macros sit on the placement grid: x on a site, y on a row.
set site_width 0.48
set row_height 3.78

dict for {row spec} $rows {
  lassign $spec y orientation banks
  set y [expr { $core_ly + round(($y - $core_ly) / $row_height) * $row_height }]
  set column 0
  foreach bank $banks {
    set x [expr { $group_x + $column * ($sram_width + $column_gap) }]
    set x [expr { round($x / $site_width) * $site_width }]
    set inst [dict get $srams $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr column
  }
}

# ------------------------------------------------------------------------------
# Read registers at the pin edges
# ------------------------------------------------------------------------------

# A_DOUT leaves about 0.65 ns at the slow corner, so the read registers of
# each SRAM sit in a strip just outside its halo on the pin edge. The strip is
# cut into slices of four bits, so that every register stays within about
# 30 um of its own pin.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Registers whose D pin a net reaches, directly or, for a read register with
# an enable, through at most depth - 1 logic cells
proc read_registers { net depth } {
  set found {}
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } { continue }
    set inst [$load getInst]
    if { [[$load getMTerm] getName] == "D" } {
      lappend found $inst
    } elseif { $depth > 1 && [$inst findITerm CLK] == "NULL" && ![[$inst getMaster] isBlock] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[read_registers [$output getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return [lsort -unique $found]
}
set strip_depth 16.0
set slice_bits  4

dict for {bank inst} $srams {
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    set strip_uy [expr { [ord::dbu_to_microns [$box yMin]] - $halo_y }]
    set strip_ly [expr { $strip_uy - $strip_depth }]
  } else {
    set strip_ly [expr { [ord::dbu_to_microns [$box yMax]] + $halo_y }]
    set strip_uy [expr { $strip_ly + $strip_depth }]
  }

  set readers {}
  foreach iterm [$inst getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } { continue }
    set pin_box [$iterm getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    foreach inst [read_registers [$iterm getNet] 3] {
      lappend readers [list $pin_x $inst]
    }
  }
  if { [llength $readers] == 0 } {
    utl::warn FLW 915 "SRAM $bank has no read registers on A_DOUT."
    continue
  }
  set readers [lsort -integer -index 0 $readers]

  # Slices meet halfway between the last pin of one and the first of the next.
  set slice_lx [$box xMin]
  for {set first 0} {$first < [llength $readers]} {incr first $slice_bits} {
    set last [expr { min($first + $slice_bits, [llength $readers]) - 1 }]
    if { $last == [llength $readers] - 1 } {
      set slice_ux [$box xMax]
    } else {
      set slice_ux [expr { ([lindex $readers $last 0] + [lindex $readers [expr {$last + 1}] 0]) / 2 }]
    }
    set name read_${bank}_[expr { $first / $slice_bits }]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $slice_lx [ord::microns_to_dbu $strip_ly] $slice_ux [ord::microns_to_dbu $strip_uy]
    set group [odb::dbGroup_create $region $name]
    foreach reader [lrange $readers $first $last] {
      $group addInst [lindex $reader 1]
    }
    set slice_lx $slice_ux
  }
}

# ------------------------------------------------------------------------------
# Receivers at their pads
# ------------------------------------------------------------------------------

# Each receiver gets a region by its own pads, sized for its cells at 70 %:
# links 0 to 3 side by side under the north edge, links 4 to 7 one above the
# other along the west edge. A region keeps all other cells out, so it holds
# the receiver's logic too, the fan-in cones of its registers traced back to
# the next register or port. Cells shared by two links stay free.
proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [$master isPad] \
                 || [$inst findITerm CLK] != "NULL" || [$inst findITerm GCLK] != "NULL" }]
}

set owner [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {u_link_rx([0-9]+)[^0-9]} [$inst getName] -> link] } { continue }
  dict set owner [$inst getName] $link
  set queue [list $inst]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } { continue }
      foreach source [[$iterm getNet] getITerms] {
        if { ![$source isOutputSignal] } { continue }
        set driver [$source getInst]
        if { [is_register $driver] } { continue }
        set name [$driver getName]
        if { [dict exists $owner $name] } {
          if { [dict get $owner $name] != $link } { dict set owner $name shared }
          continue
        }
        dict set owner $name $link
        lappend queue $driver
      }
    }
  }
}

set link_cells [dict create]
set link_area  [dict create]
dict for {name link} $owner {
  if { $link == "shared" } { continue }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  dict lappend link_cells $link $inst
  dict incr link_area $link [expr { [$master getWidth] * [$master getHeight] / 1000000 }]
}

set receiver_density 0.70
set north_share [expr { ($core_ux - $core_lx) / 4 }]
set west_share  [expr { ($north_upper + $sram_height + $halo_y - $core_ly) / 4 }]
dict for {link cells} $link_cells {
  set needed [expr { [dict get $link_area $link] / $receiver_density }]
  if { $link < 4 } {
    set lx [expr { $core_lx + $link * $north_share }]
    set box [list $lx [expr { $core_uy - $needed / $north_share }] [expr { $lx + $north_share }] $core_uy]
  } else {
    set uy [expr { $north_upper + $sram_height + $halo_y - ($link - 4) * $west_share }]
    set box [list $core_lx [expr { $uy - $west_share }] [expr { $core_lx + $needed / $west_share }] $uy]
  }
  set region [odb::dbRegion_create $block receiver_$link]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  set group [odb::dbGroup_create $region receiver_$link]
  foreach inst $cells { $group addInst $inst }
  utl::info FLW 916 [format "Receiver %d: %d cells, %.0f um2, region %.0f %.0f %.0f %.0f" \
                       $link [llength $cells] [dict get $link_area $link] {*}$box]
}

# ------------------------------------------------------------------------------
# Transmitters at the east pads
# ------------------------------------------------------------------------------

# Each transmitter is held in the column between its SRAM group and the east
# pads, beside its own engine port: eng0 in the north, eng1 in the south.
set column_lx [expr { $group_x + $group_width + $halo_x }]
set senders [dict create \
  0 [list $column_lx $north_lower $core_ux [expr { $north_upper + $sram_height }]] \
  1 [list $column_lx $south_lower $core_ux [expr { $south_upper + $sram_height }]]]

dict for {engine box} $senders {
  set region [odb::dbRegion_create $block sender_$engine]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  set group [odb::dbGroup_create $region sender_$engine]
  foreach inst [$block getInsts] {
    if { [regexp "u_eng_tx${engine}\[^0-9\]" [$inst getName]] } {
      $group addInst $inst
    }
  }
}

# ------------------------------------------------------------------------------
# Clock generator room
# ------------------------------------------------------------------------------

# The clock generator gets an exclusive fence at the centre of the core, sized
# for its cells at half density, so the three domain roots start together.
set clkgen_insts {}
set clkgen_area 0.0
foreach inst [$block getInsts] {
  if { [regexp {(^|[^A-Za-z0-9_])u_clkgen[^A-Za-z0-9_]} [$inst getName]] } {
    lappend clkgen_insts $inst
    set master [$inst getMaster]
    set clkgen_area [expr { $clkgen_area + [ord::dbu_to_microns [$master getWidth]] \
                              * [ord::dbu_to_microns [$master getHeight]] }]
  }
}
if { [llength $clkgen_insts] == 0 } {
  utl::error FLW 913 "No clock generator cells (u_clkgen) found."
}

set fence_side [expr { max(40.0, ceil(sqrt($clkgen_area / 0.5) / $row_height) * $row_height) }]
set centre_x [expr { ($core_lx + $core_ux) / 2 }]
set centre_y [expr { ($south_upper + $sram_height + $north_lower) / 2 }]
set fence_lx [ord::microns_to_dbu [expr { $centre_x - $fence_side / 2 }]]
set fence_ly [ord::microns_to_dbu [expr { $centre_y - $fence_side / 2 }]]
set fence_ux [ord::microns_to_dbu [expr { $centre_x + $fence_side / 2 }]]
set fence_uy [ord::microns_to_dbu [expr { $centre_y + $fence_side / 2 }]]

set region [odb::dbRegion_create $block clkgen_room]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_lx $fence_ly $fence_ux $fence_uy
set group [odb::dbGroup_create $region clkgen_room]
foreach inst $clkgen_insts {
  $group addInst $inst
}
utl::info FLW 914 "Clock generator room of [format %.1f $fence_side] um for [llength $clkgen_insts] cells."
