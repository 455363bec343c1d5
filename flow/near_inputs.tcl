# clock pins of the registers and clock gates up to the given number of cells behind an input port, buffers and
# hold delays included. Sign-off and flat timing count the port delays from other registers than these sessions
# do, so these paths keep more margin: in the one-corner sessions on the release layout the reference stood 23 ps
# earlier at SS than sign-off's, and at FF 4 ps earlier than sign-off's and 5.5 ps later than flat timing's.
# For setup three cells left out emit bits behind two buffers and a mux, which then missed at sign-off by 4 ps;
# for hold six cells put delay cells on 2,400 emit paths and cost one of them 34 ps of setup at sign-off
proc clock_pins_near_inputs {{levels 3}} {
  set block [ord::get_db_block]
  set clock_pins {}
  foreach pin [fanout_endpoints [all_inputs -no_clocks] $levels] {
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
