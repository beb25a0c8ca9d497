# ==============================================================================
# report_spares.tcl    Spare cells by kind, region and reach
# ==============================================================================

source [file dirname [info script]]/read_layout.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um { dbu } { return [ord::dbu_to_microns $dbu] }

# ------------------------------------------------------------------------------
# Limits and names
# ------------------------------------------------------------------------------

set gate_reach     200.0
set register_reach 300.0
set cell_share     0.04
set area_share     0.015
set tie_fanout     8

set kinds      {SDFF INV1 INV4 NAND2 NOR2 AND2 OR2 AOI22 AOI21 MUX2 XOR2 BUF2 BUF4 DLY DIODE TIE}
set gate_kinds {INV1 INV4 NAND2 NOR2 AND2 OR2 AOI22 AOI21 MUX2 XOR2 BUF2 BUF4 DLY}
set domains    {CLK CLK2 CLK4}
set clock_muxes {
  CLK  *u_clkgen*u_clk_mux*u_cell
  CLK2 *u_clkgen*u_clk2_mux*u_cell
  CLK4 *u_clkgen*u_clk4_mux*u_cell
}
set domain_resets {
  CLK  *u_clkgen*u_rst_dp*u_bypass
  CLK2 *u_clkgen*u_rst_tx*u_bypass
  CLK4 *u_clkgen*u_rst_rx*u_bypass
}

set regions {
  north_band    "north receiver band"
  west_band     "west receiver band"
  tx_columns    "transmitter columns"
  north_channel "north SRAM channel"
  south_channel "south SRAM channel"
  rest          "centre and rest"
}

# ------------------------------------------------------------------------------
# Regions from the SRAM groups
# ------------------------------------------------------------------------------

# SRAMs 0-2 over 6-8 in the north, 3-5 over 9-11 in the south, each pair
# across its read channel.
set srams [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {bank[^0-9/]*([0-9]+)} [$inst getName] -> bank] } {
    dict set srams [scan $bank %d] [$inst getBBox]
  }
}
if { [lsort -integer [dict keys $srams]] != {0 1 2 3 4 5 6 7 8 9 10 11} } {
  error "SRAMs found for banks [lsort -integer [dict keys $srams]], expected 0 to 11"
}

proc sram_edge { banks edge pick } {
  return [tcl::mathfunc::$pick {*}[lmap bank $banks { [dict get $::srams $bank] $edge }]]
}

set all_banks      {0 1 2 3 4 5 6 7 8 9 10 11}
set groups_west    [sram_edge $all_banks xMin min]
set groups_east    [sram_edge $all_banks xMax max]
set north_top      [sram_edge {0 1 2} yMax max]
set north_channel  [list [sram_edge {6 7 8} yMax max] [sram_edge {0 1 2} yMin min]]
set north_floor    [sram_edge {6 7 8} yMin min]
set south_channel  [list [sram_edge {9 10 11} yMax max] [sram_edge {3 4 5} yMin min]]
set south_top      [sram_edge {3 4 5} yMax max]
set south_floor    [sram_edge {9 10 11} yMin min]

# The receiver bands lie above the north group and west of the groups, the
# transmitter columns east of each group at its own height. A channel spans
# the groups' width between its two SRAM rows.
proc region_of { x y } {
  if { $y >= $::north_top } { return north_band }
  if { $x < $::groups_west } { return west_band }
  if { $x >= $::groups_east } {
    if { $y >= $::north_floor || ($y >= $::south_floor && $y <= $::south_top) } { return tx_columns }
    return rest
  }
  lassign $::north_channel low high
  if { $y >= $low && $y <= $high } { return north_channel }
  lassign $::south_channel low high
  if { $y >= $low && $y <= $high } { return south_channel }
  return rest
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ------------------------------------------------------------------------------
# Domains by tracing nets back
# ------------------------------------------------------------------------------

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

proc output_net { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string match $pattern [$inst getName]] } { lappend found $inst }
  }
  if { [llength $found] != 1 } { error "[llength $found] instances match $pattern, expected 1" }
  return [[[lindex $found 0] findITerm X] getNet]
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

set clock_roots [dict create]
foreach {domain pattern} $clock_muxes { dict set clock_roots [[output_net $pattern] getName] $domain }
set reset_roots [dict create]
foreach {domain pattern} $domain_resets { dict set reset_roots [[output_net $pattern] getName] $domain }
set enable_roots [dict create]
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] isPad] } {
    dict set enable_roots [[[[$iterm getInst] findITerm p2c] getNet] getName] scan_en
  }
}

