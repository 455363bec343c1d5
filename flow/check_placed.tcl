source [file join [file dirname [info script]] scan.tcl]

read_db $::env(DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set faults 0
proc fault {text} {
  incr ::faults
  puts "FAULT $text"
}
proc um {value} { expr {double($value) / $::dbu} }

# targets
set utilization_range {0.50 0.60}
set aspect_range {1.65 1.95}
set channel 18.0
set halo 1.0
set top_share [expr {1.0 / 3.0}]
set top_layer 6
set m6_offset 0.016
set m6_pitch 0.064

# utilization and outline
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set utilization [expr {$area / ($width * $height)}]
set aspect [expr {$width / $height}]
puts [format "outline %.3f x %.3f um, aspect %.2f, utilization %.1f%%" $width $height $aspect [expr {100 * $utilization}]]
if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
  fault [format "utilization %.1f%% outside %s" [expr {100 * $utilization}] $utilization_range]
}
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fault [format "aspect %.2f outside %s" $aspect $aspect_range]
}

# ring macros: four pairs along the far edge, MY then R0, pin edges facing one channel
set ring {}
set descriptor {}
foreach macro $macros {
  switch [[$macro getMaster] getName] {
    fakeram_256x128 { lappend ring [list [[$macro getBBox] xMin] $macro] }
    fakeram7_64x28 { lappend descriptor $macro }
    default { fault "unexpected macro [$macro getName]" }
  }
}
set ring [lmap entry [lsort -integer -index 0 $ring] { lindex $entry 1 }]
if {[llength $ring] != 8 || [llength $descriptor] != 1} {
  fault "[llength $ring] ring and [llength $descriptor] descriptor SRAMs"
}
set ring_top 0.0
foreach {left right} $ring {
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    fault "pair [$left getName] [$right getName] is [$left getOrient] [$right getOrient], not MY R0"
  }
  set gap [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]]}]
  if {abs($gap - $channel) > 0.1} {
    fault [format "channel of %.3f um between [$left getName] and [$right getName]" $gap]
  }
  foreach macro [list $left $right] {
    if {[[$macro getBBox] yMin] != [$die yMin]} { fault "[$macro getName] is off the far edge" }
    set ring_top [expr {max($ring_top, [um [[$macro getBBox] yMax]])}]
  }
}
foreach macro $descriptor {
  if {[$macro getOrient] ne "R0" || [um [[$macro getBBox] yMin]] < $ring_top} {
    fault "descriptor SRAM [$macro getName] is not upright in the pin-edge strip"
  }
}
foreach macro $macros {
  if {![$macro isFixed]} { fault "[$macro getName] is not fixed" }
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    fault "[$macro getName] leaves the die"
  }
}

# keep-outs: no cell within the halo of a macro
set near 0
foreach cell $cells {
  set box [$cell getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set margin [expr {round($halo * $dbu)}]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
        [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      incr near
      if {$near <= 5} { puts "  [$cell getName] lies within the halo of [$macro getName]" }
    }
  }
}
if {$near} { fault "$near cells within a macro halo" }

# M6 bands for the top: obstructions across the whole width, with one guard track each side
set m6 [$tech findLayer M6]
set free_tracks 0
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    fault "an M6 obstruction does not span the slice"
    continue
  }
  set first [expr {int(ceil(([um [$box yMin]] - $m6_offset) / $m6_pitch))}]
  set last [expr {int(floor(([um [$box yMax]] - $m6_offset) / $m6_pitch))}]
  incr free_tracks [expr {$last - $first - 1}]
  lappend bands [list [$box yMin] [$box yMax]]
}
set tracks [expr {int(($height - $m6_offset) / $m6_pitch) + 1}]
puts [format "M6: %d of %d tracks free for the top in %d bands" $free_tracks $tracks [llength $bands]]
if {$free_tracks < $top_share * $tracks} {
  fault "only $free_tracks of $tracks M6 tracks are kept free"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      foreach band $bands {
        if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
          fault "[$net getName] strap on M6 enters a band for the top"
        }
      }
    }
  }
}

source [file join [file dirname [info script]] .. checks slice_pins.tcl]

# routing layers
if {[$block getMaxRoutingLayer] > $top_layer} {
  fault "signal routing reaches layer [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? [[$box getBlockVia] getTopLayer] : [$box getTechLayer]}]
      if {[$layer getRoutingLevel] > $top_layer} { fault "[$net getName] has a shape on [$layer getName]" }
    }
  }
}

# scan: every flop that has a twin is a scan flop on one of the chains from scan_in to scan_out
proc source_of {iterm} { source_of_net [$iterm getNet] }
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
set plain 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $cell
  } elseif {[scan_twin $master] ne "" && ![scan_excluded [$cell getName]]} {
    incr plain
    if {$plain <= 5} { puts "  [$cell getName] ($master) is not scanned" }
  }
}
if {$plain} { fault "$plain flops are not scanned" }
set next {}
set starts {}
foreach flop $scan_flops {
  lassign [source_of [$flop findITerm SE]] kind what
  if {$kind ne "port" || $what ne "scan_en"} { fault "[$flop getName] takes its shift enable from $kind $what" }
  lassign [source_of [$flop findITerm SI]] kind what
  switch $kind {
    port { dict set starts $what $flop }
    inst {
      if {[dict exists $next $what]} { fault "[$what getName] feeds two scan inputs" }
      dict set next $what $flop
    }
    default { fault "[$flop getName] has no scan input" }
  }
}
set chained 0
set lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set chain [regsub {scan_out} [$bterm getName] scan_in]
  if {![dict exists $starts $chain]} {
    fault "no chain starts at $chain"
    continue
  }
  set flop [dict get $starts $chain]
  set length 1
  while {[dict exists $next $flop]} {
    set flop [dict get $next $flop]
    incr length
  }
  lassign [source_of_net [$bterm getNet]] kind driver
  if {$kind ne "inst" || $driver ne $flop} {
    fault "[$bterm getName] is not driven by the end of $chain"
  }
  if {[scan_excluded [$flop getName]]} { fault "$chain ends on [$flop getName]" }
  incr chained $length
  lappend lengths $length
}
puts "scan: [llength $scan_flops] scan flops, chains of [join $lengths { and }]"
if {$chained != [llength $scan_flops]} {
  fault "[expr {[llength $scan_flops] - $chained}] scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "chains are not balanced"
}

if {$faults} {
  utl::error FLW 40 "$faults faults against the floorplan and scan targets"
}
puts "placed design meets the floorplan and scan targets"
