# ==============================================================================
# metal_eco.tcl    Metal-only change built from release 1.3's spares
# ==============================================================================

set start_time [clock seconds]
set report [open $::env(METAL_REPORT) w]

proc note { line } {
  puts $line
  puts $::report $line
}

proc fail { reason } {
  note "FAIL  $reason"
  close $::report
  exit 1
}

# ------------------------------------------------------------------------------
# Release 1.3
# ------------------------------------------------------------------------------

foreach lib $::env(METAL_LIBS) {
  read_liberty $lib
}
source [file dirname [info script]]/read_layout.tcl
read_spef $::env(METAL_START_SPEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]

proc um { value } { return [expr { $value / $::dbu }] }

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    fail "the gate list names $name, which the layout does not hold"
  }
  return $inst
}

proc find_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc gap { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return "NULL"
}

proc output_iterm_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return "NULL"
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { incr count }
  }
  return [expr { $count + [llength [$net getBTerms]] }]
}

proc net_capacitance { net } {
  with_output_to_variable text { report_net -digits 4 [$net getName] }
  if { [regexp {Total capacitance:\s*(?:[0-9.eE+]+-)?([0-9.eE+]+)} $text -> value] } {
    return $value
  }
  return -1
}

# ------------------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------------------

# A spare is free while every input sits on its cluster's tie net and its
# output drives nothing. Clock, reset and scan enable pins of the spare
# registers are wired as built and do not count.
proc on_tie { iterm } {
  set net [$iterm getNet]
  return [expr { $net == "NULL" || [string match spare_*_TIE_*_net [$net getName]] }]
}

proc spare_free { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } { continue }
    set pin [[$iterm getMTerm] getName]
    if { $pin in {CLK RESET_B SCE} } { continue }
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net != "NULL" && [load_count $net] > 0 } { return 0 }
    } elseif { ![on_tie $iterm] } {
      return 0
    }
  }
  return 1
}

# Spares that an earlier round of this stage could not route to, because
# released wires cover a pin, are passed over.
set excluded {}
if { [info exists ::env(METAL_EXCLUDE)] && [file exists $::env(METAL_EXCLUDE)] } {
  set stream [open $::env(METAL_EXCLUDE)]
  set excluded [lsort -unique [regexp -all -inline {\S+} [read $stream]]]
  close $stream
}

set free {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_\d+_\d+_([A-Z0-9]+)_\d+$} [$inst getName] -> kind] } { continue }
  if { [$inst getName] in $excluded } { continue }
  if { [spare_free $inst] } {
    dict lappend free $kind $inst
  }
}
if { [llength $excluded] > 0 } {
  note "Spares passed over for pins that released wires cover: [join $excluded { }]"
}
set line "Free spares of release 1.3:"
foreach kind [lsort [dict keys $free]] {
  append line " $kind [llength [dict get $free $kind]]"
}
note $line