set clock_memo  [dict create]
set reset_memo  [dict create]
set enable_memo [dict create]

# Clocks pass buffers, inverters, delay cells and clock gates, so the
# inverted clock of the ECLK registers counts as CLK. Reset and scan enable
# pass buffers, delay cells and pairs of inverters.
proc domain_of { inst } {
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

proc is_register { inst } {
  return [expr { [$inst findITerm CLK] != "NULL" && [$inst findITerm GCLK] == "NULL" }]
}

# ------------------------------------------------------------------------------
# Spares, clusters and cells
# ------------------------------------------------------------------------------

set spare_pattern {^spare_([0-9]+)_([0-9]+)_([A-Z0-9]+)_([0-9]+)$}
set clusters    [dict create]
set malformed   {}
set by_region   [dict create]
set spare_area  0.0
set spare_count 0
set cell_count  0
set gate_points {}
set register_points [dict create]
set design_registers {}
set cells {}
set spares {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { ![string match CORE* [$master getType]] } { continue }
  if { [regexp {^sg13g2_(fill|decap)} [$master getName]] } { continue }
  incr cell_count
  lappend cells $inst
  if { ![string match spare_* $name] } {
    if { [is_register $inst] } { lappend design_registers $inst }
    continue
  }
  incr spare_count
  set spare_area [expr { $spare_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { ![regexp $spare_pattern $name -> x y kind index] || $kind ni $kinds } {
    lappend malformed $name
    continue
  }
  dict lappend clusters "${x}_$y" $inst
  lappend spares [list $inst $kind "${x}_$y"]
  lassign [centre $inst] cx cy
  dict incr by_region "$kind [region_of $cx $cy]"
  if { $kind in $gate_kinds } {
    lappend gate_points [list $cx $cy $name]
  } elseif { $kind == "SDFF" } {
    dict lappend register_points [domain_of $inst] [list $cx $cy $name]
  }
}

# ------------------------------------------------------------------------------
# Used and free spares
# ------------------------------------------------------------------------------

proc loads_of { net skip } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match $skip [[$iterm getInst] getName]] } { incr loads }
  }
  return $loads
}

# A spare is used when an input has left its cluster's tie nets, an open
# input included, or when its output drives a load. A spare register's clock,
# reset and scan enable pins are on domain nets from the start and are left
# out. Its scan data input counts. A diode is free while its pin is open, and
# a tie while it holds inputs of its own cluster's spares only. Returns the
# pins that make the spare used.
proc used_pins { inst kind tag } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { [$iterm isInputSignal] } {
      if { $kind == "SDFF" && $pin in {CLK RESET_B SCE} } { continue }
      if { $kind == "DIODE" } {
        if { $net != "NULL" } { lappend pins $pin }
      } elseif { $net == "NULL" || ![string match "spare_${tag}_TIE_*_net" [$net getName]] } {
        lappend pins $pin
      }
    } elseif { [$iterm isOutputSignal] && $net != "NULL" } {
      set skip [expr { $kind == "TIE" ? "spare_${tag}_*" : "" }]
      if { [loads_of $net $skip] > 0 } { lappend pins $pin }
    }
  }
  return $pins
}

proc pin_nets { inst } {
  set listed {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } { continue }
    set net [$iterm getNet]
    lappend listed "[[$iterm getMTerm] getName]=[expr { $net == "NULL" ? "open" : [$net getName] }]"
  }
  return [join [lsort $listed] " "]
}

set used_spares {}
set use_count [dict create]
set free_gate_points {}
set free_register_points [dict create]
set used_registers {}
foreach spare $spares {
  lassign $spare inst kind tag
  dict incr use_count "$kind total"
  set pins [used_pins $inst $kind $tag]
  if { $pins != {} } {
    dict incr use_count "$kind used"
    lappend used_spares [list $inst $kind $pins]
    if { $kind == "SDFF" } { lappend used_registers $inst }
    continue
  }
  lassign [centre $inst] cx cy
  if { $kind in $gate_kinds } {
    lappend free_gate_points [list $cx $cy [$inst getName]]
  } elseif { $kind == "SDFF" } {
    dict lappend free_register_points [domain_of $inst] [list $cx $cy [$inst getName]]
  }
}

proc use_figure { kind which } {
  return [expr { [dict exists $::use_count "$kind $which"] ? [dict get $::use_count "$kind $which"] : 0 }]
}
set used_gate_count [tcl::mathop::+ 0 {*}[lmap kind $gate_kinds { use_figure $kind used }]]

