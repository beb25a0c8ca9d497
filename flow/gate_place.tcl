# ==============================================================================
# gate_place.tcl    Clock gates moved to the centre of their sinks
# ==============================================================================

# Runs after global placement, once the chains are stitched and the spare
# registers have their domains. Each gate is put on the free site nearest to
# the centre of its registers. Movable cells may still overlap it there, and
# detailed placement legalizes them.

namespace eval gate_place {
  variable master_name sg13g2_slgcp_1
  variable relay     [dict create]
  variable obstacles [dict create]
  variable free      [dict create]
  variable segments  [dict create]
  variable regions   [dict create]
  variable rows      {}
  variable height    0
  variable width     0
  variable site      0
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# The pin through which a load passes the clock on: GCLK of a gate, the output
# of a buffer, inverter or delay cell, none for a register or macro.
proc gate_place::relay_pin { master } {
  variable relay
  variable master_name
  set name [$master getName]
  if { [dict exists $relay $name] } { return [dict get $relay $name] }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } { continue }
    switch -- [$mterm getIoType] {
      INPUT  { lappend inputs  [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
    }
  }
  set pin ""
  if { $name eq $master_name } {
    set pin GCLK
  } elseif { [llength $inputs] == 1 && [llength $outputs] == 1 && ![$master isSequential] } {
    set pin [lindex $outputs 0]
  }
  dict set relay $name $pin
  return $pin
}

proc gate_place::sinks { inst } {
  set found {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net == "NULL" } { continue }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set load [$iterm getInst]
      set pin [relay_pin [$load getMaster]]
      if { $pin eq "" } {
        lappend found $load
      } else {
        lappend pending [[$load findITerm $pin] getNet]
      }
    }
  }
  return $found
}

proc gate_place::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

proc gate_place::add_obstacle { key x0 y0 x1 y1 } {
  variable rows
  variable height
  variable obstacles
  foreach y $rows {
    if { $y >= $y1 } { break }
    if { $y + $height <= $y0 } { continue }
    dict lappend obstacles $key,$y [list $x0 $x1]
  }
}

# Spans of one row open to a gate of the given region ("" for none), each
# with the origin of its row, from which the sites count.
proc gate_place::free_intervals { y region } {
  variable free
  variable obstacles
  variable segments
  variable regions
  variable height
  if { [dict exists $free $region,$y] } { return [dict get $free $region,$y] }

  set blocked {}
  if { [dict exists $obstacles all,$y] } { set blocked [dict get $obstacles all,$y] }
  foreach name [dict keys $regions] {
    if { $name ne $region && [dict exists $obstacles $name,$y] } {
      lappend blocked {*}[dict get $obstacles $name,$y]
    }
  }

  set allowed {}
  foreach segment [dict get $segments $y] {
    lassign $segment start end
    if { $region eq "" } {
      lappend allowed [list $start $end $start]
      continue
    }
    foreach box [dict get $regions $region] {
      lassign $box x0 y0 x1 y1
      if { $y < $y0 || $y + $height > $y1 } { continue }
      set low  [expr { max($start, $x0) }]
      set high [expr { min($end, $x1) }]
      if { $low < $high } { lappend allowed [list $low $high $start] }
    }
  }

  set blocked [lsort -integer -index 0 $blocked]
  set result {}
  foreach span $allowed {
    lassign $span start end origin
    foreach obstacle $blocked {
      lassign $obstacle x0 x1
      if { $x1 <= $start || $x0 >= $end } { continue }
      if { $x0 > $start } { lappend result [list $start $x0 $origin] }
      set start [expr { max($start, $x1) }]
    }
    if { $start < $end } { lappend result [list $start $end $origin] }
  }
  dict set free $region,$y $result
  return $result
}

