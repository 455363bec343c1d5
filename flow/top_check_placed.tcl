read_db $::env(DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set faults 0
proc fault {text} {
  incr ::faults
  puts "FAULT $text"
}
proc um {value} { expr {double($value) / $::dbu} }
proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} { fault "no instance $name" }
  return $found
}

# targets
set channel_limit 12.0
set sensor_halo 4.0
set centre_tolerance 2.0
set top_signal_layer 7
set slice_closed_layers {M1 M2 M3 M4 M5 M6}
set sensor_closed_layers {M1 M2 M3 M4}
set chains {8 9 10 11}

# slices: two rows around the spine, every pin edge facing it
set expected {u_slice0 {west north MX} u_slice1 {west south R0} u_slice2 {east north R180} u_slice3 {east south MY}}
set centre_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
dict for {name target} $expected {
  lassign $target side row orientation
  set slice [inst $name]
  set box [$slice getBBox]
  if {[$slice getOrient] ne $orientation} { fault "$name is [$slice getOrient], not $orientation" }
  if {($side eq "west") != ([um [$box xMax]] <= $centre_x) || ($row eq "north") != ([um [$box yMin]] >= $centre_y)} {
    fault "$name is not in the $row-$side corner"
  }
  if {![$slice isFixed]} { fault "$name is not fixed" }
}
foreach {west east} {u_slice0 u_slice2 u_slice1 u_slice3} {
  set channel [um [expr {[[[inst $east] getBBox] xMin] - [[[inst $west] getBBox] xMax]}]]
  if {$channel > $channel_limit || $channel <= 0} { fault [format "channel of %.3f um between $west and $east" $channel] }
}
set spine_low [um [[[inst u_slice1] getBBox] yMax]]
set spine_high [um [[[inst u_slice0] getBBox] yMin]]
puts [format "die %.3f x %.3f um, spine %.2f um, channel %.3f um" [um [$die dx]] [um [$die dy]] \
  [expr {$spine_high - $spine_low}] [um [expr {[[[inst u_slice2] getBBox] xMin] - [[[inst u_slice0] getBBox] xMax]}]]]

# slice bodies closed to the top on M1 to M6 inside the margin that keeps their pins, by the abstract or
# by blockages
set pin_margin [expr {round(1.0 * $dbu)}]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set slice [inst $name]
  set master [$slice getMaster]
  set body [$slice getBBox]
  foreach layer_name $slice_closed_layers {
    set closed 0
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ne $layer_name} continue
      if {[$obstruction xMin] <= $pin_margin && [$obstruction yMin] <= $pin_margin &&
          [$obstruction xMax] >= [$master getWidth] - $pin_margin && [$obstruction yMax] >= [$master getHeight] - $pin_margin} {
        set closed 1
      }
    }
    foreach blockage [$block getObstructions] {
      set box [$blockage getBBox]
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      if {[$box xMin] <= [$body xMin] + $pin_margin && [$box yMin] <= [$body yMin] + $pin_margin &&
          [$box xMax] >= [$body xMax] - $pin_margin && [$box yMax] >= [$body yMax] - $pin_margin} {
        set closed 1
      }
    }
    if {!$closed} { fault "$layer_name is open over $name" }
  }
}

# sensor: die centre, on its pin grid, halo free of cells, M1 to M4 closed over its body
set sensor [inst u_sensor]
set body [$sensor getBBox]
set x [um [$body xMin]]
set y [um [$body yMin]]
if {abs(($x / 0.432) - round($x / 0.432)) > 1e-6 || abs(($y / 2.16) - round($y / 2.16)) > 1e-6} {
  fault "the sensor origin ($x, $y) is off its 0.432 by 2.16 um grid"
}
if {abs([um [expr {([$body xMin] + [$body xMax]) / 2}]] - $centre_x) > $centre_tolerance ||
    abs([um [expr {([$body yMin] + [$body yMax]) / 2}]] - $centre_y) > $centre_tolerance} {
  fault "the sensor is not at the die centre"
}
foreach layer_name $sensor_closed_layers {
  set closed 0
  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= [$body xMin] && [$box yMin] <= [$body yMin] &&
        [$box xMax] >= [$body xMax] && [$box yMax] >= [$body yMax]} { set closed 1 }
  }
  if {!$closed} { fault "no $layer_name blockage over the sensor" }
}
set margin [expr {round($sensor_halo * $dbu)}]
set near 0
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} continue
  set box [$cell getBBox]
  if {[$box xMax] > [$body xMin] - $margin && [$box xMin] < [$body xMax] + $margin &&
      [$box yMax] > [$body yMin] - $margin && [$box yMin] < [$body yMax] + $margin} {
    incr near
    if {$near <= 5} { puts "  [$cell getName] lies within the sensor halo" }
  }
}
if {$near} { fault "$near cells within the sensor halo" }