proc take_spare { kind point } {
  if { ![dict exists $::free $kind] || [llength [dict get $::free $kind]] == 0 } {
    fail "no free spare of kind $kind is left"
  }
  set best {}
  foreach inst [dict get $::free $kind] {
    set distance [gap [center $inst] $point]
    if { $best == {} || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  return $best
}

# ------------------------------------------------------------------------------
# Gate list
# ------------------------------------------------------------------------------

# The gate list names gates g0, g1 ... and the nets of the new cones. The
# commands below only record it; the spares are chosen once every place is
# known.
set gates {}
set registers {}
set reconnects {}

proc metal_register { name output_pin output_net clock_root reset_root } {
  lappend ::registers $name
  dict set ::cell $name [dict create kind SDFF output $output_pin net $output_net \
                           clock $clock_root reset $reset_root inputs {}]
  dict set ::driver $output_net $name
}

proc metal_gate { name kind output_pin output_net } {
  lappend ::gates $name
  dict set ::cell $name [dict create kind $kind output $output_pin net $output_net inputs {}]
  dict set ::driver $output_net $name
}

proc metal_input { name pin args } {
  dict set ::cell $name inputs [concat [dict get $::cell $name inputs] [list [list $pin $args]]]
}

proc metal_reconnect { name pin args } {
  lappend ::reconnects [list $name $pin $args]
}

source $::env(METAL_GATES)
if { [llength $registers] != 1 } {
  fail "the gate list holds [llength $registers] registers, and this stage places exactly one"
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# Each new cell goes to the mean place of the cells it reads and drives,
# found by repeated averaging from the released cells' places. The free
# spare of its kind nearest to that place is then taken.
set links {}
foreach name [concat $registers $gates] {
  foreach input [dict get $cell $name inputs] {
    set reference [lindex $input 1]
    switch -- [lindex $reference 0] {
      B { lappend links [list $name B [lindex $reference 1]] }
      R {
        set net [$block findNet [lindex $reference 1]]
        if { $net == "NULL" } {
          fail "the layout holds no net [lindex $reference 1]"
        }
        set source [output_iterm_of $net]
        if { $source == "NULL" } {
          fail "the net [lindex $reference 1] has no driver"
        }
        lappend links [list $name B [[$source getInst] getName]]
      }
      N { lappend links [list $name N [dict get $driver [lindex $reference 1]]] }
    }
  }
}
foreach item $reconnects {
  set reference [lindex $item 2]
  if { [lindex $reference 0] eq "N" } {
    lappend links [list [dict get $driver [lindex $reference 1]] B [lindex $item 0]]
  }
}

set released_points {}
foreach link $links {
  lassign $link name type other
  if { $type eq "B" } { lappend released_points [center [find_inst $other]] }
}
if { [llength $released_points] == 0 } {
  fail "the gate list reads no released cell"
}
set x 0
set y 0
foreach point $released_points {
  set x [expr { $x + [lindex $point 0] }]
  set y [expr { $y + [lindex $point 1] }]
}
foreach name [concat $registers $gates] {
  dict set place $name [list [expr { $x / [llength $released_points] }] [expr { $y / [llength $released_points] }]]
}

for {set round 0} {$round < 100} {incr round} {
  set sums {}
  foreach link $links {
    lassign $link name type other
    if { $type eq "B" } {
      dict lappend sums $name [center [find_inst $other]]
    } else {
      dict lappend sums $name [dict get $place $other]
      dict lappend sums $other [dict get $place $name]
    }
  }
  foreach name [dict keys $sums] {
    set x 0
    set y 0
    foreach point [dict get $sums $name] {
      set x [expr { $x + [lindex $point 0] }]
      set y [expr { $y + [lindex $point 1] }]
    }
    set n [llength [dict get $sums $name]]
    dict set place $name [list [expr { round($x / $n) }] [expr { round($y / $n) }]]
  }
}

# ------------------------------------------------------------------------------
# Spare register
# ------------------------------------------------------------------------------

# A tree pin is followed up through buffers and inverters to the cell that
# roots it, which must be the root the gate list names.
proc tree_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set source "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } { set source $other }
    }
    if { $source == "NULL" } { return {} }
    set inst [$source getInst]
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
      return [list [$inst getName] [[$source getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc same_root { found wanted } {
  lassign $found name pin
  lassign $wanted wanted_name wanted_pin
  return [expr { [string map {\\ {}} $name] eq $wanted_name && $pin eq $wanted_pin }]
}

set register [lindex $registers 0]
set clock_root [dict get $cell $register clock]
set reset_root [dict get $cell $register reset]
set candidates {}
foreach inst [dict get $free SDFF] {
  if { [same_root [tree_root [$inst findITerm CLK]] $clock_root] \
         && [same_root [tree_root [$inst findITerm RESET_B]] $reset_root] } {
    lappend candidates $inst
  }
}
note "Free spare registers on [lindex $clock_root 0] and [lindex $reset_root 0]: [llength $candidates]"
if { [llength $candidates] == 0 } {
  fail "no free spare register has the clock and reset of $register"
}
dict set free SDFF_DOMAIN $candidates
set spare_of [dict create $register [take_spare SDFF_DOMAIN [dict get $place $register]]]
dict set free SDFF [lsearch -all -inline -not -exact [dict get $free SDFF] [dict get $spare_of $register]]

# ------------------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------------------

# Gates nearest the released cells are served first.
set order {}
foreach name $gates {
  set nearest {}
  foreach link $links {
    lassign $link from type other
    if { $from eq $name && $type eq "B" } {
      set distance [gap [dict get $place $name] [center [find_inst $other]]]
      if { $nearest == {} || $distance < $nearest } { set nearest $distance }
    }
  }
  lappend order [list $name [expr { $nearest == {} ? 1e12 : $nearest }]]
}
foreach item [lsort -real -index 1 $order] {
  set name [lindex $item 0]
  dict set spare_of $name [take_spare [dict get $cell $name kind] [dict get $place $name]]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# New nets keep the gate list's names with a metal_ prefix.
proc new_net { name } {
  set full metal_[string map {metal_ {}} $name]
  set net [$::block findNet $full]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $full]
  }
  return $net
}

proc move_pin { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# A released net at the fanout limit is tapped on a branch with room: a net
# that a buffer of the released net drives carries the same value. The
# branch nearest the new load is taken.
set fanout_limit $::env(METAL_FANOUT)
set taps {}
set splits {}

proc branches { net } {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
      set output [[output_iterm $inst] getNet]
      if { $output != "NULL" } {
        set found [concat $found [branches $output]]
      }
    }
  }
  return $found
}

proc net_driver_point { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [center [$iterm getInst]] }
  }
  return {}
}

proc tap { net load_point } {
  set name [$net getName]
  set pin {}
  set best {}
  foreach branch [branches $net] {
    if { [load_count $branch] >= $::fanout_limit } { continue }
    set distance [gap [net_driver_point $branch] $load_point]
    if { $best == {} || $distance < $best_distance } {
      set best $branch
      set best_distance $distance
    }
  }
  # With no branch below the limit, a spare buffer takes the released load
  # nearest to it, and the new load with it.
  if { $best == {} } {
    set point [net_driver_point $net]
    set middle [list [expr { ([lindex $point 0] + [lindex $load_point 0]) / 2 }] \
                     [expr { ([lindex $point 1] + [lindex $load_point 1]) / 2 }]]
    set buffer [take_spare BUF2 $middle]
    set nearest {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set distance [gap [center [$iterm getInst]] [center $buffer]]
      if { $nearest == {} || $distance < $nearest_distance } {
        set nearest $iterm
        set nearest_distance $distance
      }
    }
    dict set ::taps [$net getName] [list [$net getName] [load_count $net] [net_capacitance $net]]
    set best [new_net split_[llength $::splits]]
    lappend ::splits [list [$buffer getName] [$net getName] [$best getName] \
                        [[$nearest getInst] getName]/[[$nearest getMTerm] getName]]
    move_pin [find_iterm $buffer A] $net
    move_pin [find_iterm $buffer X] $best
    move_pin $nearest $best
  }
  if { ![dict exists $::taps [$best getName]] } {
    dict set ::taps [$best getName] [list $name [load_count $best] [net_capacitance $best]]
  }
  return $best
}

proc reference_net { reference load_point } {
  switch -- [lindex $reference 0] {
    N { return [new_net [lindex $reference 1]] }
    B {
      set net [[find_iterm [find_inst [lindex $reference 1]] [lindex $reference 2]] getNet]
      if { $net == "NULL" } {
        fail "[lindex $reference 1]/[lindex $reference 2] drives no net to tap"
      }
      return [tap $net $load_point]
    }
    R {
      set net [$::block findNet [lindex $reference 1]]
      if { $net == "NULL" } {
        fail "the layout holds no net [lindex $reference 1]"
      }
      return [tap $net $load_point]
    }
    C { return {} }
  }
  fail "the gate list holds a reference $reference that a metal-only change cannot serve"
}

foreach name [concat $registers $gates] {
  set inst [dict get $spare_of $name]
  set output [find_iterm $inst [dict get $cell $name output]]
  move_pin $output [new_net [dict get $cell $name net]]
  foreach input [dict get $cell $name inputs] {
    lassign $input pin reference
    set net [reference_net $reference [center $inst]]
    # An input held low stays on its cluster's tie.
    if { $net == {} } { continue }
    move_pin [find_iterm $inst $pin] $net
  }
}

set changed_pins {}
foreach item $reconnects {
  lassign $item name pin reference
  set iterm [find_iterm [find_inst $name] $pin]
  set net [reference_net $reference [center [find_inst $name]]]
  if { $net == {} } {
    fail "$name/$pin would be tied low, and no tie of a cluster is in reach"
  }
  move_pin $iterm $net
  lappend changed_pins $name/$pin
}

# ------------------------------------------------------------------------------
# Long legs
# ------------------------------------------------------------------------------

# A load further than the leg limit from its driver is served by a spare
# buffer taken near the point at that distance along the way to it. Loads
# past the buffer move to its output, and its own net is looked at again.
set leg_limit [expr { $::env(METAL_LEG) * $dbu }]
set leg_buffers {}
set leg_buffer_names {}

proc toward { from to distance } {
  lassign $from x1 y1
  lassign $to x2 y2
  set total [gap $from $to]
  if { $total <= $distance } { return $to }
  set dx [expr { abs($x2 - $x1) }]
  set step_x [expr { min($dx, $distance) }]
  set step_y [expr { $distance - $step_x }]
  set x [expr { $x1 + ($x2 >= $x1 ? $step_x : -$step_x) }]
  set y [expr { $y1 + ($y2 >= $y1 ? $step_y : -$step_y) }]
  return [list $x $y]
}

proc take_buffer { point } {
  set best {}
  foreach kind {BUF4 BUF2} {
    if { ![dict exists $::free $kind] || [llength [dict get $::free $kind]] == 0 } { continue }
    foreach inst [dict get $::free $kind] {
      set distance [gap [center $inst] $point]
      if { $best == {} || $distance < $best_distance } {
        set best $inst
        set best_kind $kind
        set best_distance $distance
      }
    }
  }
  if { $best == {} } {
    fail "no free spare buffer is left"
  }
  dict set ::free $best_kind [lsearch -all -inline -not -exact [dict get $::free $best_kind] $best]
  return $best
}

# A leg buffer's own input is not looked at again, so that a buffer that
# stands a little past the limit does not call for another.
proc split_legs { net { depth 0 } } {
  if { $depth > 20 } {
    fail "the legs of [$net getName] need more than 20 buffers"
  }
  set origin [net_driver_point $net]
  set far {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    if { [[$iterm getInst] getName] in $::leg_buffer_names } { continue }
    set point [center [$iterm getInst]]
    if { [gap $origin $point] > $::leg_limit } {
      lappend far [list $iterm $point [gap $origin $point]]
    }
  }
  if { [llength $far] == 0 } { return }
  set farthest [lindex [lsort -real -index 2 $far] end]
  set target [toward $origin [lindex $farthest 1] [expr { 0.8 * $::leg_limit }]]
  set buffer [take_buffer $target]
  set output [new_net leg_[llength $::leg_buffers]]
  lappend ::leg_buffers [list [$buffer getName] [$net getName] [$output getName]]
  lappend ::leg_buffer_names [$buffer getName]
  move_pin [find_iterm $buffer X] $output
  move_pin [find_iterm $buffer A] $net
  set buffer_point [center $buffer]
  foreach item $far {
    lassign $item iterm point
    if { $iterm eq [lindex $farthest 0] || [gap $buffer_point $point] < [gap $origin $point] } {
      move_pin $iterm $output
    }
  }
  split_legs $output [expr { $depth + 1 }]
  split_legs $net [expr { $depth + 1 }]
}

foreach name [concat $registers $gates] {
  split_legs [new_net [dict get $cell $name net]]
}
# New loads on released nets are looked at alone, so that released loads keep
# their driver.
foreach branch [dict keys $taps] {
  set net [$block findNet $branch]
  set origin [net_driver_point $net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![string match spare_* [$inst getName]] } { continue }
    if { [gap $origin [center $inst]] <= $leg_limit } { continue }
    set buffer [take_buffer [toward $origin [center $inst] [expr { 0.8 * $leg_limit }]]]
    set output [new_net leg_[llength $leg_buffers]]
    lappend leg_buffers [list [$buffer getName] [$net getName] [$output getName]]
    lappend leg_buffer_names [$buffer getName]
    move_pin [find_iterm $buffer X] $output
    move_pin [find_iterm $buffer A] $net
    move_pin $iterm $output
    split_legs $output
  }
}

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------

