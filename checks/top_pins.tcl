# pins: emit ports north in slice order, rasterizer east, AXI south, command and status west
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return none
}
set top_signal_layer 7
set sides {emit* north rast_* east axi_* south cmd_* west sts_* west clk south rst_n west test_mode west scan_en west}
set emit_span {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach {pattern side} $sides {
    if {[string match $pattern $name] && [side_of $bterm] ne $side} { fault "$name is not on the $side edge" }
  }
  if {[regexp {^emit(\d)_} $name -> port]} {
    set x [um [[$bterm getBBox] xMin]]
    if {![dict exists $emit_span $port]} { dict set emit_span $port [list $x $x] }
    lassign [dict get $emit_span $port] low high
    dict set emit_span $port [list [expr {min($x, $low)}] [expr {max($x, $high)}]]
  }
  if {[string match scan_in* $name] || [string match scan_out* $name]} {
    if {[side_of $bterm] ni {west east}} { fault "$name is not on the west or east edge" }
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} { fault "$name has a pin above M7" }
  }
}
for {set port 1} {$port < 4} {incr port} {
  if {[lindex [dict get $emit_span $port] 0] <= [lindex [dict get $emit_span [expr {$port - 1}]] 1]} {
    fault "emit$port does not lie east of emit[expr {$port - 1}]"
  }
}

# every slice's merger pins and output bus stand nearest the centre of the spine, the merger's pins nearest
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set slice [$block findInst $name]
  if {$slice eq "NULL"} {
    fault "no instance $name"
    continue
  }
  set output_far 0
  set merger_far 0
  set merger_near [$die dx]
  set output_near [$die dx]
  set other_near [$die dx]
  foreach iterm [$slice getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre)}]
    set pin [[$iterm getMTerm] getName]
    if {[string match out_* $pin]} {
      set output_far [expr {max($output_far, $distance)}]
      set output_near [expr {min($output_near, $distance)}]
    } elseif {[regexp {^(mrg_|desc_|spl_)} $pin]} {
      set merger_far [expr {max($merger_far, $distance)}]
      set merger_near [expr {min($merger_near, $distance)}]
    } else {
      set other_near [expr {min($other_near, $distance)}]
    }
  }
  if {$merger_far >= $output_near} { fault "the merger pins of $name do not stand nearest the spine centre" }
  if {$output_far >= $other_near} { fault "the output bus of $name does not follow the merger pins towards the spine centre" }
}
