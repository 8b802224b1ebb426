# ============================================================================
# clock_image.tcl
# Picture of the core clock tree over the layout
# ============================================================================

read_db $::env(GAD_IMAGE_ODB)

set script [file join $::env(GAD_IMAGE_DIR) clock_image_view.tcl]
set file [open $script w]
puts $file [format {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/Pads/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "clock_t*" -highlight 0
  gui::fit
  save_image -resolution 1.5 %s
} $::env(GAD_IMAGE_PNG)]
close $file

gui::show "source $script" false
