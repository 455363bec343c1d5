set reports $::env(REPORTS)
file mkdir $reports
estimate_parasitics -placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_worst_slack -max -digits 1 > $reports/wns.txt
report_tns -digits 1 > $reports/tns.txt
report_worst_slack -min -digits 1 > $reports/hold.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "placed timing: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $wns $tns $hold]
