# signal pins on the pin edge, on M6 tracks across the layer: emit port at the far end, the clock in the
# middle, the output bus at the end that lies nearest the spine centre
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set pin_pitch 0.288
set pin_width 0.032
set pin_depth 0.192
set track_offset 0.012
set track_pitch 0.048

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
  upvar #0 dbu dbu m6 m6 pin_width pin_width pin_depth pin_depth height height
  set pin [odb::dbBPin_create $bterm]
  set left [expr {round(($x - $pin_width / 2.0) * $dbu)}]
  set top [expr {round($height * $dbu)}]
  odb::dbBox_create $pin $m6 $left [expr {$top - round($pin_depth * $dbu)}] [expr {$left + round($pin_width * $dbu)}] $top
  $pin setPlacementStatus FIRM
}

# a run of pins from x, one pitch apart, each on the nearest M6 track
proc place_run {bterms x direction} {
  upvar #0 pin_pitch pitch track_offset offset track_pitch track
  foreach bterm $bterms {
    place_edge_pin $bterm [expr {$offset + $track * round(($x - $offset) / $track)}]
    set x [expr {$x + $direction * $pitch}]
  }
  return $x
}

set emit [ports {emit_data* emit_valid emit_cut emit_end emit_empty emit_ready}]
set control [ports {cfg_data* cfg_kind cfg_valid cfg_ready stat_sel* stat_value* stat_idle rst_n test_mode scan_en scan_in* scan_out*}]
set merger [ports {mrg_grant mrg_count* mrg_read mrg_skip desc_start desc_spill desc_close desc_count* desc_cut spl_credit}]
set output [ports {out_valid out_spill out_last out_data*}]
set middle [expr {$width / 2.0}]
set used [expr {([llength $emit] + [llength $control] + [llength $merger] + [llength $output] + 1) * $pin_pitch}]
if {$used > $width - 4.0} {
  utl::error FLW 21 "pins need $used um of the $width um pin edge"
}

place_edge_pin [lindex [ports clk] 0] [expr {$track_offset + $track_pitch * round(($middle - $track_offset) / $track_pitch)}]
place_run [lreverse $control] [expr {$middle - $pin_pitch}] -1
set emit_end [place_run $emit 2.0 1]
if {$emit_end > $middle - ([llength $control] + 1) * $pin_pitch} {
  utl::error FLW 23 "emit pins run into the control pins"
}
place_run $merger [expr {$middle + $pin_pitch}] 1
place_run [lreverse $output] [expr {$width - 2.0}] -1

set unplaced [lmap bterm [$block getBTerms] { if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} { $bterm getName } else continue }]
if {[llength $unplaced]} {
  utl::error FLW 22 "ports without a pin: $unplaced"
}