# top SRAMs in the spine and clear of the slices' output buses: the order queue and the combiner west of
# the west slices' buses, the readback buffer east of the east slices'
proc bus_span {name} {
  set low 1e9
  set high -1e9
  foreach iterm [[inst $name] getITerms] {
    if {![string match out_* [[$iterm getMTerm] getName]]} continue
    set low [expr {min($low, [um [[$iterm getBBox] xMin]])}]
    set high [expr {max($high, [um [[$iterm getBBox] xMax]])}]
  }
  return [list $low $high]
}
set west_bus [bus_span u_slice0]
set east_bus [bus_span u_slice2]
set rams {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] in {fakeram7_64x256 fakeregfile_128x64}} { lappend rams $macro }
}
if {[llength $rams] != 6} { fault "[llength $rams] top SRAMs, not 6" }
foreach ram $rams {
  set box [$ram getBBox]
  set west [regexp {^u_(order|combiner)\.} [$ram getName]]
  if {[um [$box yMin]] < $spine_low || [um [$box yMax]] > $spine_high} {
    fault "[$ram getName] is not in the spine"
  }
  if {$west && [um [$box xMax]] > [lindex $west_bus 0]} { fault "[$ram getName] is not west of the west slices' output buses" }
  if {!$west && [um [$box xMin]] < [lindex $east_bus 1]} { fault "[$ram getName] is not east of the east slices' output buses" }
  if {![$ram isFixed]} { fault "[$ram getName] is not fixed" }
}

# top cells only in the spine
set outside 0
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} continue
  set box [$cell getBBox]
  if {[um [$box yMin]] < $spine_low - 0.001 || [um [$box yMax]] > $spine_high + 0.001} { incr outside }
}
if {$outside} { fault "$outside cells outside the spine" }

source [file join [file dirname [info script]] .. checks top_pins.tcl]

# routing layers: signals up to M7, and no supply wire of the top on M1 to M6 over a slice; the M6 to M7
# vias there land on the slices' own supply straps
if {[$block getMaxRoutingLayer] > $top_signal_layer} {
  fault "signal routing reaches layer [$block getMaxRoutingLayer]"
}
set slice_bodies [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} { [inst $name] getBBox }]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? [[$box getBlockVia] getBottomLayer] : [$box getTechLayer]}]
      if {[$layer getRoutingLevel] > ([$box isVia] ? 5 : 6)} continue
      foreach slice $slice_bodies {
        if {[$box xMin] < [$slice xMax] && [$box xMax] > [$slice xMin] && [$box yMin] < [$slice yMax] && [$box yMax] > [$slice yMin]} {
          fault "[$net getName] has a shape on [$layer getName] over a slice"
          break
        }
      }
    }
  }
}

# supplies: VDD_TS reaches the sensor alone
foreach iterm [[$block findNet VDD_TS] getITerms] {
  if {[$iterm getInst] ne $sensor} { fault "VDD_TS reaches [[$iterm getInst] getName]" }
}

# scan: the top's chains run from scan_in to scan_out through every scan flop of the top
proc source_of_net {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return {none {}} }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { return [list inst $inst] }
    set net "NULL"
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} { set net [$other getNet] }
    }
  }
  return {none {}}
}
set scan_flops {}
foreach cell [$block getInsts] {
  if {[string match SDFH* [[$cell getMaster] getName]]} { lappend scan_flops $cell }
}
set next {}
set starts {}
foreach flop $scan_flops {
  lassign [source_of_net [[$flop findITerm SI] getNet]] kind what
  switch $kind {
    port { dict set starts $what $flop }
    inst { dict set next $what $flop }
    default { fault "[$flop getName] has no scan input" }
  }
}
set lengths {}
foreach chain $chains {
  if {![dict exists $starts "scan_in\[$chain\]"]} {
    fault "no chain starts at scan_in\[$chain\]"
    continue
  }
  set flop [dict get $starts "scan_in\[$chain\]"]
  set length 1
  while {[dict exists $next $flop]} {
    set flop [dict get $next $flop]
    incr length
  }
  lassign [source_of_net [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind driver
  if {$kind ne "inst" || $driver ne $flop} { fault "scan_out\[$chain\] is not driven by the end of its chain" }
  lappend lengths $length
}
puts "scan: [llength $scan_flops] scan flops, chains of [join $lengths { }]"
if {[tcl::mathop::+ {*}$lengths] != [llength $scan_flops]} {
  fault "[expr {[llength $scan_flops] - [tcl::mathop::+ {*}$lengths]}] scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "chains are not balanced"
}

if {$faults} {
  utl::error FLW 90 "$faults faults against the top floorplan and scan targets"
}
puts "placed top meets the floorplan and scan targets"
