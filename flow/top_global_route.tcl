set reports $::env(REPORTS)
file mkdir $reports

# signals on M2 to M7; the slice abstract closes M1 to M6 over each slice, which leaves M7 there
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# repair on the routed estimate: setup at the slow corner, hold at both; the estimate puts the gated
# branches of the tree further apart than extraction does, so hold is repaired 10 ps short of it
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 20
repair_hold -10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
