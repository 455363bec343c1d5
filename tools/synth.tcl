set top $::env(TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIB_FILES)
read_lef {*}$::env(LEF_FILES)

# registers stay as written, so that the netlist pairs with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$::env(RESET_INPUTS) ne ""} { set_reset_inputs $::env(RESET_INPUTS) }

set options {}
foreach assignment $::env(SYNTH_PARAMETERS) { lappend options -parameter $assignment }
foreach module $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $module }
read_rtl -top $top {*}$options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages -removed $out/removed.txt
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
