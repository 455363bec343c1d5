set block [ord::get_db_block]

# a buffer at each port that switches, kept through the repairs, which take out buffers where they can
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    incr kept
    continue
  }
  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
}
global_connect
detailed_placement
puts "port buffers: $kept kept, $added added"

# in mode shift the test mode takes the reset straight from rst_n, and the port enables, which clear at
# once from the pin, missed removal by up to 20 ps, the synchronizer's first stage by 1.8 ps; mode func,
# which the repairs see, leaves hold on rst_n untimed, so each of these clears gets a delay cell here
set reset_delay [[ord::get_db] findMaster HB3xp67_ASAP7_75t_R]
set delays 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_reset\.g_port\\?\[(\d+)\\?\]\.u_enable\.enable} $name -> index]} {
    set label port_clear_$index
  } elseif {[regexp {^u_reset\.u_sync\.(first|second)_stage} $name -> stage]} {
    set label sync_clear_$stage
  } else {
    continue
  }
  set clear [$inst findITerm RESETN]
  if {$clear eq "NULL"} continue
  set delay [odb::dbInst_create $block $reset_delay ${label}_delay]
  set net [odb::dbNet_create $block $label]
  [$delay findITerm A] connect [$clear getNet]
  $clear disconnect
  $clear connect $net
  [$delay findITerm Y] connect $net
  lassign [$clear getAvgXY] found x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
  incr delays
}
if {$delays != 10} {
  utl::error FLW 10 "expected a clear delay for each of the eight port enables and the two synchronizer stages, found $delays"
}
global_connect
detailed_placement

# SRAM clock pins come off the clock net for the tree and go back on a leaf of the register tree, since
# the tree builder otherwise puts them on a macro tree of their own, clocked well apart from their logic
set ram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_64x256 fakeregfile_128x64}} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    lappend ram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "[llength $ram_pins] SRAM clock pins taken off the tree"

# the tree is priced and routed on M5 to M7, whose resistance is low and alike, so that routing keeps
# the balance that the estimate had
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# leaves aim at 60 ps of slew, the limit at the typical corner, and low-threshold buffers keep the tree
# short; each slice clock pin is balanced earlier by the insertion delay of the slice's timing view
set tree_buffers [lmap size {4 6f 8 12f 16f 24} { set name BUFx${size}_ASAP7_75t_L }]
clock_tree_synthesis -buf_list $tree_buffers -max_slew 60 -sink_clustering_size 32
set_propagated_clock [all_clocks]

# each SRAM gets a buffer of its own beside the nearest leaf buffer of the ungated tree, on that buffer's
# input net, so that the macro is clocked with the leaf's registers and their leaf keeps its load; it is
# sized for the macro's 25 fF clock pins. Leaves are the nets reached from the pin's own net through
# buffers alone that clock flops; a net that feeds clock gates only stands a level or two higher in the
# tree, and the combiner SRAM hung there was clocked 105 ps ahead of its registers, 60 ps short of setup
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[[$load getMTerm] getSigType] eq "CLOCK" && ![$inst isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
set ram_nets [dict create]
set ram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach entry $ram_pins {
  lassign $entry iterm root
  set ram [$iterm getInst]
  if {![dict exists $ram_nets [$ram getName]]} {
    lassign [$iterm getAvgXY] found x y
    set leaf NULL
    set best_distance 1e12
    foreach net [register_leaves $root] {
      set box [[driver_of $net] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set leaf [driver_of $net]
      }
    }
    set index [dict size $ram_nets]
    set buffer [odb::dbInst_create $block $ram_buffer clkbuf_ram_$index]
    set net [odb::dbNet_create $block clknet_ram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    set box [$leaf getBBox]
    $buffer setLocation [expr {($x + [$box xMin]) / 2}] [expr {($y + [$box yMin]) / 2}]
    $buffer setPlacementStatus PLACED
    dict set ram_nets [$ram getName] $net
    puts [format "%s clocked beside %s, %.1f um away" [$ram getName] [$leaf getName] [expr {$best_distance / 1000.0}]]
  }
  $iterm connect [dict get $ram_nets [$ram getName]]
}
global_connect
detailed_placement

# constraints again with the tree in place, so that port delays count from the mean register arrival
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# setup at the slow corner and hold at both
hold_margin_at_rams
hold_margin_at_inputs
repair_design_all_ports -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20
repair_hold 0
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
