set reports $::env(REPORTS)
file mkdir $reports

# every pin needs an access point of the detailed router
pin_access

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design_all_ports -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# again, over the cells that repair added or moved
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

set antennas [check_antennas]
if {$antennas} {
  utl::error FLW 60 "$antennas antenna violations on the global routes"
}

source [file join [file dirname [info script]] slice_report.tcl]
report_stage global_route
