# ==============================================================================
# check_floorplan.tcl    Placed chip against the floorplan and scan targets
# ==============================================================================

source [file dirname [info script]]/read_layout.tcl

if { [info exists ::env(EDIT_FILE)] && $::env(EDIT_FILE) != "" } {
  source $::env(EDIT_FILE)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set failures 0

proc result { ok item detail } {
  if { $ok } {
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr ::failures
  }
}

proc um { dbu } { return [ord::dbu_to_microns $dbu] }

# Settings of the flow, read from config.mk (plain "export NAME = value"
# lines). A variant's configuration includes the project's from its own
# folder and then sets its own.
set settings [dict create]

proc read_settings { path } {
  set config [open $path]
  foreach line [split [read $config] "\n"] {
    if { [regexp {^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> name] } {
      read_settings [file join [file dirname $path] $name]
    } elseif { [regexp {^\s*export\s+(\w+)\s*\+?=\s*(.*?)\s*$} $line -> name value] } {
      dict set ::settings $name $value
    }
  }
  close $config
}
read_settings $::env(FLOW_CONFIG)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set die_side         2640.0
set core_margin      20.0
set io_depth         320.0
set sites_per_side   25
set pad_pitch        80.0
set utilization_band {0.50 0.62}
set sram_master      RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_rows        {north_upper {0 1 2} north_lower {6 7 8} south_upper {3 4 5} south_lower {9 10 11}}
set signal_layers    {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers    {TopMetal1 TopMetal2}
set chain_count      4
set chain_tolerance  0.01

# Spare cells, held only where the configuration places them
set spare_masters {
  SDFF  sg13g2_sdfrbpq_1     INV1  sg13g2_inv_1      INV4  sg13g2_inv_4
  NAND2 sg13g2_nand2_1       NOR2  sg13g2_nor2_1     AND2  sg13g2_and2_1
  OR2   sg13g2_or2_1         AOI22 sg13g2_a22oi_1    AOI21 sg13g2_a21oi_1
  MUX2  sg13g2_mux2_1        XOR2  sg13g2_xor2_1     BUF2  sg13g2_buf_2
  BUF4  sg13g2_buf_4         DLY   sg13g2_dlygate4sd3_1
  DIODE sg13g2_antennanp     TIE   sg13g2_tielo
}
set spare_gate_kinds     {INV1 INV4 NAND2 NOR2 AND2 OR2 AOI22 AOI21 MUX2 XOR2 BUF2 BUF4 DLY}
set spare_gate_reach     200.0
set spare_register_reach 300.0
set spare_cell_share     0.04
set spare_area_share     0.015
set spare_tie_fanout     8
set domain_sources {
  CLK  {*u_clkgen*u_clk_mux*u_cell  *u_clkgen*u_rst_dp*u_bypass}
  CLK2 {*u_clkgen*u_clk2_mux*u_cell *u_clkgen*u_rst_tx*u_bypass}
  CLK4 {*u_clkgen*u_clk4_mux*u_cell *u_clkgen*u_rst_rx*u_bypass}
}

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set die_ok [expr { [um [$die xMin]] == 0 && [um [$die yMin]] == 0 \
                   && [um [$die xMax]] == $die_side && [um [$die yMax]] == $die_side }]
result $die_ok "die" [format "%.2f x %.2f um, target %.0f um square" \
                        [um [$die dx]] [um [$die dy]] $die_side]

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set planned [dict get $settings CORE_AREA]
set core_ok 1
foreach have $core_box want $planned {
  if { abs($have - $want) > 0.01 } { set core_ok 0 }
}
foreach edge $core_box outer [list $io_depth $io_depth [expr {$die_side - $io_depth}] [expr {$die_side - $io_depth}]] {
  if { abs($edge - $outer) < $core_margin - 0.5 } { set core_ok 0 }
}
result $core_ok "core" [format "%.2f %.2f %.2f %.2f um (config %s), at least %.0f um inside the pads" \
                          {*}$core_box $planned $core_margin]

# ------------------------------------------------------------------------------
# Placement and utilization
# ------------------------------------------------------------------------------

set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set cell_area 0.0
set unplaced {}
set srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isPad] || [$master getType] == "COVER" } { continue }
  if { ![$inst isPlaced] } { lappend unplaced [$inst getName] }
  if { [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] } { continue }
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getName] == $sram_master } {
    if { [regexp {bank[^0-9/]*([0-9]+)} [$inst getName] -> bank] } {
      dict set srams [scan $bank %d] $inst
    }
  }
}
result [expr { [llength $unplaced] == 0 }] "placed" "[llength $unplaced] unplaced instances [lrange $unplaced 0 4]"

