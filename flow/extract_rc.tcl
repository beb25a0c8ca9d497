# ==============================================================================
# extract_rc.tcl    Parasitics of a routed database for the reports
# ==============================================================================

read_db $::env(ODB_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
