# last hold misses at the fast corner: delay cells where hold misses, and only their nets routed again
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

read_routed_parasitics

set_clock_uncertainty -hold 30 [clock_pins_near_inputs]
report_eco "before the hold repair"
set before [net_signatures]
global_route -start_incremental
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3 -hold_missed_only -skip_placing_again
set_dont_use $delay_cells
detailed_placement
set changed 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts "$changed nets changed or moved: their wires are routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
route_signals $reports/route_drc_final.rpt

filler_placement [concat {*}[lmap vt {R L} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt

write_verilog -remove_cells {TAPCELL* FILLER*} [file rootname $::env(DB_OUT)].v
