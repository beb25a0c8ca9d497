# ==============================================================================
# synth.tcl    gatesyn script for esc_chip at the slow corner
# ==============================================================================

lassign $argv file_list sdc_file out_dir lines threads
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells come first because the first library sets the units, and
# the SRAM comes last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the library's wire load model is used, which
# roughly doubles the area of a large IHP design.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Only sg13g2_dfrbpq_1 is left as a flip-flop, so that every register has one
# scan twin (sg13g2_sdfrbpq_1) when the layout swaps them in. Pads are barred or
# input pads get used as buffers. Clock gates are only instantiated, never
# inferred.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dfrbp_*
    sg13g2_dfrbpq_2
    sg13g2_dl*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

set_thread_count $threads

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set channel [open $file_list]
set sources {}
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {(//|#).*} $line {}]]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $channel

# Registers that are constant or equal from reset are kept, and none holds its
# complement, because the sign-off comparison with the RTL pairs registers by
# name and cannot follow merged ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Flat names keep the slash so that the constraints find the clock mux pins.
set_flatten_separator /

if {$lines eq ""} {
    read_rtl -top esc_chip {*}$sources
} else {
    read_rtl -top esc_chip -parameter LINES=$lines {*}$sources
}

read_sdc $sdc_file

# Instantiated kit cells stay as written, clock gates that are always enabled
# and the scan_in pads, which drive nothing until the chains are stitched,
# included.
set_dont_touch [get_cells {*u_gate/u_cell *u_clk*_mux/u_cell *u_rst_*/u_bypass pad_*/u_cell}]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize

write_netlist $out_dir/esc_chip.v
write_register_record $out_dir/esc_chip.registers.tsv

report_results                  > $out_dir/esc_chip.results.txt
report_cell_usage               > $out_dir/esc_chip.cells.txt
report_estimate -path_count 4   > $out_dir/esc_chip.estimate.txt
report_checks -group_count 20   > $out_dir/esc_chip.checks.txt
report_self_check               > $out_dir/esc_chip.proof.txt

# ------------------------------------------------------------------------------
# Cell and area summary, as built and with scan flip-flops
# ------------------------------------------------------------------------------

set scan_twin [get_property [get_lib_cells sg13g2_sdfrbpq_1] area]
array set count {standard 0 flops 0 macros 0 pads 0}
array set area  {standard 0 scan 0 macros 0 pads 0}

foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    switch -glob $name {
        RM_IHPSG13_*  { set kind macros }
        sg13g2_IOPad* { set kind pads }
        default       { set kind standard }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
    if {$kind eq "standard"} {
        if {$name eq "sg13g2_dfrbpq_1"} {
            incr count(flops)
            set cell_area $scan_twin
        }
        set area(scan) [expr {$area(scan) + $cell_area}]
    }
}

set summary [open $out_dir/esc_chip.area.txt w]
puts $summary [format "%-20s %s" lines [expr {$lines eq "" ? "default" : $lines}]]
foreach kind {standard flops macros pads} {
    puts $summary [format "%-20s %d" ${kind}_cells $count($kind)]
}
foreach kind {standard scan macros pads} {
    puts $summary [format "%-20s %.1f" ${kind}_area_um2 $area($kind)]
}
close $summary
