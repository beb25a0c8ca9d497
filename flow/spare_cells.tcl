# ==============================================================================
# spare_cells.tcl    Spare-cell clusters for metal-only changes
# ==============================================================================

# Runs at the end of the floorplan, after the power grid and before the
# design's cells are placed. Each cluster is placed on free sites found by
# query, fixed (FIRM, FIXED in DEF), and named spare_X_Y_KIND_N, where X and
# Y are the cluster's anchor in um. Every data input of a spare, the scan
# data input of a spare register too, is held low by a tie cell of its
# cluster, at most 8 inputs a tie cell. Outputs stay open. The clock, reset
# and scan enable pins of each spare register join the nets of its area's
# domain here, so that it is clocked from the start. After global placement
# flow/spare_domains.tcl may move it to another domain's nets. A CLK4 spare
# register takes the generator's local CLK4 root, as every CLK4 register
# outside the receivers and unpackers does (flow/clock_roots.tcl). On a
# receiver's spoke it made that spoke's tree up to four levels deeper, and
# the balance passes the latest spoke on to every CLK4 register.
#
# Full clusters stand on a grid of about 200 um over the standard-cell area,
# one in each grid square that holds standard-cell rows outside the SRAM
# groups and that the clusters already chosen do not reach. The SRAM
# channels, where no full cluster may stand, get gate-only clusters at the
# quarter points of each SRAM column, between the two rows of read-data
# registers, with one spare register where no full cluster reaches the
# read registers.