# The number of lines is chosen so that the placed cells and SRAMs fit 62 %
# of the core, so the band holds while the placement regions stand. From
# the clock stage on they are released, and the tree, hold and repair
# buffers come on top, so only the floor is judged there. Far below it, the
# netlist has lost logic.
set utilization [expr { $cell_area / $core_area }]
lassign $utilization_band low high
if { [llength [$block getRegions]] > 0 } {
  result [expr { $utilization >= $low && $utilization <= $high }] "utilization" \
    [format "%.1f %% of the core (cells and SRAMs) at placement, band %.0f to %.0f %%" \
       [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  result [expr { $utilization >= $low }] "utilization" \
    [format "%.1f %% of the core (cells, SRAMs and tree and repair buffers), at least %.0f %%" \
       [expr {100 * $utilization}] [expr {100 * $low}]]
}

# ------------------------------------------------------------------------------
# SRAM groups, orientation and halos
# ------------------------------------------------------------------------------

set found [lsort -integer [dict keys $srams]]
result [expr { $found == {0 1 2 3 4 5 6 7 8 9 10 11} }] "SRAM count" "banks $found"

# Each upper SRAM is R0 (pins on its bottom edge) and faces the MX SRAM below
# it across the channel, whose pins are on its top edge.
set orientation_ok 1
set orientation_notes {}
foreach {upper lower} {north_upper north_lower south_upper south_lower} {
  foreach top_bank [dict get $sram_rows $upper] bottom_bank [dict get $sram_rows $lower] {
    if { ![dict exists $srams $top_bank] || ![dict exists $srams $bottom_bank] } { continue }
    set top    [dict get $srams $top_bank]
    set bottom [dict get $srams $bottom_bank]
    set top_box    [$top getBBox]
    set bottom_box [$bottom getBBox]
    set facing [expr { [$top getOrient] == "R0" && [$bottom getOrient] == "MX" \
                       && [$top_box yMin] > [$bottom_box yMax] \
                       && [$top_box xMin] == [$bottom_box xMin] }]
    if { !$facing } {
      set orientation_ok 0
      lappend orientation_notes "SRAM $top_bank [$top getOrient] over SRAM $bottom_bank [$bottom getOrient]"
    }
  }
}
result $orientation_ok "SRAM orientation" \
  [expr { $orientation_ok ? "every pin edge faces its channel" : [join $orientation_notes ", "] }]

set north_low  [expr { min([[[dict get $srams 6] getBBox] yMin], [[[dict get $srams 0] getBBox] yMin]) }]
set south_high [expr { max([[[dict get $srams 3] getBBox] yMax], [[[dict get $srams 9] getBBox] yMax]) }]
set groups_ok [expr { [um $north_low] > [um [$core yMax]] - 1000.0 && [um $south_high] < [um [$core yMin]] + 400.0 \
                      && [[[dict get $srams 9] getBBox] yMin] - [$core yMin] < [ord::microns_to_dbu 15.0] }]
result $groups_ok "SRAM groups" "SRAMs 0-2 and 6-8 in the north, 3-5 and 9-11 along the south edge"

# No standard cell may enter an SRAM or its halo.
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set keep_outs {}
dict for {bank sram} $srams {
  set box [$sram getBBox]
  lappend keep_outs [list $bank [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
                       [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
}
set intruders {}
foreach inst [$block getInsts] {
  if { ![string match CORE* [[$inst getMaster] getType]] } { continue }
  set cell [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out bank lx ly ux uy
    if { [$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy } {
      lappend intruders "[$inst getName] near SRAM $bank"
    }
  }
}
result [expr { [llength $intruders] == 0 }] "SRAM halos" \
  [format "%d cells inside a %.1f x %.1f um halo %s" [llength $intruders] [um $halo_x] [um $halo_y] [lrange $intruders 0 2]]

# Receivers and transmitters by the centre of their registers: links 0 to 3
# above the north SRAM group's floor, links 4 to 7 within 100 um of the SRAM
# groups' west edge or west of it, each transmitter east of the groups and in
# the half of its engine port.
set centres [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {(u_link_rx|u_eng_tx)([0-9]+)[^0-9]} [$inst getName] -> unit number] } { continue }
  lassign [$inst getLocation] x y
  dict lappend centres $unit$number [list $x $y]
}
set north_floor [[[dict get $srams 6] getBBox] yMin]
set groups_west [[[dict get $srams 9] getBBox] xMin]
set groups_east [[[dict get $srams 11] getBBox] xMax]
set die_middle  [ord::microns_to_dbu [expr { $die_side / 2 }]]
set astray {}
dict for {unit points} $centres {
  set x [expr { [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points] }]
  set y [expr { [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points] }]
  regexp {([0-9]+)$} $unit -> number
  if { [string match u_link_rx* $unit] } {
    set ok [expr { $number < 4 ? $y >= $north_floor : $x <= $groups_west + [ord::microns_to_dbu 100] }]
  } else {
    set ok [expr { $x >= $groups_east && ($number == 0 ? $y >= $die_middle : $y < $die_middle) }]
  }
  if { !$ok } { lappend astray [format "%s at (%.0f, %.0f)" $unit [um $x] [um $y]] }
}
result [expr { [dict size $centres] == 10 && [llength $astray] == 0 }] "unit sides" \
  "[dict size $centres] receivers and transmitters, [llength $astray] away from their pads [join $astray {, }]"

# The clock generator room holds the clock generator and nothing else.
set room_ok 0
set room_note "no clkgen_room region"

# From the clock stage on the regions are released, and the room is judged
# by the spread of the generator's cells around the core's centre.
if { [llength [$block getRegions]] == 0 } {
  set spread {}
  foreach inst [$block getInsts] {
    if { ![regexp {(^|[^A-Za-z0-9_])u_clkgen[^A-Za-z0-9_]} [$inst getName]] } { continue }
    lassign [$inst getLocation] x y
    lappend spread [list $x $y]
  }
  if { [llength $spread] > 0 } {
    set xs [lsort -integer [lmap point $spread { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $spread { lindex $point 1 }]]
    set centre_x [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }]
    set core_centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
    set width  [expr { [lindex $xs end] - [lindex $xs 0] }]
    set height [expr { [lindex $ys end] - [lindex $ys 0] }]
    set room_ok [expr { abs($centre_x - $core_centre_x) < [ord::microns_to_dbu 100] \
                        && $width < [ord::microns_to_dbu 250] && $height < [ord::microns_to_dbu 250] }]
    set room_note [format "regions released: %d clock generator cells within %.0f x %.0f um around x %.0f um" \
                     [llength $spread] [um $width] [um $height] [um $centre_x]]
  }
}
foreach region [$block getRegions] {
  if { [$region getName] != "clkgen_room" } { continue }
  set room [lindex [$region getBoundaries] 0]
  set strangers 0
  set members 0
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad] } { continue }
    set cell [$inst getBBox]
    set inside [expr { [$cell xMin] >= [$room xMin] && [$cell xMax] <= [$room xMax] \
                       && [$cell yMin] >= [$room yMin] && [$cell yMax] <= [$room yMax] }]
    set clkgen [regexp {(^|[^A-Za-z0-9_])u_clkgen[^A-Za-z0-9_]} [$inst getName]]
    if { $inside && $clkgen } { incr members }
    if { $inside && !$clkgen && [[$inst getMaster] getType] == "CORE" } { incr strangers }
  }
  set centre_x [expr { ([$room xMin] + [$room xMax]) / 2 }]
  set core_centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
  set room_ok [expr { $members > 0 && abs($centre_x - $core_centre_x) < [ord::microns_to_dbu 100] }]
  set room_note [format "%d clock generator cells and %d other cells in %.0f x %.0f um at (%.0f, %.0f)" \
                   $members $strangers [um [$room getDX]] [um [$room getDY]] \
                   [um [$room xMin]] [um [$room yMin]]]
}
result $room_ok "clock generator room" $room_note

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

proc port_side { port } {
  switch -regexp -- $port {
    {^link[0-3]_} { return N }
    {^link[4-7]_} { return W }
    {^(eng[01]_|eclk[01])} { return E }
    default { return S }
  }
}

proc pad_side { box die_side depth } {
  set cx [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2 }]
  set cy [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2 }]
  if { $cy > $die_side - $depth } { return N }
  if { $cy < $depth } { return S }
  if { $cx < $depth } { return W }
  return E
}

