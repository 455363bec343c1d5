# registers that launch to an output port or capture from an input port
proc port_registers {} {
  set names {}
  set inputs [lmap port [all_inputs -no_clocks] { if {[get_full_name $port] in {scan_en test_mode}} continue; set port }]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {$name ne ""} { dict set names $name 1 }
  }
  return $names
}

# timing at each corner, and how far the port registers' clock lies from the registers' mean
proc report_stage {stage} {
  set reports $::env(REPORTS)
  file mkdir $reports
  set ports [port_registers]
  set summary {}
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    set spread 0.0
    set worst ""
    dict for {pin time} $pins {
      if {![dict exists $ports [get_full_name [$pin instance]]]} continue
      if {abs($time - $mean) > $spread} {
        set spread [expr {abs($time - $mean)}]
        set worst [get_full_name $pin]
      }
    }
    lappend summary [format "%s: WNS %.1f ps, hold %.1f ps, mean clock arrival %.1f ps, port registers within %.1f ps of it (%s)" \
      $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] $mean $spread $worst]
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${stage}_hold_paths.txt
  report_clock_skew -digits 1 > $reports/${stage}_skew.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  report_design_area > $reports/${stage}_area.txt
  set text [join $summary \n]
  append text "\nTNS [format %.1f [total_negative_slack -max]] ps, [exec cat $reports/${stage}_area.txt]"
  set file [open $reports/${stage}_summary.txt w]
  puts $file $text
  close $file
  puts $text
}
