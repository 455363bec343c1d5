# a small picture of a placed layout: macros, cells and the power straps up to M7
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::set_display_controls "Layers/*" visible false
foreach layer {M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -area $area -width 900 [file normalize $::env(IMAGE)]
exit
