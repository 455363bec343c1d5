# clock pins of the registers and clock gates a few cells behind an input port. Sign-off counts the port delays
# from a register 19 ps away from the one that these sessions take, so these paths keep 20 ps more margin: an
# input bit that met hold by 1 ps here missed by 16 ps there, and an emit valid that met setup missed by 12 ps
proc clock_pins_near_inputs {} {
  set block [ord::get_db_block]
  set clock_pins {}
  foreach pin [fanout_endpoints [all_inputs -no_clocks] 3] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getSigType] eq "CLOCK"} { lappend clock_pins [get_pins [$inst getName]/[[$other getMTerm] getName]] }
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  puts "[llength $clock_pins] registers and clock gates near input ports"
  return $clock_pins
}
