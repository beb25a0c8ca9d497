# ==============================================================================
# report_grid.tcl    Static IR drop of the placed chip, pad-fed
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist

# Typical corner, as the power figure of sign-off. The slow library is read
# last only for the driving cells that the constraints name.
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty ${sram_lib}_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# No workload has run yet, so every net toggles 0.1 times a clock period.
set_power_activity -global -activity 0.1

set report_file $::env(REPORTS_DIR)/grid_ir.rpt
report_power > $report_file

# ------------------------------------------------------------------------------
# Sources at the core supply pads
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
foreach {net_name master volts} {VDD sg13g2_IOPadVdd 1.2 VSS sg13g2_IOPadVss 0.0} {
  set sources [open $::env(REPORTS_DIR)/$net_name.vsrc w]
  foreach pad [$block getInsts] {
    if { [[$pad getMaster] getName] != $master } { continue }
    set box [$pad getBBox]
    puts $sources [format "%.2f, %.2f, 20, %.2f" [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
                     [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] $volts]
  }
  close $sources
}

set_pdnsim_net_voltage -net VDD -voltage 1.2
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $::env(REPORTS_DIR)/$net_name.vsrc \
    -voltage_file $::env(REPORTS_DIR)/$net_name.voltage.csv
}

# ------------------------------------------------------------------------------
# Drop by percentile
# ------------------------------------------------------------------------------

# Before the tree is built each clock root drives its whole domain, so the
# worst nodes share rails with the clock generator. The drop is also given
# for the pins more than 50 um from its room, and by percentile.
set room {0 0 0 0}
foreach region [$block getRegions] {
  if { [$region getName] == "clkgen_room" } {
    set box [lindex [$region getBoundaries] 0]
    set room [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] offset {-50 -50 50 50} {
      expr { [ord::dbu_to_microns $value] + $offset }
    }]
  }
}
lassign $room room_lx room_ly room_ux room_uy

set output [open $report_file a]
foreach net_name {VDD VSS} {
  set channel [open $::env(REPORTS_DIR)/$net_name.voltage.csv]
  gets $channel
  set drops {}
  set worst_outside 0.0
  while { [gets $channel line] >= 0 } {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr { $net_name == "VDD" ? 1.2 - $volts : $volts }]
    lappend drops $drop
    lassign [lrange $fields 3 4] x y
    if { $x < $room_lx || $x > $room_ux || $y < $room_ly || $y > $room_uy } {
      set worst_outside [expr { max($worst_outside, $drop) }]
    }
  }
  close $channel
  set drops [lsort -real -decreasing $drops]
  set count [llength $drops]
  puts $output [format "%s drop: worst %.1f mV, beyond 50 um of the clock generator %.1f mV, 99.9 %% of pins within %.1f mV, 99 %% within %.1f mV" \
                  $net_name [expr { 1000 * [lindex $drops 0] }] [expr { 1000 * $worst_outside }] \
                  [expr { 1000 * [lindex $drops [expr { $count / 1000 }]] }] \
                  [expr { 1000 * [lindex $drops [expr { $count / 100 }]] }]]
}
close $output

exec cat $report_file
