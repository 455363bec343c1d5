source $::env(LAYOUT_PROCS)
source [file join [file dirname [info script]] checks.tcl]

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics before the constraints, as sign-off reads them, because the constraints take the port
# reference register from the clock arrivals at read time; read again after them, because a load that is
# set after the parasitics is timed wrongly until they are read once more
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

# one path's times in ps from its report, of those named in keys: the port, the clk port in the launch
# and capture clock paths, the clock uncertainty and the slack
proc path_times {port option side keys} {
  with_output_to_variable text [list report_checks $option $port -path_delay $side -format full_clock_expanded -digits 3]
  set name [get_full_name $port]
  set number {(-?[0-9]+\.[0-9]+)}
  set section launch
  set times {}
  foreach line [split $text \n] {
    if {[regexp "^\\s*$number\\s+data arrival time\\s*$" $line]} {
      set section capture
    } elseif {[regexp "^\\s*$number\\s+$number\\s+\[v^\]\\s+(\\S+) \\((in|out)\\)\\s*$" $line -> delay time pin]} {
      if {$pin eq "clk"} {
        dict set times clock_$section $time
      } elseif {$pin eq $name && $section eq "launch"} {
        dict set times port $time
      }
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock uncertainty\\s*$" $line -> delay]} {
      dict set times uncertainty $delay
    } elseif {[regexp "^\\s*$number\\s+slack \\(" $line -> slack]} {
      dict set times slack $slack
    }
  }
  if {![regexp -line {^Path Group: clk$} $text]} {
    utl::error FLW 160 "$name: no path of clk in report_checks $option $name -path_delay $side"
  }
  foreach key $keys {
    if {![dict exists $times $key]} {
      utl::error FLW 161 "$name: no $key time in report_checks $option $name -path_delay $side"
    }
  }
  return $times
}

set clock [get_ports clk]
set out [open $::env(FIGURES_OUT) w]
puts $out "# port arc clock_slew_ps data_slew_ps_or_load_ff session_ps, corner $::env(CORNER)"

# setup and hold from the latest and earliest allowed arrival at the port, counted from the clk port of
# the capture path and without the clock uncertainty, which the model leaves to the chip
foreach name $::env(INPUT_PORTS) {
  set port [get_ports $name]
  foreach edge {rise fall} {
    set times [path_times $port -${edge}_from max {port clock_capture uncertainty slack}]
    set setup [expr {[dict get $times clock_capture] - [dict get $times port] - [dict get $times slack] + [dict get $times uncertainty]}]
    puts $out [format "%s setup_%s %.3f %.3f %.3f" $name $edge [get_property $clock slew_min_rise] [get_property $port slew_max_$edge] $setup]

    set times [path_times $port -${edge}_from min {port clock_capture uncertainty slack}]
    set hold [expr {[dict get $times port] - [dict get $times slack] - [dict get $times clock_capture] - [dict get $times uncertainty]}]
    puts $out [format "%s hold_%s %.3f %.3f %.3f" $name $edge [get_property $clock slew_max_rise] [get_property $port slew_min_$edge] $hold]
  }
}

# clock to output from the clk port of the launch path, latest and earliest
foreach name $::env(OUTPUT_PORTS) {
  set port [get_ports $name]
  foreach edge {rise fall} {
    foreach {side slew} {max slew_max_rise min slew_min_rise} {
      set times [path_times $port -${edge}_to $side {port clock_launch}]
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port $side]]
      puts $out [format "%s delay_%s_%s %.3f %.3f %.3f" $name $side $edge [get_property $clock $slew] $load \
        [expr {[dict get $times port] - [dict get $times clock_launch]}]]
    }
  }
}
close $out