set side_count [dict create N 0 S 0 E 0 W 0]
set pad_of_port [dict create]
set core_supply_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match sg13g2_IOPad* [$master getName]] } { continue }
  dict incr side_count [pad_side [$inst getBBox] $die_side $io_depth]
  if { [$master getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss} } {
    lappend core_supply_pads $inst
  }
  set pad_pin [$inst findITerm pad]
  if { $pad_pin != "NULL" && [$pad_pin getNet] != "NULL" } {
    foreach bterm [[$pad_pin getNet] getBTerms] {
      dict set pad_of_port [$bterm getName] $inst
    }
  }
}
set count_ok 1
dict for {side count} $side_count {
  if { $count > $sites_per_side } { set count_ok 0 }
}
result $count_ok "pads per side" "N [dict get $side_count N], W [dict get $side_count W],\
 E [dict get $side_count E], S [dict get $side_count S] of $sites_per_side sites each"

set wrong_side {}
set missing {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } { continue }
  if { ![dict exists $pad_of_port $port] } { lappend missing $port; continue }
  set side [pad_side [[dict get $pad_of_port $port] getBBox] $die_side $io_depth]
  if { $side != [port_side $port] } { lappend wrong_side "$port on $side" }
}
result [expr { [llength $wrong_side] == 0 && [llength $missing] == 0 }] "signal pad sides" \
  "[llength $wrong_side] on a wrong side [lrange $wrong_side 0 5], [llength $missing] without a pad"

