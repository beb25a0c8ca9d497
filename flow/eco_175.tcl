# ==============================================================================
# eco_175.tcl    Link chains kept out of the repair after routing
# ==============================================================================

# The extraction of this session puts about 2 pF on each pad's net to its
# bond pad, so every link input seems to miss setup by up to 1.5 ns. The
# repair then strings inverter pairs into the delay chains, which cost the
# path 0.1 to 0.3 ns in the reports' and the sign-off's timing. The chains'
# nets are left as they were routed.
foreach cell [get_cells link*_hold_*] {
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" } { set_dont_touch $net }
  }
}
