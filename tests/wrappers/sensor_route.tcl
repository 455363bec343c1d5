# SENSOR_VIEWS picks the folder of the views, SENSOR_OUT the scratch folder

set views [expr {[info exists ::env(SENSOR_VIEWS)] ? $::env(SENSOR_VIEWS) : "views"}]
set out [expr {[info exists ::env(SENSOR_OUT)] ? $::env(SENSOR_OUT) : "build/wrappers/route"}]
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/thermal_sensor.lef
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $views/thermal_sensor_ss.lib

# every sensor pin driven or loaded by a flop

set netlist [open $out/sensor_route.v w]
puts $netlist "module sensor_route (input clk, input d, output \[13:0\] q);"
puts $netlist "  wire \[8:0\] inputs_qn;"
puts $netlist "  wire \[11:0\] reading;"
puts $netlist "  wire valid;"
puts $netlist "  wire conv_clk;"
for {set bit 0} {$bit < 9} {incr bit} {
  puts $netlist "  DFFHQNx1_ASAP7_75t_R input_reg$bit (.CLK(clk), .D(d), .QN(inputs_qn\[$bit\]));"
}
puts $netlist "  thermal_sensor u_sensor (.clk(clk), .enable(inputs_qn\[8\]), .trim(inputs_qn\[7:0\]), .reading(reading), .valid(valid), .conv_clk(conv_clk));"
for {set bit 0} {$bit < 12} {incr bit} {
  puts $netlist "  DFFHQNx1_ASAP7_75t_R reading_reg$bit (.CLK(clk), .D(reading\[$bit\]), .QN(q\[$bit\]));"
}
puts $netlist "  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid), .QN(q\[12\]));"
puts $netlist "  DFFHQNx1_ASAP7_75t_R conv_reg (.CLK(conv_clk), .D(d), .QN(q\[13\]));"
puts $netlist "endmodule"
close $netlist

read_verilog $out/sensor_route.v
link_design sensor_route

# sensor on the track grid, cells kept 4 um away

initialize_floorplan -die_area "0 0 64.8 64.8" -core_area "4.32 4.32 60.48 60.48" -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
set sensor [[ord::get_db_block] findInst u_sensor]
$sensor setOrigin [expr {46 * 432}] [expr {10 * 2160}]
$sensor setPlacementStatus FIRM
cut_rows -halo_width_x 4 -halo_width_y 4
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.3 -skip_io
detailed_placement
check_placement

set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $out/sensor_route_drc.rpt -droute_end_iter 10 -verbose 0

set faults 0
foreach term [$sensor getITerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "FAULT: [[$term getMTerm] getName] is not routed"
    incr faults
  }
}
set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $out/sensor_route_drc.rpt]]]]
if {$violations > 0} {
  puts "FAULT: $violations routing violations"
  incr faults
}
if {$faults > 0} {
  puts "sensor route: $faults faults"
  exit 1
}
puts "sensor route: every pin routed, no violation"
