# repair on the routed top with extracted parasitics: the routed estimate left long wires into the combiner
# SRAMs that the extraction put 100 ps behind it. Cells are sized and buffered and hold is mended, the new
# cells are placed among the old ones, and only the nets whose pins changed or moved lose their wires and
# are routed again; every other wire stays as detailed routing left it
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# parasitics of the routed wires
set spef [file rootname $::env(DB_IN)].spef
extract_past_open_nets -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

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
# 885 delay cells into the routed spine for 5 ends that missed, so the ECO keeps the common margin alone
hold_margin_at_rams 10
hold_margin_at_inputs 10

report_eco "before the repairs"
set before [net_signatures]
remove_fillers
global_route -start_incremental
# small margins and no moves of standing cells, so that few nets lose their wires; a resized cell's nets
# are routed again, since its pins change
repair_design_all_ports -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_placing_again
# hold after setup; hold first left -111 ps on the combiner's SRAM writes after routing against -96 ps
repair_hold 3 -hold_missed_only -skip_placing_again
detailed_placement
set after [net_signatures]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  incr touched
}
puts "$touched nets changed or moved"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# detailed routing anew from the guides: patched into the routed spine, the changed nets left some 3,900
# violations where a fresh route of the whole top leaves a little over 100
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route -output_drc $reports/route_drc_eco_first.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  -droute_time_limit 1200
detailed_route -output_drc $reports/route_drc_eco.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  -droute_time_limit 1200

filler_placement [concat {*}[lmap vt {R L} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt

write_verilog -remove_cells {TAPCELL* FILLER*} [file rootname $::env(DB_OUT)].v