# The used spare register goes into a chain of 5,093 bits, just ahead of the
# scan pin of a register of its own domain, after another such register.
# Neither may be a synchronizer stage or an ECLK register.
proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

proc chain_successor { net { parity 0 } } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    if { $name eq "SCD" || [string match scan_out_gate_* [$inst getName]] } {
      if { $parity == 0 } { return $iterm }
      continue
    }
    if { [is_buffer $inst] || [is_inverter $inst] } {
      set output [[output_iterm $inst] getNet]
      if { $output == "NULL" } { continue }
      if { [chain_successor $output [expr { $parity ^ [is_inverter $inst] }]] != {} } {
        return $iterm
      }
    }
  }
  return {}
}

proc chain_end { iterm } {
  set parity 0
  while { [is_buffer [$iterm getInst]] || [is_inverter [$iterm getInst]] } {
    set parity [expr { $parity ^ [is_inverter [$iterm getInst]] }]
    set iterm [chain_successor [[output_iterm [$iterm getInst]] getNet] $parity]
  }
  return $iterm
}

proc pad_core_net { port pin } {
  set bterm [$::block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  fail "port $port reaches no pad cell"
}

proc chains { } {
  set result {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set net [pad_core_net "scan_in\[$chain\]" p2c]
    set members {}
    while { 1 } {
      set next [chain_successor $net]
      if { $next == {} } {
        fail "scan chain $chain breaks after [llength $members] registers, at net [$net getName]"
      }
      set register [[chain_end $next] getInst]
      if { [string match scan_out_gate_* [$register getName]] } { break }
      lappend members $register
      set net [[$register findITerm Q] getNet]
    }
    lappend result $members
  }
  return $result
}

set spare_register [dict get $spare_of $register]
set chains_before [chains]
note "Scan chains before: [lmap members $chains_before {llength $members}]"

proc eligible { inst } {
  if { [regexp {stage[12]_q|eclk[01]_q} [$inst getName]] } { return 0 }
  return [same_root [tree_root [$inst findITerm CLK]] $::clock_root]
}

set target_length $::env(METAL_CHAIN_LENGTH)
set best {}
foreach members $chains_before {
  if { [llength $members] != $target_length } { continue }
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set before [lindex $members $index]
    set after  [lindex $members [expr { $index + 1 }]]
    set detour [expr { [gap [center $before] [center $spare_register]] \
                       + [gap [center $spare_register] [center $after]] \
                       - [gap [center $before] [center $after]] }]
    if { $best != {} && $detour >= $best_detour } { continue }
    if { ![eligible $before] || ![eligible $after] } { continue }
    set best [list $before $after]
    set best_detour $detour
  }
}
if { $best == {} } {
  fail "no chain of $target_length bits has two neighbouring registers of the spare's domain"
}
lassign $best before after
set successor [chain_end [chain_successor [[$before findITerm Q] getNet]]]
if { [$successor getInst] != $after } {
  fail "the chain after [$before getName] does not reach [$after getName]"
}
set scan_net [$successor getNet]
set own_q [[$spare_register findITerm Q] getNet]
move_pin $successor $own_q
if { $::env(METAL_SCAN_DELAY) } {
  set delay [take_spare DLY [center $spare_register]]
  set delayed [new_net scan_delay]
  move_pin [find_iterm $delay A] $scan_net
  move_pin [find_iterm $delay X] $delayed
  move_pin [find_iterm $spare_register SCD] $delayed
  note "Scan link to [$spare_register getName] through [$delay getName]"
} else {
  move_pin [find_iterm $spare_register SCD] $scan_net
}
note [format "Scan: %s between %s and %s, %.1f um longer" [$spare_register getName] \
        [$before getName] [$after getName] [um $best_detour]]
