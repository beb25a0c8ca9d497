# ==============================================================================
# pad_links.tcl    Core supply pads joined to the core ring
# ==============================================================================

# The grid generator joins only the pads of the west and east rows to the
# ring, and misses the VDD pads there too, so every core supply pad is joined
# here by short straps.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]

proc dbu { microns } { return [ord::microns_to_dbu $microns] }

# ------------------------------------------------------------------------------
# Pad buses
# ------------------------------------------------------------------------------

# Depth of the supply buses in sg13g2_IOPadVdd and IOPadVss, counted from the
# pad edge that faces the core (180 um less the LEF's y).
set vss_bus_depth   {2.0 20.0}
set vdd_pin_depth   {23.5 38.5}
set stub_width      3.0
set stub_offsets    {-25.0 -15.0 -5.0 5.0 15.0 25.0}
set stubs_per_pad   3

# ------------------------------------------------------------------------------
# Ring segments and vias
# ------------------------------------------------------------------------------

proc side_of { box core } {
  if { [$box yMin] >= [$core yMax] } { return N }
  if { [$box yMax] <= [$core yMin] } { return S }
  if { [$box xMax] <= [$core xMin] } { return W }
  return E
}

set rings [dict create]
set swires [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  dict set swires $net_name $swire
  foreach candidate [$net getSWires] {
    foreach shape [$candidate getWires] {
      if { [$shape isVia] || [$shape getWireShapeType] != "RING" } { continue }
      set horizontal [expr { [$shape getDX] > [$shape getDY] }]
      if { $horizontal && [$shape yMin] >= [$core yMax] } { dict set rings $net_name,N $shape }
      if { $horizontal && [$shape yMax] <= [$core yMin] } { dict set rings $net_name,S $shape }
      if { !$horizontal && [$shape xMax] <= [$core xMin] } { dict set rings $net_name,W $shape }
      if { !$horizontal && [$shape xMin] >= [$core xMax] } { dict set rings $net_name,E $shape }
    }
  }
}

proc find_via { block width height } {
  set prefix [format "via6_7_%d_%d_" [expr { round($width * 1000) }] [expr { round($height * 1000) }]]
  foreach via [$block getVias] {
    if { [string first $prefix [$via getName]] == 0 } { return $via }
  }
  utl::error FLW 941 "No TopMetal1 to TopMetal2 via of $width x $height um to reuse."
}

# Places a via centred on (x, y), whatever the via's own origin.
proc add_via { swire via x y } {
  set box [$via getBBox]
  set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  odb::dbSBox_create $swire $via [expr { $x - $centre_x }] [expr { $y - $centre_y }] STRIPE
}

set via_wide [find_via $block 5.0 $stub_width]
set via_tall [find_via $block $stub_width 5.0]

# ------------------------------------------------------------------------------
# Free positions
# ------------------------------------------------------------------------------

# The layer's spacing holds between shapes of one net as well. A strap must
# overlap a shape of its own net, so that they merge, or keep clear of it.
proc clear_of { block net_name layer lx ly ux uy } {
  set space [dbu 2.0]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if { [$shape isVia] || [[$shape getTechLayer] getName] != $layer } { continue }
        set overlaps [expr { [$shape xMax] > $lx && [$shape xMin] < $ux \
                               && [$shape yMax] > $ly && [$shape yMin] < $uy }]
        if { $overlaps && $net == $net_name } { continue }
        if { [$shape xMax] + $space > $lx && [$shape xMin] - $space < $ux \
               && [$shape yMax] + $space > $ly && [$shape yMin] - $space < $uy } { return 0 }
      }
    }
  }
  return 1
}

# A strap may overlap a core stripe of its own net at the ring, where the grid
# generator has placed a via already. A second array a fraction of a pitch off
# that one shorts their cuts, so the strap takes the next free position.
proc via_clear { block via x y } {
  set box [$via getBBox]
  set lx [expr { $x - ([$box xMax] - [$box xMin]) / 2 }]
  set ly [expr { $y - ([$box yMax] - [$box yMin]) / 2 }]
  set ux [expr { $lx + [$box xMax] - [$box xMin] }]
  set uy [expr { $ly + [$box yMax] - [$box yMin] }]
  set top [[$via getTopLayer] getName]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if { ![$shape isVia] } { continue }
        if { [$shape xMax] < $lx || [$shape xMin] > $ux || [$shape yMax] < $ly || [$shape yMin] > $uy } { continue }
        set other [$shape getBlockVia]
        if { $other == "NULL" } { set other [$shape getTechVia] }
        if { [[$other getTopLayer] getName] == $top } { return 0 }
      }
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------

