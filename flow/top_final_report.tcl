source $::env(LAYOUT_PROCS)
source [file join [file dirname [info script]] checks.tcl]

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $::env(REPORTS)
file mkdir $reports

# parasitics of the routed wires ahead of the constraints, which take the port reference register from them
extract_past_open_nets -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
read_spef $::env(SPEF_OUT)

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_latency -include_internal_latency > $reports/final_latency.txt

# clock arrival at each corner: the registers' mean, the registers on port paths against it, and the
# slice clock pins, whose own tree adds the insertion delay of their timing view
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
  return ""
}
set inputs [lmap port [all_inputs] { if {[get_name $port] in {clk rst_n scan_en test_mode}} continue; set port }]
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] { lappend port_registers [get_full_name [get_cells -of_objects $pin]] }
foreach pin [get_fanin -to [all_outputs] -startpoints_only] { lappend port_registers [get_full_name [get_cells -of_objects $pin]] }
set port_registers [lsort -unique $port_registers]
set table [open $reports/final_clock.txt w]
foreach corner {slow fast} {
  set registers {}
  set ports {}
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set time [arrival $pin $corner]
    if {$time eq ""} continue
    lappend registers $time
    if {[get_full_name $cell] in $port_registers} { lappend ports [list $time [get_full_name $pin]] }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set worst [lindex [lsort -real -index 0 [lmap entry $ports { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]] end]
  set line [format "%s: registers %.1f to %.1f ps, mean %.1f; %d port registers, the farthest %.1f ps from the mean (%s)" \
    $corner [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean [llength $ports] {*}$worst]
  puts $line
  puts $table $line
  foreach pin [get_pins {u_slice*/clk u_sensor/clk}] {
    set line [format "  %s at %.1f ps" [get_full_name $pin] [arrival $pin $corner]]
    puts $line
    puts $table $line
  }
}
close $table

puts [format "final timing: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
