source $::env(LAYOUT_PROCS)
read_db $::env(DB_IN)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
set corner $::env(CORNER)
set faults 0
proc fault {text} {
  incr ::faults
  puts "FAULT $text"
}

# parasitics: extracted from the routed wires, or estimated from placement before routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  set parasitics "read from $::env(SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  # nets that touch another (router violations of the top, listed as sign-off misses) are extracted as drawn
  extract_past_open_nets -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(RESULT)].spef
  write_spef $spef
  read_spef $spef
  set_propagated_clock [all_clocks]
  set parasitics extracted
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, ideal clocks"
} else {
  utl::error FLW 120 "$::env(DB_IN) has no routing to extract"
}

# the sensor's view must hold the statement's 150 ps setup and 40 ps hold on enable and trim
set view [lsearch -inline -glob $::env(LIB_FILES) *thermal_sensor*]
if {$view eq ""} {
  fault "no view of the sensor among the libraries"
} else {
  set text [read [set handle [open $view]]]
  close $handle
  set pattern {timing_type : KIND;\s*rise_constraint \(scalar\) \{\s*values \("([0-9.]+)"\);\s*\}\s*fall_constraint \(scalar\) \{\s*values \("([0-9.]+)"\)}
  foreach {kind target} {setup_rising 0.150 hold_rising 0.040} {
    set values [regexp -all -inline [string map [list KIND $kind] $pattern] $text]
    if {[llength $values] != 6} { fault "[expr {[llength $values] / 3}] $kind constraints in $view, not 2" }
    foreach {all rise fall} $values {
      if {$rise != $target || $fall != $target} { fault "$kind constraint $rise, $fall ns in $view, not $target" }
    }
  }
}

# enable and trim at the sensor pins against its own setup and hold
set pins [get_pins {u_sensor/enable u_sensor/trim[*]}]
if {[llength $pins] != 9} { fault "[llength $pins] of the 9 sensor input pins found" }
set worst_setup 1e9
set worst_hold 1e9
foreach pin $pins {
  set name [get_full_name $pin]
  foreach {kind edge} {max setup min hold} {
    set path [find_timing_paths -to $pin -path_delay $kind]
    if {[llength $path] == 0} {
      fault "$name has no $edge check"
      continue
    }
    set slack [get_property $path slack]
    if {$edge eq "setup"} {
      set worst_setup [expr {min($worst_setup, $slack)}]
    } else {
      set worst_hold [expr {min($worst_hold, $slack)}]
    }
  }
}
report_checks -path_delay max -to $pins -format full_clock_expanded -fields {slew cap}
report_checks -path_delay min -to $pins -format full_clock_expanded -fields {slew cap}
if {$worst_setup < 0} { fault "setup at the sensor inputs misses by [expr {-$worst_setup}] ps" }
if {$worst_hold < 0} { fault "hold at the sensor inputs misses by [expr {-$worst_hold}] ps" }

# reading and valid from the conversion clock, bounded by the maximum delay
set crossing [find_timing_paths -from [get_clocks ts_clk] -to [get_clocks clk] -path_delay max -group_path_count 100 -endpoint_path_count 1]
set worst_crossing 1e9
set bound ""
foreach path $crossing {
  set worst_crossing [expr {min($worst_crossing, [get_property $path slack])}]
}
if {[llength $crossing] < 13} { fault "[llength $crossing] crossing endpoints from ts_clk, not the 13 of reading and valid" }
report_checks -from [get_clocks ts_clk] -to [get_clocks clk] -path_delay max
if {$worst_crossing < 0} { fault "the ts_clk crossing misses its bound by [expr {-$worst_crossing}] ps" }

set sdc_text [read [set handle [open $::env(SDC)]]]
close $handle
if {![regexp {set_max_delay[^\n]*?(\d+)\s+-from \[get_clocks ts_clk\]} $sdc_text -> bound]} {
  fault "the constraints bound no path from ts_clk"
  set bound "?"
}
set verdict [expr {$faults ? "MISS" : "pass"}]
set figure [format "setup %.1f ps, hold %.1f ps at the sensor pins, ts_clk crossing %.1f ps within its %s ps bound, parasitics %s" \
  $worst_setup $worst_hold $worst_crossing $bound $parasitics]
set out [open $::env(RESULT) w]
puts $out [join [list sensor_timing_$corner $figure "slack 0" $verdict] "\t"]
close $out
if {$faults} {
  utl::error FLW 121 "$faults faults in the sensor pin timing at $corner"
}
puts "sensor pin timing met at $corner"
