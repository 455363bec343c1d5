source $::env(LAYOUT_PROCS)
source [file join [file dirname [info script]] checks.tcl]

proc nm {value} { expr {round($value * 1000)} }

# rectangles less one opening
proc cut_rect {rects opening} {
  lassign $opening cx0 cy0 cx1 cy1
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend pieces $rect
      continue
    }
    set low [expr {max($y0, $cy0)}]
    set high [expr {min($y1, $cy1)}]
    if {$y0 < $cy0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    if {$x0 < $cx0} { lappend pieces [list $x0 $low $cx0 $high] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
  }
  return $pieces
}

# an abstract's M6 obstructions less the openings, each {x0 y0 x1 y1} in nm (the LEF's 1000 units a micron)
proc open_m6 {lef_in lef_out openings} {
  set in [open $lef_in]
  set lines [split [read $in] \n]
  close $in
  if {![regexp -line {^\s*DATABASE MICRONS 1000 ;} [join $lines \n]]} {
    utl::error FLW 30 "$lef_in is not in units of 1000 a micron"
  }
  set out [open $lef_out w]
  set section ""
  set layer ""
  set rects {}
  set removed 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] && $layer eq "M6"} {
      lappend rects [list [nm $x0] [nm $y0] [nm $x1] [nm $y1]]
      continue
    } elseif {$section eq "obs" && $layer eq "M6" && ![regexp {^\s*(LAYER|END)\M|^\s*$} $line]} {
      utl::error FLW 35 "$lef_in: an M6 obstruction that is not a rectangle: $line"
    } elseif {$section eq "obs" && [regexp {^\s*(?:LAYER\s+(\S+)\s*;|(END)\s*$)} $line -> name word]} {
      if {$layer eq "M6"} {
        foreach opening $openings { set rects [cut_rect $rects $opening] }
        foreach rect $rects {
          puts $out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect { expr {$value / 1000.0} }]]
        }
        incr removed
      }
      set layer $name
      set rects {}
      if {$word eq "END"} { set section "" }
    }
    puts $out $line
  }
  close $out
  if {!$removed} {
    utl::error FLW 31 "$lef_in has no M6 obstruction to open"
  }
}

# one corner a session, so that no view takes another corner's delays
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[$block getName] eq "gsr_slice"} {
  # the slice's bands are its M6 obstructions across its width; the abstract that the top was built
  # with closes them, and the chip's copy opens them again
  set openings {}
  set bands [open $::env(BANDS_OUT) w]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {round(1000.0 * $value / $dbu)} }]
    lappend openings $rect
    puts $bands [lmap value $rect { format %.3f [expr {$value / 1000.0}] }]
  }
  close $bands
  if {![llength $openings]} {
    utl::error FLW 32 "gsr_slice has no M6 band"
  }
  open_m6 $::env(ABSTRACT_IN) $::env(ABSTRACT_OUT) $openings
  puts "gsr_slice: [llength $openings] M6 bands opened in the abstract"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # the extraction that is handed off beside the views
  read_spef $::env(SPEF_IN)
  set ::clock_tree_built 1
  read_constraints $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  set corner [string tolower $::env(CORNER)]
  write_timing_model -library_name gsr_top_$corner -cell_name gsr_top $::env(VIEWS)/gsr_top_$corner.lib

  # the top's layers closed over its body but for the 1 um margin that keeps its pins reachable, then
  # each slice's M6 bands opened, since the top routes over the slices on M7 alone
  if {$::env(WRITE_LEF)} {
    write_partition_abstract 1.0 $::env(VIEWS)/gsr_top_closed.lef
    set bands {}
    set file [open $::env(BANDS_IN)]
    foreach line [split [string trim [read $file]] \n] {
      lappend bands [lmap value $line { nm $value }]
    }
    close $file
    set openings {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "gsr_slice"} continue
      set box [$inst getBBox]
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {round(1000.0 * $value / $dbu)} }] left bottom right top
      set orient [$inst getOrient]
      foreach band $bands {
        lassign $band x0 y0 x1 y1
        switch $orient {
          R0 { lappend openings [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]] }
          MX { lappend openings [list [expr {$left + $x0}] [expr {$top - $y1}] [expr {$left + $x1}] [expr {$top - $y0}]] }
          MY { lappend openings [list [expr {$right - $x1}] [expr {$bottom + $y0}] [expr {$right - $x0}] [expr {$bottom + $y1}]] }
          R180 { lappend openings [list [expr {$right - $x1}] [expr {$top - $y1}] [expr {$right - $x0}] [expr {$top - $y0}]] }
          default { utl::error FLW 33 "[$inst getName] stands in $orient, which the bands do not follow" }
        }
      }
    }
    if {[llength $openings] != 4 * [llength $bands]} {
      utl::error FLW 34 "[llength $openings] M6 openings for four slices of [llength $bands] bands"
    }
    open_m6 $::env(VIEWS)/gsr_top_closed.lef $::env(VIEWS)/gsr_top.lef $openings
    puts "gsr_top: [llength $openings] M6 bands opened over the slices"
  }
}
