# ==============================================================================
# edit.tcl    Engine 0 asking for 12 ns of setup
# ==============================================================================

set_output_delay -clock ECLK0 -max 12.0 [get_ports {eng0_data[*] eng0_valid}]