proc pad_centre { pad_of_port port axis } {
  set box [[dict get $pad_of_port $port] getBBox]
  if { $axis == "x" } { return [expr { ([$box xMin] + [$box xMax]) / 2 }] }
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

set order_notes {}
set south_x {}
foreach port [dict keys $pad_of_port] {
  if { [port_side $port] == "S" } { lappend south_x [list [pad_centre $pad_of_port $port x] $port] }
}
if { [lindex [lsort -integer -index 0 $south_x] 0 1] != "clk" } { lappend order_notes "clk is not the west end of the south side" }
foreach {first second axis sense} {0 1 x 1  1 2 x 1  2 3 x 1  4 5 y -1  5 6 y -1  6 7 y -1} {
  if { $sense * ([pad_centre $pad_of_port link${second}_slot $axis] - [pad_centre $pad_of_port link${first}_data\[0\] $axis]) <= 0 } {
    lappend order_notes "link $second is not after link $first"
  }
}
set middle [ord::microns_to_dbu [expr { $die_side / 2 }]]
foreach engine {0 1} sense {1 -1} {
  foreach port [list eng${engine}_valid eclk$engine {*}[lmap bit {0 1 2 3 4 5 6 7} {string cat eng${engine}_data\[$bit\]}]] {
    if { $sense * ([pad_centre $pad_of_port $port y] - $middle) <= 0 } { lappend order_notes "$port is in the wrong half" }
  }
  set clock_y [pad_centre $pad_of_port eclk$engine y]
  set above 0
  foreach bit {0 1 2 3 4 5 6 7} {
    if { [pad_centre $pad_of_port eng${engine}_data\[$bit\] y] > $clock_y } { incr above }
  }
  if { $above != 4 } { lappend order_notes "eclk$engine has $above of its byte above it" }
}
result [expr { [llength $order_notes] == 0 }] "pad order" \
  [expr { [llength $order_notes] ? [join $order_notes ", "] : "clk south-west, links in order, engines by half, eclk mid-byte" }]

# Pad ring against the pinout datasheet, pad by pad
set pinout_file [file normalize [file join [file dirname [info script]] .. doc pinout.rst]]
set listed [dict create]
if { [file readable $pinout_file] } {
  set pinout [open $pinout_file]
  set spans {}
  set header {}
  foreach line [split [read $pinout] "\n"] {
    if { [regexp {^=+( +=+)*\s*$} $line] } {
      set spans [regexp -all -inline -indices {=+} $line]
      lset spans end 1 end
      continue
    }
    if { $spans == {} || [string trim $line] == "" } { set spans {}; set header {}; continue }
    set fields [lmap span $spans { string trim [string range $line {*}$span] }]
    if { [lindex $fields 0] == "Pad" } { set header $fields; continue }
    if { "Signal" ni $header || "Cell" ni $header || ![regexp {^[NWES][0-9]+$} [lindex $fields 0]] } { continue }
    dict set listed [lindex $fields 0] [list [lindex $fields [lsearch $header Signal]] [lindex $fields [lsearch $header Cell]]]
  }
  close $pinout
}

set ring {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } { continue }
  set pin [$inst findITerm pad]
  if { $pin == "NULL" } {
    set bond [$block findInst "IO_BOND_[$inst getName]"]
    if { $bond != "NULL" } { set pin [$bond findITerm pad] }
  }
  set signal "no port"
  if { $pin != "NULL" && [$pin getNet] != "NULL" && [llength [[$pin getNet] getBTerms]] > 0 } {
    set signal [join [lsort [lmap bterm [[$pin getNet] getBTerms] { $bterm getName }]] /]
  }
  set box [$inst getBBox]
  set side [pad_side $box $die_side $io_depth]
  set along [expr { $side in {N S} ? [$box xMin] + [$box xMax] : -([$box yMin] + [$box yMax]) }]
  lappend ring [list $side $along $signal [[$inst getMaster] getName]]
}

# Pads whose signal moved are listed ahead of pads whose cell changed.
set moved {}
set pinout_notes {}
set compared 0
foreach side {N W E S} {
  set position 0
  foreach pad [lsort -integer -index 1 [lsearch -all -inline -index 0 $ring $side]] {
    lassign $pad - - signal cell
    set name $side[incr position]
    incr compared
    if { ![dict exists $listed $name] } {
      lappend pinout_notes "$name $signal missing from the pinout"
      continue
    }
    lassign [dict get $listed $name] listed_signal listed_cell
    set note "$name $signal $cell where the pinout has $listed_signal $listed_cell"
    if { $signal != $listed_signal } {
      lappend moved $note
    } elseif { $cell != $listed_cell } {
      lappend pinout_notes $note
    }
    dict unset listed $name
  }
}
foreach name [dict keys $listed] { lappend pinout_notes "$name of the pinout has no pad" }
set pinout_notes [concat $moved $pinout_notes]
result [expr { $compared > 0 && [llength $pinout_notes] == 0 }] "pinout" \
  [expr { [file readable $pinout_file] ? "$compared pads against doc/pinout.rst, [llength $pinout_notes] differ [join [lrange $pinout_notes 0 3] {, }]" \
                                       : "no pinout table at $pinout_file" }]

