source [file join [file dirname [info script]] checks.tcl]

set reports $::env(REPORTS)
file mkdir $reports
set top $::env(TOP)
set instances $::env(INSTANCES)
set label "$::env(MODE) $::env(CORNER)"

# inputs
set inputs [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(SDC) $::env(BUDGET_SDC) $::env(ALONE_HOLD) $::env(REFERENCE)]
if {$::env(PARASITICS) ne "none"} {
  foreach {path spef} $::env(PARASITICS) { lappend inputs $spef }
}
foreach file $inputs {
  if {![file readable $file]} {
    utl::error FLW 11 "input $file is missing"
  }
}

foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $top

# every leaf cell must have a timing view, and every slice instance must be linked as the slice's netlist
set unlinked [get_cells -quiet -hier * -filter "is_hierarchical == false && liberty_cell == \"\""]
if {[llength $unlinked]} {
  utl::error FLW 12 "[llength $unlinked] cells have no timing view, such as [get_full_name [lindex $unlinked 0]]"
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || ![llength [get_cells -quiet $instance/*]]} {
    utl::error FLW 13 "$instance is not linked as a netlist of its own"
  }
}

# parasitics, each level's file on its own instances
if {$::env(PARASITICS) eq "none"} {
  set parasitics "none"
} else {
  foreach {path spef} $::env(PARASITICS) {
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  set parasitics "SPEF"
}

# a driver without parasitics fails the run, unless it drives no load or carries a tie cell's constant
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    utl::error FLW 14 "the parasitic annotation report could not be read"
  }
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    set port [expr {$driver eq ""}]
    if {$port} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} continue
    if {!$port && [sta::pin_sim_logic_value $driver] in {0 1}} continue
    lappend missing $name
  }
  return [list $partial $missing]
}

if {$parasitics ne "none"} {
  lassign [unannotated_drivers] partial missing
  if {$partial || [llength $missing]} {
    foreach name [lrange $missing 0 19] { puts "no parasitics on the net of $name" }
    utl::error FLW 15 "[llength $missing] loaded drivers without parasitics and $partial in part"
  }
}

# constraints of the mode; with a built tree the port delays take their reference pin from it
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}

# the top's port delays count from the register that the top alone chose, since the mean arrival
# here would also take in the slices' registers
if {$::env(REFERENCE) ne ""} {
  set file [open $::env(REFERENCE)]
  set reference [string trim [read $file]]
  close $file
  if {$reference ne ""} {
    set ::port_reference_pin $reference
  } elseif {$::env(CLOCKS) eq "propagated"} {
    utl::error FLW 23 "$::env(REFERENCE) names no reference pin, although the clocks are propagated"
  }
}
read_constraints $::env(SDC)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# the top's constraints derate only its own memories; the slice's, which also have a typical view
# alone, get the same 10% as in the slice's constraints
if {$::env(TYPICAL_ONLY_CELLS) ne ""} {
  set typical [get_lib_cells [lmap name $::env(TYPICAL_ONLY_CELLS) { string cat */ $name }]]
  set_timing_derate -cell_delay -early 0.90 $typical
  set_timing_derate -cell_delay -late 1.10 $typical
}

# set_load after read_spef is timed wrongly until the parasitics are read again
if {$parasitics ne "none"} {
  foreach {path spef} $::env(PARASITICS) {
    if {$path eq "-"} { read_spef $spef }
  }
}

