# ==============================================================================
# eco_lowpower.tcl    Slew limit for release 1.5's repair after routing
# ==============================================================================

# Weak drivers on long nets (an inv_1 into 160 fF) reach 1 to 1.9 ns of slew
# under the kit's limit of 2.5 ns. Such a path lost 0.53 ns between the
# flow's timing and the sign-off's, whose extraction gives about 10 % more
# wire capacitance, so the repair after routing holds every net to 0.75 ns.
set_max_transition 0.75 [current_design]
