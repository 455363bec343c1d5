foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gsr_top
set corner $::env(CORNER)
set limit $::env(LIMIT_PS)
set copies {u_slice0 u_slice1 u_slice2 u_slice3}

# parasitics of each level on its own instances, read again after the constraints' loads
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach copy $::copies {
    read_spef -path $copy $::env(SLICE_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

proc arrival {pin} {
  with_output_to_variable text { report_arrival $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc flop {cell} {
  expr {![get_property $cell is_macro] && [regexp {^(DFF|SDF|ASYNC)} [get_property [get_lib_cells -of_objects $cell] name]]}
}

# reference: the mean arrival at the top's own registers
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_slice* $name] || ![flop [get_cells -of_objects $pin]]} continue
  set time [arrival $pin]
  if {$time eq ""} continue
  set sum [expr {$sum + $time}]
  incr count
}
if {!$count} {
  utl::error FLW 150 "no register of the top has a clock arrival"
}
set mean [expr {$sum / $count}]

# port registers of each copy, against the copy's own mean arrival as the slice's sign-off counts port skew:
# those that capture from a slice input or launch to a slice output; the
# clock, the shift enable and the test mode are held constant in mode func and are left out
set faults 0
set times {}
set spans {}
set means {}
foreach copy $copies {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $copy/*] {
    if {[get_property $pin name] in {clk scan_en test_mode}} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]]
  set copy_times {}
  set seen {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $seen $name] || ![flop $cell]} continue
    dict set seen $name 1
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} continue
    set time [arrival $pin]
    if {$time eq ""} {
      puts "FAULT $name has no clock arrival"
      incr faults
      continue
    }
    lappend copy_times $time
  }
  if {![llength $copy_times]} {
    puts "FAULT no port register of $copy has a clock arrival"
    incr faults
    continue
  }
  # the copy's budgets count from the mean arrival over all its registers, as the slice's own sign-off does
  set copy_sum 0.0
  set copy_count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $copy/* $name] || ![flop [get_cells -of_objects $pin]]} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    set copy_sum [expr {$copy_sum + $time}]
    incr copy_count
  }
  set copy_mean [expr {$copy_sum / max($copy_count, 1)}]
  set low [tcl::mathfunc::min {*}$copy_times]
  set high [tcl::mathfunc::max {*}$copy_times]
  set farthest [expr {max($high - $copy_mean, $copy_mean - $low)}]
  lappend times $farthest
  lappend spans [format "%s %.1f" $copy $farthest]
  lappend means $copy_mean
  puts [format "%s: %d port registers, clock arrival %.1f to %.1f ps, the copy's mean %.1f ps, the top's %.1f ps" \
    $copy [llength $copy_times] $low $high $copy_mean $mean]
}

set spread [expr {[llength $times] == [llength $copies] ? [tcl::mathfunc::max {*}$times] : 1e9}]
set verdict [expr {!$faults && $spread <= $limit ? "pass" : "MISS"}]
set offset [expr {[llength $means] ? [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] : 0}]
set figure [format "port registers at most %.1f ps from their copy's mean arrival (%s); the copies' means %.1f ps apart" \
  $spread [join $spans ", "] $offset]
file mkdir [file dirname $::env(RESULT)]
set out [open $::env(RESULT) w]
puts $out [join [list port_clock_arrival_$corner $figure "$limit ps from the mean" $verdict] "\t"]
close $out
puts "port_clock_arrival_$corner: $figure ($verdict)"
if {$verdict ne "pass"} {
  utl::error FLW 151 [format "a port register of a slice copy lies %.1f ps from its copy's mean arrival at %s" $spread $corner]
}