# ------------------------------------------------------------------------------
# Routing layers and the power grid
# ------------------------------------------------------------------------------

set layers_ok [expr { [dict get $settings MAX_ROUTING_LAYER] == "Metal5" \
                      && [dict get $settings MIN_ROUTING_LAYER] in $signal_layers }]
set stray {}
set decoder [odb::dbWireDecoder]
set wire_steps [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  set wire [$net getWire]
  if { $wire != "NULL" && !$supply } {
    $decoder begin $wire
    while { [set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $step ni $wire_steps } { continue }
      set layer [[$decoder getLayer] getName]
      if { $layer ni $signal_layers } {
        lappend stray "[$net getName] on $layer"
        break
      }
    }
  }
  if { !$supply && [llength [$net getSWires]] > 0 } { lappend stray "[$net getName] has special wires" }
}
result [expr { $layers_ok && [llength $stray] == 0 }] "routing layers" \
  "signals [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], [llength $stray] stray [lrange $stray 0 2]"

# Ring and straps on TopMetal1 and TopMetal2, Metal1 rails, Metal5 over SRAMs.
set supply_layers_seen [dict create]
set tm2_shapes {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net == "NULL" } { continue }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } { continue }
      set layer [[$shape getTechLayer] getName]
      dict incr supply_layers_seen $layer
      if { $layer == "TopMetal2" } { lappend tm2_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
    }
  }
}
set grid_ok 1
foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
  if { ![dict exists $supply_layers_seen $layer] } { set grid_ok 0 }
}
result $grid_ok "power grid layers" [join [lmap {layer count} $supply_layers_seen {string cat $layer ":" $count}] " "]

# TM2.bR: 5 um between TopMetal2 shapes where one is wider than 5 um and
# they run side by side for more than 50 um.
set wide [ord::microns_to_dbu 5.0]
set run  [ord::microns_to_dbu 50.0]
set close_pairs 0
foreach a $tm2_shapes {
  lassign $a ax0 ay0 ax1 ay1
  if { min($ax1 - $ax0, $ay1 - $ay0) <= $wide } { continue }
  foreach b $tm2_shapes {
    if { $a == $b } { continue }
    lassign $b bx0 by0 bx1 by1
    set overlap_x [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
    set overlap_y [expr { min($ay1, $by1) - max($ay0, $by0) }]
    set gap_y [expr { max($by0 - $ay1, $ay0 - $by1) }]
    set gap_x [expr { max($bx0 - $ax1, $ax0 - $bx1) }]
    if { ($overlap_x > $run && $gap_y > 0 && $gap_y < $wide) || ($overlap_y > $run && $gap_x > 0 && $gap_x < $wide) } {
      incr close_pairs
    }
  }
}
result [expr { $close_pairs == 0 }] "TopMetal2 spacing" "$close_pairs pairs closer than 5 um beside a wide shape"

set unjoined {}
foreach pad $core_supply_pads {
  set box [$pad getBBox]
  set net_name [expr { [[$pad getMaster] getName] == "sg13g2_IOPadVdd" ? "VDD" : "VSS" }]
  set joined 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] || [[$shape getTechLayer] getName] ni $supply_layers } { continue }
      if { [$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] \
             && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax] } { set joined 1 }
    }
  }
  if { !$joined } { lappend unjoined [$pad getName] }
}
result [expr { [llength $core_supply_pads] > 0 && [llength $unjoined] == 0 }] "supply pads joined" \
  "[expr {[llength $core_supply_pads] - [llength $unjoined]}] of [llength $core_supply_pads] core supply pads reach the ring [lrange $unjoined 0 3]"

set floating {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isPad] } { continue }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr { [llength $floating] == 0 }] "cell supplies" \
  "[llength $floating] supply pins off the grid [lrange $floating 0 3]"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

