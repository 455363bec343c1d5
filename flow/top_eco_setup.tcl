# last setup and slew misses at the slow corner: first by threshold voltage alone, since a cell's faster twin
# has the same outline and pins, then by sizes and buffers, whose nets alone are routed again. Clock gates,
# which the repairs may not take otherwise, may change too
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# nets and their pins with the threshold voltage left out of each cell's name, since a twin swap moves no pin
proc footprints {} {
  set footprints [dict create]
  dict for {name pins} [net_signatures] { dict set footprints $name [regsub -all {_ASAP7_75t_[RL]\M} $pins {}] }
  return $footprints
}
set before [footprints]
global_route -start_incremental

# clock gates whose enable has less than 10 ps of setup slack take their LVT twin, whose enable setup is 15 ps
# shorter at SS. The swaps below change only the cells on the path, and the repair stalled on an RVT gate whose
# enable met setup here by 0.1 ps and missed it at sign-off by 3.4 ps
set gates_swapped 0
foreach inst [$block getInsts] {
  if {![regsub {^(ICGx[0-9a-z]+)_ASAP7_75t_R$} [[$inst getMaster] getName] {\1_ASAP7_75t_L} twin]} continue
  if {[get_property [get_pins [$inst getName]/ENA] slack_max] >= 10} continue
  $inst swapMaster [[ord::get_db] findMaster $twin]
  incr gates_swapped
}
puts "$gates_swapped clock gates with less than 10 ps of enable slack take their LVT twin"

report_eco "before the swaps"
set gates [get_lib_cells */ICGx*_ASAP7_75t_*]
unset_dont_use $gates
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_cell_moves -skip_placing_again
set_dont_use $gates
report_eco "after the swaps"

# what threshold voltage leaves: the combiner's SRAM write data, whose last mux stands 100 um from the SRAM
# pins, missed by 16.5 ps after the swaps (79 ps in the layout of release 1.8). Sizes and buffers only, no
# move of a standing cell and no change of the clock tree; 10 ps in hand, since flat timing read the write
# data 6.7 ps slower than this session did (wd_in[120]: +4.9 ps here, -1.8 ps flat) and sign-off read an
# emit port's register 3.7 ps slower
repair_timing -setup -setup_margin 10 -skip_cell_moves -skip_placing_again -skip_last_gasp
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

route_changed_nets $before [footprints] $reports/congestion_setup.rpt $reports/route_drc_setup.rpt
