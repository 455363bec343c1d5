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

# removal at the port enables, which take their clear straight from rst_n in shift and are not timed so in
# this session: sign-off missed it by 0.8 ps at FF and flat timing by 7.7 ps. Each clear delay takes the next
# size, 8 ps longer at FF, and the buffers from the port to the delays their RVT twin; recovery at SS kept
# 245 ps and more
set clears 0
foreach inst [$block getInsts] {
  if {![string match port_clear_*_delay [$inst getName]]} continue
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  $inst setDoNotTouch 1
  incr clears
}
if {$clears != 8} { utl::error FLW 83 "expected the clear delays of eight port enables, found $clears" }
set slowed 0
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    lappend nets [[$inst findITerm Y] getNet]
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $twin]
      $inst setDoNotTouch $kept
      incr slowed
    }
  }
}
puts "clear delays of $clears port enables a size up, $slowed buffers on rst_n take their slower twin"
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
