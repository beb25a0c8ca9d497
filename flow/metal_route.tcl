# ==============================================================================
# metal_route.tcl    Routes a metal-only change's nets, others held
# ==============================================================================

set start_time [clock milliseconds]
source [file dirname [info script]]/read_layout.tcl

set block [ord::get_db_block]
set lines {}
set failures 0

proc line { text } {
  lappend ::lines $text
  puts $text
}

proc result { item ok detail } {
  line [format "%s  %-10s %s" [expr { $ok ? "PASS" : "FAIL" }] $item $detail]
  if { !$ok } { incr ::failures }
}

proc finish { } {
  set output [open $::env(REPORT_FILE) w]
  puts $output [join $::lines "\n"]
  close $output
  exit [expr { $::failures > 0 }]
}

proc seconds { since } {
  return [format "%.1f s" [expr { ([clock milliseconds] - $since) / 1000.0 }]]
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set stream [open $::env(NETS_FILE)]
set changed [lsort -unique [regexp -all -inline {\S+} [read $stream]]]
close $stream
if { $changed == {} } {
  error "$::env(NETS_FILE) names no nets"
}

set missing {}
set special {}
foreach name $changed {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    lappend missing $name
  } elseif { [$net isSpecial] } {
    lappend special $name
  }
}
if { $missing != {} } {
  error "changed nets not in [file tail $::env(DEF_FILE)]: [join $missing {, }]"
}
if { $special != {} } {
  error "changed nets with special wiring, which the router leaves alone: [join $special {, }]"
}

# A changed net should come without wires. Any left are taken off here, since
# its whole entry is replaced afterwards.
set stripped {}
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    lappend stripped $name
  }
}

# ------------------------------------------------------------------------------
# Held nets as special wiring
# ------------------------------------------------------------------------------

# Shapes of a wire, each a segment or patch with its rectangle, or a via with
# its origin, as the database's shape iterator gives them, so that segment
# ends keep the wire's own extensions.
proc wire_shapes { wire } {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } { set via [$shape getVia] }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      set kind [expr { [$iterator isPatch] ? "rect" : "segment" }]
      lappend shapes [list $kind [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# The database refuses a special box whose sides are both an odd number of
# units long, since it keeps a centre line. Such a patch is held as two boxes
# one unit narrower that overlap, which together cover it exactly.
set convert_time [clock milliseconds]
set held_wired 0
set held_bare  0
set special    0
set split      0
set counts [dict create segment 0 via 0 rect 0]
foreach net [$block getNets] {
  if { [$net getName] in $changed } { continue }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    if { [$net isSpecial] } {
      incr special
    } else {
      $net setSpecial
      incr held_bare
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    lassign $shape kind object x1 y1 x2 y2
    dict incr counts $kind
    if { $kind == "via" } {
      set boxes [list [odb::dbSBox_create $swire $object $x1 $y1 NONE]]
    } elseif { ($x2 - $x1) % 2 == 0 || ($y2 - $y1) % 2 == 0 } {
      set boxes [list [odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 NONE]]
    } elseif { $x2 - $x1 > 1 } {
      set boxes [list [odb::dbSBox_create $swire $object $x1 $y1 [expr { $x2 - 1 }] $y2 NONE] \
                      [odb::dbSBox_create $swire $object [expr { $x1 + 1 }] $y1 $x2 $y2 NONE]]
      incr split
    } elseif { $y2 - $y1 > 1 } {
      set boxes [list [odb::dbSBox_create $swire $object $x1 $y1 $x2 [expr { $y2 - 1 }] NONE] \
                      [odb::dbSBox_create $swire $object $x1 [expr { $y1 + 1 }] $x2 $y2 NONE]]
      incr split
    } else {
      set boxes NULL
    }
    if { "NULL" in $boxes } {
      error "[$net getName]: no special box for $kind [$object getName] $x1 $y1 $x2 $y2"
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_wired
}
set convert_time [seconds $convert_time]

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

foreach {name value} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if { ![info exists ::env($name)] } { set ::env($name) $value }
}
source [file dirname [info script]]/route_layers.tcl

set global_time [clock milliseconds]
global_route -verbose
set global_time [seconds $global_time]

set drc_file [file rootname $::env(REPORT_FILE)]_drc.rpt
set detail_time [clock milliseconds]
detailed_route -output_drc $drc_file -verbose 1
set detail_time [seconds $detail_time]

write_def $::env(ROUTED_DEF)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

line "Changed nets of [file tail $::env(DEF_FILE)] routed with every other net held"
line ""
line [format "%-44s %8d" "Nets held as special wiring" $held_wired]
line [format "%-44s %8d" "Nets held without wires" $held_bare]
line [format "%-44s %8d" "Nets with special wiring of their own" $special]
line [format "%-44s %8d" "Segments held" [dict get $counts segment]]
line [format "%-44s %8d" "Vias held" [dict get $counts via]]
line [format "%-44s %8d" "Patches held" [dict get $counts rect]]
line [format "%-44s %8d" "Shapes held as two overlapping boxes" $split]
if { $stripped != {} } {
  line "Wires taken off changed nets before routing: [join $stripped {, }]"
}
line ""

set stream [open $drc_file]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream

set dbu [$block getDbUnitsPerMicron]
set antenna 0
set unrouted 0
line [format "%-48s %5s %10s %5s %8s  %s" Net Pins "Drawn (um)" Vias Antenna "Layers and vias"]
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  set violations [check_antennas -net $name]
  incr antenna $violations
  if { $wire == "NULL" } {
    line [format "%-48s %5d %10s %5s %8d" $name $pins [expr { $pins > 1 ? "unrouted" : "-" }] - $violations]
    if { $pins > 1 } { incr unrouted }
    continue
  }
  set length 0
  set vias 0
  set layers {}
  foreach shape [wire_shapes $wire] {
    lassign $shape kind object x1 y1 x2 y2
    lappend layers [$object getName]
    if { $kind == "via" } {
      incr vias
    } else {
      incr length [expr { max($x2 - $x1, $y2 - $y1) }]
    }
  }
  line [format "%-48s %5d %10.2f %5d %8d  %s" $name $pins \
          [expr { double($length) / $dbu }] $vias $violations [join [lsort -unique $layers] " "]]
}
line ""

result drc     [expr { $markers == 0 }] "$markers router markers after detailed route"
result routed  [expr { $unrouted == 0 }] "$unrouted of [llength $changed] changed nets left without wires"
result antenna [expr { $antenna == 0 }] "$antenna antenna violations on the changed nets"
line ""
line [format "Time: %s in all, %s to hold the nets, %s global route, %s detailed route" \
        [seconds $start_time] $convert_time $global_time $detail_time]

finish