# Follows a net back through the cells whose masters match the pattern, from
# their input pin, to one of the named root nets. Returns the root's name, or
# none, and the number of inverters passed. Results are kept per net.
proc trace_back { net roots through memo } {
  upvar #0 $memo known
  set path {}
  set found none
  set inversions 0
  while { $net != "NULL" } {
    set name [$net getName]
    if { [dict exists $roots $name] } { set found [dict get $roots $name]; break }
    if { [dict exists $known $name] } {
      lassign [dict get $known $name] found further
      incr inversions $further
      break
    }
    lappend path $name $inversions
    set source [driver $net]
    if { $source == "NULL" } { break }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp $through $master] } { break }
    if { [string match sg13g2_inv* $master] } { incr inversions }
    set input [$inst findITerm [expr { [regexp {lgcp} $master] ? "CLK" : "A" }]]
    set net [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
  }
  foreach {name before} $path { dict set known $name [list $found [expr { $inversions - $before }]] }
  return [list $found $inversions]
}

# Clocks pass buffers, inverters, delay cells and clock gates, so the ECLK
# registers on an inverted CLK count as CLK. Reset and scan enable pass
# buffers, delay cells and pairs of inverters.
proc clock_domain { inst } {
  set pin [$inst findITerm CLK]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } { return none }
  return [lindex [trace_back [$pin getNet] $::clock_roots {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} ::clock_memo] 0]
}

proc pin_source { inst pin roots memo } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } { return none }
  lassign [trace_back [$iterm getNet] $roots {^sg13g2_(buf|inv|dlygate)} $memo] found inversions
  return [expr { $inversions % 2 ? "inverted $found" : $found }]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Points are binned at 100 um. Rings of bins are searched outwards until no
# unsearched bin can hold a nearer point.
set bin_size  [ord::microns_to_dbu 100]
set bin_limit [expr { max([$core dx], [$core dy]) / $bin_size + 2 }]

proc make_bins { points } {
  set bins [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend bins "[expr { $x / $::bin_size }] [expr { $y / $::bin_size }]" $point
  }
  return $bins
}

proc nearest { bins x y } {
  set column [expr { $x / $::bin_size }]
  set row    [expr { $y / $::bin_size }]
  set best {}
  for {set ring 0} {$ring <= $::bin_limit} {incr ring} {
    if { $best != {} && [lindex $best 0] <= ($ring - 1) * $::bin_size } { break }
    for {set i [expr { $column - $ring }]} {$i <= $column + $ring} {incr i} {
      for {set j [expr { $row - $ring }]} {$j <= $row + $ring} {incr j} {
        if { max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins "$i $j"] } { continue }
        foreach point [dict get $bins "$i $j"] {
          lassign $point px py name
          set distance [expr { abs($px - $x) + abs($py - $y) }]
          if { $best == {} || $distance < [lindex $best 0] } { set best [list $distance $name] }
        }
      }
    }
  }
  return $best
}

proc inside { x y boxes } {
  foreach box $boxes {
    lassign $box lx ly ux uy
    if { $x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy } { return 1 }
  }
  return 0
}

set spare_check [dict exists $settings SPARE_CELLS_TCL]
set unused_spares {}

