# the GUI waits for input after a script error, and its exit status is 0 in every case, so an error ends the
# session without a picture
if {[catch {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(DEF)

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

  # macro labels: one a unit over its macros, or one a macro under its wrapper's name
  gui::set_display_controls "Misc/Instances/Names" visible false
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set path [split [$inst getName] .]
    if {$::env(LABELS) eq "unit"} {
      set name [lindex $path 0]
    } else {
      set name [lindex [lsearch -all -inline -not -exact $path u_macro] end]
    }
    dict lappend groups $name [$inst getBBox]
  }
  dict for {name boxes} $groups {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    gui::add_label [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $name center white $::env(LABEL_SIZE)
  }

  # the colour takes its opacity last (RRGGBBAA)
  foreach layer $::env(DIM_LAYERS) {
    gui::set_display_controls "Layers/$layer" color $::env(DIM_COLOR)
  }

  if {$::env(VIEW) eq "routed"} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach type $::env(HIDDEN_NETS) {
      gui::set_display_controls "Nets/$type" visible false
    }

    # macros under the routing, highlighted in yellow
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      foreach pattern $::env(MARKED_MACROS) {
        if {[string match $pattern $master]} { gui::highlight_inst [$inst getName] 1 }
      }
    }
  } else {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::env(DIM_LAYERS) {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_heatmap Placement GridX 4
    gui::set_heatmap Placement GridY 4
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }

  save_image -area $area -width $::env(WIDTH) [file normalize $::env(IMAGE)]
} message]} {
  puts stderr $message
  exit 1
}
exit