# ------------------------------------------------------------------------------
# Nearest spare by binning
# ------------------------------------------------------------------------------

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

# Rings of bins are searched outwards until no unsearched bin can hold a
# nearer point. Returns the Manhattan distance and the point's name.
proc nearest { bins x y } {
  set column [expr { $x / $::bin_size }]
  set row    [expr { $y / $::bin_size }]
  set best {}
  for {set ring 0} {$ring <= $::bin_limit} {incr ring} {
    if { $best != {} && [lindex $best 0] <= ($ring - 1) * $::bin_size } { break }
    for {set i [expr { $column - $ring }]} {$i <= $column + $ring} {incr i} {
      for {set j [expr { $row - $ring }]} {$j <= $row + $ring} {incr j} {
        if { max(abs($i - $column), abs($j - $row)) != $ring } { continue }
        if { ![dict exists $bins "$i $j"] } { continue }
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

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

set cell_points [lmap inst $cells { list {*}[centre $inst] [$inst getName] }]

# Farthest cell of each region from the nearest of the given spare gates
proc gate_reach { points } {
  set bins [make_bins $points]
  set farthest [dict create]
  foreach point $::cell_points {
    lassign $point x y name
    set region [region_of $x $y]
    lassign [nearest $bins $x $y] distance spare
    if { $distance == "" } { continue }
    if { ![dict exists $farthest $region] || $distance > [lindex [dict get $farthest $region] 0] } {
      dict set farthest $region [list $distance $name $spare]
    }
  }
  return $farthest
}

# Farthest register of each domain from the nearest given spare register of
# that domain, with the registers counted, those of a domain without a spare
# register, and those beyond the limit by unit.
proc register_reach { points registers limit } {
  set reach [dict create farthest {} count {} unreached {} beyond {} units {}]
  set bins [dict create]
  foreach domain $::domains {
    dict set bins $domain [make_bins [expr { [dict exists $points $domain] ? [dict get $points $domain] : {} }]]
  }
  foreach inst $registers {
    set domain [domain_of $inst]
    dict update reach count count { dict incr count $domain }
    if { $domain ni $::domains } { continue }
    lassign [centre $inst] x y
    set found [nearest [dict get $bins $domain] $x $y]
    if { $found == {} } {
      dict update reach unreached unreached { dict incr unreached $domain }
      continue
    }
    lassign $found distance spare
    if { $distance > $limit } {
      set unit [lrange [split [string map [list "\\/" "\x01"] [$inst getName]] "\x01"] 0 end-1]
      dict update reach beyond beyond units units {
        dict incr beyond $domain
        dict incr units "$domain [expr { $unit == {} ? {top} : [join $unit /] }]"
      }
    }
    if { ![dict exists $reach farthest $domain] || $distance > [lindex [dict get $reach farthest $domain] 0] } {
      dict set reach farthest $domain [list $distance [$inst getName] $spare]
    }
  }
  return $reach
}

set farthest [gate_reach $gate_points]
set register_limit [ord::microns_to_dbu $register_reach]
set reach [register_reach $register_points $design_registers $register_limit]
set register_farthest [dict get $reach farthest]
set register_count    [dict get $reach count]
set unreached         [dict get $reach unreached]
set beyond            [dict get $reach beyond]
set beyond_units      [dict get $reach units]

# A used spare register is part of the design now, so it is measured with
# the design's registers against the free ones.
set free_farthest [gate_reach $free_gate_points]
set free_reach [register_reach $free_register_points [concat $design_registers $used_registers] $register_limit]

# ------------------------------------------------------------------------------
# Ties, pins and share
# ------------------------------------------------------------------------------

set tie_histogram [dict create]
set tie_worst {0 none}
foreach {tag members} $clusters {
  foreach inst $members {
    if { ![string match *_TIE_* [$inst getName]] } { continue }
    set loads 0
    set output [$inst findITerm L_LO]
    if { $output != "NULL" && [$output getNet] != "NULL" } {
      foreach iterm [[$output getNet] getITerms] {
        if { [$iterm isInputSignal] } { incr loads }
      }
    }
    dict incr tie_histogram $loads
    if { $loads > [lindex $tie_worst 0] } { set tie_worst [list $loads [$inst getName]] }
  }
}

set pin_faults {}
foreach {tag members} $clusters {
  foreach inst $members {
    if { ![string match *_SDFF_* [$inst getName]] } { continue }
    set domain [domain_of $inst]
    set reset  [pin_source $inst RESET_B $reset_roots ::reset_memo]
    set enable [pin_source $inst SCE $enable_roots ::enable_memo]
    if { $domain ni $domains || $reset != $domain || $enable != "scan_en" } {
      lappend pin_faults "[$inst getName] clock $domain, reset $reset, SCE $enable"
    }
  }
}

set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set count_share [expr { double($spare_count) / $cell_count }]
set core_share  [expr { $spare_area / $core_area }]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc distance_text { value } { return [format "%.1f um" [um $value]] }

set output [open $::env(REPORT_FILE) w]
puts $output "Spare cells of [$block getName], [file tail $::env(DEF_FILE)]"
puts $output ""
puts $output [format "Regions from the SRAM groups (um): receiver bands above y %.1f and west of x %.1f,\
 transmitter columns east of x %.1f beside each group, channels y %.1f to %.1f and %.1f to %.1f." \
  [um $north_top] [um $groups_west] [um $groups_east] \
  [um [lindex $north_channel 0]] [um [lindex $north_channel 1]] \
  [um [lindex $south_channel 0]] [um [lindex $south_channel 1]]]
puts $output ""

puts $output "1. Spares by kind and region"
puts $output ""
set header [format "%-6s" Kind]
foreach {region title} $regions { append header [format " %13s" $region] }
append header [format " %7s" total]
puts $output $header
set totals [dict create]
foreach kind $kinds {
  set line [format "%-6s" $kind]
  set sum 0
  foreach {region title} $regions {
    set count [expr { [dict exists $by_region "$kind $region"] ? [dict get $by_region "$kind $region"] : 0 }]
    append line [format " %13d" $count]
    incr sum $count
    dict incr totals $region $count
  }
  puts $output [format "%s %7d" $line $sum]
}
set line [format "%-6s" all]
foreach {region title} $regions { append line [format " %13d" [dict get $totals $region]] }
puts $output [format "%s %7d" $line [expr { $spare_count - [llength $malformed] }]]
puts $output ""
puts $output [format "%d of %d spare registers used, %d of %d spare gates used (section 7);\
 %d names not of the form spare_X_Y_KIND_N %s" \
  [use_figure SDFF used] [use_figure SDFF total] $used_gate_count [llength $gate_points] \
  [llength $malformed] [join [lrange $malformed 0 4]]]
puts $output ""

puts $output "2. Clusters"
puts $output ""
puts $output [format "%-12s %-9s %-20s %-10s %5s  %s" Anchor Type Region Registers Cells Content]
set full_count 0
set gate_count 0
foreach tag [lsort -dictionary [dict keys $clusters]] {
  set members [dict get $clusters $tag]
  set content [dict create]
  set cluster_domains {}
  foreach inst $members {
    regexp $spare_pattern [$inst getName] -> x y kind index
    dict incr content $kind
    if { $kind == "SDFF" } { lappend cluster_domains [domain_of $inst] }
  }
  set type [expr { [dict exists $content SDFF] ? "full" : "gate-only" }]
  if { $type == "full" } { incr full_count } else { incr gate_count }
  lassign [split $tag _] x y
  set region [dict get $regions [region_of [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]]
  set cluster_domains [expr { $cluster_domains == {} ? "-" : [join [lsort -unique $cluster_domains] /] }]
  set listed {}
  foreach kind $kinds {
    if { [dict exists $content $kind] } { lappend listed "$kind [dict get $content $kind]" }
  }
  puts $output [format "%-12s %-9s %-20s %-10s %5d  %s" "$x $y" $type $region $cluster_domains [llength $members] \
                  [join $listed ", "]]
}
puts $output ""
puts $output "$full_count full clusters, $gate_count gate-only clusters"
puts $output ""

puts $output [format "3. Reach to the nearest spare gate (limit %.0f um, cell centres, Manhattan)" $gate_reach]
puts $output ""
puts $output [format "%-20s %10s  %-50s %s" Region Distance "Farthest cell" "Nearest spare gate"]
set gate_worst {0 none none}
foreach {region title} $regions {
  if { ![dict exists $farthest $region] } {
    puts $output [format "%-20s %10s" $title "no cells"]
    continue
  }
  lassign [dict get $farthest $region] distance cell spare
  if { $distance > [lindex $gate_worst 0] } { set gate_worst [dict get $farthest $region] }
  puts $output [format "%-20s %10s  %-50s %s" $title [distance_text $distance] $cell $spare]
}
puts $output ""

puts $output [format "4. Register reach to the nearest spare register of its domain (limit %.0f um)" $register_reach]
puts $output ""
puts $output [format "%-7s %9s %7s %10s  %-50s %s" Domain Registers Beyond Distance "Farthest register" "Nearest spare register"]
foreach domain [concat $domains [lsort [lsearch -all -inline -not -regexp [dict keys $register_count] {^CLK[24]?$}]]] {
  set count [expr { [dict exists $register_count $domain] ? [dict get $register_count $domain] : 0 }]
  set far [expr { [dict exists $beyond $domain] ? [dict get $beyond $domain] : 0 }]
  if { [dict exists $unreached $domain] } {
    puts $output [format "%-7s %9d %7s %10s  no spare register of the domain" $domain $count - -]
  } elseif { [dict exists $register_farthest $domain] } {
    lassign [dict get $register_farthest $domain] distance cell spare
    puts $output [format "%-7s %9d %7d %10s  %-50s %s" $domain $count $far [distance_text $distance] $cell $spare]
  } else {
    puts $output [format "%-7s %9d %7s %10s  not traced to a clock mux" $domain $count - -]
  }
}
puts $output ""
if { [dict size $beyond_units] > 0 } {
  puts $output "Registers beyond the limit by unit:"
  puts $output ""
  puts $output [format "%-7s %-36s %9s" Domain Unit Registers]
  foreach key [lsort -dictionary [dict keys $beyond_units]] {
    lassign $key domain unit
    puts $output [format "%-7s %-36s %9d" $domain $unit [dict get $beyond_units $key]]
  }
  puts $output ""
}
puts $output "Spare registers by domain: [join [lmap domain [lsort [dict keys $register_points]] { string cat $domain " " [llength [dict get $register_points $domain]] }] {, }]"
puts $output "Spare register pins not joined to their domain's clock, reset and scan_en: [llength $pin_faults] [join [lrange $pin_faults 0 4] {; }]"
puts $output ""

puts $output [format "5. Tie fanout (limit %d inputs)" $tie_fanout]
puts $output ""
puts $output [format "%-6s %6s" Inputs Ties]
foreach loads [lsort -integer [dict keys $tie_histogram]] {
  puts $output [format "%-6d %6d" $loads [dict get $tie_histogram $loads]]
}
puts $output "Largest: [lindex $tie_worst 0] inputs on [lindex $tie_worst 1]"
puts $output ""

puts $output "6. Share"
puts $output ""
puts $output "Standard cells are every core cell but the fill cells (sg13g2_fill, sg13g2_decap), with the"
puts $output "spares and their ties; pads, IO fillers and SRAMs are not counted."
puts $output ""
puts $output [format "%-24s %12s %12s %8s %8s" Measure Spares Whole Share Limit]
puts $output [format "%-24s %12d %12d %7.2f%% %7.1f%%" "standard cells" $spare_count $cell_count \
                [expr { 100 * $count_share }] [expr { 100 * $cell_share }]]
puts $output [format "%-24s %12.1f %12.1f %7.3f%% %7.1f%%" "core area (um2)" $spare_area $core_area \
                [expr { 100 * $core_share }] [expr { 100 * $area_share }]]
puts $output ""

puts $output "7. Used and free spares"
puts $output ""
puts $output "A spare is used when an input has left its cluster's tie nets or its output drives a load."
puts $output "The clock, reset and scan enable pins of a spare register are left out, its scan data input"
puts $output "counts. A diode is used once its pin is on a net, a tie once it holds an input outside its"
puts $output "own cluster's spares."
puts $output ""
puts $output [format "%-6s %7s %7s %7s" Kind Total Used Free]
foreach kind $kinds {
  set total [use_figure $kind total]
  set used [use_figure $kind used]
  puts $output [format "%-6s %7d %7d %7d" $kind $total $used [expr { $total - $used }]]
}
puts $output [format "%-6s %7d %7d %7d" all [llength $spares] [llength $used_spares] \
                [expr { [llength $spares] - [llength $used_spares] }]]
puts $output ""
if { $used_spares == {} } {
  puts $output "Used spares: none"
} else {
  puts $output "Used spares, placed at (um), with the pins that make each used and the nets on its pins:"
  puts $output ""
  puts $output [format "%-28s %-6s %9s %9s  %-12s %s" Spare Kind X Y "Used by" Nets]
  foreach used [lsort -index 0 -dictionary [lmap spare $used_spares { list [[lindex $spare 0] getName] {*}$spare }]] {
    lassign $used name inst kind pins
    lassign [$inst getLocation] x y
    puts $output [format "%-28s %-6s %9.2f %9.2f  %-12s %s" $name $kind [um $x] [um $y] [join $pins ,] [pin_nets $inst]]
  }
}
puts $output ""

puts $output "Reach of the free spares, as figures. Release 1.3's limits are not held on the free set,"
puts $output "since the used spares have left it by design."
puts $output ""
puts $output [format "%-20s %10s  %-50s %s" Region Distance "Farthest cell" "Nearest free spare gate"]
set free_gate_worst {0 none none}
foreach {region title} $regions {
  if { ![dict exists $free_farthest $region] } {
    puts $output [format "%-20s %10s" $title [expr { [dict exists $farthest $region] ? "no free gate" : "no cells" }]]
    continue
  }
  lassign [dict get $free_farthest $region] distance cell spare
  if { $distance > [lindex $free_gate_worst 0] } { set free_gate_worst [dict get $free_farthest $region] }
  puts $output [format "%-20s %10s  %-50s %s" $title [distance_text $distance] $cell $spare]
}
puts $output ""
puts $output [format "%-7s %9s %10s  %-50s %s" Domain Registers Distance "Farthest register" "Nearest free spare register"]
foreach domain $domains {
  set count [expr { [dict exists $free_reach count $domain] ? [dict get $free_reach count $domain] : 0 }]
  if { [dict exists $free_reach unreached $domain] } {
    puts $output [format "%-7s %9d %10s  no free spare register of the domain" $domain $count -]
  } elseif { [dict exists $free_reach farthest $domain] } {
    lassign [dict get $free_reach farthest $domain] distance cell spare
    puts $output [format "%-7s %9d %10s  %-50s %s" $domain $count [distance_text $distance] $cell $spare]
  }
}
puts $output "Free spare registers by domain: [join [lmap domain [lsort [dict keys $free_register_points]] { string cat $domain " " [llength [dict get $free_register_points $domain]] }] {, }]"
close $output

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

lassign $gate_worst distance cell spare
puts [format "Spares: %d cells in %d full and %d gate-only clusters, %d registers (%d unused)" \
        $spare_count $full_count $gate_count [use_figure SDFF total] \
        [expr { [use_figure SDFF total] - [use_figure SDFF used] }]]
puts [format "Gate reach: %s at %s (nearest %s), limit %.0f um" [distance_text $distance] $cell $spare $gate_reach]
foreach domain $domains {
  if { ![dict exists $register_farthest $domain] } { continue }
  lassign [dict get $register_farthest $domain] distance cell spare
  set far [expr { [dict exists $beyond $domain] ? [dict get $beyond $domain] : 0 }]
  puts [format "Register reach %s: %s at %s (nearest %s), %d of %d registers beyond %.0f um" \
          $domain [distance_text $distance] $cell $spare $far [dict get $register_count $domain] $register_reach]
}
puts [format "Share: %.2f %% of %d standard cells, %.3f %% of the core area" \
        [expr { 100 * $count_share }] $cell_count [expr { 100 * $core_share }]]
set used_kinds {}
foreach kind $kinds {
  if { [use_figure $kind used] > 0 } { lappend used_kinds "$kind [use_figure $kind used]" }
}
puts "Used spares: [llength $used_spares] of [llength $spares][expr { $used_kinds == {} ? "" : " ([join $used_kinds {, }])" }]"
lassign $free_gate_worst distance cell spare
puts [format "Free gate reach: %s at %s (nearest %s)" [distance_text $distance] $cell $spare]
foreach domain $domains {
  if { [dict exists $free_reach unreached $domain] } {
    puts "Free register reach $domain: no free spare register of the domain"
    continue
  }
  if { ![dict exists $free_reach farthest $domain] } { continue }
  lassign [dict get $free_reach farthest $domain] distance cell spare
  puts [format "Free register reach %s: %s at %s (nearest %s)" $domain [distance_text $distance] $cell $spare]
}
puts "Tie fanout: at most [lindex $tie_worst 0] inputs ([join [lmap loads [lsort -integer [dict keys $tie_histogram]] { string cat $loads ":" [dict get $tie_histogram $loads] }] { }])"
puts "Spare report written to $::env(REPORT_FILE)"
