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

proc is_tie_net { net } {
  return [expr { $net != "NULL" && [string match spare_*_TIE_*_net [$net getName]] }]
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
set used_gates 0
set used_registers {}
set unused_registers {}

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
  lassign [centre $inst] cx cy
  dict incr by_region "$kind [region_of $cx $cy]"
  if { $kind in $gate_kinds } {
    lappend gate_points [list $cx $cy $name]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && ![is_tie_net [$iterm getNet]] } { incr used_gates; break }
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } { incr used_gates; break }
    }
  } elseif { $kind == "SDFF" } {
    dict lappend register_points [domain_of $inst] [list $cx $cy $name]
    if { [is_tie_net [[$inst findITerm D] getNet]] } {
      lappend unused_registers $name
    } else {
      lappend used_registers $name
    }
  }
}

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

set gate_bins [make_bins $gate_points]
set farthest [dict create]
foreach inst $cells {
  lassign [centre $inst] x y
  set region [region_of $x $y]
  lassign [nearest $gate_bins $x $y] distance spare
  if { $distance == "" } { continue }
  if { ![dict exists $farthest $region] || $distance > [lindex [dict get $farthest $region] 0] } {
    dict set farthest $region [list $distance [$inst getName] $spare]
  }
}

set register_bins [dict create]
foreach domain $domains {
  set points [expr { [dict exists $register_points $domain] ? [dict get $register_points $domain] : {} }]
  dict set register_bins $domain [make_bins $points]
}
set register_farthest [dict create]
set register_count [dict create]
set unreached [dict create]
set beyond [dict create]
set beyond_units [dict create]
set register_limit [ord::microns_to_dbu $register_reach]
foreach inst $design_registers {
  set domain [domain_of $inst]
  dict incr register_count $domain
  if { $domain ni $domains } { continue }
  lassign [centre $inst] x y
  set found [nearest [dict get $register_bins $domain] $x $y]
  if { $found == {} } {
    dict incr unreached $domain
    continue
  }
  lassign $found distance spare
  if { $distance > $register_limit } {
    set unit [lrange [split [string map [list "\\/" "\x01"] [$inst getName]] "\x01"] 0 end-1]
    dict incr beyond $domain
    dict incr beyond_units "$domain [expr { $unit == {} ? {top} : [join $unit /] }]"
  }
  if { ![dict exists $register_farthest $domain] || $distance > [lindex [dict get $register_farthest $domain] 0] } {
    dict set register_farthest $domain [list $distance [$inst getName] $spare]
  }
}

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
puts $output [format "%d spare registers unused (D on a tie net), %d used; %d of %d spare gates used;\
 %d names not of the form spare_X_Y_KIND_N %s" \
  [llength $unused_registers] [llength $used_registers] $used_gates [llength $gate_points] \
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
close $output

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

lassign $gate_worst distance cell spare
puts [format "Spares: %d cells in %d full and %d gate-only clusters, %d registers (%d unused)" \
        $spare_count $full_count $gate_count [expr { [llength $used_registers] + [llength $unused_registers] }] \
        [llength $unused_registers]]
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
puts "Tie fanout: at most [lindex $tie_worst 0] inputs ([join [lmap loads [lsort -integer [dict keys $tie_histogram]] { string cat $loads ":" [dict get $tie_histogram $loads] }] { }])"
puts "Spare report written to $::env(REPORT_FILE)"
