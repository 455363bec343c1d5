# ports on the die edges: emit ports north and AXI south, each over the stretch of a slice's pin edge that
# has no pins, rasterizer east and command, status, reset and scan west in the spine, the clock at the foot
# of the south channel; north and south pins on M7 tracks, east and west pins on M6 tracks
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pin_depth 0.192
set pin_width 0.032
set m7_offset 0.016
set m7_pitch 0.064
set m6_offset 0.016
set m6_pitch 0.064
set dense_pitch 0.128
set loose_pitch 0.192
# ports that cross a slice keep this far from the nearest slice pin
set crossing_margin 0.5

# ports in bit order within each named group
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
      set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
      lappend matched [list $bit $bterm]
    }
    if {![llength $matched]} {
      utl::error FLW 60 "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] { lappend found [lindex $entry 1] }
  }
  return $found
}

proc on_track {value offset pitch} { expr {$offset + $pitch * round(($value - $offset) / $pitch)} }

# tracks that a port's wire can't take. North and south: the M7 track over the middle of each slice pin
# on the pin edges that the wire crosses, whose connection leaves the pin on M7, and those under the M7
# supply straps;
# over a slice the wire has only M7, so a port on such a track met a slice pin's connection or had no way
# in (204 M7 shorts at the pin edges in the first layout with the M6 windows). East and west: the M6
# tracks under the M6 supply straps that reach the die edge, where the rasterizer's pins met them
proc track_index {x offset pitch} { expr {round(($x - $offset) / $pitch)} }
proc tracks_over {low high clearance offset pitch} {
  set first [expr {int(ceil(($low - $clearance - $offset) / $pitch))}]
  set last [expr {int(floor(($high + $clearance - $offset) / $pitch))}]
  set tracks {}
  for {set track $first} {$track <= $last} {incr track} { lappend tracks $track }
  return $tracks
}
foreach side {north south east west} { set blocked($side) [dict create] }
set die_middle [expr {[$die yMax] / 2}]
set pin_clearance -0.016
foreach slice [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} { $block findInst $name }] {
  set side [expr {[[$slice getBBox] yMin] > $die_middle ? "north" : "south"}]
  foreach iterm [$slice getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    foreach track [tracks_over [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] $pin_clearance $m7_offset $m7_pitch] {
      dict set blocked($side) $track 1
    }
  }
}
# a track's wire keeps the M6 and M7 spacing of 0.072 um to a strap's edge
set strap_clearance 0.088
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$layer eq "M7"} {
        foreach track [tracks_over $x0 $x1 $strap_clearance $m7_offset $m7_pitch] {
          if {[$box yMax] > $die_middle} { dict set blocked(north) $track 1 }
          if {[$box yMin] < $die_middle} { dict set blocked(south) $track 1 }
        }
      } elseif {$layer eq "M6"} {
        foreach track [tracks_over $y0 $y1 $strap_clearance $m6_offset $m6_pitch] {
          if {$x1 > $width - 1.0} { dict set blocked(east) $track 1 }
          if {$x0 < 1.0} { dict set blocked(west) $track 1 }
        }
      }
    }
  }
}

# a run of pins along one edge, centred on a point, one pitch apart on the edge's layer; a pin that would
# stand on a blocked track moves on to the next free one, and the pins after it with it
proc place_run {bterms edge centre pitch} {
  upvar #0 width width height height pin_depth depth pin_width thin
  set first [expr {$centre - $pitch * ([llength $bterms] - 1) / 2.0}]
  set index 0
  set shift 0
  set vertical [expr {$edge in {north south}}]
  set offset [expr {$vertical ? $::m7_offset : $::m6_offset}]
  set track_pitch [expr {$vertical ? $::m7_pitch : $::m6_pitch}]
  set base [track_index $first $offset $track_pitch]
  set stride [expr {max(1, round($pitch / $track_pitch))}]
  foreach bterm $bterms {
    set track [expr {$base + $index * $stride + $shift}]
    while {[dict exists $::blocked($edge) $track]} {
      incr track
      incr shift
    }
    set position [expr {$offset + $track * $track_pitch}]
    switch $edge {
      north { set location "$position [expr {$height - $depth / 2}]" }
      south { set location "$position [expr {$depth / 2}]" }
      east { set location "[expr {$width - $depth / 2}] $position" }
      west { set location "[expr {$depth / 2}] $position" }
    }
    if {$vertical} {
      place_pin -pin_name [$bterm getName] -layer M7 -location $location -pin_size "$thin $depth"
    } else {
      place_pin -pin_name [$bterm getName] -layer M6 -location $location -pin_size "$depth $thin"
    }
    incr index
  }
  return $shift
}

# the spine from the slices' pin edges
set spine_low 0.0
set spine_high $height
foreach slice [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} { $block findInst $name }] {
  set box [$slice getBBox]
  if {[$box yMin] > [$die yMax] / 2} {
    set spine_high [expr {double([$box yMin]) / $dbu}]
  } else {
    set spine_low [expr {double([$box yMax]) / $dbu}]
  }
}
set spine_centre [expr {($spine_low + $spine_high) / 2.0}]

