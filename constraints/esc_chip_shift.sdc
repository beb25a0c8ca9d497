# ==============================================================================
# esc_chip_shift.sdc    Scan-shift constraints for esc_chip
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode puts CLK on every clock mux and takes rst_n past the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# CLK
# ------------------------------------------------------------------------------

create_clock -name CLK -period 40.0 [get_ports clk]

# bclk carries CLK itself in test mode.
create_generated_clock -name BCLK -source [get_ports clk] -master_clock CLK \
    -divide_by 1 [get_ports bclk]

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
# Ports, against CLK at its pin
# ------------------------------------------------------------------------------

set inputs [get_ports {rst_n test_mode scan_en link*_data[*] link*_slot scan_in[*]}]
set_input_delay -clock CLK -min  0.0 $inputs
set_input_delay -clock CLK -max 10.0 $inputs

set outputs [get_ports {bsync eng*_data[*] eng*_valid eclk0 eclk1 scan_out[*]}]
set_output_delay -clock CLK -min  0.0 $outputs
set_output_delay -clock CLK -max 10.0 $outputs
