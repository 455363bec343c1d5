set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# the tree runs on M5, far below the platform's average clock wire resistance
set_wire_rc -clock -layer M5

# SRAM clock pins come off the net for the tree, which would otherwise put them on a macro tree of
# their own clocked well ahead of the registers
set rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend rams [list $pin [$pin getNet]]
  $pin disconnect
}

clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -apply_ndr half

# each SRAM hangs on the register tree: a copy of the buffer that drives the nearest register leaf,
# fed from the same net and placed at the SRAM clock pin, gives the SRAM the registers' latency
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { lappend pins $iterm }
  }
  return $pins
}
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $found
}
proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set count 0
foreach entry $rams {
  lassign $entry ram_pin root
  set best ""
  foreach net [tree_nets $root] {
    foreach sink [register_clock_pins $net] {
      set gap [distance $ram_pin $sink]
      if {$best eq "" || $gap < $best_gap} {
        set best $sink
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 50 "no register on the tree of [[$root getName]] for [[$ram_pin getInst] getName]"
  }
  set driver [[$best getNet] getFirstOutput]
  set master [[$driver getInst] getMaster]
  set parent ""
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
  }
  set buffer [odb::dbInst_create $block $master ram_clock_buffer_$count]
  set net [odb::dbNet_create $block ram_clock_$count]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $ram_pin connect $net
  lassign [$ram_pin getAvgXY] found x y
  set ram_box [[$ram_pin getInst] getBBox]
  if {$x - [$ram_box xMin] < [$ram_box xMax] - $x} {
    set x [expr {[$ram_box xMin] - [$master getWidth] - round(1.5 * $dbu)}]
  } else {
    set x [expr {[$ram_box xMax] + round(1.5 * $dbu)}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
detailed_placement
puts "$count SRAM clock pins hang on the register tree"

# port delays follow the tree from here on
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design_all_ports -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] slice_report.tcl]
report_stage cts
