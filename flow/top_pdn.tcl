set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_TS -inst_pattern {^u_sensor$} -pin_pattern {^VDD_TS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TS

# bumps: each rail on a 50 um square pitch, VSS columns midway between VDD columns and half a pitch
# apart in y, with a VSS column through the sensor's east half; each bump stands on four M9 straps of its
# net. M9 has 0.4 ohm a square, and with two straps under 7.2 um bumps the drop at the slices' centres was
# 2.83% against the top's 2.5%; four straps under 14.4 um bumps gave 2.30%. The VDD_TS bump keeps 7.2 um
# and two straps, since it shares the sensor's width with the VSS bump
set sensor [$block findInst u_sensor]
set sensor_box [$sensor getBBox]
set centre_x [expr {([um [$sensor_box xMin]] + [um [$sensor_box xMax]]) / 2.0}]
set centre_y [expr {([um [$sensor_box yMin]] + [um [$sensor_box yMax]]) / 2.0}]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set bump_pitch 50.0
set bump_size 14.4
set sensor_bump_size 7.2
set m9_width 1.6
set m9_pair 4.0
set m9_band {-1.5 -0.5 0.5 1.5}
set vss_column [expr {$centre_x + 8.4}]
set vdd_ts_column [expr {$centre_x - 4.4}]
proc first_position {position pitch} { expr {$position - $pitch * floor($position / $pitch)} }
set vss_offset [first_position [expr {$vss_column - $m9_width / 2.0}] $bump_pitch]
set vdd_offset [first_position [expr {$vss_column + $bump_pitch / 2.0 - $m9_width / 2.0}] $bump_pitch]

# core grid: rails, M5 and M6 straps where the top has cells, M7 over everything (it meets the slices'
# M6 supply straps), then the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5 -nets {VDD VSS}
# M7 straps stand in VDD and VSS pairs, with a pair at the centre of each slice: sign-off's static
# analysis feeds a slice's current in at the centre of its M6 supply straps, and with the pairs 5.4 um
# apart that current ran 2.9 um along the slice's M6 to the nearest M7 strap, half of the 3.9% drop at the
# slices. The slices' centres lie 216.28 um apart, 20 pitches and 0.28 um, so the pair is set between
# them: 0.26 um and 0.54 um from the centre of each slice, VDD west of VSS.
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 10.8
set slice_box [[$block findInst u_slice0] getBBox]
set slice_centre [expr {([$slice_box xMin] + [$slice_box xMax]) / 2.0}]
set vdd_m7 [expr {[um $slice_centre] - ($m7_width + $m7_spacing) / 2.0 + 0.14}]
set m7_offset [expr {$vdd_m7 - $m7_pitch * floor($vdd_m7 / $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset -nets {VDD VSS}
# M8 carries each slice's current across to the bump columns, 50 um apart, so it takes straps as close
# as its spacing rule lets 1.6 um straps stand (1.0 um); at a pitch of 12.5 um the drop at the slices
# was 6.3% against 2.5%
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0 -nets {VDD VSS}
foreach {net offset} [list VSS $vss_offset VDD $vdd_offset] {
  foreach strap $m9_band {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -nets $net \
      -offset [first_position [expr {$offset + $strap * $m9_pair}] $bump_pitch]
  }
}
# the sensor's own supply: a pair of straps over its west half, cut back to the sensor below
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pair - $m9_width}] -pitch $width \
  -offset [expr {$vdd_ts_column - $m9_pair / 2.0 - $m9_width / 2.0}] -number_of_straps 1 -nets VDD_TS
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pair - $m9_width}] -pitch $width \
  -offset [expr {$vdd_ts_column + $m9_pair / 2.0 - $m9_width / 2.0}] -number_of_straps 1 -nets VDD_TS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply straps meet the M7 straps
define_pdn_grid -name slices -macro -cells {^gsr_slice$} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# SRAMs: supply pins on M4 across each macro, met by M5 straps over it
define_pdn_grid -name rams -macro -cells {^fakeram7_64x256$} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid rams -layer M5 -width 0.12 -pitch 2.16 -offset 1.08 -nets {VDD VSS}
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
# the register files are 8.36 um wide, and a seventh strap stood 0.8 um from the pin edge of the mirrored
# bank, whose M4 pins then kept 82 routing violations among the strap's vias; three pairs leave 1.88 um
define_pdn_grid -name register_files -macro -cells {^fakeregfile_128x64$} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -pitch 2.16 -offset 1.08 -number_of_straps 3 -nets {VDD VSS}
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# sensor: M8 straps of both nets across its M5 stripes, with via stacks down to them and up to the
# M9 straps above; the core's M5 to M8 stay off its body
define_pdn_grid -name sensor -macro -instances {^u_sensor$} -voltage_domains CORE -halo 1.0
# straps of 0.6 um: the stack's M6 and M7 pieces are as tall as the M8 strap is wide, and M6 may be
# at most 0.64 um tall (M6.W.2); the stack's cuts stand 45 nm apart as the deck asks (V5 to V7)
add_pdn_stripe -grid sensor -layer M8 -width 0.6 -spacing 0.7 -pitch 2.6 -offset 0.6 -nets {VDD_TS VSS}
add_pdn_connect -grid sensor -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

