# a small picture of a layout: placed, the macros with their names over a map of cell density; routed,
# every metal layer with the macros outlined
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

if {$::env(VIEW) eq "routed"} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -area $area -width 1200 [file normalize $::env(IMAGE)]
  exit
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 900 [file normalize $::env(IMAGE)]
exit
