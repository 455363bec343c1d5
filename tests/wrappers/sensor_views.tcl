# SENSOR_CORNER (ss, tt or ff) picks the Liberty, SENSOR_VIEWS the folder of the views

set corner [expr {[info exists ::env(SENSOR_CORNER)] ? $::env(SENSOR_CORNER) : "ss"}]
set views [expr {[info exists ::env(SENSOR_VIEWS)] ? $::env(SENSOR_VIEWS) : "views"}]
set out [expr {[info exists ::env(SENSOR_OUT)] ? $::env(SENSOR_OUT) : "build/wrappers/views"}]
set kit $::env(FLOW_HOME)/platforms/asap7
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
set faults 0

proc fault {text} {
  global faults corner
  puts "FAULT $corner: $text"
  incr faults
}

proc expect {condition text} {
  if {![uplevel 1 [list expr $condition]]} {
    fault $text
  }
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/thermal_sensor.lef
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
read_liberty $views/thermal_sensor_$corner.lib
set_cmd_units -time ns -capacitance fF

# abstract

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster thermal_sensor]
set site_width 54
set site_height 270
set pitch [[$tech findLayer M5] getPitch]
set width [$master getWidth]
set height [$master getHeight]

expect {[$master getType] eq "BLOCK"} "the LEF's class is [$master getType], not BLOCK"
expect {$width % $site_width == 0 && $height % $site_height == 0} "the outline $width x $height is off the placement site"
expect {$width % $pitch == 0 && $height % [[$tech findLayer M4] getPitch] == 0} "the outline is off the M4 and M5 pitch"
expect {abs($width - 20000) < 1000 && abs($height - 24000) < 1000} "the outline is not about 20 x 24 um"

set lef_signals {}
set supplies {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set kind [$term getSigType]
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      expect {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= $width && [$box yMax] <= $height} "$name has a shape outside the body"
      if {$kind in {POWER GROUND}} {
        expect {$layer in {M4 M5}} "$name is drawn on $layer"
        continue
      }
      expect {$layer in {M4 M5}} "$name is drawn on $layer"
      expect {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} "$name does not reach an edge"
      set across [expr {$layer eq "M5" ? [$box getDX] : [$box getDY]}]
      set along [expr {$layer eq "M5" ? [$box getDY] : [$box getDX]}]
      set low [expr {$layer eq "M5" ? [$box xMin] : [$box yMin]}]
      expect {$across == [[$tech findLayer $layer] getWidth]} "$name is $across wide on $layer"
      expect {$across * $along >= 2000} "$name is under the minimum area of $layer"
      expect {($low + $across / 2) % $pitch == $pitch / 4} "$name is off the $layer track"
    }
  }
  if {$kind in {POWER GROUND}} {
    dict set supplies $name $kind
  } else {
    dict set lef_signals $name [string tolower [$term getIoType]]
  }
}
expect {[dict exists $supplies VDD_TS] && [dict get $supplies VDD_TS] eq "POWER"} "VDD_TS is not a power pin"
expect {[dict exists $supplies VSS] && [dict get $supplies VSS] eq "GROUND"} "VSS is not a ground pin"

set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  expect {$layer in {M1 M2 M3 M4}} "an obstruction on $layer"
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked $layer
  }
}
foreach layer {M1 M2 M3 M4} {
  expect {$layer in $blocked} "$layer is not blocked over the whole body"
}

# pins in the three views

