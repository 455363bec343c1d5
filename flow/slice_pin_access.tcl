# the signal pins on the pin edge take their vias from M5. An M5 supply strap that covers every M5 track
# of a pin left it no way in but along its own M6 track between its neighbours, where detailed routing
# broke the end-of-line rules. Such straps end below the top two rails, which keep their vias at the others.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set die_top [[$block getDieArea] yMax]
set cut [expr {$die_top - round((2 * 0.270 - 0.060) * $dbu)}]
set m5_offset [expr {round(0.012 * $dbu)}]
set m5_pitch [expr {round(0.048 * $dbu)}]
set enclosure [expr {round(0.023 * $dbu)}]
set reach [expr {round(0.036 * $dbu)}]

# M5 tracks on which a via can land in each signal pin
set pin_tracks {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set tracks {}
      set track [expr {$m5_offset + $m5_pitch * int(ceil(double([$box xMin] + $enclosure - $m5_offset) / $m5_pitch))}]
      while {$track <= [$box xMax] - $enclosure} {
        lappend tracks $track
        incr track $m5_pitch
      }
      lappend pin_tracks $tracks
    }
  }
}

# a strap that covers every track of some pin
proc shuts_pin {low high} {
  foreach tracks $::pin_tracks {
    set open 0
    foreach track $tracks {
      if {$track <= $low - $::reach || $track >= $high + $::reach} { set open 1 }
    }
    if {!$open} { return 1 }
  }
  return 0
}

set cuts 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box yMax] <= $cut} continue
      if {[shuts_pin [$box xMin] [$box xMax]]} { lappend straps $box }
    }
    foreach box $straps {
      set low [$box xMin]
      set high [$box xMax]
      foreach piece [$swire getWires] {
        if {![$piece isVia] && [[$piece getTechLayer] getName] ni {M3 M4}} continue
        set x [expr {([$piece xMin] + [$piece xMax]) / 2}]
        if {$x > $low && $x < $high && [$piece yMin] > $cut} { odb::dbSBox_destroy $piece }
      }
      odb::dbSBox_create $swire $m5 $low [$box yMin] $high $cut [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr cuts
    }
  }
}
puts "$cuts M5 supply straps end below the pin row"
foreach net {VDD VSS} {
  check_power_grid -net $net
}