# the slice abstract keeps the edges of each slice open for its pins, so the core grid is kept off the
# slice bodies by blockages that stand while it is built
set tech [ord::get_db_tech]
set keep_off {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set body [[$block findInst $name] getBBox]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    lappend keep_off [odb::dbObstruction_create $block [$tech findLayer $layer_name] [$body xMin] [$body yMin] [$body xMax] [$body yMax]]
  }
}
# nor do M5 and M6 run in the channel and the edge strips beside the slices, which hold no cells and where
# M6 straps would cross the slices' M6 bands that the chip continues past the top's edges; the spine's
# outer rails, which straddle its edges, keep their vias
set rail_margin [expr {round(0.1 * $dbu)}]
set spine_low [expr {[[[$block findInst u_slice1] getBBox] yMax] - $rail_margin}]
set spine_high [expr {[[[$block findInst u_slice0] getBBox] yMin] + $rail_margin}]
foreach layer_name {M5 M6} {
  lappend keep_off [odb::dbObstruction_create $block [$tech findLayer $layer_name] [$die xMin] [$die yMin] [$die xMax] $spine_low]
  lappend keep_off [odb::dbObstruction_create $block [$tech findLayer $layer_name] [$die xMin] $spine_high [$die xMax] [$die yMax]]
}
pdngen
foreach obstruction $keep_off { odb::dbObstruction_destroy $obstruction }

# the slices' M6 supply straps of a row stand at the same heights, and pieces across the channel join them
# into straps from slice to slice; without them the analysis dropped 2.83% at u_slice2 against 2.16% when
# the grid's own M6 straps crossed the channel, at every height and through the chip's M6 bands
set m6 [$tech findLayer M6]
set joined 0
foreach {west east} {u_slice0 u_slice2 u_slice1 u_slice3} {
  set west_inst [$block findInst $west]
  set east_inst [$block findInst $east]
  set left [[$west_inst getBBox] xMax]
  set right [[$east_inst getBBox] xMin]
  foreach iterm [$west_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    set transform [$west_inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m6} continue
        set box [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $box
        if {[$box xMax] < $left} continue
        set swire [lindex [$net getSWires] 0]
        odb::dbSBox_create $swire $m6 $left [$box yMin] $right [$box yMax] STRIPE
        incr joined
      }
    }
  }
}
puts "$joined slice M6 supply straps joined across the channel"
if {$joined == 0} {
  utl::error FLW 35 "no slice M6 supply strap reaches the channel"
}

# a slice pin under an M7 strap has no way in: the strap is cut from just inside the slice to a few um
# into the spine, so that the pin's M7 track takes a via and a wire down to the spine's layers
set m7 [$tech findLayer M7]
set reach [expr {round(3.0 * $dbu)}]
set inside [expr {round(0.5 * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]
set windows {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set slice [$block findInst $name]
  set body [$slice getBBox]
  set transform [$slice getTransform]
  set spine_below [expr {[$body yMin] > [[$block getDieArea] yMax] / 2}]
  foreach iterm [$slice getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set pin [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $pin
        if {$spine_below} {
          lappend windows [list [expr {[$pin xMin] - $clearance}] [expr {[$pin xMax] + $clearance}] \
            [expr {[$body yMin] - $reach}] [expr {[$body yMin] + $inside}]]
        } else {
          lappend windows [list [expr {[$pin xMin] - $clearance}] [expr {[$pin xMax] + $clearance}] \
            [expr {[$body yMax] - $inside}] [expr {[$body yMax] + $reach}]]
        }
      }
    }
  }
}
set cut_straps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7} continue
      } elseif {[$box getTechLayer] ne $m7} {
        continue
      }
      set gaps {}
      foreach window $windows {
        lassign $window x0 x1 y0 y1
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        if {[lsearch -exact $gaps [list $y0 $y1]] < 0} { lappend gaps [list $y0 $y1] }
      }
      if {![llength $gaps]} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType] [$box isVia]]
      odb::dbSBox_destroy $box
      lassign $shape x0 y0 x1 y1 type is_via
      if {$is_via} continue
      incr cut_straps
      set from $y0
      foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap low high
        if {$low > $from} { odb::dbSBox_create $swire $m7 $x0 $from $x1 $low $type }
        set from [expr {max($from, $high)}]
      }
      if {$from < $y1} { odb::dbSBox_create $swire $m7 $x0 $from $x1 $y1 $type }
    }
  }
}
puts "$cut_straps M7 straps cut over slice pins"

