# ==============================================================================
# edit.tcl    One CLK2 leaf wire 1 ns slower
# ==============================================================================

set sink [get_pins -hierarchical {u_core/u_clkgen/u_rst_tx/stage1_q*/CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $sink 1.0
