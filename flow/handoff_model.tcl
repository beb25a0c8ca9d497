# ==============================================================================
# handoff_model.tcl    Liberty model of the chip at one corner
# ==============================================================================

# One corner a session, because with both loaded the fast model takes the
# slow corner's clock-to-output.
set corner $::env(CORNER)
switch -- $corner {
  slow    { set lib_files $::env(SLOW_LIB_FILES) }
  fast    { set lib_files $::env(FAST_LIB_FILES) }
  default { error "CORNER is $corner, not slow or fast" }
}
foreach lib_file $lib_files {
  read_liberty $lib_file
}

read_db $::env(ODB_FILE)

# Board driver and load
# The functional constraints are read without their board driver and load.
# A driving cell would be counted into every arc of the model, and the board
# that takes the model brings its own.
set source [open $::env(MODE_SDC)]
set model_sdc $::env(WORK_DIR)/esc_chip_func_model.sdc
set stripped [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if { [regexp {^\s*(set_driving_cell|set_load)\s} $line] } { continue }
  puts $stripped $line
}
close $source
close $stripped
read_sdc $model_sdc
set_propagated_clock [all_clocks]

read_spef $::env(SPEF_FILE)
report_parasitic_annotation

# The model leaves out the multicycle paths to bsync, because they name the
# port with -to. A board that times bsync from the model must set them again.
write_timing_model -library_name esc_chip_$corner $::env(HANDOFF_DIR)/esc_chip_$corner.lib