set joined 0
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if { $master ni {sg13g2_IOPadVdd sg13g2_IOPadVss} } { continue }
  set net_name [expr { $master == "sg13g2_IOPadVdd" ? "VDD" : "VSS" }]
  set box  [$pad getBBox]
  set side [side_of $box $core]
  set ring [dict get $rings $net_name,$side]
  set swire [dict get $swires $net_name]

  # Across runs from the ring into the pad, along runs beside the pad row.
  switch $side {
    N { set edge [$box yMin]; set outward 1;  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set ring_near [$ring yMin]; set ring_far [$ring yMax] }
    S { set edge [$box yMax]; set outward -1; set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set ring_near [$ring yMax]; set ring_far [$ring yMin] }
    W { set edge [$box xMax]; set outward -1; set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
        set ring_near [$ring xMax]; set ring_far [$ring xMin] }
    E { set edge [$box xMin]; set outward 1;  set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
        set ring_near [$ring xMin]; set ring_far [$ring xMax] }
  }
  set vertical_side [expr { $side in {N S} }]

  # VDD lands on the pad's TopMetal2 pin. VSS lands on the TopMetal1 bus,
  # over TopMetal1 on the north and south, and over TopMetal2 elsewhere, so
  # that it crosses the VDD ring on the other layer.
  if { $net_name == "VDD" } {
    set layer TopMetal2
    set target [expr { $edge + $outward * [dbu [expr { ([lindex $vdd_pin_depth 0] + [lindex $vdd_pin_depth 1]) / 2 }]] }]
  } else {
    set layer [expr { $vertical_side ? "TopMetal1" : "TopMetal2" }]
    set target [expr { $edge + $outward * [dbu [expr { ([lindex $vss_bus_depth 0] + [lindex $vss_bus_depth 1]) / 2 }]] }]
  }
  set ring_layer [expr { $vertical_side ? "TopMetal2" : "TopMetal1" }]
  set reach [expr { $target + $outward * [dbu 2.5] }]
  set across_low  [expr { min($ring_near, $ring_far, $reach) }]
  set across_high [expr { max($ring_near, $ring_far, $reach) }]

  set placed 0
  foreach offset $stub_offsets {
    if { $placed >= $stubs_per_pad } { break }
    set along_low  [expr { $centre + [dbu $offset] - [dbu [expr { $stub_width / 2 }]] }]
    set along_high [expr { $along_low + [dbu $stub_width] }]
    if { $vertical_side } {
      set rect [list $along_low $across_low $along_high $across_high]
    } else {
      set rect [list $across_low $along_low $across_high $along_high]
    }
    if { ![clear_of $block $net_name $layer {*}$rect] } { continue }

    set along_centre [expr { ($along_low + $along_high) / 2 }]
    set ring_centre  [expr { ($ring_near + $ring_far) / 2 }]
    set vias {}
    if { $layer != $ring_layer } {
      if { $vertical_side } {
        lappend vias [list $via_tall $along_centre $ring_centre]
      } else {
        lappend vias [list $via_wide $ring_centre $along_centre]
      }
    }
    if { $net_name == "VSS" && !$vertical_side } {
      lappend vias [list $via_wide $target $along_centre]
    }
    set free 1
    foreach planned $vias {
      if { ![via_clear $block {*}$planned] } { set free 0 }
    }
    if { !$free } { continue }

    odb::dbSBox_create $swire [$tech findLayer $layer] {*}$rect STRIPE
    foreach planned $vias {
      add_via $swire {*}$planned
    }
    incr placed
  }
  if { $placed == 0 } {
    utl::error FLW 942 "No free place to join pad [$pad getName] to the ring."
  }
  incr joined
}
utl::info FLW 943 "Joined $joined core supply pads to the ring."