# clock arrival at a register's clock pin, early and late
proc register_arrival {pin} {
  with_output_to_variable text { report_arrival $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# the timer's first update warns of the unannotated nets that were let pass above, which the check
# below would take for a fault
worst_slack -max
fail_unless_constrained

# port reference
if {[info exists ::port_reference_pin]} {
  set arrival [register_arrival [get_pins $::port_reference_pin]]
  if {![llength $arrival]} {
    utl::error FLW 24 "no clock arrival at the port reference $::port_reference_pin"
  }
  puts [format "%s port reference %s, clock arrival %.1f ps early, %.1f ps late" $label $::port_reference_pin {*}$arrival]
}

# whole design
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set setup_violations [sta::endpoint_violation_count max]
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_violations [sta::endpoint_violation_count min]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.txt
report_tns -digits 1 > $reports/tns.txt
report_clock_latency -digits 1 > $reports/clock_latency.txt

set design [open $reports/design.txt w]
puts $design [format "%-6s %-6s %9.1f %10.1f %6d %9.1f %10.1f %6d" $::env(MODE) $::env(CORNER) \
  $wns $tns $setup_violations $hold $hold_tns $hold_violations]
close $design
puts [format "%s timing of %s: WNS %.1f ps, TNS %.1f ps, %d setup violations, hold %.1f ps, %d hold violations (parasitics %s, clocks %s)" \
  $label $top $wns $tns $setup_violations $hold $hold_violations $parasitics $::env(CLOCKS)]

# worst hold of paths that start and end inside one slice
proc internal_hold {prefix} {
  set cells [get_cells -quiet ${prefix}*]
  set ends [find_timing_paths -path_delay min -from $cells -to $cells]
  if {![llength $ends]} {
    utl::error FLW 16 "no hold path inside ${prefix}"
  }
  set violations [find_timing_paths -path_delay min -from $cells -to $cells -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  return [list [get_property [lindex $ends 0] slack] [llength $violations]]
}

if {![llength $instances]} {
  lassign [internal_hold ""] slack count
  set alone [open $reports/internal_hold.txt w]
  puts $alone [format "%.1f %d" $slack $count]
  close $alone
  puts [format "%s hold inside %s: %.1f ps, %d violations" $label $top $slack $count]
  exit
}

# slice budgets: the slice constraints are evaluated with the timing commands replaced by ones
# that keep the port delays, clock period and uncertainty
set budget_period 0.0
set budget_setup 0.0
set budget_hold 0.0
set budget_delays {}

proc delay_options {words} {
  set values {}
  set ports [lindex $words end]
  for {set index 0} {$index < [llength $words] - 1} {incr index} {
    set word [lindex $words $index]
    if {$word in {-max -min -clock -reference_pin}} {
      dict set values $word [lindex $words [incr index]]
    }
  }
  return [list $values $ports]
}

proc record_delay {direction args} {
  lassign [delay_options $args] values ports
  foreach side {-max -min} {
    if {[dict exists $values $side]} {
      lappend ::budget_delays [list $direction [string range $side 1 end] [dict get $values $side] $ports]
    }
  }
}

proc record_clock {args} {
  set index [lsearch $args -period]
  if {$index >= 0} { set ::budget_period [lindex $args $index+1] }
}

proc record_uncertainty {args} {
  set value [lindex $args end-1]
  if {"-setup" in $args} { set ::budget_setup $value }
  if {"-hold" in $args} { set ::budget_hold $value }
}

set budget_sdc [interp create -safe]
$budget_sdc eval { proc unknown {args} { return "" } }
interp alias $budget_sdc create_clock {} record_clock
interp alias $budget_sdc set_clock_uncertainty {} record_uncertainty
interp alias $budget_sdc set_input_delay {} record_delay in
interp alias $budget_sdc set_output_delay {} record_delay out
$budget_sdc eval { proc get_ports {args} { return [concat {*}[lsearch -all -inline -not -glob $args -*]] } }
$budget_sdc eval { proc all_inputs {} { return <inputs> } }
$budget_sdc eval { proc all_outputs {} { return <outputs> } }
$budget_sdc eval { proc at_mean_arrival {clock} { return [list -clock $clock] } }
set file [open $::env(BUDGET_SDC)]
$budget_sdc eval [read $file]
close $file
interp delete $budget_sdc
if {$budget_period == 0.0 || ![llength $budget_delays]} {
  utl::error FLW 17 "no clock or port delay found in $::env(BUDGET_SDC)"
}

# the last delay set on a port counts, as in the timer
proc port_budget {name direction side} {
  set budget ""
  foreach entry $::budget_delays {
    lassign $entry entry_direction entry_side value ports
    if {$entry_direction ne $direction || $entry_side ne $side} continue
    foreach pattern $ports {
      set everyone [expr {$pattern eq "<inputs>" && $direction eq "in" || $pattern eq "<outputs>" && $direction eq "out"}]
      if {$everyone || [string match [string map {\[ \\\[ \] \\\]} $pattern] $name]} {
        set budget $value
      }
    }
  }
  return $budget
}

# mean clock arrival at the slice's registers, from which its budgets count
proc mean_arrival {instance} {
  if {$::env(CLOCKS) ne "propagated"} { return 0.0 }
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![string match $instance/* [get_full_name $pin]]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    set arrival [register_arrival $pin]
    if {[llength $arrival]} {
      set sum [expr {$sum + [tcl::mathop::+ {*}$arrival] / 2.0}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 18 "no register of $instance has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# slack of the worst path through a slice pin, with the arrival at its first point inside the slice
# or the required time at its last one inside; the wire that crosses the boundary counts to the
# outside. The report is read rather than path objects, which the timer frees after 1024 searches.
proc crossing {pin side instance direction} {
  with_output_to_variable text { report_checks -through $pin -path_delay $side -format full -fields input_pin -digits 3 }
  if {![regexp {(-?[0-9.]+)\s+slack \(} $text -> slack]} {
    return {}
  }
  set times {}
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} break
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> time name] && [string match $instance/* $name]} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    utl::error FLW 20 "the worst path through [get_full_name $pin] does not enter $instance"
  }
  if {$direction eq "in"} {
    return [list $slack [lindex $times 0]]
  }
  return [list $slack [expr {$side eq "max" ? [lindex $times end] + $slack : [lindex $times end] - $slack}]]
}

# hold inside the slice timed alone, for comparison
set file [open $::env(ALONE_HOLD)]
set alone [string trim [read $file]]
close $file

# per pin: flat slack and the margin left to the budget, both sides
set ports [open $reports/slice_ports.txt w]
set groups [open $reports/slice_groups.txt w]
set summary [open $reports/slice_summary.txt w]
puts $ports [format "%-9s %-20s %-3s %7s %9s %9s %7s %9s %9s" instance pin dir budget setup margin hold_min hold hold_margin]
puts $groups [format "%-9s %-7s %-3s %5s %7s %9s %9s %-20s %9s %9s %-20s" instance group dir ports budget setup margin "worst margin pin" hold margin "worst margin pin"]
foreach instance $instances {
  set mean [mean_arrival $instance]
  set untimed {}
  set worst {}
  set counts {}
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin name]
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    set budget_max [port_budget $name $direction max]
    set budget_min [port_budget $name $direction min]
    if {$budget_max eq "" || $budget_min eq ""} continue

    set setup_path [crossing $pin max $instance $direction]
    set hold_path [crossing $pin min $instance $direction]
    if {![llength $setup_path] || ![llength $hold_path]} {
      lappend untimed $name
      continue
    }
    lassign $setup_path setup late
    lassign $hold_path hold early
    if {$direction eq "in"} {
      set setup_margin [expr {$mean + $budget_max - $late}]
      set hold_margin [expr {$early - $mean - $budget_min}]
    } else {
      set setup_margin [expr {$late - ($budget_period + $mean - $budget_setup - $budget_max)}]
      set hold_margin [expr {$mean + $budget_hold - $budget_min - $early}]
    }
    puts $ports [format "%-9s %-20s %-3s %7.0f %9.1f %9.1f %7.0f %9.1f %9.1f" $instance $name $direction \
      $budget_max $setup $setup_margin $budget_min $hold $hold_margin]

    set group "[lindex [split $name _] 0]_ $direction"
    foreach {key value} [list setup $setup setup_margin $setup_margin hold $hold hold_margin $hold_margin] {
      if {![dict exists $worst $group $key] || $value < [lindex [dict get $worst $group $key] 0]} {
        dict set worst $group $key [list $value $name]
      }
    }
    dict set worst $group budget $budget_max
    dict incr counts $group
  }

  if {![dict size $worst]} {
    utl::error FLW 19 "no timed path crosses the pins of $instance"
  }
  foreach group [lsort [dict keys $worst]] {
    set entry [dict get $worst $group]
    puts $groups [format "%-9s %-7s %-3s %5d %7.0f %9.1f %9.1f %-20s %9.1f %9.1f %-20s" $instance {*}$group \
      [dict get $counts $group] [dict get $entry budget] \
      [lindex [dict get $entry setup] 0] {*}[dict get $entry setup_margin] \
      [lindex [dict get $entry hold] 0] {*}[dict get $entry hold_margin]]
  }
  if {[llength $untimed]} {
    puts $groups "$instance pins with a budget and no timed path: [join $untimed]"
  }

  # worst of each direction over the groups
  set line [format "%-6s %-6s %-9s" $::env(MODE) $::env(CORNER) $instance]
  foreach direction {in out} {
    foreach key {setup hold} {
      set values [lmap group [dict keys $worst] { if {[lindex $group 1] ne $direction} continue; lindex [dict get $worst $group $key] 0 }]
      append line [format " %9.1f" [tcl::mathfunc::min {*}$values]]
    }
  }
  foreach key {setup_margin hold_margin} {
    set ranked [lsort -real -index 0 [lmap group [dict keys $worst] { list [lindex [dict get $worst $group $key] 0] [join $group /] }]]
    append line [format " %9.1f %-10s" {*}[lindex $ranked 0]]
  }
  lassign [internal_hold $instance/] slack count
  append line [format " %9.1f %5d %9.1f %5d" $slack $count {*}$alone]
  puts $summary $line
  puts "$label $instance: mean clock arrival [format %.1f $mean] ps, [dict size $worst] port groups, [llength $untimed] pins untimed"
}
close $ports
close $groups
close $summary
