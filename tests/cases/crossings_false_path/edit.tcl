# ==============================================================================
# edit.tcl    Crossbar capture from CLK4 cut as a false path
# ==============================================================================

set_false_path -from [get_clocks CLK4] -to [get_clocks CLK]
