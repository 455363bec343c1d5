source [file join [file dirname [info script]] checks.tcl]

# inputs
set inputs [concat $::env(LIB_FILES) $::env(DB_IN) $::env(SDC)]
if {$::env(PARASITICS) ne "none"} {
  lappend inputs $::env(PARASITICS)
}
foreach file $inputs {
  if {![file readable $file]} {
    utl::error FLW 160 "input $file is missing"
  }
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DB_IN)

# the constraints choose their reference register from the clock arrivals as they read, so the
# parasitics come first
if {$::env(PARASITICS) ne "none"} {
  read_spef $::env(PARASITICS)
}
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC)

# reference pin of the port delays, as the timer holds them
set written [file rootname $::env(REFERENCE_OUT)].sdc
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
set pins {}
foreach {all name} [regexp -all -inline {\-reference_pin \[get_pins (\{[^\}]*\}|[^\]\s]+)\]} $text] {
  set name [lindex $name 0]
  if {$name ni $pins} { lappend pins $name }
}
if {[llength $pins] > 1} {
  utl::error FLW 161 "the port delays count from [llength $pins] reference pins: [join $pins]"
}
if {$::env(CLOCKS) eq "propagated" && ![llength $pins]} {
  utl::error FLW 162 "no port delay has a reference pin, although the clocks are propagated"
}

set out [open $::env(REFERENCE_OUT) w]
if {[llength $pins]} {
  set pin [lindex $pins 0]
  with_output_to_variable report { report_arrival [get_pins $pin] }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    utl::error FLW 163 "no clock arrival at $pin"
  }
  puts $out $pin
  puts [format "port reference of %s: %s, clock arrival %.1f ps early, %.1f ps late" $::env(CORNER) $pin $early $late]
} else {
  puts "port reference of $::env(CORNER): none, the clocks are ideal"
}
close $out