set lib_signals {}
foreach pin [get_lib_pins thermal_sensor_$corner/thermal_sensor/*] {
  set name [get_name $pin]
  if {![regexp {^\w+\[\d+\]$} $name] && [llength [get_lib_pins -quiet thermal_sensor_$corner/thermal_sensor/$name\[*\]]] > 0} {
    continue
  }
  dict set lib_signals $name [get_property $pin direction]
  if {[get_property $pin direction] eq "input"} {
    set capacitance [get_property $pin capacitance]
    expect {$capacitance >= 0.5 && $capacitance <= 2.0} "$name has [format %.4f $capacitance] fF"
  }
}

set model_signals {}
set model [read [open models/thermal_sensor.sv]]
foreach {whole direction high name} [regexp -all -inline {(input|output)\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+)} $model] {
  if {$high eq ""} {
    dict set model_signals $name $direction
  } else {
    for {set bit 0} {$bit <= $high} {incr bit} {
      dict set model_signals "$name\[$bit\]" $direction
    }
  }
}

foreach {view signals} [list Liberty $lib_signals model $model_signals] {
  foreach name [lsort [dict keys $lef_signals]] {
    expect {[dict exists $signals $name] && [dict get $signals $name] eq [dict get $lef_signals $name]} "$name differs between the LEF and the $view"
  }
  expect {[dict size $signals] == [dict size $lef_signals]} "the $view has [dict size $signals] signal pins, the LEF [dict size $lef_signals]"
}
expect {[dict size $lef_signals] == 24} "the LEF has [dict size $lef_signals] signal pins"

# arcs

with_output_to_variable listing [list report_lib_cell thermal_sensor_$corner/thermal_sensor]
set arcs [lsort [regexp -all -inline -line {^ \S+ -> \S+\n  .*$} $listing]]
set expected {}
foreach name {enable trim[0] trim[1] trim[2] trim[3] trim[4] trim[5] trim[6] trim[7]} {
  lappend expected " clk -> $name\n  setup" " clk -> $name\n  hold"
}
foreach name {reading[0] reading[1] reading[2] reading[3] reading[4] reading[5] reading[6] reading[7] reading[8] reading[9] reading[10] reading[11] valid} {
  lappend expected " conv_clk -> $name\n  Reg Clk to Q"
}
expect {$arcs eq [lsort $expected]} "the arcs differ from setup and hold on clk and clock to output on conv_clk"

# constraints and delays in a small netlist

file mkdir $out
set netlist [open $out/sensor_probe_$corner.v w]
puts $netlist "module sensor_probe (input clk, input d, output reading_q, output valid_q);"
puts $netlist "  wire enable_qn;"
puts $netlist "  wire trim_qn;"
puts $netlist "  wire conv_clk;"
puts $netlist "  wire valid;"
puts $netlist "  wire \[11:0\] reading;"
puts $netlist "  DFFHQNx1_ASAP7_75t_R enable_reg (.CLK(clk), .D(d), .QN(enable_qn));"
puts $netlist "  DFFHQNx1_ASAP7_75t_R trim_reg (.CLK(clk), .D(d), .QN(trim_qn));"
puts $netlist "  thermal_sensor u_sensor (.clk(clk), .enable(enable_qn), .trim({trim_qn, trim_qn, trim_qn, trim_qn, trim_qn, trim_qn, trim_qn, trim_qn}), .reading(reading), .valid(valid), .conv_clk(conv_clk));"
puts $netlist "  DFFHQNx1_ASAP7_75t_R reading_reg (.CLK(clk), .D(reading\[3\]), .QN(reading_q));"
puts $netlist "  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid), .QN(valid_q));"
puts $netlist "endmodule"
close $netlist

read_verilog $out/sensor_probe_$corner.v
link_design sensor_probe
create_clock -name clk -period 1.0 [get_ports clk]
create_clock -name ts_clk -period 20.0 [get_pins u_sensor/conv_clk]

proc library_figure {to edge kind label} {
  with_output_to_variable text [list report_checks -${edge}_to $to -path_delay $kind -format full -digits 4]
  if {![regexp "(-?\[0-9.\]+)\\s+\[-0-9.\]+\\s+library $label time" $text whole value]} {
    fault "no library $label time at $to"
    return 0
  }
  return [expr {abs($value)}]
}

foreach pin {u_sensor/enable u_sensor/trim[0] u_sensor/trim[7]} {
  foreach edge {rise fall} {
    set setup [library_figure $pin $edge max setup]
    set hold [library_figure $pin $edge min hold]
    expect {abs($setup - 0.150) < 0.0005} "setup at $pin ($edge) is $setup ns"
    expect {abs($hold - 0.040) < 0.0005} "hold at $pin ($edge) is $hold ns"
  }
}

foreach {pin register} {u_sensor/reading[3] reading_reg/D u_sensor/valid valid_reg/D} {
  with_output_to_variable text [list report_checks -through $pin -to $register -format full -digits 4]
  expect {[string match "*clocked by ts_clk*" $text]} "$pin is not launched by the clock on conv_clk"
  set quoted [string map {"[" "\\[" "]" "\\]"} $pin]
  if {[regexp "(\[0-9.\]+)\\s+\[0-9.\]+ \[v^\] $quoted " $text whole delay]} {
    expect {$delay >= 2.0 && $delay < 2.1} "$pin is launched $delay ns after conv_clk"
  } else {
    fault "no delay from conv_clk to $pin"
  }
}

if {$faults > 0} {
  puts "sensor views $corner: $faults faults"
  exit 1
}
puts "sensor views $corner: clean"
