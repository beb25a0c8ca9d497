# ==============================================================================
# edit.tcl    Datapath sequence without its own hold
# ==============================================================================

set ::env(RESET_HOLDS) {datapath {u_core/u_config/quiet*}}
