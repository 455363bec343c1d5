set reports $::env(REPORTS)
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

check_routed_rules -output_drc $reports/route_drc_check.rpt
set file [open $reports/route_drc_check.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/antenna.txt]
set wiring [check_wiring]
puts "router markers $markers, antenna violations $antennas, wiring faults $wiring"
if {$markers || $antennas || $wiring} {
  utl::error FLW 61 "$markers router markers, $antennas antenna violations and $wiring wiring faults after detailed routing"
}
