# writes the abstract of thermal_sensor: tclsh views/thermal_sensor_lef.tcl > views/thermal_sensor.lef

# outline on the placement site (0.054 x 0.270) and the M4 and M5 pitch (0.048)
set width 20.304
set height 23.760
set track 0.048

# signal pins centred on the south edge, one M5 track wide, four tracks apart
set pin_width 0.024
set pin_length 0.096
set pin_step 4
set group_gap 8
set inputs [list clk enable trim\[0\] trim\[1\] trim\[2\] trim\[3\] trim\[4\] trim\[5\] trim\[6\] trim\[7\]]
set outputs [list conv_clk valid]
for {set bit 0} {$bit < 12} {incr bit} {
  lappend outputs "reading\[$bit\]"
}
set pin_span [expr {($pin_step * ([llength $inputs] + [llength $outputs] - 2)) + $group_gap}]
set first_pin_track [expr {(round($width / $track) - $pin_span) / 2}]

# supply stripes on M5, alternating, clear of the pin row
set stripe_width 0.120
set stripe_step 27
set first_stripe_track 35
set stripe_count 14
set stripe_bottom 0.576
set stripe_top [expr {$height - 0.576}]

proc um {value} {
  return [format %.3f $value]
}

proc pin {name direction use column} {
  global track pin_width pin_length
  set left [expr {$column * $track}]
  puts "  PIN $name"
  puts "    DIRECTION $direction ;"
  puts "    USE $use ;"
  puts "    PORT"
  puts "      LAYER M5 ;"
  puts "        RECT [um $left] 0.000 [um [expr {$left + $pin_width}]] [um $pin_length] ;"
  puts "    END"
  puts "  END $name"
}

puts "# written by views/thermal_sensor_lef.tcl from the sensor statement"
puts "VERSION 5.8 ;"
puts "BUSBITCHARS \"\[\]\" ;"
puts "DIVIDERCHAR \"/\" ;"
puts ""
puts "MACRO thermal_sensor"
puts "  CLASS BLOCK ;"
puts "  FOREIGN thermal_sensor 0.000 0.000 ;"
puts "  ORIGIN 0.000 0.000 ;"
puts "  SIZE [um $width] BY [um $height] ;"
puts "  SYMMETRY X Y ;"

set place $first_pin_track
foreach name $inputs {
  pin $name INPUT [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] $place
  incr place $pin_step
}
incr place [expr {$group_gap - $pin_step}]
foreach name $outputs {
  pin $name OUTPUT [expr {$name eq "conv_clk" ? "CLOCK" : "SIGNAL"}] $place
  incr place $pin_step
}

foreach {net use parity} {VDD_TS POWER 0 VSS GROUND 1} {
  puts "  PIN $net"
  puts "    DIRECTION INOUT ;"
  puts "    USE $use ;"
  puts "    PORT"
  puts "      LAYER M5 ;"
  for {set stripe $parity} {$stripe < $stripe_count} {incr stripe 2} {
    set left [expr {($first_stripe_track + $stripe * $stripe_step) * $track}]
    puts "        RECT [um $left] [um $stripe_bottom] [um [expr {$left + $stripe_width}]] [um $stripe_top] ;"
  }
  puts "    END"
  puts "  END $net"
}

# no routing on M1 to M4 over the body
puts "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts "    LAYER $layer ;"
  puts "      RECT 0.000 0.000 [um $width] [um $height] ;"
}
puts "  END"
puts "END thermal_sensor"
puts ""
puts "END LIBRARY"