# the VDD_TS straps end at the sensor grid's edge
set keep_low [expr {[$sensor_box yMin] - round(1.0 * $dbu)}]
set keep_high [expr {[$sensor_box yMax] + round(1.0 * $dbu)}]
set m9 [$tech findLayer M9]
foreach swire [[$block findNet VDD_TS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} continue
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
    odb::dbSBox_destroy $box
    lassign $shape x0 y0 x1 y1 type
    odb::dbSBox_create $swire $m9 $x0 [expr {max($y0, $keep_low)}] $x1 [expr {min($y1, $keep_high)}] $type
  }
}
set bterm [$block findBTerm VDD_TS]
foreach pin [$bterm getBPins] {
  set boxes [lmap box [$pin getBoxes] { list [$box xMin] [expr {max([$box yMin], $keep_low)}] [$box xMax] [expr {min([$box yMax], $keep_high)}] }]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $bterm]
  foreach box $boxes { odb::dbBox_create $pin $m9 {*}$box }
  $pin setPlacementStatus FIRM
}

# bump table and the source points on the straps under each bump, for the IR analysis
set sources [dict create VDD {} VSS {} VDD_TS {}]
proc straps_under {net x y half} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {abs($middle - $x) < $half && [um [$box yMin]] <= $y - $half && [um [$box yMax]] >= $y + $half} {
        lappend found $middle
      }
    }
  }
  return [lsort -real -unique $found]
}
set bumps {}
for {set column [expr {int(ceil((0 - $vss_column) / ($bump_pitch / 2)))}]} \
    {$vss_column + $column * $bump_pitch / 2 < $width} {incr column} {
  set x [expr {$vss_column + $column * $bump_pitch / 2}]
  set net [expr {$column % 2 ? "VDD" : "VSS"}]
  set phase [expr {$column % 2 ? $bump_pitch / 2 : 0.0}]
  for {set row [expr {int(floor((0 - $centre_y - $phase) / $bump_pitch))}]} \
      {$centre_y + $phase + $row * $bump_pitch < $height} {incr row} {
    set y [expr {$centre_y + $phase + $row * $bump_pitch}]
    if {$x - $bump_size / 2 < 0 || $x + $bump_size / 2 > $width || $y - $bump_size / 2 < 0 || $y + $bump_size / 2 > $height} continue
    lappend bumps [list $net $x $y $bump_size]
  }
}
lappend bumps [list VDD_TS $vdd_ts_column $centre_y $sensor_bump_size]
set reports $::env(REPORTS)
file mkdir $reports
set table [open $reports/bumps.txt w]
foreach bump $bumps {
  lassign $bump net x y size
  set straps [straps_under $net $x $y [expr {$size / 2}]]
  set expected [expr {$size == $bump_size ? [llength $m9_band] : 2}]
  if {[llength $straps] != $expected} {
    utl::error FLW 70 [format "bump %s at %.2f %.2f stands on %d straps of its net" $net $x $y [llength $straps]]
  }
  puts $table [format "%-6s %8.3f %8.3f %5.1f" $net $x $y $size]
  set reach [expr {$size / 2 - $m9_width / 2}]
  foreach strap $straps {
    foreach dy [list [expr {-$reach}] [expr {-$reach / 2}] 0.0 [expr {$reach / 2}] $reach] {
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
    }
  }
}
close $table
set toml [open $reports/power_sources.toml w]
puts $toml "# source points on the M9 straps under each bump, written by flow/top_pdn.tcl"
puts $toml "\[power\]"
dict for {net points} $sources {
  puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml
puts "[llength $bumps] bumps, [llength [dict get $sources VDD]] VDD, [llength [dict get $sources VSS]] VSS and [llength [dict get $sources VDD_TS]] VDD_TS source points"

fail_on_open_supplies
foreach net {VDD VSS VDD_TS} {
  check_power_grid -net $net
}
