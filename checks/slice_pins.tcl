# settings of the pin edge
set pin_layer M6
set m6_offset 0.016
set m6_pitch 0.064
set m6_width 0.032
set m6_end_spacing 0.04
set m7_offset 0.016
set m7_pitch 0.064
set m5_offset 0.012
set m5_pitch 0.048
set via67_reach 0.027
set via56_reach 0.023

# pins: signal pins along M6 on its track nearest the pin edge, each holding the M6 enclosure of a via from
# an M7 track above and from an M5 track below; the merger's pins at the east end, the output bus beside
# them, and at least 70 um without pins between the emit pins and the clock, where the top's ports cross
proc track_inside {low high offset pitch reach} {
  set track [expr {$offset + $pitch * ceil(($low + $reach - $offset) / $pitch - 1e-6)}]
  expr {$track + $reach <= $high + 1e-6}
}
set edge_track [expr {$m6_offset + $m6_pitch * floor(($height - $m6_offset - $m6_width / 2.0) / $m6_pitch + 1e-6)}]
set merger_west $width
set other_east 0.0
set crossing_min 70.0
set spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $pin_layer || [$box getDX] != [$die dx]} {
          fault "supply pin $name has a shape that is not an M6 strap"
        }
      }
    }
    continue
  }
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    fault "$name does not have exactly one pin shape"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set low [um [$box xMin]]
  set high [um [$box xMax]]
  set x [expr {($low + $high) / 2.0}]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[$box getTechLayer] getName] ne $pin_layer || abs($y - $edge_track) > 0.0005 || abs([um [$box getDY]] - $m6_width) > 0.0005} {
    fault "$name is not an $pin_layer wire on the track nearest the pin edge"
  }
  if {![track_inside $low $high $m7_offset $m7_pitch $via67_reach]} {
    fault [format "$name from x %.3f to %.3f holds no via from an M7 track" $low $high]
  }
  if {![track_inside $low $high $m5_offset $m5_pitch $via56_reach]} {
    fault [format "$name from x %.3f to %.3f holds no via from an M5 track" $low $high]
  }
  lappend spans [list $low $high $name]
  if {[regexp {^(mrg_|desc_|spl_)} $name]} {
    set merger_west [expr {min($merger_west, $x)}]
  } else {
    set other_east [expr {max($other_east, $x)}]
  }
  if {[string match emit_* $name] && $x > $width / 2.0} {
    fault "$name lies in the east half"
  }
}
set east_end -1.0
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high name
  if {$low - $east_end < $m6_end_spacing - 0.0005} {
    fault [format "$name at x %.3f is closer than %.3f um to its west neighbour" $low $m6_end_spacing]
  }
  set east_end $high
}
puts [format "pins: %d signal pins along M6 at y %.3f, pitch %.3f um" [llength $spans] $edge_track [expr {3 * $m7_pitch}]]
if {$merger_west < $other_east} {
  fault "the merger's pins are not at the east end of the pin edge"
}

# order along the pin edge: emit port, clock, control pins, output bus, merger pins
set groups {emit {emit_*} clock {clk} control {cfg_* stat_* rst_n test_mode scan_*} output {out_*} merger {mrg_* desc_* spl_*}}
set extent {}
foreach span $spans {
  lassign $span low high name
  set group ""
  dict for {candidate patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set group $candidate }
    }
  }
  if {$group eq ""} {
    fault "$name belongs to no group of the pin edge"
    continue
  }
  if {![dict exists $extent $group]} { dict set extent $group [list $low $high] }
  lassign [dict get $extent $group] first last
  dict set extent $group [list [expr {min($first, $low)}] [expr {max($last, $high)}]]
}
set previous ""
foreach group [dict keys $groups] {
  if {![dict exists $extent $group]} {
    fault "no $group pins on the pin edge"
    continue
  }
  if {$previous ne "" && [lindex [dict get $extent $group] 0] <= [lindex [dict get $extent $previous] 1]} {
    fault "the $group pins do not follow the $previous pins along the pin edge"
  }
  set previous $group
}

# the stretch where the top's ports cross the slice
if {[dict exists $extent emit] && [dict exists $extent clock]} {
  set crossing [expr {[lindex [dict get $extent clock] 0] - [lindex [dict get $extent emit] 1]}]
  puts [format "%.3f um without pins between the emit pins and the clock" $crossing]
  if {$crossing < $crossing_min} {
    fault [format "only %.3f um without pins between the emit pins and the clock, less than %.1f um" $crossing $crossing_min]
  }
}
