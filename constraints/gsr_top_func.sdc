# times in ps, loads in fF

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# sensor conversion clock, brought out on the sensor's conv_clk pin, asynchronous to clk
create_clock -name ts_clk -period 20000 [get_pins u_sensor/conv_clk]
set_clock_uncertainty -setup 30 [get_clocks ts_clk]
set_clock_uncertainty -hold 10 [get_clocks ts_clk]

# functional mode: scan shift off and the reset synchronizer in use
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset bypass off
set_case_analysis 0 [get_ports test_mode]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM and register file views exist at the typical corner only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
# port delays count from the register nearest the mean clock arrival of the top's own registers, timed with the
# layout's parasitics at the session's corner (specification, Clocks and test). A session that also holds other
# registers, such as flat timing with the slices' netlists, names the register that the top alone gives
if {[info exists ::port_reference_pin]} {
  set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
  set outside [at_mean_arrival clk]
}

# emit ports from the shader groups
set emit_in [get_ports {emit*_valid emit*_data[*] emit*_cut emit*_end emit*_empty}]
set_input_delay {*}$outside -max 550 $emit_in
set_input_delay {*}$outside -min 0 $emit_in
set_output_delay {*}$outside -max 550 [get_ports emit*_ready]
set_output_delay {*}$outside -min 0 [get_ports emit*_ready]

# rasterizer link
set_input_delay {*}$outside -max 400 [get_ports rast_credit]
set_input_delay {*}$outside -min 0 [get_ports rast_credit]
set rast_out [get_ports {rast_valid rast_data[*] rast_last}]
set_output_delay {*}$outside -max 400 $rast_out
set_output_delay {*}$outside -min 0 $rast_out

# AXI4 master
set axi_in [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_out [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set_input_delay {*}$outside -max 500 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 500 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# command and status links
set link_in [get_ports {cmd_valid cmd_data[*] sts_ready}]
set link_out [get_ports {cmd_ready sts_valid sts_data[*]}]
set_input_delay {*}$outside -max 450 $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max 450 $link_out
set_output_delay {*}$outside -min 0 $link_out

# scan chain ends
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rst_n is asserted asynchronously and released through the reset synchronizer; its paths keep one
# clock period as a bound, and hold does not apply
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# the sensor's reading and valid strobe change 2 ns after the ts_clk edge and reach clk through a two-flop
# synchronizer (valid) or are captured while held (reading); the bound is those 2 ns and one clk period
set_max_delay -ignore_clock_latency 3000 -from [get_clocks ts_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks clk]
