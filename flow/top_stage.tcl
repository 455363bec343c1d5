source $::env(LAYOUT_PROCS)
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# hold uncertainty at the SRAMs' clock pins and at the registers that capture top inputs. These took 20 and
# 30 ps before routing, for wires that detailed routing might shorten, and the repairs then padded 2,449
# ends with 8,617 delay cells; they now keep the common 10 ps, and the ECO mends on extracted wires what
# misses. 50 ps at the SRAMs put delay cells of 100 ps on the combiner's write data, its setup-critical paths
proc hold_margin_at_rams {{margin 10}} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram7_64x256 fakeregfile_128x64}} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
  }
  set_clock_uncertainty -hold $margin $pins
}

# the registers whose input is a top input port, through buffers and inverters alone: their input delay
# counts from the registers' mean clock arrival, so a register on a late leaf has only its wire from the pin
proc input_capture_clock_pins {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set front {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    if {![regexp {^(emit[0-9]_|rast_|axi_|cmd_)} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net ne "NULL"} { lappend front $net }
  }
  # through buffers and inverters alone, at most eight deep, to registers whose input is the port itself;
  # a register behind logic keeps the common margin, since a margin there pads its other paths too (the
  # AXI write data register, whose load enable comes from axi_wready, took 380 ps of delay cells on its
  # setup-critical data path)
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set clock_iterm ""
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] eq "CLOCK"} { set clock_iterm $other }
        }
        if {$clock_iterm ne ""} {
          if {[[$inst getMaster] isBlock]} continue
          dict set found [$inst getName] [[$clock_iterm getMTerm] getName]
          continue
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
        }
      }
    }
    set front $next
  }
  set pins {}
  dict for {name pin} $found { lappend pins [get_pins $name/$pin] }
  return $pins
}
proc hold_margin_at_inputs {{margin 10}} {
  set pins [input_capture_clock_pins]
  puts "[llength $pins] registers capture top inputs"
  set_clock_uncertainty -hold $margin $pins
}

# hold repair with the kit's delay cells, several buffers' worth each, which other repairs must not take
# for their slow edges
proc repair_hold {margin args} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $delay_cells
}

# both corners in one session, so that repairs see setup at the slow corner and hold at both
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(DB_IN)

# behind the tree the constraints count port delays from the registers' mean clock arrival. These stages read
# them ahead of any wires, so that their reference register stands about 24 ps ahead of sign-off's at SS. With the
# wires estimated first, the repairs of the tree and global-route stages rebuilt the emit enables into their clock
# gates, and after the ECO stages those missed setup by 36.7 ps at sign-off's reference
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_constraints $::env(FLOW_SDC)
if {$::env(CLOCK_TREE_BUILT)} {
  hold_margin_at_rams
  hold_margin_at_inputs
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

foreach step $::env(STEPS) {
  if {[file exists $step]} { source $step } else { source [file join [file dirname [info script]] $step.tcl] }
}

finish_stage