if { $spare_check } {
  set clock_roots [dict create]
  set reset_roots [dict create]
  dict for {domain patterns} $domain_sources {
    foreach pattern $patterns kind {clock reset} {
      set found [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $pattern]
      if { [llength $found] != 1 } { continue }
      set net [[[$block findInst [lindex $found 0]] findITerm X] getNet]
      if { $net != "NULL" } { dict set ${kind}_roots [$net getName] $domain }
    }
  }
  set enable_roots [dict create]
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      dict set enable_roots [[[[$iterm getInst] findITerm p2c] getNet] getName] scan_en
    }
  }
  set clock_memo  [dict create]
  set reset_memo  [dict create]
  set enable_memo [dict create]

  # Spares by name, standard cells and design registers
  set spares {}
  set misnamed {}
  set loose {}
  set clusters [dict create]
  set cell_points {}
  set gate_points {}
  set spare_registers {}
  set design_registers {}
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match CORE* [$master getType]] || [regexp {^sg13g2_(fill|decap)} [$master getName]] } { continue }
    set name [$inst getName]
    lappend cell_points [list {*}[centre $inst] $name]
    if { ![string match spare_* $name] } {
      if { [$inst findITerm CLK] != "NULL" && [$inst findITerm GCLK] == "NULL" } { lappend design_registers $inst }
      continue
    }
    lappend spares $inst
    set spare_area [expr { $spare_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED} } { lappend loose "$name [$inst getPlacementStatus]" }
    if { ![regexp {^spare_([0-9]+)_([0-9]+)_([A-Z0-9]+)_([0-9]+)$} $name -> x y kind index] \
           || ![dict exists $spare_masters $kind] } {
      lappend misnamed $name
      continue
    }
    if { [dict get $spare_masters $kind] != [$master getName] } {
      lappend misnamed "$name is [$master getName]"
    }
    dict lappend clusters "${x}_$y" $kind
    if { $kind in $spare_gate_kinds } { lappend gate_points [list {*}[centre $inst] $name] }
    if { $kind == "SDFF" } { lappend spare_registers $inst }
  }
  set full_clusters 0
  dict for {anchor kinds} $clusters {
    if { "SDFF" in $kinds } { incr full_clusters }
  }
  result [expr { [llength $spares] > 0 && [llength $loose] == 0 }] "spares placed" \
    "[llength $spares] spares in [dict size $clusters] clusters ($full_clusters with registers),\
 [llength $loose] not fixed [join [lrange $loose 0 3] {, }]"
  result [expr { [llength $misnamed] == 0 }] "spare names" \
    "[llength $misnamed] not spare_X_Y_KIND_N with the kind's master [join [lrange $misnamed 0 3] {, }]"

  # Every standard cell to its nearest spare gate, centre to centre
  if { [llength $gate_points] == 0 } {
    result 0 "spare gate reach" "no spare gates in the layout"
  } else {
    set gate_bins [make_bins $gate_points]
    set gate_worst {}
    foreach point $cell_points {
      lassign $point x y name
      set found [nearest $gate_bins $x $y]
      if { $gate_worst == {} || [lindex $found 0] > [lindex $gate_worst 0] } { set gate_worst [list {*}$found $name] }
    }
    lassign $gate_worst distance spare name
    result [expr { [um $distance] <= $spare_gate_reach }] "spare gate reach" \
      [format "%.1f um from %s to %s, at most %.0f um" [um $distance] $name $spare $spare_gate_reach]
  }

  # Every design register to the nearest spare register of its own domain
  set register_points [dict create CLK {} CLK2 {} CLK4 {}]
  foreach inst $spare_registers {
    set domain [clock_domain $inst]
    if { [dict exists $register_points $domain] } {
      dict lappend register_points $domain [list {*}[centre $inst] [$inst getName]]
    }
  }
  set register_notes {}
  set register_ok 1
  set untraced {}
  dict for {domain points} $register_points {
    set bins [make_bins $points]
    set worst {}
    set beyond 0
    foreach inst $design_registers {
      if { [clock_domain $inst] != $domain } { continue }
      lassign [centre $inst] x y
      set found [nearest $bins $x $y]
      if { $found == {} } { set worst {}; set beyond -1; break }
      if { [um [lindex $found 0]] > $spare_register_reach } { incr beyond }
      if { $worst == {} || [lindex $found 0] > [lindex $worst 0] } { set worst [list {*}$found [$inst getName]] }
    }
    if { $beyond < 0 } {
      set register_ok 0
      lappend register_notes "$domain has no spare register"
    } elseif { $worst != {} } {
      lassign $worst distance spare name
      if { $beyond > 0 } { set register_ok 0 }
      lappend register_notes [format "%s %.1f um from %s to %s (%d beyond)" $domain [um $distance] $name $spare $beyond]
    }
  }
  foreach inst $design_registers {
    if { [clock_domain $inst] ni {CLK CLK2 CLK4} } { lappend untraced [$inst getName] }
  }
  if { [llength $untraced] > 0 } {
    set register_ok 0
    lappend register_notes "[llength $untraced] registers of no domain [join [lrange $untraced 0 2]]"
  }
  result $register_ok "spare register reach" \
    [format "%s, at most %.0f um" [join $register_notes ", "] $spare_register_reach]

  set count_share [expr { double([llength $spares]) / [llength $cell_points] }]
  set area_share  [expr { $spare_area / $core_area }]
  result [expr { $count_share <= $spare_cell_share && $area_share <= $spare_area_share }] "spare share" \
    [format "%d of %d standard cells (fill cells left out) %.2f %%, %.0f um2 %.3f %% of the core, at most %.1f %% and %.1f %%" \
       [llength $spares] [llength $cell_points] [expr { 100 * $count_share }] $spare_area [expr { 100 * $area_share }] \
       [expr { 100 * $spare_cell_share }] [expr { 100 * $spare_area_share }]]

  set tie_worst {0 none}
  set tie_over 0
  foreach inst $spares {
    if { ![string match spare_*_TIE_* [$inst getName]] } { continue }
    set loads 0
    set output [$inst findITerm L_LO]
    if { $output != "NULL" && [$output getNet] != "NULL" } {
      foreach iterm [[$output getNet] getITerms] {
        if { [$iterm isInputSignal] } { incr loads }
      }
    }
    if { $loads > $spare_tie_fanout } { incr tie_over }
    if { $loads > [lindex $tie_worst 0] } { set tie_worst [list $loads [$inst getName]] }
  }
  result [expr { $tie_over == 0 }] "spare tie fanout" \
    "at most [lindex $tie_worst 0] inputs on [lindex $tie_worst 1], $tie_over ties above $spare_tie_fanout"

  # Each spare register is clocked from one of the three domains and takes
  # that domain's reset, and scan_en, none of them inverted. The domain is
  # the one that the registers around it need (flow/spare_domains.tcl), which
  # the register reach item judges. One whose data input is still on a tie
  # net is unused.
  set pin_faults {}
  foreach inst $spare_registers {
    set clock  [clock_domain $inst]
    set reset  [pin_source $inst RESET_B $reset_roots ::reset_memo]
    set enable [pin_source $inst SCE $enable_roots ::enable_memo]
    set faults {}
    if { $clock ni {CLK CLK2 CLK4} } { lappend faults "CLK from $clock" }
    if { $reset != $clock } { lappend faults "RESET_B from $reset" }
    if { $enable != "scan_en" } { lappend faults "SCE from $enable" }
    if { [llength $faults] > 0 } { lappend pin_faults "[$inst getName]: [join $faults {, }]" }
    set data [[$inst findITerm D] getNet]
    if { $data != "NULL" && [string match spare_*_TIE_*_net [$data getName]] } {
      lappend unused_spares [$inst getName]
    }
  }
  result [expr { [llength $spare_registers] > 0 && [llength $pin_faults] == 0 }] "spare register pins" \
    "[expr { [llength $spare_registers] - [llength $pin_faults] }] of [llength $spare_registers] on one domain's\
 clock and reset and on scan_en [join [lrange $pin_faults 0 2] {; }]"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc is_scan_flop { inst } { return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] }

