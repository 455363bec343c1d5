read_db $::env(DB_IN)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_sdc $::env(SDC)
set limit_pct 1.0
proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# supply from the first cell library's nominal voltage
set handle [open [lindex $::env(LIB_FILES) 0] rb]
if {[string match *.gz [lindex $::env(LIB_FILES) 0]]} { zlib push gunzip $handle }
set text [read $handle 200000]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} {
  utl::error FLW 140 "no nominal voltage in [lindex $::env(LIB_FILES) 0]"
}

# the platform gives M8 and M9 no resistance; these are its extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# powers: cells at the timer's default activity, macros at the specification's IR power, and each
# slice at its own total from the slice database
set macro_mw {fakeram7_64x256 5.0 fakeregfile_128x64 3.0 thermal_sensor 0.5}
set slice_power [string trim [read_file $::env(SLICE_POWER)]]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  } elseif {$master eq "gsr_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $slice_power
  }
}

# sources: the points under each bump, as the sign-off configuration lists them
set text [read_file $::env(SOURCES)]
set work $::env(WORK)
file mkdir $work
set figures {}
foreach {net volts} [list VDD_TS $supply VSS 0.0] {
  if {![regexp "sources\\.$net = \\\[(\[^\\n\]*)\\\]" $text -> points]} {
    utl::error FLW 141 "no source points for $net in $::env(SOURCES)"
  }
  set vsrc [open $work/$net.vsrc w]
  set count 0
  foreach {x y} [regsub -all {[^0-9., ]} [regsub -all {"M9", } $points ""] ""] {
    puts $vsrc [format "%s, %s, 1.6, %s" [string trim $x ,] [string trim $y ,] $volts]
    incr count
  }
  close $vsrc
  if {$count == 0} { utl::error FLW 142 "no source points for $net" }
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/$net.voltage.csv

  # the sensor's own pins on the net
  set worst ""
  foreach line [split [read_file $work/$net.voltage.csv] \n] {
    set fields [split $line ,]
    if {[lindex $fields 0] ne "u_sensor"} continue
    set drop [expr {abs($volts - [lindex $fields 5])}]
    if {$worst eq "" || $drop > $worst} { set worst $drop }
  }
  if {$worst eq ""} { utl::error FLW 143 "no $net pin of u_sensor in the analysis" }
  dict set figures $net [expr {100.0 * $worst / $supply}]
}

set vdd_ts [dict get $figures VDD_TS]
set vss [dict get $figures VSS]
set sum [expr {$vdd_ts + $vss}]
set verdict [expr {$sum <= $limit_pct ? "pass" : "MISS"}]
set out [open $::env(RESULT) w]
puts $out [join [list sensor_ir_drop [format "VDD_TS drop %.3f%% + VSS rise %.3f%% = %.3f%% of %.2f V" $vdd_ts $vss $sum $supply] \
  "${limit_pct}%" $verdict] "\t"]
close $out
puts [format "sensor pins: VDD_TS drop %.3f%%, VSS rise %.3f%%, sum %.3f%%" $vdd_ts $vss $sum]
if {$verdict ne "pass"} {
  utl::error FLW 144 [format "the sensor's supply drop %.3f%% exceeds %s%%" $sum $limit_pct]
}
