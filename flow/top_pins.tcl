# ports on the die edges: emit ports north above the slices' emit columns, rasterizer east and command,
# status, reset and scan west in the spine, AXI south beside the south channel, the clock at the foot of
# that channel; north and south pins on M7 tracks, east and west pins on M6 tracks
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

# a run of pins along one edge, centred on a point, one pitch apart on the edge's layer
proc place_run {bterms edge centre pitch} {
  upvar #0 width width height height pin_depth depth pin_width thin
  set first [expr {$centre - $pitch * ([llength $bterms] - 1) / 2.0}]
  set index 0
  foreach bterm $bterms {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      north { set x [on_track $along $::m7_offset $::m7_pitch]; set location "$x [expr {$height - $depth / 2}]" }
      south { set x [on_track $along $::m7_offset $::m7_pitch]; set location "$x [expr {$depth / 2}]" }
      east { set y [on_track $along $::m6_offset $::m6_pitch]; set location "[expr {$width - $depth / 2}] $y" }
      west { set y [on_track $along $::m6_offset $::m6_pitch]; set location "[expr {$depth / 2}] $y" }
    }
    if {$edge in {north south}} {
      place_pin -pin_name [$bterm getName] -layer M7 -location $location -pin_size "$thin $depth"
    } else {
      place_pin -pin_name [$bterm getName] -layer M6 -location $location -pin_size "$depth $thin"
    }
    incr index
  }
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

# emit ports: each above its slice's emit pins, in the order of those pins; the two slices of one column
# share it, the lower-numbered port on the west half
set columns {}
for {set port 0} {$port < 4} {incr port} {
  set slice [$block findInst u_slice$port]
  set pins {}
  foreach iterm [$slice getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match emit_* $name]} continue
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $name]
  }
  set pins [lsort -real -index 0 $pins]
  set low [lindex $pins 0 0]
  set high [lindex $pins end 0]
  set key [format %.3f $low]
  dict lappend columns $key [list $port $low $high [lmap pin $pins { regsub {^emit_} [lindex $pin 1] emit${port}_ }]]
}
dict for {key sharing} $columns {
  set share [expr {([lindex $sharing 0 2] - [lindex $sharing 0 1]) / [llength $sharing]}]
  set index 0
  foreach entry [lsort -integer -index 0 $sharing] {
    lassign $entry port low high names
    set bterms [lmap name $names { $block findBTerm $name }]
    if {[expr {[llength $bterms] * $dense_pitch}] > $share} {
      utl::error FLW 61 "emit$port needs more than its $share um of the north edge"
    }
    place_run $bterms north [expr {$low + ($index + 0.5) * $share}] $dense_pitch
    incr index
  }
}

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
place_run $east east $spine_centre $dense_pitch
place_run [scan_ports {4 5 6 7 10 11}] east [expr {$spine_centre + $dense_pitch * ([llength $east] + 12) / 2.0 + 1.0}] $dense_pitch

# clock at the foot of the south channel, which leads it to the centre of the spine
set slice1 [[$block findInst u_slice1] getBBox]
set slice3 [[$block findInst u_slice3] getBBox]
set channel_centre [expr {([$slice1 xMax] + [$slice3 xMin]) / 2.0 / $dbu}]
place_run [ports clk] south $channel_centre $dense_pitch

# AXI4 channels by group, from the east side of the south channel over the south-east slice
set axi [ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid axi_awready
  axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_wready axi_bid* axi_bresp* axi_bvalid axi_bready
  axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_arready
  axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid axi_rready}]
set axi_start [expr {double([$slice3 xMin]) / $dbu + 2.0}]
place_run $axi south [expr {$axi_start + $dense_pitch * ([llength $axi] - 1) / 2.0}] $dense_pitch

set unplaced [lmap bterm [$block getBTerms] { if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} { $bterm getName } else continue }]
if {[llength $unplaced]} {
  utl::error FLW 63 "ports without a pin: $unplaced"
}
