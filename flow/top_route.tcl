set reports $::env(REPORTS)
file mkdir $reports

# guides again from the repaired placement, then wires on M2 to M7
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -congestion_report_file $reports/congestion_final.rpt -allow_congestion
# the router ends early where its count of violations falls slowly; the time limit lets it start anew
detailed_route -output_drc $reports/route_drc_first.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  -droute_time_limit 1200
# a second call goes on from the first call's wires; the first left 179 violations where the emit and AXI
# buses turn at the slices' pin edges
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  -droute_time_limit 1200

# filler in every gap of the rows, the taps kept; plain fillers only, since decap cells after routing
# can break spacing to the wires
filler_placement [concat {*}[lmap vt {R L} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

# no antenna rules in the kit's technology file, so this holds only what the LEF states
check_antennas -report_file $reports/antenna.rpt

# the routed netlist, without taps and fillers, for the gate-level simulations and the project's checks
write_verilog -remove_cells {TAPCELL* FILLER*} [file rootname $::env(DB_OUT)].v
