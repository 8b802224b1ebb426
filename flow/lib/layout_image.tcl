# ============================================================================
# layout_image.tcl
# Pictures of a placed database
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(GAD_IMAGE_ODB)

# The viewer runs without a display and saves the pictures from its own
# event loop, so the drawing steps go to it as one script.
set ::image_base $::env(GAD_IMAGE_BASE)
set script [file join $::env(OBJECTS_DIR) layout_image_view.tcl]
set file [open $script w]
puts $file {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution 1.5 ${::image_base}_layout.png

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution 4 ${::image_base}_density.png

  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution 4 ${::image_base}_congestion.png
}
close $file

gui::show "source $script" false
