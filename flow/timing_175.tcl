# ==============================================================================
# timing_175.tcl    Release 1.6 repair targets beyond the sign-off's
# ==============================================================================

# ECLK rises on a falling clk edge, so at 60 % high it comes 10 % of the
# period (0.571 ns) later than at the 50 % that the constraints time. The
# engine data must then hold that much longer, and 0.1 ns more, over the
# 40 to 60 % range of the integration notes.
set period [get_property [get_clocks CLK] period]
set engine_hold [format %.4f [expr { -1.0 - 0.1 * $period - 0.1 }]]
set_output_delay -clock ECLK0 -min $engine_hold [get_ports {eng0_data[*] eng0_valid}]
set_output_delay -clock ECLK1 -min $engine_hold [get_ports {eng1_data[*] eng1_valid}]
