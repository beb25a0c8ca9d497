# ==============================================================================
# spare_domains.tcl    Spare registers moved to the domains around them
# ==============================================================================

# Runs after global placement, before any repair buffers the reset and scan
# enable nets. Each spare register was joined at the floorplan to the domain
# of its area. Here the registers of each domain are known, so every spare
# register slot is given a domain such that every design register lies
# within 280 um (Manhattan) of a spare register of its own domain, 20 um
# inside the 300 um rule, for the moves of detailed placement. A greedy
# cover sets the slots that the rule needs. A slot that no domain needs is
# taken out, with the tie cell that it leaves over, so that the share of
# spares holds no register beyond the rule.

proc spare_domains_main {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 280]

  # ----------------------------------------------------------------------------
  # Domain nets and clock tracing
  # ----------------------------------------------------------------------------

  set roots [dict create]
  set nets [dict create]
  foreach {domain mux reset} {CLK u_clk_mux u_rst_dp CLK2 u_clk2_mux u_rst_tx CLK4 u_clk4_mux u_rst_rx} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [string match "*u_clkgen*${mux}*u_cell" $name] } {
        set clock_net [[$inst findITerm X] getNet]
        dict set roots [$clock_net getId] $domain
        dict set nets $domain clock $clock_net
      }
      if { [string match "*u_clkgen*${reset}*u_bypass" $name] } {
        dict set nets $domain reset [[$inst findITerm X] getNet]
      }
    }
  }
  foreach domain {CLK CLK2 CLK4} {
    if { ![dict exists $nets $domain clock] || ![dict exists $nets $domain reset] } {
      utl::error FLW 971 "No clock or reset net found for $domain."
    }
  }

  # A clock net leads back through clock gates, buffers and inverters to one
  # of the three clock muxes.
  set ::spare_net_domain $roots
  proc net_domain { net } {
    set id [$net getId]
    if { [dict exists $::spare_net_domain $id] } { return [dict get $::spare_net_domain $id] }
    set domain NONE
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if { $input != "NULL" && [$input getNet] != "NULL" } {
          set domain [net_domain [$input getNet]]
          break
        }
      }
    }
    dict set ::spare_net_domain $id $domain
    return $domain
  }

  # ----------------------------------------------------------------------------
  # Design registers and spare slots
  # ----------------------------------------------------------------------------

  set registers [dict create CLK {} CLK2 {} CLK4 {}]
  set slots {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if { $clock == "NULL" || [$clock getNet] == "NULL" || [[$inst getMaster] isBlock] } { continue }
    if { [$inst findITerm GCLK] != "NULL" } { continue }
    lassign [$inst getLocation] x y
    if { [string match spare_* [$inst getName]] } {
      lappend slots [list $inst $x $y]
      continue
    }
    set domain [net_domain [$clock getNet]]
    if { $domain == "NONE" } { continue }
    dict lappend registers $domain [list $x $y]
  }
  if { [llength $slots] == 0 } { utl::error FLW 972 "No spare registers found." }

  # Registers of each domain within reach of each slot, by index
  set within [dict create]
  foreach domain {CLK CLK2 CLK4} {
    set points [dict get $registers $domain]
    set index 0
    foreach slot $slots {
      lassign $slot inst sx sy
      set found {}
      set number 0
      foreach point $points {
        lassign $point x y
        if { abs($x - $sx) + abs($y - $sy) <= $reach } { lappend found $number }
        incr number
      }
      dict set within $domain $index $found
      incr index
    }
  }

  # ----------------------------------------------------------------------------
  # Cover
  # ----------------------------------------------------------------------------

  # Greedy cover over the registers of all three domains: each step gives a
  # free slot the domain in which it reaches the most registers that no slot
  # of that domain reaches yet.
  set covered [dict create]
  set uncovered_count 0
  foreach domain {CLK CLK2 CLK4} {
    for {set number 0} {$number < [llength [dict get $registers $domain]]} {incr number} {
      dict set covered $domain $number 0
      incr uncovered_count
    }
  }
  set assigned [dict create]
  while { $uncovered_count > 0 } {
    set best {}
    set best_gain 0
    for {set index 0} {$index < [llength $slots]} {incr index} {
      if { [dict exists $assigned $index] } { continue }
      foreach domain {CLK CLK2 CLK4} {
        set gain 0
        foreach number [dict get $within $domain $index] {
          if { [dict get $covered $domain $number] == 0 } { incr gain }
        }
        if { $gain > $best_gain } {
          set best [list $index $domain]
          set best_gain $gain
        }
      }
    }
    if { $best == {} } { break }
    lassign $best index domain
    dict set assigned $index $domain
    foreach number [dict get $within $domain $index] {
      if { [dict get $covered $domain $number] == 0 } { incr uncovered_count -1 }
      dict set covered $domain $number [expr { [dict get $covered $domain $number] + 1 }]
    }
  }

  # Repair: a register that the cover left out takes a slot within its reach
  # whose own domain's registers are all reached by other slots as well.
  set repaired 0
  foreach domain {CLK CLK2 CLK4} {
    set number 0
    foreach point [dict get $registers $domain] {
      if { [dict get $covered $domain $number] > 0 } { incr number; continue }
      for {set index 0} {$index < [llength $slots]} {incr index} {
        if { [lsearch -integer -sorted [dict get $within $domain $index] $number] < 0 } { continue }
        set other [dict get $assigned $index]
        set spare_slot 1
        foreach held [dict get $within $other $index] {
          if { [dict get $covered $other $held] < 2 } { set spare_slot 0; break }
        }
        if { !$spare_slot } { continue }
        foreach held [dict get $within $other $index] {
          dict set covered $other $held [expr { [dict get $covered $other $held] - 1 }]
        }
        dict set assigned $index $domain
        foreach held [dict get $within $domain $index] {
          if { [dict get $covered $domain $held] == 0 } { incr uncovered_count -1 }
          dict set covered $domain $held [expr { [dict get $covered $domain $held] + 1 }]
        }
        incr repaired
        break
      }
      incr number
    }
  }
  if { $uncovered_count > 0 } {
    utl::warn FLW 973 "$uncovered_count registers lie beyond reach of every spare register of their domain."
  }

  # ----------------------------------------------------------------------------
  # Reconnect and remove
  # ----------------------------------------------------------------------------

  # A slot that the cover did not set is taken out with the tie cell that
  # its two data inputs then leave over, since no rule needs it.
  set moved 0
  set removed 0
  set counts [dict create CLK 0 CLK2 0 CLK4 0]
  set thinned [dict create]
  for {set index 0} {$index < [llength $slots]} {incr index} {
    set inst [lindex $slots $index 0]
    if { ![dict exists $assigned $index] } {
      regexp {^(spare_\d+_\d+)_} [$inst getName] - cluster
      dict set thinned $cluster 1
      foreach pin {D SCD} {
        set net [[$inst findITerm $pin] getNet]
        if { $net != "NULL" } { $net setDoNotTouch 0 }
      }
      odb::dbInst_destroy $inst
      incr removed
      continue
    }
    set domain [dict get $assigned $index]
    dict incr counts $domain
    foreach {pin role} {CLK clock RESET_B reset} {
      set iterm [$inst findITerm $pin]
      set net [dict get $nets $domain $role]
      if { [$iterm getNet] == $net } { continue }
      $iterm disconnect
      $iterm connect $net
      if { $pin == "CLK" } { incr moved }
    }
  }

  # The thinned clusters' tie loads are dealt out again, eight a tie, and
  # the ties left without a load are taken out.
  set ties_removed 0
  foreach cluster [dict keys $thinned] {
    set ties {}
    foreach inst [$block getInsts] {
      if { [regexp "^${cluster}_TIE_(\\d+)\$" [$inst getName] - number] } { lappend ties [list $number $inst] }
    }
    set ties [lmap tie [lsort -integer -index 0 $ties] { lindex $tie 1 }]
    set loads {}
    foreach tie $ties {
      set net [[$tie findITerm L_LO] getNet]
      $net setDoNotTouch 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } { lappend loads $iterm }
      }
    }
    set kept [expr { ([llength $loads] + 7) / 8 }]
    set number 0
    foreach iterm $loads {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect [[[lindex $ties [expr { $number / 8 }]] findITerm L_LO] getNet]
      $load setDoNotTouch $held
      incr number
    }
    foreach tie [lrange $ties $kept end] {
      set net [[$tie findITerm L_LO] getNet]
      $tie setDoNotTouch 0
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr ties_removed
    }
    foreach tie [lrange $ties 0 [expr { $kept - 1 }]] {
      [[$tie findITerm L_LO] getNet] setDoNotTouch 1
    }
  }

  utl::info FLW 974 [format "Spare registers: %d CLK, %d CLK2, %d CLK4 set by the cover (%d by repair), %d moved from their area's domain." \
    [dict get $counts CLK] [dict get $counts CLK2] [dict get $counts CLK4] $repaired $moved]
  utl::info FLW 976 "Spare registers that no domain needs, taken out: $removed, with $ties_removed tie cells."
}

spare_domains_main
