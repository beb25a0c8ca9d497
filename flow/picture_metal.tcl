# ==============================================================================
# picture_metal.tcl    Release 1.4's change area with used spares marked
# ==============================================================================

source [file dirname [info script]]/read_layout.tcl

set stream [open $::env(USED_FILE)]
set used [lmap line [split [string trim [read $stream]] "\n"] { lindex $line 0 }]
close $stream

proc draw { image_file used } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Used spares, then the new nets of the change
  foreach name $used {
    select -type Inst -name $name -highlight 0
  }
  select -type Net -name "metal_*" -highlight 1
  gui::clear_selections

  save_image -area {1560 780 2260 1480} -resolution 0.5 $image_file
}

gui::show "draw $::env(IMAGE_FILE) {$used}" false
