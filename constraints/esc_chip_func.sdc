# ==============================================================================
# esc_chip_func.sdc    Functional-mode constraints for esc_chip
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The clock muxes pass the dividers and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# CLK, CLK2 and CLK4
# ------------------------------------------------------------------------------

# CLK period of the speed grade. A grade's copy of this file changes only
# this line, and the budgets below that follow from it are rounded to 0.1 ps.
set clk_period 6.6667
create_clock -name CLK -period $clk_period [get_ports clk]

set clkgen u_core/u_clkgen

# The divided clocks are defined at the clock mux outputs, not at the divider
# registers, because the tree builder fails on a generated clock at a register
# output. CLK2 and CLK4 both rise at the CLK edge that starts phase 0.
create_generated_clock -name CLK2 -source [get_ports clk] -master_clock CLK \
    -divide_by 2 [get_pins $clkgen/u_clk2_mux/u_cell/X]
# Same reason as CLK2.
create_generated_clock -name CLK4 -source [get_ports clk] -master_clock CLK \
    -divide_by 4 [get_pins $clkgen/u_clk4_mux/u_cell/X]

# ------------------------------------------------------------------------------
# Forwarded clocks
# ------------------------------------------------------------------------------

# BCLK is the CLK4 root driven out through its pad.
create_generated_clock -name BCLK -source [get_pins $clkgen/u_clk4_mux/u_cell/X] \
    -master_clock CLK4 -divide_by 1 [get_ports bclk]

# ECLK0 and ECLK1 come from CLK falling-edge registers (eclk0_q, eclk1_q). They
# rise on the fourth CLK edge, a falling one, which is 270 degrees into CLK2.
create_generated_clock -name ECLK0 -source [get_ports clk] -master_clock CLK \
    -edges {4 6 8} [get_ports eclk0]
# Same waveform as ECLK0.
create_generated_clock -name ECLK1 -source [get_ports clk] -master_clock CLK \
    -edges {4 6 8} [get_ports eclk1]

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Board drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------------
# Links, against BCLK at its pin
# ------------------------------------------------------------------------------

set links [get_ports {link*_data[*] link*_slot}]
set_input_delay -clock BCLK -min  3.5 $links
set_input_delay -clock BCLK -max 13.5 $links

# ------------------------------------------------------------------------------
# Engine ports, against ECLK0 and ECLK1 at their pins
# ------------------------------------------------------------------------------

set engine0 [get_ports {eng0_data[*] eng0_valid}]
set_output_delay -clock ECLK0 -min -1.0 $engine0
set_output_delay -clock ECLK0 -max  5.5 $engine0

set engine1 [get_ports {eng1_data[*] eng1_valid}]
set_output_delay -clock ECLK1 -min -1.0 $engine1
set_output_delay -clock ECLK1 -max  5.5 $engine1

# ------------------------------------------------------------------------------
# bsync, against BCLK at its pin
# ------------------------------------------------------------------------------

set_output_delay -clock BCLK -min 0.0    [get_ports bsync]
set_output_delay -clock BCLK -max $clk_period [get_ports bsync]

# The bsync register loads only at the CLK edge that starts phase 2, half a
# BCLK period before the edge that samples it, so setup gets two CLK periods.
# The testbench fails any change of bsync outside phase 2.
set_multicycle_path -setup 2 -start -from [get_clocks CLK] -to [get_ports bsync]
# For the same reason bsync never changes at the sampling edge, and hold is
# checked against the BCLK edge two CLK periods before the launch.
set_multicycle_path -hold 3 -start -from [get_clocks CLK] -to [get_ports bsync]

# ------------------------------------------------------------------------------
# Reset, mode and scan ports, against CLK at its pin
# ------------------------------------------------------------------------------

set quarter_period [format %.4f [expr {$clk_period / 4}]]

set static_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay -clock CLK -min 0.0 $static_inputs
set_input_delay -clock CLK -max $quarter_period $static_inputs

set_output_delay -clock CLK -min 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock CLK -max $quarter_period [get_ports {scan_out[*]}]

# rst_n is asynchronous. Its assertion is timed up to the clears of the
# reset synchronizers, bounded to two CLK periods well within the 16 CLK
# cycles for which it is held. The timer has no clear-to-output arcs, so
# from there through each domain's reset tree the assertion is not timed.
# The tree is timed from the synchronizer's clock for the release.
set_max_delay [format %.4f [expr {2 * $clk_period}]] -ignore_clock_latency -from [get_ports rst_n]
# Release is timed by the synchronizers, so removal from rst_n is not checked.
set_false_path -hold -from [get_ports rst_n]
