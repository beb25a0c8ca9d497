# ==============================================================================
# spare_rehearsal.tcl    Release 1.1's change counted in spare cells
# ==============================================================================

# The layout is read into OpenROAD rather than parsed as text, because the
# database gives each spare's box and whether its output is already wired.
source [file dirname [info script]]/read_layout.tcl

if { [info exists ::env(EDIT_FILE)] && $::env(EDIT_FILE) != "" } {
  source $::env(EDIT_FILE)
}

set block [ord::get_db_block]
set reach 300.0
set lines {}
set failures 0

proc line { text } {
  lappend ::lines $text
  puts $text
}

proc result { ok item detail } {
  line [format "%s  %-8s %s" [expr { $ok ? "PASS" : "FAIL" }] $item $detail]
  if { !$ok } { incr ::failures }
}

proc finish { } {
  if { [info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) != "" } {
    set output [open $::env(REPORT_FILE) w]
    puts $output [join $::lines "\n"]
    close $output
  }
  if { $::failures > 0 } {
    puts "Spare rehearsal: $::failures items failed."
    exit 1
  }
  puts "Spare rehearsal: every kind has enough spares within $::reach um."
  exit 0
}

proc stop { item detail } {
  result 0 $item $detail
  finish
}

proc um { dbu } { return [ord::dbu_to_microns $dbu] }

proc escaped { name } { return [string map {/ \\/ [ \\[ ] \\]} $name] }

# ------------------------------------------------------------------------------
# Spare kinds of each cell
# ------------------------------------------------------------------------------

# Cells whose function the clusters hold, with the drive of each spare. A cell
# takes the weakest spare at least as strong as itself, else the strongest.
set direct {
  inv          {INV1 1 INV4 4}
  buf          {BUF2 2 BUF4 4}
  nand2        {NAND2 1}
  nor2         {NOR2 1}
  and2         {AND2 1}
  or2          {OR2 1}
  a22oi        {AOI22 1}
  a21oi        {AOI21 1}
  mux2         {MUX2 1}
  xor2         {XOR2 1}
  dlygate4sd3  {DLY 1}
  sdfrbpq      {SDFF 1}
}

# Cells the clusters lack, built from spares. Each netlist uses the fewest
# spares, then the kinds a cluster holds most of. Each was checked against
# the cell's function in the kit's library for every input combination.
set decompositions {
  nand2b  {NAND2(INV1(A_N), B)}
  nor2b   {NOR2(A, INV1(B_N))}
  nand3   {NAND2(AND2(A, B), C)}
  nand4   {OR2(NAND2(A, B), NAND2(C, D))}
  and3    {AND2(AND2(A, B), C)}
  and4    {NOR2(NAND2(A, B), NAND2(C, D))}
  nor3    {NOR2(OR2(A, B), C)}
  or3     {OR2(OR2(A, B), C)}
  o21ai   {NAND2(OR2(A1, A2), B1)}
  a21o    {INV1(AOI21(A1, A2, B1))}
  xnor2   {INV1(XOR2(A, B))}
}

proc spare_kinds { master } {
  if { ![regexp {^sg13g2_(\w+)_(\d+)$} $master -> function drive] } {
    return {}
  }
  if { [dict exists $::direct $function] } {
    set choices [dict get $::direct $function]
    foreach {kind strength} $choices {
      if { $strength >= $drive } { return [list $kind] }
    }
    return [list [lindex $choices end-1]]
  }
  if { [dict exists $::decompositions $function] } {
    return [lmap call [regexp -all -inline {[A-Z][A-Z0-9]*\(} [dict get $::decompositions $function]] \
              { string trimright $call ( }]
  }
  return {}
}

# ------------------------------------------------------------------------------
# The change
# ------------------------------------------------------------------------------

foreach name {ECO_EDIT ECO_REPORT} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    stop change "no readable $name file"
  }
}

# The edit is sourced with commands of its own that only record the names.
set added {}
set changed {}

proc eco_add_cell { name master register } {
  dict set ::added $name $master
  if { $register } { lappend ::changed $name }
}
proc eco_add_net { name } { }
proc eco_remove_cell { name } { lappend ::changed $name }
proc eco_attach { name pin root root_pin } { }
proc eco_connect { name pin kind args } {
  if { $kind == "B" } { lappend ::changed [lindex $args 0] }
}
proc eco_reconnect { name pin kind args } {
  lappend ::changed $name
  if { $kind == "B" } { lappend ::changed [lindex $args 0] }
}
source $::env(ECO_EDIT)
set changed [lsort -unique $changed]

