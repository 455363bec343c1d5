# times in ps, loads in fF

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode: scan shift off and the reset synchronizer in use
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset bypass off
set_case_analysis 0 [get_ports test_mode]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views exist at the typical corner only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# the top's routed wire and pins on each output group, with a fifth added
set_load 20 [get_ports {out_valid out_spill out_last out_data[*]}]
set_load 15 [get_ports {desc_start desc_spill desc_close desc_count[*] desc_cut stat_value[*] stat_idle scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# emit beats from the top emit input register
set emit_in [get_ports {emit_valid emit_data[*] emit_cut emit_end emit_empty}]
set_input_delay {*}$outside -max 460 $emit_in
set_input_delay {*}$outside -min 0 $emit_in
set_output_delay {*}$outside -max 690 [get_ports emit_ready]
set_output_delay {*}$outside -min -20 [get_ports emit_ready]

# output bus to the merger and the spill write combiner
set out_data [get_ports {out_data[*]}]
set_output_delay {*}$outside -max 670 $out_data
set_output_delay {*}$outside -min -30 $out_data
# the merger's beat stage decides on these in several gates before its first register
set out_control [get_ports {out_valid out_spill out_last}]
set_output_delay {*}$outside -max 740 $out_control
set_output_delay {*}$outside -min -30 $out_control

# grants and read allowances from the merger
set merger_in [get_ports {mrg_grant mrg_count[*] mrg_read mrg_skip}]
set_input_delay {*}$outside -max 720 $merger_in
set_input_delay {*}$outside -min 0 $merger_in

# strip reports to the merger
set desc_out [get_ports {desc_start desc_spill desc_close desc_count[*] desc_cut}]
set_output_delay {*}$outside -max 650 $desc_out
set_output_delay {*}$outside -min -45 $desc_out

# spill credit and its clear from the combiner
set_input_delay {*}$outside -max 730 [get_ports {spl_credit spl_clear}]
set_input_delay {*}$outside -min 0 [get_ports {spl_credit spl_clear}]

# configuration from the command decoder
set cfg_in [get_ports {cfg_valid cfg_kind cfg_data[*]}]
set_input_delay {*}$outside -max 610 $cfg_in
set_input_delay {*}$outside -min 0 $cfg_in
set_output_delay {*}$outside -max 670 [get_ports cfg_ready]
set_output_delay {*}$outside -min -30 [get_ports cfg_ready]

# counters to the status encoder
set_input_delay {*}$outside -max 740 [get_ports {stat_sel[*]}]
set_input_delay {*}$outside -min 0 [get_ports {stat_sel[*]}]
set stat_out [get_ports {stat_value[*] stat_idle}]
set_output_delay {*}$outside -max 660 $stat_out
set_output_delay {*}$outside -min -40 $stat_out

# reset from the top distribution pipeline
set_input_delay {*}$outside -max 740 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chain ends
set_input_delay {*}$outside -max 730 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 670 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
