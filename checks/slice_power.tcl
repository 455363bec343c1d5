read_db $::env(DB_IN)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_sdc $::env(SDC)

# cells at the timer's default activity, macros at the specification's IR power
set macro_mw {fakeram_256x128 4.0 fakeram7_64x28 1.0}
set power [sta::design_power [sta::cmd_corner]]
set cells [expr {[lindex $power 3] - [lindex $power 19]}]
set macros 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set macros [expr {$macros + [dict get $macro_mw $master] * 1e-3}]
  }
}
set out [open $::env(POWER_OUT) w]
puts $out [format "%.6e" [expr {$cells + $macros}]]
close $out
puts [format "slice power %.2f mW: cells %.2f mW, macros %.2f mW" [expr {1e3 * ($cells + $macros)}] [expr {1e3 * $cells}] [expr {1e3 * $macros}]]
