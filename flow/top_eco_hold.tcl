# last hold misses at the fast corner: delay cells where hold misses, and only their nets routed again
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

report_eco "before the hold repair"
set before [net_signatures]
global_route -start_incremental

# clock leaves whose wires the router lengthened while it routed other nets: sign-off read 60.4 ps of clock-pin
# slew at TT (limit 60) on a leaf that read 58.2 ps here at FF, so a leaf whose pins reach 56 ps at FF takes the
# next size of its driver, ahead of the hold repair, which then sees its new arrival
set next_size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set slow_leaves {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  if {[get_property $pin slew_max_rise] < 56} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [lsearch -exact $slow_leaves $net] >= 0} continue
  lappend slow_leaves $net
}
set upsized 0
foreach net $slow_leaves {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $next_size $master]} { utl::warn FLW 84 "clock leaf [$net getName] has the driver $master, which takes no next size here"; continue }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
    $inst setDoNotTouch $kept
    incr upsized
  }
}
puts "[llength $slow_leaves] clock leaves with 56 ps of slew at FF, $upsized drivers a size up"
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3 -hold_missed_only -skip_placing_again
set_dont_use $delay_cells

# hold at the SRAM inputs, whose views exist at the typical corner alone
set ram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input && !is_clock"]
set ram_path [lindex [find_timing_paths -path_delay min -to $ram_inputs -group_path_count 1] 0]
puts "SRAM inputs: hold slack [format %.1f [get_property $ram_path slack]] ps at FF"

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

# registers, clock gates and clock buffers stay where they stand while the new cells are legalized, so that no
# clock net needs routing again because one of its pins moved
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} { set clocked 1; break }
  }
  if {!$clocked} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
puts "[llength $held] clocked cells held in place"
route_changed_nets $before [net_signatures] $reports/congestion_hold.rpt $reports/route_drc_final.rpt

filler_placement [concat {*}[lmap vt {R L} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt

write_verilog -remove_cells {TAPCELL* FILLER*} [file rootname $::env(DB_OUT)].v
