# last hold misses at the fast corner: delay cells where hold misses, and only their nets routed again
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

read_routed_parasitics

# registers a few cells behind an input port keep 20 ps more hold: sign-off counts the port delays from a
# register 19 ps earlier than this session does, so an input bit that met hold by 1 ps here missed by 16 ps there
set clock_pins {}
foreach pin [fanout_endpoints [all_inputs -no_clocks] 3] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set inst [$iterm getInst]
  foreach other [$inst getITerms] {
    if {[[$other getMTerm] getSigType] eq "CLOCK"} { lappend clock_pins [get_pins [$inst getName]/[[$other getMTerm] getName]] }
  }
}
set clock_pins [lsort -unique $clock_pins]
puts "[llength $clock_pins] registers near input ports"
set_clock_uncertainty -hold 30 $clock_pins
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
