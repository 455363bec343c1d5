set reports $::env(REPORTS)
file mkdir $reports

# the slice abstract leaves its outer 1 um open where the slice's own shapes allow, and the router used
# that strip for channel wires on M4 to M6; blockages over each slice keep those layers to the slice,
# all but the outer 0.3 um of M6 where the top's wires meet the slice pins
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gsr_slice"} { continue }
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set inset [expr {$layer eq "M6" ? [$block micronsToDbu 0.3] : 0}]
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# signals on M2 to M7, M7 alone over the slices
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# repair on the routed estimate: slews with the nets of case-analysis ports, which sign-off holds to the
# slew limit in each mode (test_mode reached the slices at 0.57 ns), setup at the slow corner and hold
# at both; hold repaired 10 ps short of the estimate left 13 ps of misses after extraction, so it is
# repaired 10 ps past it. A setup margin of 50 ps crowded the spine past what global routing could fit
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -case_ports -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20
repair_hold 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