set chains_after [chains]
note "Scan chains after: [lmap members $chains_after {llength $members}]"
for {set chain 0} {$chain < 4} {incr chain} {
  utl::info FLW 933 "Scan chain $chain: [llength [lindex $chains_after $chain]] flops."
}


# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again; every
# other net keeps its wires (flow/metal_route.tcl).
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != [net_pins $net] } {
    lappend changed $net
  }
}
foreach net $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } { odb::dbWire_destroy $wire }
}
set output [open $::env(METAL_NETS) w]
foreach net $changed {
  puts $output [$net getName]
}
close $output
write_def $::env(METAL_PATCHED_DEF)

# Used spares and the released pins that changed, for the timing check
set output [open $::env(METAL_USED) w]
foreach inst [$block getInsts] {
  if { [regexp {^spare_\d+_\d+_(TIE|DIODE)_} [$inst getName]] } { continue }
  if { [string match spare_* [$inst getName]] && ![spare_free $inst] } {
    puts $output "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $output

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc spare_line { name } {
  set inst [dict get $::spare_of $name]
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] == "NULL" } { continue }
    lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
  }
  return [format "  %-6s %-6s %-28s %8.1f %8.1f  %s" $name [dict get $::cell $name kind] \
            [$inst getName] [um $x] [um $y] [join $pins " "]]
}

