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
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]]} { lappend standing $inst }
}

# dont_touch while the repairs run, so that no standing cell changes size, and locked while the new
# cells are legalized
proc hold_standing {} {
  set ::kept_untouched {}
  foreach inst $::standing {
    if {[$inst isDoNotTouch]} { lappend ::kept_untouched $inst }
    $inst setDoNotTouch 1
  }
}
proc release_standing {} {
  foreach inst $::standing { $inst setDoNotTouch 0 }
  foreach inst $::kept_untouched { $inst setDoNotTouch 1 }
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
