# times in ps, loads in fF

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# shift mode: scan enable on, every clock gate open
set_case_analysis 1 [get_ports scan_en]
# shift mode: reset taken straight from rst_n
set_case_analysis 1 [get_ports test_mode]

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

# every port at 40% of the shift period but the scan chain ends, which follow the top's own scan ports
# with 40% outside the top and then the route to the slice
set timed_in [get_ports {rst_n emit_valid emit_data[*] emit_cut emit_end emit_empty mrg_* spl_credit spl_clear cfg_valid cfg_kind cfg_data[*] stat_sel[*]}]
set_input_delay {*}$outside -max 4000 $timed_in
set_input_delay {*}$outside -min 0 $timed_in
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# hold budgets as in functional mode, since the outputs come from the same registers
set_output_delay {*}$outside -max 4000 [get_ports {emit_ready cfg_ready}]
set_output_delay {*}$outside -min -20 [get_ports emit_ready]
set_output_delay {*}$outside -min -30 [get_ports cfg_ready]
set_output_delay {*}$outside -max 4000 [get_ports {out_valid out_spill out_last out_data[*]}]
set_output_delay {*}$outside -min -30 [get_ports {out_valid out_spill out_last out_data[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {desc_start desc_spill desc_close desc_count[*] desc_cut}]
set_output_delay {*}$outside -min -45 [get_ports {desc_start desc_spill desc_close desc_count[*] desc_cut}]
set_output_delay {*}$outside -max 4000 [get_ports {stat_value[*] stat_idle}]
set_output_delay {*}$outside -min -40 [get_ports {stat_value[*] stat_idle}]
