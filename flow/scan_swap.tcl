# ==============================================================================
# scan_swap.tcl    Scan flip-flops in place of plain ones
# ==============================================================================

# Runs before the power grid is built, because the tool's own scan
# replacement crashes on a design with a grid. The chains are stitched after
# global placement (scan_stitch.tcl).

set block [ord::get_db_block]
set db    [ord::get_db]

proc core_net_of_port { block port pin } {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isPad] } {
      return [[$inst findITerm $pin] getNet]
    }
  }
  utl::error FLW 921 "Port $port reaches no pad cell."
}

set scan_enable [core_net_of_port $block scan_en p2c]

# ------------------------------------------------------------------------------
# Swap table
# ------------------------------------------------------------------------------

# Flops whose Q_N is unused become Q-only scan flops (sg13g2_sdfrbpq_*).
set swaps [dict create \
  sg13g2_dfrbpq_1 {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1} \
  sg13g2_dfrbpq_2 {sg13g2_sdfrbpq_2 sg13g2_sdfrbpq_2} \
  sg13g2_dfrbp_1  {sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1} \
  sg13g2_dfrbp_2  {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2}]

# The clock divider stays off the chains. It is clocked ahead of the CLK
# tree, so a chain step out of it would need 2 ns of hold repair, and in
# test mode the clock muxes pass the clk pad in place of its outputs.
set flops {}
foreach inst [$block getInsts] {
  if { [string match {*u_clkgen*div_count*} [$inst getName]] } { continue }
  if { [dict exists $swaps [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  lassign [dict get $swaps [[$inst getMaster] getName]] q_only with_qn
  set qn [$inst findITerm Q_N]
  set master_name $q_only
  if { $qn != "NULL" && [$qn getNet] != "NULL" } {
    set master_name $with_qn
  }
  set master [$db findMaster $master_name]

  set replacement [odb::dbInst_create $block $master "${name}__scan"]
  set module [$inst getModule]
  if { $module != "NULL" && $module != [$block getTopModule] } {
    $module addInst $replacement
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } { continue }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$replacement findITerm $pin] connect $net
  }
  [$replacement findITerm SCE] connect $scan_enable

  odb::dbInst_destroy $inst
  $replacement rename $name
  dict incr swapped $master_name
}

dict for {master_name count} $swapped {
  utl::info FLW 922 "Scan swap: $count flops to $master_name."
}