# Cells that the layout stage of the change added beyond the edit, such as
# fanout buffers. The report names cells escaped.
set edit_names [lmap name [dict keys $added] { escaped $name }]
set layout_added {}
set resized 0
set report [open $::env(ECO_REPORT)]
foreach text [split [read $report] "\n"] {
  if { [regexp {^added\s+(\S+)\s+(\S+)\s*$} $text -> name master] && $name ni $edit_names } {
    dict set layout_added $name $master
  }
  if { [regexp {^resized\s} $text] } { incr resized }
}
close $report

if { [dict size $added] == 0 } { stop change "the edit adds no cells" }

set needed [dict create]
set masters [dict create]
set unknown {}
foreach cells [list $added $layout_added] {
  dict for {name master} $cells {
    set kinds [spare_kinds $master]
    if { $kinds == {} } { lappend unknown $master; continue }
    dict incr masters $master
    foreach kind $kinds { dict incr needed $kind }
  }
}
set unknown [lsort -unique $unknown]
set detail "[dict size $added] cells of the edit and [dict size $layout_added] added in its layout stage"
if { [llength $unknown] > 0 } { append detail ", no spares stand in for [join $unknown {, }]" }
result [expr { [llength $unknown] == 0 }] change $detail
if { [llength $unknown] > 0 } { finish }

line ""
line "Cells of the change in spare kinds"
line [format "  %-24s %5s  %s" Master Cells "Spares of one cell"]
foreach master [lsort [dict keys $masters]] {
  line [format "  %-24s %5d  %s" $master [dict get $masters $master] [join [spare_kinds $master] " "]]
}
line ""
line "Netlists of the cells the clusters lack"
dict for {function netlist} $decompositions {
  line [format "  %-8s %s" $function $netlist]
}
line ""
line "Cells resized in the layout stage, not counted here: $resized"
line ""

# ------------------------------------------------------------------------------
# Changed logic on this layout
# ------------------------------------------------------------------------------

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set anchors {}
set missing {}
foreach name $changed {
  set inst [$block findInst [escaped $name]]
  if { $inst == "NULL" } {
    lappend missing $name
  } else {
    lappend anchors [centre $inst]
  }
}
result [expr { [llength $anchors] > 0 }] logic \
  "[llength $anchors] of [llength $changed] instances that the edit names are in the layout"
foreach name $missing {
  line "          not in the layout: $name"
}
if { [llength $anchors] == 0 } { finish }

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# A spare is free while none of its outputs is wired.
set spares [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if { ![regexp {^spare_\d+_\d+_([A-Z0-9]+)_\d+$} [$inst getName] -> kind] } { continue }
  incr spare_count
  set wired 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } { set wired 1 }
  }
  if { $wired } { continue }
  lassign [centre $inst] x y
  set nearest ""
  foreach anchor $anchors {
    lassign $anchor ax ay
    set distance [expr { abs($x - $ax) + abs($y - $ay) }]
    if { $nearest == "" || $distance < $nearest } { set nearest $distance }
  }
  dict lappend spares $kind [list [um $nearest] [$inst getName]]
}
if { $spare_count == 0 } { stop spares "no spare cells in the layout" }

# Each kind's needs go to its nearest free spares.
line [format "%-6s %-8s %6s %5s %8s  %-34s %s" "" Kind Needed Free "In reach" "Farthest used" "Distance (um)"]
foreach kind [lsort [dict keys $needed]] {
  set count [dict get $needed $kind]
  set free [expr { [dict exists $spares $kind] ? [lsort -real -index 0 [dict get $spares $kind]] : {} }]
  set within 0
  foreach spare $free {
    if { [lindex $spare 0] <= $reach } { incr within }
  }
  set farthest [expr { $count <= [llength $free] ? [lindex $free [expr { $count - 1 }]] : [list "" "none left"] }]
  lassign $farthest distance name
  set ok [expr { $within >= $count }]
  line [format "%s  %-8s %6d %5d %8d  %-34s %s" [expr { $ok ? "PASS" : "FAIL" }] $kind $count \
          [llength $free] $within $name [expr { $distance == "" ? "" : [format %.1f $distance] }]]
  if { !$ok } { incr failures }
}
line ""
line "$spare_count spares in the layout, reach $reach um from the nearest changed instance"

finish
