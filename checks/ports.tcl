read_db $::env(DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set faults 0
proc fault {text} {
  incr ::faults
  puts "FAULT $text"
}
proc um {value} { expr {double($value) / $::dbu} }

set level $::env(LEVEL)
source [file join [file dirname [info script]] ${level}_pins.tcl]

set pins [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
set verdict [expr {$faults ? "MISS" : "pass"}]
set out [open $::env(RESULT) w]
puts $out [join [list port_edges_$level "$pins signal pins, $faults faults" "0 faults" $verdict] "\t"]
close $out
if {$faults} {
  utl::error FLW 130 "$faults faults in the pin edges and order of $level"
}
puts "pin edges and order of $level met"