note ""
note "Gate list as built: gate, kind, spare, place (um), pins"
foreach name [concat $registers $gates] {
  note [spare_line $name]
}
note ""
note "Leg buffers: spare, net in, net out"
foreach item $leg_buffers {
  note [format "  %-28s %-40s %s" {*}$item]
}
note ""
note "Split nets: spare buffer, released net, new branch, released load moved to it"
foreach item $splits {
  note [format "  %-28s %-40s %-24s %s" {*}$item]
}
note ""
note "Tapped nets: net, the net it branches from, loads before and after, capacitance before (pF)"
foreach name [dict keys $taps] {
  lassign [dict get $taps $name] source before capacitance
  note [format "  %-40s %-40s %3d %3d %8.4f" $name $source $before [load_count [$block findNet $name]] $capacitance]
}
note ""
set used [expr { [llength [concat $registers $gates]] + [llength $leg_buffers] + [llength $splits] + $::env(METAL_SCAN_DELAY) }]
note [format "  %-32s %6d" "Spare cells used" $used]
note [format "  %-32s %6d" "Gates of the gate list" [llength $gates]]
note [format "  %-32s %6d" "Leg buffers" [llength $leg_buffers]]
note [format "  %-32s %6d" "Split buffers" [llength $splits]]
note [format "  %-32s %6d" "Nets with changed pins" [llength $changed]]
note [format "  %-32s %6d" "Released pins reconnected" [llength $changed_pins]]
note [format "  %-32s %6d" "Run time (s)" [expr { [clock seconds] - $start_time }]]

# Cells never move, come or go in this stage.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } { fail "$name was added" }
  if { [dict get $cells_before $name] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    fail "$name was moved or resized"
  }
}
if { [llength [$block getInsts]] != [dict size $cells_before] } {
  fail "cells were removed"
}
note "PASS  patched DEF written with [llength $changed] nets to route"
close $report
