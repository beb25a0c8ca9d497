# ==============================================================================
# synth_timing.tcl    Synthesized netlist timing by path group
# ==============================================================================

read_liberty $::env(STDCELL_LIB)
read_liberty $::env(IO_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design esc_chip
read_sdc $::env(SDC)

set report_dir $::env(REPORT_DIR)
set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist" *]

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Reset nets are buffered only in layout, so recovery checks and clear arcs
# are left out here.
set flop [get_lib_cells */sg13g2_dfrbpq_1]
set_disable_timing -from CLK -to RESET_B $flop
set_disable_timing -from RESET_B -to Q $flop

# Macro clock pins are A_CLK, so this leaves the SRAM reads out.
proc flop_clock_pins {clock} {
    return [get_pins -of_objects [all_registers -clock [get_clocks $clock] -cells] -filter "name == CLK"]
}

set groups [list \
    "SRAM read"      [list -from [get_pins -of_objects $macros -filter "direction == output"]] \
    "CLK to CLK"     [list -from [flop_clock_pins CLK] -to [get_clocks CLK]] \
    "CLK4 to CLK"    [list -from [get_clocks CLK4] -to [get_clocks CLK]] \
    "CLK2 to CLK"    [list -from [get_clocks CLK2] -to [get_clocks CLK]] \
    "CLK to CLK2"    [list -from [get_clocks CLK]  -to [get_clocks CLK2]] \
    "CLK to CLK4"    [list -from [get_clocks CLK]  -to [get_clocks CLK4]] \
    "CLK4 to CLK4"   [list -from [get_clocks CLK4] -to [get_clocks CLK4]] \
    "CLK2 to CLK2"   [list -from [get_clocks CLK2] -to [get_clocks CLK2]] \
    "link inputs"    [list -from [get_ports {link*}]] \
    "engine outputs" [list -to [get_ports {eng*}]] \
    "bsync"          [list -to [get_ports bsync]] \
]

# ------------------------------------------------------------------------------
# Worst setup path of each group
# ------------------------------------------------------------------------------

set summary [open $report_dir/timing_summary.txt w]
set paths [open $report_dir/timing_paths.txt w]
puts $summary [format "%-16s %9s  %s" group slack "startpoint -> endpoint"]

dict for {group selection} $groups {
    set worst [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $worst] == 0} {
        puts $summary [format "%-16s %9s" $group "no path"]
        continue
    }
    set path [lindex $worst 0]
    puts $summary [format "%-16s %9.3f  %s -> %s" $group [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    puts $paths "==== $group"
    with_output_to_variable text [list report_checks {*}$selection \
        -path_delay max -fields {fanout cap slew} -digits 3]
    puts $paths $text
}

# Ideal clocks leave out the pads of the forwarded clocks, which the port
# budgets count from, so their delays are listed beside the paths.
foreach pad {pad_bclk pad_eclk0 pad_eclk1} {
    puts $paths "==== $pad"
    with_output_to_variable text [list report_dcalc \
        -from [get_pins $pad/u_cell/c2p] -to [get_pins $pad/u_cell/pad] -digits 3]
    puts $paths $text
}

close $paths
close $summary

report_tns > $report_dir/timing_tns.txt
report_wns >> $report_dir/timing_tns.txt
check_setup -verbose > $report_dir/timing_check_setup.txt