# the stretch of a slice's pin edge between its emit pins and its clock pin, where no slice pin stands
proc crossing {slice} {
  set emit_low 1e9
  set emit_high -1e9
  foreach iterm [$slice getITerms] {
    set name [[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    set low [expr {[$box xMin] / double($::dbu)}]
    set high [expr {[$box xMax] / double($::dbu)}]
    if {$name eq "clk"} { set clock [list $low $high] }
    if {[string match emit_* $name]} {
      set emit_low [expr {min($emit_low, $low)}]
      set emit_high [expr {max($emit_high, $high)}]
    }
  }
  if {[lindex $clock 0] > $emit_high} {
    return [list [expr {$emit_high + $::crossing_margin}] [expr {[lindex $clock 0] - $::crossing_margin}]]
  }
  return [list [expr {[lindex $clock 1] + $::crossing_margin}] [expr {$emit_low - $::crossing_margin}]]
}

# ports spread evenly over the free tracks of a stretch, in the order given, west to east
proc place_spread {bterms edge low high} {
  upvar #0 width width height height pin_depth depth pin_width thin
  set free {}
  foreach track [tracks_over $low $high [expr {-$::m7_pitch / 2.0}] $::m7_offset $::m7_pitch] {
    if {![dict exists $::blocked($edge) $track]} { lappend free $track }
  }
  set count [llength $bterms]
  if {$count > [llength $free]} {
    utl::error FLW 61 [format "%d ports need more than the %d free tracks from x %.2f to %.2f um" $count [llength $free] $low $high]
  }
  set index 0
  foreach bterm $bterms {
    set track [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
    set position [expr {$::m7_offset + $track * $::m7_pitch}]
    set y [expr {$edge eq "north" ? $height - $depth / 2 : $depth / 2}]
    place_pin -pin_name [$bterm getName] -layer M7 -location "$position $y" -pin_size "$thin $depth"
    incr index
  }
  puts [format "%d ports on %d free tracks from x %.2f to %.2f um on the %s edge" $count [llength $free] $low $high $edge]
}

# emit ports: the two slices of a column share the north slice's stretch, the lower-numbered port on the
# west, each in the order of its slice's emit pins. With each port's valid, cut, end, empty and ready moved
# to the end of its group nearest the emit pins, the emit stages' control logic gathered where all the
# column's wires turn into the spine, and global routing found 239 gcell edges short there
proc emit_ports {port} {
  set slice [[ord::get_db_block] findInst u_slice$port]
  set pins {}
  foreach iterm [$slice getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match emit_* $name]} continue
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0}] $name]
  }
  lmap pin [lsort -real -index 0 $pins] { [ord::get_db_block] findBTerm [regsub {^emit_} [lindex $pin 1] emit${port}_] }
}
place_spread [concat [emit_ports 0] [emit_ports 1]] north {*}[crossing [$block findInst u_slice0]]
place_spread [concat [emit_ports 2] [emit_ports 3]] north {*}[crossing [$block findInst u_slice2]]

# command and status links, reset and test at the west end of the spine, with the scan ports of the west
# slices and of the top's first two chains; the east slices and the other two chains have theirs at the
# east end
proc scan_ports {chains} {
  set found {}
  foreach chain $chains {
    lappend found [[ord::get_db_block] findBTerm "scan_in\[$chain\]"] [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  }
  return $found
}
set west [concat [ports {cmd_valid cmd_ready cmd_data* sts_valid sts_ready sts_data* rst_n test_mode scan_en}] \
  [scan_ports {0 1 2 3 8 9}]]
if {[llength $west] * $loose_pitch > $spine_high - $spine_low} {
  utl::error FLW 62 "the west ports do not fit the spine"
}
place_run $west west $spine_centre $loose_pitch
set east [ports {rast_valid rast_last rast_credit rast_data*}]
set shift [place_run $east east $spine_centre $dense_pitch]
place_run [scan_ports {4 5 6 7 10 11}] east [expr {$spine_centre + $dense_pitch * ([llength $east] + 12) / 2.0 + 1.0 + $shift * $m6_pitch}] $dense_pitch

# clock at the foot of the south channel, which leads it to the centre of the spine
set slice1 [[$block findInst u_slice1] getBBox]
set slice3 [[$block findInst u_slice3] getBBox]
set channel_centre [expr {([$slice1 xMax] + [$slice3 xMin]) / 2.0 / $dbu}]
place_run [ports clk] south $channel_centre $dense_pitch

# AXI4: the write address, write and response channels cross the south-west slice to the combiner and
# the streamout buffer, the read channels the south-east slice to the readback buffer
place_spread [ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid axi_awready
  axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_wready axi_bid* axi_bresp* axi_bvalid axi_bready}] \
  south {*}[crossing [$block findInst u_slice1]]
place_spread [ports {axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_arready
  axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid axi_rready}] south {*}[crossing [$block findInst u_slice3]]

set unplaced [lmap bterm [$block getBTerms] { if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} { $bterm getName } else continue }]
if {[llength $unplaced]} {
  utl::error FLW 63 "ports without a pin: $unplaced"
}
