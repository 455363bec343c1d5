source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc dbu {value} { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }
proc snap {value grid} { expr {$grid * round($value / $grid)} }
proc snap_up {value grid} { expr {$grid * ceil($value / $grid - 1e-6)} }

# instances of one master, in name order
proc instances_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  if {[llength $found] != $count} {
    utl::error FLW 50 "expected $count instances of $master_name, found [llength $found]"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 51 "no instance $name" }
  return $inst
}
set slices [instances_of gsr_slice 4]
set sensor [lindex [instances_of thermal_sensor 1] 0]
set rams [instances_of fakeram7_64x256 4]
set queues [instances_of fakeregfile_128x64 2]

# grids: placement sites and rows, M7 tracks for the slice pins, and the sensor's own placement grid
set site_width 0.054
set row_height 0.270
set m7_offset 0.016
set m7_pitch 0.064
set sensor_x_grid 0.432
set sensor_y_grid 2.160

# outline from the slice abstract: two rows of two slices around the spine, a plain channel between the two
# slices of a row, and an edge strip beyond the slices. The spine is 84 um rather than the planned 60: the
# top's logic is three times its estimate, and a trial global route of the placed top overflowed 56,000
# gcell edges at 60 um and 8,000 at 72 um, against none at 84 um.
set slice_master [[lindex $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set spine_plan 84.0
set channel_plan 10.0
set channel_limit 12.0
set edge 4.32
set spine [snap $spine_plan $row_height]

# the slice pins stand on M7 tracks of the slice's own frame, so the west slices (R0, MX) start on the
# track grid and the east slices (MY, R180), which mirror x, end twice the track offset past it
set west_x [snap_up $edge $m7_pitch]
set mirror [expr {$slice_width - 2 * $m7_offset}]
set east_x [expr {[snap_up [expr {$west_x + $slice_width + $channel_plan + $mirror}] $m7_pitch] - $mirror}]
set channel [expr {$east_x - $west_x - $slice_width}]
if {$channel > $channel_limit} {
  utl::error FLW 52 [format "channel of %.3f um is wider than %.1f um" $channel $channel_limit]
}
set south_y $edge
set spine_low [expr {$south_y + $slice_height}]
set spine_high [expr {$spine_low + $spine}]
set north_y $spine_high
set width [snap_up [expr {$east_x + $slice_width + $edge}] $site_width]
set height [snap_up [expr {$north_y + $slice_height + $edge}] $row_height]
set centre_x [expr {$west_x + $slice_width + $channel / 2.0}]
set centre_y [expr {($spine_low + $spine_high) / 2.0}]
puts [format "die %.3f x %.3f um, slices %.3f x %.3f um, spine %.2f um, channel %.3f um" \
  $width $height $slice_width $slice_height $spine $channel]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# sensor at the die centre in the spine, on its own grid so that its M5 pins sit on tracks; the
# statement's 4 um halo keeps cells off, and M1 to M4 stay closed over its body
set sensor_master [$sensor getMaster]
set sensor_width [um [$sensor_master getWidth]]
set sensor_height [um [$sensor_master getHeight]]
set sensor_halo 4.0
set sensor_x [snap [expr {$centre_x - $sensor_width / 2.0}] $sensor_x_grid]
set sensor_y [snap [expr {$centre_y - $sensor_height / 2.0}] $sensor_y_grid]
place_macro -macro_name [$sensor getName] -location "$sensor_x $sensor_y" -orientation R0 -exact
$sensor setPlacementStatus FIRM
set sensor_box [$sensor getBBox]
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [$sensor_box xMin] [$sensor_box yMin] [$sensor_box xMax] [$sensor_box yMax]
}
cut_rows -halo_width_x $sensor_halo -halo_width_y $sensor_halo

# slices: every pin edge faces the spine and every output bus ends near the centre
set placement [list \
  u_slice0 $west_x $north_y MX \
  u_slice1 $west_x $south_y R0 \
  u_slice2 $east_x $north_y R180 \
  u_slice3 $east_x $south_y MY]
foreach {name x y orientation} $placement {
  place_macro -macro_name $name -location "$x $y" -orientation $orientation -exact
  [instance $name] setPlacementStatus FIRM
}

# the slice abstract must close M1 to M6 over each slice inside the margin where it keeps its pins, since
# a third of M6 there belongs to the chip; a layer left open is blocked here
set pin_margin 1.0
set inset [dbu $pin_margin]
set closed {}
foreach obstruction [$slice_master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  if {[$obstruction xMin] <= $inset && [$obstruction yMin] <= $inset &&
      [$obstruction xMax] >= [$slice_master getWidth] - $inset && [$obstruction yMax] >= [$slice_master getHeight] - $inset} {
    lappend closed [$layer getName]
  }
}
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  if {$layer_name in $closed} continue
  puts "the slice abstract leaves $layer_name open: blocked over each slice"
  foreach slice $slices {
    set box [$slice getBBox]
    odb::dbObstruction_create $block [$tech findLayer $layer_name] [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# M6 stays free beside the slices too, in the channel and the edge strips, where the chip continues the
# slices' M6 bands past the top
set m6 [$tech findLayer M6]
foreach {low high} [list 0 $west_x [expr {$west_x + $slice_width}] $east_x [expr {$east_x + $slice_width}] $width] {
  odb::dbObstruction_create $block $m6 [dbu $low] 0 [dbu $high] [dbu $spine_low]
  odb::dbObstruction_create $block $m6 [dbu $low] [dbu $spine_high] [dbu $high] [dbu $height]
}

# top SRAMs: each pair faces a channel of its own logic, and pins are on the west edge in R0, so the
# western macro of a pair is mirrored. The slices' output buses and the merger's pins land on either side
# of the sensor, where the merger and the combiner's input registers belong, so the SRAMs stand beyond the
# buses: the combiner at the west end, below the AXI write channel's crossing, the readback buffer east of
# the east slices' buses, below the read channel's, and the order queue, the smallest, between the combiner
# and the west buses. With the combiner there instead, the logic west of the buses had only the strips
# above and below its SRAMs, and detailed routing began with 45,000 violations round them. With the combiner and the readback buffer east of the sensor, the
# east slices' buses and merger pins faced SRAMs and their routes ran past the sensor to the merger
# (runs record "Second layout of the top").
set ram_halo 1.0
set pair_gap 4.32
set east_margin 2.0
# the SRAM pins are M4 squares at the pin edge, a few tens of nm from the ends of the macro's M4 supply
# rails; the router reaches each from an M5 track, and a via on a track that falls over the pin's inner
# side breaks M4 spacing to the rail end. Each macro is moved by less than a track so that an M5 track
# stands 15 nm outside its pin edge: the via then overlaps the pin and keeps clear of the rails. The
# mirrored order-queue register file, its pins on tracks inside the edge, left 377 M4 spacing violations
set m5_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_first [um [lindex [$m5_grid getGridX] 0]]
set m5_pitch [um [expr {[lindex [$m5_grid getGridX] 1] - [lindex [$m5_grid getGridX] 0]}]]
set via_reach 0.015
proc on_m5_track {value} {
  expr {$::m5_first + $::m5_pitch * round(($value - $::m5_first) / $::m5_pitch)}
}
proc place_pair {pair x y channel} {
  set left [lindex $pair 0]
  set right [lindex $pair 1]
  set master_width [um [[$left getMaster] getWidth]]
  set x [expr {[on_m5_track [expr {$x + $master_width + $::via_reach}]] - $::via_reach - $master_width}]
  set right_x [expr {[on_m5_track [expr {$x + $master_width + $channel - $::via_reach}]] + $::via_reach}]
  place_macro -macro_name [$left getName] -location "$x $y" -orientation MY -exact
  place_macro -macro_name [$right getName] -location "$right_x $y" -orientation R0 -exact
  $left setPlacementStatus FIRM
  $right setPlacementStatus FIRM
  return [um [[$right getBBox] xMax]]
}
proc pair_width {pair channel} {
  set master_width [um [[[lindex $pair 0] getMaster] getWidth]]
  expr {2 * $master_width + $channel}
}
set queue_channel 12.96
set combiner_channel 17.28
set readback_channel 12.96
set queue_height [um [[[lindex $queues 0] getMaster] getHeight]]
set ram_height [um [[[lindex $rams 0] getMaster] getHeight]]
set ram_y [snap [expr {$centre_y - $ram_height / 2.0}] $sensor_y_grid]
set queue_y [snap [expr {$centre_y - $queue_height / 2.0}] $sensor_y_grid]
set readback [lmap name {u_readback.u_readback_ram_low.u_macro u_readback.u_readback_ram_high.u_macro} { instance $name }]
set combiner [lmap name {u_combiner.u_combiner_ram0.u_macro u_combiner.u_combiner_ram1.u_macro} { instance $name }]

# output bus landings of the slices in the top's frame
proc bus_landing {slice prefix} {
  set low 1e9
  set high -1e9
  set transform [$slice getTransform]
  foreach iterm [$slice getITerms] {
    if {![string match "${prefix}*" [[$iterm getMTerm] getName]]} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set pin [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $pin
        set low [expr {min($low, [um [$pin xMin]])}]
        set high [expr {max($high, [um [$pin xMax]])}]
      }
    }
  }
  return [list $low $high]
}
lassign [bus_landing [instance u_slice0] out_] west_bus_low west_bus_high
lassign [bus_landing [instance u_slice2] out_] east_bus_low east_bus_high
puts [format "slice output buses land at x %.2f to %.2f um and %.2f to %.2f um" $west_bus_low $west_bus_high $east_bus_low $east_bus_high]

set combiner_x [expr {$west_x + $pair_gap}]
set queue_x [expr {$west_bus_low - $pair_gap - [pair_width $queues $queue_channel]}]
set readback_x [expr {$east_bus_high + $pair_gap}]
puts [format "combiner from x %.2f um, order queue from x %.2f um, readback buffer from x %.2f um" $combiner_x $queue_x $readback_x]
if {$queue_x < $combiner_x + [pair_width $combiner $combiner_channel] + $pair_gap} {
  utl::error FLW 53 [format "the order queue at x %.2f runs into the combiner SRAMs" $queue_x]
}
place_pair $queues $queue_x $queue_y $queue_channel

# a register file's M4 is open only 0.1 um into its pin edge, and its pins stand 24 nm from the ends of its M4
# supply rails there, so a via on the M5 track 33 nm inside the pin edge reaches a rail end with its M4 cover;
# the router left such shorts at wmask and waddr pins after the temperature alert joined the top. M5 over that
# track is closed along each register file's pin edge, and the track outside the edge stays open
set m5 [[ord::get_db_tech] findLayer M5]
foreach queue $queues {
  set box [$queue getBBox]
  if {[$queue getOrient] eq "MY"} {
    set closed [list [expr {[um [$box xMax]] - 0.056}] [expr {[um [$box xMax]] - 0.030}]]
  } else {
    set closed [list [expr {[um [$box xMin]] + 0.030}] [expr {[um [$box xMin]] + 0.056}]]
  }
  odb::dbObstruction_create $block $m5 [dbu [lindex $closed 0]] [$box yMin] [dbu [lindex $closed 1]] [$box yMax]
}
place_pair $combiner $combiner_x $ram_y $combiner_channel
set x [place_pair $readback $readback_x $ram_y $readback_channel]
if {$x > $width - $east_margin} {
  utl::error FLW 54 [format "the readback SRAMs end at x %.2f, past the spine" $x]
}
fail_on_illegal_macros

# cells of the top lie only in the spine: the channels between the slices stay plain, and the edge
# strips beyond the slices carry no rows
set spine_bottom [dbu $spine_low]
set spine_top [dbu $spine_high]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $ram_halo -halo_width_y $ram_halo -row_min_width 6

# free area for the top's cells after the scan swap
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set twin_master [[ord::get_db] findMaster $twin]
    set scan_growth [expr {$scan_growth + [um [$twin_master getWidth]] * $row_height - $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "cells %.0f um2 with %.0f um2 for scan, rows %.0f um2, utilization %.1f%%" \
  $cell_area $scan_growth $row_area [expr {100.0 * ($cell_area + $scan_growth) / $row_area}]]
