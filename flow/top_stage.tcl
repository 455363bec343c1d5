source [file join [file dirname [info script]] checks.tcl]

# the SRAM inputs keep 10 ps more hold than the registers, whose wires may be shortened by detailed
# routing; 50 ps more put delay cells of 100 ps on the combiner's write data, its setup-critical paths,
# for hold that the SRAM's own 50 ps check already covers
proc hold_margin_at_rams {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram7_64x256 fakeregfile_128x64}} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
  }
  set_clock_uncertainty -hold 20 $pins
}

# hold repair with the kit's delay cells, several buffers' worth each, which other repairs must not take
# for their slow edges
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

# both corners in one session, so that repairs see setup at the slow corner and hold at both
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(DB_IN)

# behind the tree the constraints count port delays from the registers' mean clock arrival
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_constraints $::env(FLOW_SDC)
if {$::env(CLOCK_TREE_BUILT)} {
  hold_margin_at_rams
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

foreach step $::env(STEPS) {
  if {[file exists $step]} { source $step } else { source [file join [file dirname [info script]] $step.tcl] }
}

fail_unless_constrained
fail_on_illegal_macros
fail_on_open_supplies

write_db $::env(DB_OUT)
if {$::env(DEF_OUT) ne ""} {
  write_def $::env(DEF_OUT)
}
