# signal pins on the pin edge: the emit port at the far end, then a stretch without pins where the top's
# ports cross the slice on M7, then the clock, the configuration, counter, reset and scan pins, the output
# bus and, at the end nearest the spine centre, the merger's pins. Each pin is a short M6 wire along the
# layer on the track nearest the edge, centred on an M7 track, so that the top lands a via on it from M7
# and the slice reaches it from M5. Pins drawn across M6 got no access point at the top.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_offset 0.016
set m6_pitch 0.064
set m6_width 0.032
set m7_offset 0.016
set m7_pitch 0.064
# pins three M7 tracks apart leave 74 um without pins for the top's ports; at four tracks the 46 um left
# put the 522 emit ports of a column on 522 of its 615 free tracks, and detailed routing of the top
# started with 50,646 violations
set pin_pitch [expr {3 * $m7_pitch}]
# an M5 strap of the slice's grid (0.12 um wide, one every 1.08 um with the two nets alternating) between
# two pins left both without an access point, so no pin stands beside one. A strap over a pin must end
# below the pin row, where it no longer feeds the top rails: with every such strap cut (110), the ends of
# the pin edge dropped 5.7%, and with none allowed the stretch for the top's ports shrank to 64 um, where
# the emit ports jammed (10,034 router violations). So one strap of each net in every four stays clear of
# the pins and feeds the rails.
set m5_strap_pitch 1.08
set m5_strap_offset 0.0
set m5_straps_kept 4
set group_gap [expr {2 * $pin_pitch}]
set crossing_min 70.0
set pin_length [expr {2 * $m7_pitch}]
set pin_track [expr {$m6_offset + $m6_pitch * floor(($height - $m6_offset - $m6_width / 2.0) / $m6_pitch + 1e-6)}]

# ports in bit order within each named group
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} continue
      set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
      lappend matched [list $bit $bterm]
    }
    if {![llength $matched]} {
      utl::error FLW 20 "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] { lappend found [lindex $entry 1] }
  }
  return $found
}

proc place_edge_pin {bterm x} {
  upvar #0 dbu dbu m6 m6 m6_width m6_width pin_length pin_length pin_track pin_track
  set pin [odb::dbBPin_create $bterm]
  set left [expr {round(($x - $pin_length / 2.0) * $dbu)}]
  set bottom [expr {round(($pin_track - $m6_width / 2.0) * $dbu)}]
  odb::dbBox_create $pin $m6 $left $bottom [expr {$left + round($pin_length * $dbu)}] [expr {$bottom + round($m6_width * $dbu)}]
  $pin setPlacementStatus FIRM
}

proc on_m7_track {x} {
  upvar #0 m7_offset offset m7_pitch pitch
  expr {$offset + $pitch * round(($x - $offset) / $pitch)}
}

proc beside_strap {x} {
  upvar #0 m5_strap_pitch pitch m5_strap_offset offset m5_straps_kept kept
  set index [expr {round(($x - $offset) / $pitch)}]
  set distance [expr {abs($offset + $pitch * $index - $x)}]
  if {$distance > 0.062 && $distance < 0.13} { return 1 }
  expr {$distance < 0.13 && $index % $kept < 2}
}

# a run of pins from the M7 track nearest x, one pitch apart
proc place_run {bterms x direction pitch} {
  set x [on_m7_track $x]
  foreach bterm $bterms {
    while {[beside_strap $x]} { set x [expr {$x + $direction * $::m7_pitch}] }
    place_edge_pin $bterm $x
    set x [expr {$x + $direction * $pitch}]
  }
  return $x
}

set emit [ports {emit_data* emit_valid emit_cut emit_end emit_empty emit_ready}]
set control [ports {cfg_data* cfg_kind cfg_valid cfg_ready stat_sel* stat_value* stat_idle rst_n test_mode scan_en scan_in* scan_out*}]
set merger [ports {mrg_grant mrg_count* mrg_read mrg_skip desc_start desc_spill desc_close desc_count* desc_cut spl_credit spl_clear}]
set output [ports {out_valid out_spill out_last out_data*}]

# the top's emit ports of both slices in a column, or its AXI ports, cross the slice in the stretch
# between the emit pins and the clock; with those ports above the emit pins, their wires and the pins'
# connections met on the same M7 tracks where both turn into the spine (143 shorts)
set emit_end [place_run $emit 2.0 1 $pin_pitch]
set next [place_run [lreverse $merger] [expr {$width - 2.0}] -1 $pin_pitch]
set next [place_run [lreverse $output] [expr {$next - $group_gap + $pin_pitch}] -1 $pin_pitch]
set next [place_run [lreverse $control] [expr {$next - $group_gap + $pin_pitch}] -1 $pin_pitch]
set clock_x [on_m7_track [expr {$next - $group_gap + $pin_pitch}]]
while {[beside_strap $clock_x]} { set clock_x [expr {$clock_x - $m7_pitch}] }
place_edge_pin [lindex [ports clk] 0] $clock_x
set crossing [expr {$clock_x - $group_gap - $emit_end}]
puts [format "emit pins end at %.3f um, clock at %.3f um: %.3f um without pins between them" $emit_end $clock_x $crossing]
if {$crossing < $crossing_min} {
  utl::error FLW 21 [format "the stretch without pins is %.3f um, less than %.1f um" $crossing $crossing_min]
}

set unplaced [lmap bterm [$block getBTerms] { if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} { $bterm getName } else continue }]
if {[llength $unplaced]} {
  utl::error FLW 22 "ports without a pin: $unplaced"
}
