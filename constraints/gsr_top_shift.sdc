# times in ps, loads in fF

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# sensor conversion clock, brought out on the sensor's conv_clk pin, asynchronous to clk
create_clock -name ts_clk -period 20000 [get_pins u_sensor/conv_clk]
set_clock_uncertainty -setup 30 [get_clocks ts_clk]
set_clock_uncertainty -hold 10 [get_clocks ts_clk]

# shift mode: scan enable on, every clock gate open
set_case_analysis 1 [get_ports scan_en]
# shift mode: reset taken straight from rst_n
set_case_analysis 1 [get_ports test_mode]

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

# every port at 40% of the shift period
set timed_in [get_ports {rst_n scan_in[*] emit*_valid emit*_data[*] emit*_cut emit*_end emit*_empty rast_credit axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid cmd_valid cmd_data[*] sts_ready}]
set_input_delay {*}$outside -max 4000 $timed_in
set_input_delay {*}$outside -min 0 $timed_in
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# the sensor's reading and valid strobe change 2 ns after the ts_clk edge and reach clk through a two-flop
# synchronizer (valid) or are captured while held (reading); the bound is those 2 ns and one clk period
set_max_delay -ignore_clock_latency 3000 -from [get_clocks ts_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks clk]
