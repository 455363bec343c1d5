# parasitics of the routed wires, for the repairs that follow
proc read_routed_parasitics {} {
  set spef [file rootname $::env(DB_IN)].spef
  extract_past_open_nets -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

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
