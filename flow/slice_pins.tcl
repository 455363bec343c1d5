# signal pins on the pin edge: emit port at the far end, the clock in the middle, the output bus at the end
# that lies nearest the spine centre. Each pin is a short M6 wire along the layer on the track nearest the
# edge, centred on an M7 track, so that the top lands a via on it from M7 and the slice reaches it from M5.
# Pins drawn across M6 got no access point at the top.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_offset 0.016
set m6_pitch 0.064
set m6_width 0.032
set m7_offset 0.016
set m7_pitch 0.064
set pin_pitch [expr {4 * $m7_pitch}]
set emit_pitch [expr {5 * $m7_pitch}]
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

# a run of pins from the M7 track nearest x, one pitch apart
proc place_run {bterms x direction pitch} {
  set x [on_m7_track $x]
  foreach bterm $bterms {
    place_edge_pin $bterm $x
    set x [expr {$x + $direction * $pitch}]
  }
  return $x
}

set emit [ports {emit_data* emit_valid emit_cut emit_end emit_empty emit_ready}]
set control [ports {cfg_data* cfg_kind cfg_valid cfg_ready stat_sel* stat_value* stat_idle rst_n test_mode scan_en scan_in* scan_out*}]
set merger [ports {mrg_grant mrg_count* mrg_read mrg_skip desc_start desc_spill desc_close desc_count* desc_cut spl_credit spl_clear}]
set output [ports {out_valid out_spill out_last out_data*}]
set middle [expr {$width / 2.0}]
set used [expr {[llength $emit] * $emit_pitch + ([llength $control] + [llength $merger] + [llength $output] + 1) * $pin_pitch}]
if {$used > $width - 4.0} {
  utl::error FLW 21 "pins need $used um of the $width um pin edge"
}

set middle [on_m7_track $middle]
place_edge_pin [lindex [ports clk] 0] $middle
place_run [lreverse $control] [expr {$middle - $pin_pitch}] -1 $pin_pitch

# the emit pins stand one track further apart, so that the top's emit ports of the two slices in a
# column fit above them
set emit_end [place_run $emit 2.0 1 $emit_pitch]
if {$emit_end > $middle - ([llength $control] + 1) * $pin_pitch} {
  utl::error FLW 23 "emit pins run into the control pins"
}
place_run $merger [expr {$middle + $pin_pitch}] 1 $pin_pitch
place_run [lreverse $output] [expr {$width - 2.0}] -1 $pin_pitch

set unplaced [lmap bterm [$block getBTerms] { if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} { $bterm getName } else continue }]
if {[llength $unplaced]} {
  utl::error FLW 22 "ports without a pin: $unplaced"
}
