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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at 40% of the shift period
set timed_in [get_ports {rst_n scan_in[*] emit_valid emit_data[*] emit_cut emit_end emit_empty mrg_* spl_credit spl_clear cfg_valid cfg_kind cfg_data[*] stat_sel[*]}]
set_input_delay {*}$outside -max 4000 $timed_in
set_input_delay {*}$outside -min 0 $timed_in
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