# The flow sources this file inside a procedure, where a pad hook may
# already hold names such as block. The script therefore runs as a
# procedure of its own, and the names that its procedures share are global.
proc spare_cells_main {} {
  global block db rows taken site_width receiver_boxes sender_boxes \
         group_boxes footprint_x footprint_y core
  set block [ord::get_db_block]
  set db    [ord::get_db]

  proc dbu { microns } { return [ord::microns_to_dbu $microns] }
  proc um  { value }   { return [ord::dbu_to_microns $value] }

  # ----------------------------------------------------------------------------
  # Cluster content
  # ----------------------------------------------------------------------------

  # Kind, master and count. The gate-only clusters leave out the registers.
  set full_content {
    SDFF  sg13g2_sdfrbpq_1     2
    INV1  sg13g2_inv_1         2
    INV4  sg13g2_inv_4         2
    NAND2 sg13g2_nand2_1       3
    NOR2  sg13g2_nor2_1        2
    AND2  sg13g2_and2_1        1
    OR2   sg13g2_or2_1         1
    AOI22 sg13g2_a22oi_1       2
    AOI21 sg13g2_a21oi_1       1
    MUX2  sg13g2_mux2_1        1
    XOR2  sg13g2_xor2_1        1
    BUF2  sg13g2_buf_2         1
    BUF4  sg13g2_buf_4         1
    DLY   sg13g2_dlygate4sd3_1 1
    DIODE sg13g2_antennanp     2
  }
  set gate_content [lrange $full_content 3 end]

  set tie_master  sg13g2_tielo
  set tie_pin     L_LO
  set tie_fanout  8

  # Pins of a spare register that join its domain's nets; every other input of
  # every spare but the diodes is a data input and is tied low.
  set register_nets {CLK clock RESET_B reset SCE scan_enable}

  # ----------------------------------------------------------------------------
  # Domain nets
  # ----------------------------------------------------------------------------

  proc find_one { pattern } {
    set found {}
    foreach inst [$::block getInsts] {
      if { [string match $pattern [$inst getName]] } { lappend found $inst }
    }
    if { [llength $found] != 1 } {
      utl::error FLW 961 "[llength $found] instances match $pattern, expected 1."
    }
    return [lindex $found 0]
  }

  proc output_net { pattern pin } {
    set net [[[find_one $pattern] findITerm $pin] getNet]
    if { $net == "NULL" } { utl::error FLW 962 "$pattern/$pin drives no net." }
    return $net
  }

  # Clock: the clock mux outputs, ahead of every clock gate. Reset: the
  # released reset of each domain's synchronizer (the datapath one for CLK).
  set domains [dict create \
    CLK  [dict create clock [output_net {*u_clkgen*u_clk_mux*u_cell}  X] \
                      reset [output_net {*u_clkgen*u_rst_dp*u_bypass} X]] \
    CLK2 [dict create clock [output_net {*u_clkgen*u_clk2_mux*u_cell} X] \
                      reset [output_net {*u_clkgen*u_rst_tx*u_bypass} X]] \
    CLK4 [dict create clock [output_net {*u_clkgen*u_clk4_mux*u_cell} X] \
                      reset [output_net {*u_clkgen*u_rst_rx*u_bypass} X]]]

  set scan_enable {}
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      set scan_enable [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  if { $scan_enable == "" || $scan_enable == "NULL" } {
    utl::error FLW 963 "Port scan_en reaches no pad cell."
  }

  # The area's domain: CLK4 in the receiver regions, CLK2 in the transmitter
  # regions, CLK elsewhere.
  proc region_boxes { prefix } {
    set boxes {}
    foreach region [$::block getRegions] {
      if { ![string match ${prefix}* [$region getName]] } { continue }
      foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $boxes
  }

  proc inside { x y boxes } {
    foreach box $boxes {
      lassign $box lx ly ux uy
      if { $x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy } { return 1 }
    }
    return 0
  }

  set receiver_boxes [region_boxes receiver_]
  set sender_boxes   [region_boxes sender_]
  set strip_boxes    [region_boxes read_]
  if { [llength $receiver_boxes] != 8 || [llength $sender_boxes] != 2 } {
    utl::error FLW 964 "Found [llength $receiver_boxes] receiver and [llength $sender_boxes] transmitter regions, expected 8 and 2."
  }

  proc domain_at { x y } {
    if { [inside $x $y $::receiver_boxes] } { return CLK4 }
    if { [inside $x $y $::sender_boxes] }   { return CLK2 }
    return CLK
  }

  # ----------------------------------------------------------------------------
  # SRAM groups
  # ----------------------------------------------------------------------------

  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set halo_x [dbu $halo_x]
  set halo_y [dbu $halo_y]

  set srams {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } { lappend srams $inst }
  }
  if { [llength $srams] != 12 } { utl::error FLW 965 "Found [llength $srams] SRAMs, expected 12." }

  # Banks that share an x range form a column of two, one on each side of a
  # channel; a group's box spans its columns and channel, halo included.
  set columns [dict create]
  foreach inst $srams {
    set box [$inst getBBox]
    dict lappend columns [list [$box xMin] [expr { [$box yMin] > [dbu 1300] }]] $inst
  }
  set group_boxes {}
  set channel_points {}
  foreach key [lsort [dict keys $columns]] {
    set pair [dict get $columns $key]
    if { [llength $pair] != 2 } { utl::error FLW 966 "SRAM column $key holds [llength $pair] SRAMs, expected 2." }
    set boxes [lmap inst $pair { $inst getBBox }]
    set lower [lindex [lsort -command {apply {{a b} { expr { [$a yMin] - [$b yMin] } }}} $boxes] 0]
    set upper [lindex [lsort -command {apply {{a b} { expr { [$a yMin] - [$b yMin] } }}} $boxes] 1]
    lappend group_boxes [list [expr { [$lower xMin] - $halo_x }] [expr { [$lower yMin] - $halo_y }] \
                              [expr { [$upper xMax] + $halo_x }] [expr { [$upper yMax] + $halo_y }]]
    set channel_y [expr { ([$lower yMax] + [$upper yMin]) / 2 }]
    set width     [expr { [$lower xMax] - [$lower xMin] }]
    foreach share {0.25 0.75} {
      lappend channel_points [list [expr { [$lower xMin] + int($share * $width) }] $channel_y]
    }
  }

  # ----------------------------------------------------------------------------
  # Rows and free sites
  # ----------------------------------------------------------------------------

  # Each row keeps the x intervals that are taken: by placed cells, by the
  # read-data strips (kept for the read registers) and by spares placed here.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set site_width [[[lindex $rows 0 0] getSite] getWidth]

  set taken [dict create]
  proc take { row_index lx ux } {
    dict lappend ::taken $row_index [list $lx $ux]
  }

  set blocked $strip_boxes
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } { continue }
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set row_index 0
  foreach entry $rows {
    lassign $entry row rlx rly rux ruy
    foreach box $blocked {
      lassign $box lx ly ux uy
      if { $ly < $ruy && $uy > $rly && $lx < $rux && $ux > $rlx } {
        take $row_index $lx $ux
      }
    }
    incr row_index
  }

  proc is_free { row_index lx ux } {
    lassign [lindex $::rows $row_index] row rlx rly rux ruy
    if { $lx < $rlx || $ux > $rux } { return 0 }
    if { [dict exists $::taken $row_index] } {
      foreach interval [dict get $::taken $row_index] {
        lassign $interval tlx tux
        if { $lx < $tux && $ux > $tlx } { return 0 }
      }
    }
    return 1
  }

  # Places the masters in the rows nearest the anchor, each row filled from
  # the left of a window of the given width around the anchor. Returns the
  # placed instances' locations, or an empty list if they do not fit.
  proc pack { anchor_x anchor_y masters window } {
    set order {}
    set index 0
    foreach entry $::rows {
      lassign $entry row rlx rly rux ruy
      lappend order [list [expr { abs(($rly + $ruy) / 2 - $anchor_y) }] $index]
      incr index
    }
    set order [lsort -integer -index 0 $order]
    set window_lx [expr { $anchor_x - $window / 2 }]
    set window_lx [expr { $window_lx - $window_lx % $::site_width }]
    set placed {}
    set next 0
    foreach item [lrange $order 0 11] {
      set row_index [lindex $item 1]
      lassign [lindex $::rows $row_index] row rlx rly rux ruy
      set x [expr { $window_lx + ($rlx - $window_lx) % $::site_width }]
      while { $next < [llength $masters] && $x < $window_lx + $window } {
        set width [[lindex $masters $next] getWidth]
        if { $x + $width <= $window_lx + $window && [is_free $row_index $x [expr { $x + $width }]] } {
          lappend placed [list $row_index $x]
          incr next
          incr x $width
        } else {
          incr x $::site_width
        }
      }
      if { $next == [llength $masters] } { return $placed }
    }
    return {}
  }

  # ----------------------------------------------------------------------------
  # Anchors
  # ----------------------------------------------------------------------------

  set core [$block getCoreArea]
  set grid_count 10
  set pitch_x [expr { ([$core xMax] - [$core xMin]) / $grid_count }]
  set pitch_y [expr { ([$core yMax] - [$core yMin]) / $grid_count }]

  # A full cluster needs about 36 x 15 um clear of the SRAM groups.
  set footprint_x [dbu 22]
  set footprint_y [dbu 10]
  proc clear_of_groups { x y } {
    foreach box $::group_boxes {
      lassign $box lx ly ux uy
      if { $x + $::footprint_x > $lx && $x - $::footprint_x < $ux && \
           $y + $::footprint_y > $ly && $y - $::footprint_y < $uy } { return 0 }
    }
    set core $::core
    return [expr { $x - $::footprint_x >= [$core xMin] && $x + $::footprint_x <= [$core xMax] && \
                   $y - $::footprint_y >= [$core yMin] && $y + $::footprint_y <= [$core yMax] }]
  }

  # In each grid square the anchor is the point nearest the square's centre,
  # on a 2 um grid, where a cluster stands clear of the SRAM groups. A square
  # with no such point has no full cluster.
  set squares {}
  set step [dbu 2]
  for {set column 0} {$column < $grid_count} {incr column} {
    for {set row 0} {$row < $grid_count} {incr row} {
      set lx [expr { [$core xMin] + $column * $pitch_x }]
      set ly [expr { [$core yMin] + $row * $pitch_y }]
      set cx [expr { $lx + $pitch_x / 2 }]
      set cy [expr { $ly + $pitch_y / 2 }]
      set best {}
      for {set x $lx} {$x <= $lx + $pitch_x} {incr x $step} {
        for {set y $ly} {$y <= $ly + $pitch_y} {incr y $step} {
          set distance [expr { abs($x - $cx) + abs($y - $cy) }]
          if { $best != {} && $distance >= [lindex $best 0] } { continue }
          if { [clear_of_groups $x $y] } { set best [list $distance $x $y] }
        }
      }
      if { $best != {} } {
        lappend squares [list {*}$best $lx $ly]
      }
    }
  }

  # Reach: every row site must lie within 200 um (Manhattan) of spare gates.
  # Counted to cluster anchors, with 20 um kept for the cluster's own width.
  # The channel clusters come first, then the squares whose centre is clear,
  # then the squares that the SRAM groups cut into. A square whose rows the
  # clusters already chosen reach gets none, so no cluster is added that the
  # reach rule does not need.
  set reach [dbu 180]
  set sample [dbu 10]
  proc reached { x y anchors reach } {
    foreach anchor $anchors {
      lassign $anchor type ax ay
      if { abs($x - $ax) + abs($y - $ay) <= $reach } { return 1 }
    }
    return 0
  }
  proc square_reached { lx ly ux uy anchors reach sample } {
    foreach entry $::rows {
      lassign $entry row rlx rly rux ruy
      set y [expr { ($rly + $ruy) / 2 }]
      if { $y < $ly || $y >= $uy } { continue }
      for {set x [expr { max($lx, $rlx) }]} {$x <= min($ux, $rux)} {incr x $sample} {
        if { ![reached $x $y $anchors $reach] } { return 0 }
      }
    }
    return 1
  }

  set anchors {}
  foreach point $channel_points {
    lappend anchors [list gate {*}$point]
  }
  set skipped 0
  foreach square [lsort -integer -index 0 $squares] {
    lassign $square distance x y lx ly
    set near {}
    foreach anchor $anchors {
      lassign $anchor type ax ay
      if { abs($ax - $x) + abs($ay - $y) < 3 * $pitch_x } { lappend near $anchor }
    }
    if { $distance > 0 && [square_reached $lx $ly [expr { $lx + $pitch_x }] [expr { $ly + $pitch_y }] \
                                          $near $reach $sample] } {
      incr skipped
      continue
    }
    lappend anchors [list full $x $y]
  }
  utl::info FLW 970 "Grid squares reached by other clusters, left without one: $skipped."

  # Register reach: the read-data registers stand in the strips beside the
  # channels, up to about 370 um from the registers of the full clusters,
  # beyond the 300 um rule. A channel cluster nearest a strip point that no
  # full cluster reaches within 280 um (20 um kept for detailed placement)
  # gets one spare register.
  set register_reach [dbu 280]
  set full_anchors [lsearch -all -inline -index 0 $anchors full]
  set channel_registers [dict create]
  foreach box $strip_boxes {
    lassign $box lx ly ux uy
    for {set x $lx} {$x <= $ux} {incr x $sample} {
      foreach y [list $ly $uy] {
        if { [reached $x $y $full_anchors $register_reach] } { continue }
        set nearest {}
        foreach point $channel_points {
          lassign $point cx cy
          set distance [expr { abs($x - $cx) + abs($y - $cy) }]
          if { $nearest == {} || $distance < [lindex $nearest 0] } { set nearest [list $distance $cx $cy] }
        }
        dict set channel_registers [lrange $nearest 1 2] 1
      }
    }
  }
  set anchors [lmap anchor $anchors {
    lassign $anchor type x y
    expr { $type == "gate" && [dict exists $channel_registers [list $x $y]] ? [list channel $x $y] : $anchor }
  }]
  utl::info FLW 975 "Channel clusters with a spare register: [dict size $channel_registers] of [llength $channel_points]."

  # ----------------------------------------------------------------------------
  # Clusters
  # ----------------------------------------------------------------------------

  set window [dbu 36]
  set counts [dict create]
  set cluster_count [dict create full 0 gate 0 channel 0]

  foreach anchor $anchors {
    lassign $anchor type anchor_x anchor_y
    set tag [format "%d_%d" [expr { int(round([um $anchor_x])) }] [expr { int(round([um $anchor_y])) }]]
    set content [dict get [dict create full $full_content gate $gate_content \
                             channel [concat {SDFF sg13g2_sdfrbpq_1 1} $gate_content]] $type]

    # The cells first, then as many tie cells as their data inputs need.
    set cells {}
    set data_pins 0
    foreach {kind master_name count} $content {
      set master [$db findMaster $master_name]
      if { $master == "NULL" } { utl::error FLW 967 "No master $master_name." }
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $kind $master "spare_${tag}_${kind}_$index"]
        if { $kind == "DIODE" } { continue }
        foreach mterm [$master getMTerms] {
          if { [$mterm getIoType] != "INPUT" || [$mterm getSigType] in {POWER GROUND} } { continue }
          if { $kind == "SDFF" && [dict exists $register_nets [$mterm getName]] } { continue }
          incr data_pins
        }
      }
    }
    set tie_count [expr { ($data_pins + $tie_fanout - 1) / $tie_fanout }]
    set tie [$db findMaster $tie_master]
    for {set index 0} {$index < $tie_count} {incr index} {
      lappend cells [list TIE $tie "spare_${tag}_TIE_$index"]
    }

    # Registers and ties are spread through the cluster so that ties sit
    # beside the inputs they hold.
    set places [pack $anchor_x $anchor_y [lmap cell $cells { lindex $cell 1 }] $window]
    if { $places == {} } {
      utl::error FLW 968 "No room for the cluster at [um $anchor_x] [um $anchor_y]."
    }

    set domain [domain_at $anchor_x $anchor_y]
    set tie_nets {}
    set tie_loads {}
    foreach cell $cells place $places {
      lassign $cell kind master name
      lassign $place row_index x
      set row [lindex $rows $row_index 0]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex $rows $row_index 2]
      $inst setPlacementStatus FIRM
      take $row_index $x [expr { $x + [$master getWidth] }]
      dict incr counts $kind
      if { $kind == "TIE" } {
        set net [odb::dbNet_create $block "${name}_net"]
        [$inst findITerm $tie_pin] connect $net
        lappend tie_nets $net
      }
    }

    # Data inputs to the ties, eight a tie; register pins to the domain nets.
    set tie_index 0
    set load_count 0
    foreach cell $cells {
      lassign $cell kind master name
      if { $kind in {TIE DIODE} } { continue }
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getIoType] != "INPUT" || [$mterm getSigType] in {POWER GROUND} } { continue }
        set pin [$mterm getName]
        if { $kind == "SDFF" && [dict exists $register_nets $pin] } {
          set role [dict get $register_nets $pin]
          if { $role == "scan_enable" } {
            $iterm connect $scan_enable
          } else {
            $iterm connect [dict get $domains $domain $role]
          }
          continue
        }
        if { $load_count == $tie_fanout } {
          incr tie_index
          set load_count 0
        }
        $iterm connect [lindex $tie_nets $tie_index]
        incr load_count
      }
    }

    # Gates, ties and tie nets are kept out of repair. The registers stay
    # free, since the tree builder stops on a register that is kept.
    foreach cell $cells {
      lassign $cell kind master name
      if { $kind != "SDFF" } { [$block findInst $name] setDoNotTouch 1 }
    }
    foreach net $tie_nets { $net setDoNotTouch 1 }
    dict incr cluster_count $type
    dict incr counts "SDFF_$domain" [expr { $type == "full" ? 2 : $type == "channel" ? 1 : 0 }]
  }

  global_connect

  utl::info FLW 960 [format "Spare clusters: %d full, %d in the channels (%d of them with a register)." \
    [dict get $cluster_count full] [expr { [dict get $cluster_count gate] + [dict get $cluster_count channel] }] \
    [dict get $cluster_count channel]]
  foreach kind [lsort [dict keys $counts]] {
    utl::info FLW 969 [format "Spare %-10s %5d" $kind [dict get $counts $kind]]
  }

}

spare_cells_main
