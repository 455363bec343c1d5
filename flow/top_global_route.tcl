set reports $::env(REPORTS)
file mkdir $reports

# the slice abstract leaves its outer 1 um open where the slice's own shapes allow, and the router used
# that strip for channel wires on M4 to M6; blockages over each slice keep those layers to the slice. M6
# is open only in a window round each slice pin, 0.05 um past it along the edge, so that a blockage
# stands between pins 0.256 um apart, and 0.1 um past it into the slice: an open strip of 0.3 um along
# the edges had let 213 of the top's M6 shapes onto the slices
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set window [$block micronsToDbu 0.1]
set beside [$block micronsToDbu 0.05]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gsr_slice"} { continue }
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  # the pins' windows along x, merged where they touch, with the depth of the deepest pin
  set transform [$inst getTransform]
  set spans {}
  set depth 0
  set pin_side_low [expr {[$box yMin] > [[$block getDieArea] yMax] / 2}]
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $pin
        lappend spans [list [expr {[$pin xMin] - $beside}] [expr {[$pin xMax] + $beside}]]
        set reach [expr {$pin_side_low ? [$pin yMax] - [$box yMin] : [$box yMax] - [$pin yMin]}]
        set depth [expr {max($depth, $reach + $window)}]
      }
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  set m6 [$tech findLayer M6]
  if {$pin_side_low} {
    set strip_low [$box yMin]
    set strip_high [expr {[$box yMin] + $depth}]
    odb::dbObstruction_create $block $m6 [$box xMin] $strip_high [$box xMax] [$box yMax]
  } else {
    set strip_low [expr {[$box yMax] - $depth}]
    set strip_high [$box yMax]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] $strip_low
  }
  set from [$box xMin]
  foreach span $merged {
    lassign $span low high
    if {$low > $from} { odb::dbObstruction_create $block $m6 $from $strip_low [expr {min($low, [$box xMax])}] $strip_high }
    set from [expr {max($from, $high)}]
  }
  if {$from < [$box xMax]} { odb::dbObstruction_create $block $m6 $from $strip_low [$box xMax] $strip_high }
  puts "[$inst getName]: M6 open in [llength $merged] windows round [llength $spans] pins"
}

# over a slice, M7 is open only where the ports cross it and along its pin edge, and M6 is closed in the strip
# between the slice and the die's edge beside the crossing: with both open, emit bits ran along that strip and
# down M7 tracks that end on slice pins, and left 38 shorts there
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set m6 [$tech findLayer M6]
set clear [$block micronsToDbu 0.5]
set pin_edge_depth [$block micronsToDbu 1.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gsr_slice"} { continue }
  set box [$inst getBBox]
  set north [expr {[$box yMin] > [$die yMax] / 2}]
  set low [$box xMax]
  set high [$box xMin]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin [$bpin getBoxes] {
        if {[$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]} continue
        if {$north ? [$pin yMin] < [$box yMax] : [$pin yMax] > [$box yMin]} continue
        set low [expr {min($low, [$pin xMin])}]
        set high [expr {max($high, [$pin xMax])}]
      }
    }
  }
  if {$low > $high} { utl::error FLW 81 "no port crosses [$inst getName]" }
  if {$north} {
    set inner [expr {[$box yMin] + $pin_edge_depth}]
    set outer [$die yMax]
    set strip_low [$box yMax]
    set strip_high [$die yMax]
  } else {
    set inner [expr {[$box yMax] - $pin_edge_depth}]
    set outer [$die yMin]
    set strip_low [$die yMin]
    set strip_high [$box yMin]
  }
  foreach {from to} [list [$box xMin] [expr {$low - $clear}] [expr {$high + $clear}] [$box xMax]] {
    odb::dbObstruction_create $block $m7 $from [expr {min($inner, $outer)}] $to [expr {max($inner, $outer)}]
    odb::dbObstruction_create $block $m6 $from $strip_low $to $strip_high
  }
  puts [format "%s: M7 open from x %.2f to %.2f um" [$inst getName] [expr {$low / 1000.0}] [expr {$high / 1000.0}]]
}

# signals on M2 to M7, M7 alone over the slices
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# repair on the routed estimate: slews with the nets of case-analysis ports, a quarter under the limit
# since the scan enable's tree came out 9% over it after extraction with a tenth kept in hand, which sign-off holds to the
# slew limit in each mode (test_mode reached the slices at 0.57 ns), setup at the slow corner and hold
# at both; hold repaired 10 ps short of the estimate left 13 ps of misses after extraction, so it is
# repaired 10 ps past it. A setup margin of 50 ps crowded the spine past what global routing could fit
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_all_ports -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin 20
repair_hold 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
