# last setup and slew misses at the slow corner: first by threshold voltage alone, since a cell's faster twin
# has the same outline and pins, then by sizes and buffers, whose nets alone are routed again. Clock gates,
# which the repairs may not take otherwise, may change too
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
read_routed_parasitics

# nets and their pins with the threshold voltage left out of each cell's name, since a twin swap moves no pin
proc footprints {} {
  set footprints [dict create]
  dict for {name pins} [net_signatures] { dict set footprints $name [regsub -all {_ASAP7_75t_[RL]\M} $pins {}] }
  return $footprints
}
set before [footprints]
global_route -start_incremental

# paths from input ports keep 35 ps more setup margin. On the release layout, sign-off's port reference register
# was clocked 23 ps later at SS than the one this session takes, and its delay of the long port nets over the
# slices came out 10 ps longer: an emit bit that met setup by 20.8 ps here missed by 10.9 ps there
# Clock gates are left out: their enables, which take the LVT gates below, read 27 ps apart but had 6 ps to spare
# at sign-off, and at 65 ps they stalled the repair
set near_inputs [clock_pins_near_inputs 6]
set near_registers [lmap pin $near_inputs {
  if {[string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} continue
  set pin
}]
puts "[llength $near_registers] registers near input ports keep the setup margin"
set_clock_uncertainty -setup 65 $near_registers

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

# what threshold voltage leaves: the combiner's SRAM write data, whose last mux stands 100 um from the SRAM
# pins, missed by 16.5 ps after the swaps. Sizes and buffers only, no move of a standing cell and no change
# of the clock tree; 5 ps in hand, since flat timing's extraction read those paths 2 ps slower than this one
repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_placing_again -skip_last_gasp
detailed_placement
report_eco "after sizes and buffers"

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

# the nets whose pins changed or moved are routed again from their new guides
set changed 0
dict for {name pins} [footprints] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts "$changed nets changed or moved: their wires are routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_setup.rpt
route_signals $reports/route_drc_setup.rpt
