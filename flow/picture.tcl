source flow/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(PICTURE_WIRES)]} {
  # clock wires over the macros and cells; the signal wires would hide them
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
} else {
  # macros and pins over the cell density, without wires
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -resolution 0.4 $::env(PICTURE)
