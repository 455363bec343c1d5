# trial global route of the placed top: congestion by layer and timing on the routed estimate
source [file join [file dirname [info script]] load.tcl]

set reports $::env(REPORTS)
file mkdir $reports

# every pin of the cells and macros needs an access point of the detailed router
set access_fault [catch { pin_access } access_message]

global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/route_trial_wns.txt
report_tns -digits 1 > $reports/route_trial_tns.txt
puts [format "trial route timing: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
if {$access_fault} {
  utl::error FLW 91 "pins without an access point: [string range $access_message 0 160]"
}