# Site in one row nearest to x, or "" where the gate fits nowhere in it
proc gate_place::row_site { y region x } {
  variable site
  variable width
  set best ""
  foreach interval [free_intervals $y $region] {
    lassign $interval start end origin
    set low  [expr { $origin + (($start - $origin + $site - 1) / $site) * $site }]
    set high [expr { $origin + (($end - $width - $origin) / $site) * $site }]
    if { $high < $low } { continue }
    set snapped [expr { $origin + round(double($x - $origin) / $site) * $site }]
    set snapped [expr { min(max($snapped, $low), $high) }]
    if { $best eq "" || abs($snapped - $x) < abs($best - $x) } { set best $snapped }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

proc gate_place::main {} {
  variable master_name
  variable rows
  variable height
  variable width
  variable site
  variable segments
  variable regions
  set block [ord::get_db_block]
  set dbu   [expr { double([$block getDbUnitsPerMicron]) }]

  # Gates and the centres of their sinks
  set gates {}
  set idle 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } { continue }
    set loads [sinks $inst]
    if { [llength $loads] == 0 } {
      incr idle
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [centre $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $loads]
    lappend gates [list $inst $count [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  }
  if { [llength $gates] == 0 } {
    utl::error FLW 985 "No $master_name instance drives a register."
  }

  # Rows of the gate's height
  set master [[ord::get_db] findMaster $master_name]
  set width  [$master getWidth]
  set height [$master getHeight]
  set orients [dict create]
  foreach row [$block getRows] {
    if { [[$row getSite] getHeight] != $height } { continue }
    set site [[$row getSite] getWidth]
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
  }
  if { [dict size $segments] == 0 } {
    utl::error FLW 986 "No rows of the height of $master_name."
  }
  set rows [lsort -integer [dict keys $segments]]

  # Macros, fixed and firm cells (the spare clusters among them) and
  # placement blockages
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] && ![[$inst getMaster] isBlock] } { continue }
    set box [$inst getBBox]
    if { [$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] ||
         [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax] } { continue }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if { $halo != "NULL" } {
      set x0 [expr { $x0 - [$halo xMin] }]
      set y0 [expr { $y0 - [$halo yMin] }]
      set x1 [expr { $x1 + [$halo xMax] }]
      set y1 [expr { $y1 + [$halo yMax] }]
    }
    add_obstacle all $x0 $y0 $x1 $y1
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_obstacle all [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # A gate of a group stays inside its own region and every other gate stays
  # out of it, as the fences of detailed placement require.
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    dict set regions [$region getName] $boxes
    foreach box $boxes { add_obstacle [$region getName] {*}$box }
  }

  # Rows outward from the centre's row, until no nearer site can remain
  set before_sum 0.0
  set after_sum  0.0
  set before_max 0
  set after_max  0
  set unplaced   0
  set row_count  [llength $rows]
  foreach gate $gates {
    lassign $gate inst count centre_x centre_y
    lassign [centre $inst] x y
    set before [expr { abs($x - $centre_x) + abs($y - $centre_y) }]

    set group  [$inst getGroup]
    set region ""
    if { $group != "NULL" && [$group getRegion] != "NULL" } { set region [[$group getRegion] getName] }

    set want_x [expr { $centre_x - $width / 2 }]
    set want_y [expr { $centre_y - $height / 2 }]
    set middle [expr { max(0, min($row_count - 1, int(round(double($want_y - [lindex $rows 0]) / $height)))) }]
    set best ""
    set best_cost 0
    for {set step 0} {$step < $row_count} {incr step} {
      if { $best ne "" && ($step - 1) * $height > $best_cost } { break }
      foreach index [lsort -unique [list [expr { $middle - $step }] [expr { $middle + $step }]]] {
        if { $index < 0 || $index >= $row_count } { continue }
        set row_y [lindex $rows $index]
        set site_x [row_site $row_y $region $want_x]
        if { $site_x eq "" } { continue }
        set cost [expr { abs($site_x - $want_x) + abs($row_y - $want_y) }]
        if { $best eq "" || $cost < $best_cost } {
          set best [list $site_x $row_y]
          set best_cost $cost
        }
      }
    }

    if { $best eq "" } {
      utl::warn FLW 987 "No free site for [$inst getName] in [expr { $region eq "" ? "the core" : $region }]."
      incr unplaced
      set after $before
    } else {
      lassign $best site_x row_y
      $inst setOrient [dict get $orients $row_y]
      $inst setLocation $site_x $row_y
      $inst setPlacementStatus PLACED
      lassign [centre $inst] x y
      set after [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
    }

    utl::info FLW 988 [format "Gate %-48s %4d sinks %8.1f um -> %6.1f um" [$inst getName] $count \
                         [expr { $before / $dbu }] [expr { $after / $dbu }]]
    set before_sum [expr { $before_sum + $before }]
    set after_sum  [expr { $after_sum + $after }]
    set before_max [expr { max($before_max, $before) }]
    set after_max  [expr { max($after_max, $after) }]
  }

  set placed [expr { [llength $gates] - $unplaced }]
  set total  [llength $gates]
  utl::info FLW 989 [format "Clock gates at their sinks: %d of %d placed, %d drive no register. Distance to the sinks' centre: mean %.1f um, max %.1f um before; mean %.1f um, max %.1f um after." \
                       $placed $total $idle \
                       [expr { $before_sum / $total / $dbu }] [expr { $before_max / $dbu }] \
                       [expr { $after_sum / $total / $dbu }] [expr { $after_max / $dbu }]]
  if { $unplaced > 0 } {
    utl::error FLW 990 "$unplaced clock gates found no free site."
  }
}

gate_place::main
