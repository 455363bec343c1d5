# last setup and slew misses at the slow corner, by threshold voltage alone: a cell's faster twin has the same
# outline and pins, so no wire changes. Clock gates, which the repairs may not take otherwise, may change too
set block [ord::get_db_block]
read_routed_parasitics
set near_inputs [clock_pins_near_inputs]
set_clock_uncertainty -setup 50 $near_inputs

# clock gates whose enable comes within six cells of an input port take their LVT twin, whose enable setup is
# 17 ps shorter: sign-off read an emit valid into its skid buffer's gate 12 ps late where this session read
# it over 20 ps early
set gates_swapped 0
foreach pin [fanout_endpoints [all_inputs -no_clocks] 6] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regsub {^(ICGx[0-9a-z]+)_ASAP7_75t_R$} $master {\1_ASAP7_75t_L} twin]} continue
  $inst swapMaster [[ord::get_db] findMaster $twin]
  incr gates_swapped
}
puts "$gates_swapped clock gates near input ports take their faster twin"
report_eco "before the swaps"
set gates [get_lib_cells */ICGx*_ASAP7_75t_*]
unset_dont_use $gates
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_cell_moves -skip_placing_again
set_dont_use $gates
report_eco "after the swaps"

# drivers of nets whose slew comes within 2% of its limit take their faster twin. Sign-off holds the nets of
# case-analysis ports to the limit too, and read 0.3204 ns on scan enables that this session, with scan_en
# held at 0, did not time
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition 313 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set text [utl::teeStringEnd]
set swapped 0
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
  set slash [string last / $pin]
  if {$slash < 0} continue
  set load [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
  if {$load eq "NULL"} { utl::error FLW 82 "no instance for the pin $pin" }
  set net [[$load findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} continue
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
  }
}
puts "$swapped drivers of slow edges take their faster twin"
set_case_analysis 0 [get_ports {scan_en test_mode}]
