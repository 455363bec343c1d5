# picture of the changed top: its cells with the cells that the ECO added (those not in the release's DEF)
# highlighted, and the macros labelled by unit. The GUI waits for input after a script error, and its exit
# status is 0 in every case, so an error ends the session without a picture
if {[catch {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(DEF)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict lappend groups [lindex [split [$inst getName] .] 0] [$inst getBBox]
  }
  dict for {name boxes} $groups {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    gui::add_label [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $name center white 14
  }

  set file [open $::env(NEW_CELLS)]
  set names [split [string trim [read $file]] \n]
  close $file
  set shown 0
  foreach name $names {
    # names as the DEF writes them, with escaped brackets, and as the database may hold them
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
    if {$inst eq "NULL"} { error "new cell $name is not in $::env(DEF)" }
    gui::highlight_inst [$inst getName] 0
    incr shown
  }
  if {!$shown} { error "no new cell to show" }
  puts "$shown new cells highlighted"
  save_image -area $area -width $::env(WIDTH) [file normalize $::env(IMAGE)]
} message]} {
  puts stderr $message
  exit 1
}
exit
