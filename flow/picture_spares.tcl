# ==============================================================================
# picture_spares.tcl    Placed chip with its spare cells marked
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
  gui::set_display_controls "Misc/Scale bar" visible true

  # Spare registers apart from the spare gates and ties.
  select -type Inst -name "spare_*" -highlight 0
  select -type Inst -name "spare_*_SDFF_*" -highlight 1
  gui::clear_selections

  save_image -resolution 2.0 $image_file
}

gui::show "draw $::env(IMAGE_FILE)" false
