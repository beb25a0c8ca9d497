# ==============================================================================
# write_netlist.tcl    Verilog netlist of a saved layout database
# ==============================================================================

read_db $::env(ODB_FILE)

if { [info exists ::env(EDIT_FILE)] && $::env(EDIT_FILE) != "" } {
  source $::env(EDIT_FILE)
}

write_verilog $::env(NETLIST_FILE)
