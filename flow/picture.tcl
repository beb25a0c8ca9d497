# ==============================================================================
# picture.tcl    Picture of the placed chip
# ==============================================================================

source [file dirname [info script]]/read_layout.tcl

proc draw { image_file } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Layers/Metal5" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Cells are highlighted by unit, so the bands and channels show.
  set group 0
  foreach unit {u_link_rx u_unpack u_wxbar u_bank u_rseq u_config u_eng_tx u_clkgen} {
    select -type Inst -name "*${unit}*" -highlight $group
    incr group
  }
  gui::clear_selections

  save_image -resolution 4.0 $image_file
}

gui::show "draw $::env(IMAGE_FILE)" false