# Follows a net through buffers and inverters to the scan data pins it reaches.
proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [is_scan_flop $inst] && $pin == "SCD" } {
      lappend loads $inst
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    } else {
      foreach output [$inst getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] == "NULL" } { continue }
        foreach far [[$output getNet] getITerms] {
          set pad [$far getInst]
          if { ![[$pad getMaster] isPad] } { continue }
          foreach bterm [[[$pad findITerm pad] getNet] getBTerms] {
            if { [string match scan_out* [$bterm getName]] } { lappend loads END }
          }
        }
      }
    }
  }
  return $loads
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } { incr scan_flops }
  # The clock divider stays off the chains on purpose (see scan_swap.tcl).
  if { [string match {*u_clkgen*div_count*} [$inst getName]] } { continue }
  if { [regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]] } { lappend plain_flops [$inst getName] }
}

if { $scan_flops == 0 } {
  result 0 "scan chains" "no scan flip-flops in the layout"
} else {
  set lengths {}
  set chain_notes {}
  set heads {}
  set chained [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[[dict get $pad_of_port "scan_in\[$chain\]"] findITerm p2c] getNet]
    set length 0
    set seen [dict create]
    while { 1 } {
      set next [lsearch -all -inline -not [scan_loads $net] {}]
      if { [llength $next] != 1 } { lappend chain_notes "chain $chain forks or stops after $length flops"; break }
      set inst [lindex $next 0]
      if { $inst == "END" } { break }
      if { [dict exists $seen [$inst getName]] } { lappend chain_notes "chain $chain loops"; break }
      dict set seen [$inst getName] 1
      dict set chained [$inst getName] $chain
      if { $length == 0 } { lappend heads [$inst getName] }
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set balanced [expr { $longest > 0 && ($longest - $shortest) <= $chain_tolerance * $longest }]
  set covered [expr { [tcl::mathop::+ {*}$lengths] == $scan_flops && [llength $plain_flops] == 0 }]
  set headed [regexp {eclk[01]_q} [lindex $heads 0]]
  set flop_note "$scan_flops scan flops"

  # Unused spare registers are counted apart by name and stay off the chains.
  # Every other scan flop, a used spare too, is on one.
  if { $spare_check } {
    set unused [dict create]
    foreach name $unused_spares { dict set unused $name 1 }
    set off_chain {}
    set chained_unused {}
    foreach inst [$block getInsts] {
      if { ![is_scan_flop $inst] } { continue }
      set name [$inst getName]
      if { [dict exists $unused $name] && [dict exists $chained $name] } { lappend chained_unused $name }
      if { ![dict exists $unused $name] && ![dict exists $chained $name] } { lappend off_chain $name }
    }
    set covered [expr { [llength $off_chain] == 0 && [llength $chained_unused] == 0 && [llength $plain_flops] == 0 }]
    append flop_note ", [llength $unused_spares] unused spares apart [join [lrange $unused_spares 0 1]],\
 unused on a chain [llength $chained_unused] [join [lrange $chained_unused 0 2]],\
 others off the chains [llength $off_chain] [join [lrange $off_chain 0 2]]"
  }
  result [expr { $balanced && $covered && $headed && [llength $chain_notes] == 0 }] "scan chains" \
    "lengths $lengths, $flop_note, [llength $plain_flops] plain flops, chain 0 headed by [lindex $heads 0] [join $chain_notes {, }]"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if { $failures > 0 } {
  puts "Floorplan check: $failures items failed."
  exit 1
}
puts "Floorplan check: all items passed."
