# each signal net's pins and their places, to find the nets that the repairs touch
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient],[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc report_eco {title} {
  puts "$title: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
}

# the extra hold margins of the earlier stages stand for wires still to come; on extracted wires they put
# 885 delay cells into the routed spine for 5 ends that missed, so an ECO keeps the common margin alone.
# Small margins and no moves of standing cells keep the changed nets few; a resized cell's nets count as
# changed, since its pins change
proc repair_on_wires {slew_margin setup_margin hold_margin} {
  hold_margin_at_rams 10
  hold_margin_at_inputs 10
  report_eco "before the repairs"
  set before [net_signatures]
  remove_fillers
  global_route -start_incremental
  repair_design_all_ports -slew_margin $slew_margin -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
  # hold after setup; hold first left -111 ps on the combiner's SRAM writes after routing against -96 ps
  repair_hold $hold_margin -hold_missed_only -skip_placing_again
  detailed_placement
  set after [net_signatures]
  set changed {}
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend changed [[ord::get_db_block] findNet $name]
  }
  puts "[llength $changed] nets changed or moved"
  return $changed
}

proc route_signals {report} {
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 -droute_time_limit 1200
}

# the nets whose pins changed or moved lose their wires and are routed again from new guides
proc route_changed_nets {before after congestion_report drc_report} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  puts "$changed nets changed or moved: their wires are routed again"
  global_route -end_incremental -congestion_report_file $congestion_report
  route_signals $drc_report

  # the router can leave a changed net shorted at a macro pin (an order register file's M4 pin, to VSS); such
  # nets lose their wires once more and are routed from new guides
  for {set round 1} {$round <= 2} {incr round} {
    set nets [violating_nets $drc_report]
    if {![llength $nets]} break
    puts "round $round: [llength $nets] nets with routing violations are routed again"
    global_route -start_incremental
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $congestion_report
    route_signals $drc_report
  }
}

# signal nets named in a detailed-route violation report
proc violating_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $nets $net] >= 0} continue
    lappend nets $net
  }
  return $nets
}
