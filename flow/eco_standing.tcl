# the cells that stood before the patch: every one that the patch did not add. They keep their places and
# sizes while the repairs work on the new cells and add buffers of their own
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
set patch_cells [dict create]
set file [open $::env(PATCH)]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "cell"} { dict set patch_cells [lindex $line 1] 1 }
}
close $file
set standing {}
set standing_names [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $patch_cells [$inst getName]]} continue
  lappend standing $inst
  dict set standing_names [$inst getName] 1
}

# dont_touch and locked while the repairs run, so that no standing cell changes size or place; dont_touch alone
# left the repairs free to shift standing neighbours of their buffers
proc hold_standing {} {
  set ::kept_untouched {}
  set ::locked {}
  foreach inst $::standing {
    if {[$inst isDoNotTouch]} { lappend ::kept_untouched $inst }
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}
proc release_standing {} {
  foreach inst $::standing { $inst setDoNotTouch 0 }
  foreach inst $::kept_untouched { $inst setDoNotTouch 1 }
  foreach inst $::locked { $inst setPlacementStatus PLACED }
}

# nets among standing cells alone are held while the slew repair runs, which otherwise put 1,800 buffers into
# 1,669 nets all over the top; setup and hold repair, which work on failing paths alone, may buffer them
proc hold_standing_nets {} {
  set ::held_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set touched 0
    foreach iterm [$net getITerms] {
      if {![dict exists $::standing_names [[$iterm getInst] getName]]} { set touched 1; break }
    }
    if {$touched} continue
    $net setDoNotTouch 1
    lappend ::held_nets $net
  }
  puts "[llength $::standing] standing cells, [llength $::held_nets] nets among them alone held"
}
proc release_standing_nets {} {
  foreach net $::held_nets { $net setDoNotTouch 0 }
}
proc legalize_new_cells {} {
  set held {}
  foreach inst $::standing {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}
