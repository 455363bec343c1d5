source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

# area after the scan swap
set site_width 0.054
set row_height 0.270
set utilization 0.54
set aspect 1.8
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set twin_master [[ord::get_db] findMaster $twin]
    set scan_growth [expr {$scan_growth + [um [$twin_master getWidth]] * $row_height - $area}]
  }
}

# outline at the starting utilization, no narrower than the ring row
# (four pairs of SRAMs around 18 um channels, with half a micron for snapping)
set channel 18.0
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set least_width [expr {4 * (2 * [um [$ram_master getWidth]] + $channel) + 0.5}]
set core_area [expr {($macro_area + $cell_area + $scan_growth) / $utilization}]
set width [expr {$site_width * ceil(max(sqrt($core_area * $aspect), $least_width) / $site_width)}]
set height [expr {$row_height * round($core_area / $width / $row_height)}]
puts [format "outline %.3f x %.3f um: macros %.0f um2, cells %.0f um2, scan %.0f um2" $width $height $macro_area $cell_area $scan_growth]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# a third of the M6 tracks stays free for the top in bands across the slice
set m6 [$tech findLayer M6]
set m6_pitch 0.064
set m6_offset 0.016
set m6_width 0.032
set band_tracks 64
set guard_tracks 1
set pin_zone 4.0
set tracks [expr {int(($height - $m6_offset) / $m6_pitch) + 1}]
set bands [expr {int(ceil($tracks / (3.0 * $band_tracks)))}]
set usable [expr {int(($height - $pin_zone - $m6_offset) / $m6_pitch)}]
set period [expr {$usable / $bands}]
if {$period < $band_tracks + 2 * $guard_tracks} {
  utl::error FLW 12 "no room for $bands M6 bands below the pin zone"
}
set ::m6_bands {}
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {$band * $period + ($period - $band_tracks - 2 * $guard_tracks) / 2}]
  set low [expr {$m6_offset + $first * $m6_pitch - $m6_width / 2.0}]
  set high [expr {$m6_offset + ($first + $band_tracks + 2 * $guard_tracks - 1) * $m6_pitch + $m6_width / 2.0}]
  odb::dbObstruction_create $block $m6 0 [expr {round($low * $dbu)}] [expr {round($width * $dbu)}] [expr {round($high * $dbu)}]
  lappend ::m6_bands [list $low $high]
}
puts [format "%d M6 bands of %d tracks for the top, %d tracks in all" $bands $band_tracks $tracks]

# one supply strap pair in each gap between bands, clear of the pin zone
set strap_width 0.544
set strap_spacing 0.416
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
set ::m6_straps {}
set below 0.0
foreach band [concat $::m6_bands [list [list [expr {$height - $pin_zone}] $height]]] {
  lassign $band low high
  if {$low - $below >= $strap_pair + 1.0} {
    lappend ::m6_straps [expr {$m6_offset + $m6_pitch * round((($below + $low - $strap_pair) / 2.0) / $m6_pitch)}]
  }
  set below $high
}

# ring macros in bank pairs along the far edge, pin edges facing the bank channel
set halo 1.0
proc macro_key {inst} { concat [lmap number [regexp -all -inline {\d+} [$inst getName]] { format %04d $number }] [$inst getName] }
set ring {}
set descriptor {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend ring [list [macro_key $inst] $inst] }
    fakeram7_64x28 { lappend descriptor $inst }
  }
}
if {[llength $ring] != 8 || [llength $descriptor] != 1} {
  utl::error FLW 10 "expected eight ring SRAMs and one descriptor SRAM, found [llength $ring] and [llength $descriptor]"
}
set ring [lmap entry [lsort -index 0 $ring] { lindex $entry 1 }]
set ram_width [um [[[lindex $ring 0] getMaster] getWidth]]
set ram_height [um [[[lindex $ring 0] getMaster] getHeight]]
set slot [expr {$width / 4.0}]
set pair_width [expr {2 * $ram_width + $channel}]
if {$pair_width > $slot + 0.001} {
  utl::error FLW 11 "a bank pair of $pair_width um does not fit a slot of $slot um"
}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [expr {$site_width * round(($pair * $slot + ($slot - $pair_width) / 2.0) / $site_width)}]
  set right [expr {$left + $ram_width + $channel}]
  place_macro -macro_name [[lindex $ring [expr {2 * $pair}]] getName] -location "$left 0" -orientation MY -exact
  place_macro -macro_name [[lindex $ring [expr {2 * $pair + 1}]] getName] -location "$right 0" -orientation R0 -exact
}

# descriptor SRAM at the foot of the pin-edge strip, midway along the slice
set descriptor [lindex $descriptor 0]
set desc_x [expr {$site_width * round(($width / 2.0 + 4.0) / $site_width)}]
set desc_height [um [[$descriptor getMaster] getHeight]]
set desc_strap ""
foreach strap $::m6_straps {
  if {$strap + ($strap_pair - $desc_height) / 2.0 > $ram_height + 2 * $halo} { set desc_strap $strap; break }
}
if {$desc_strap eq ""} {
  utl::error FLW 13 "no M6 strap crosses the pin-edge strip"
}
# on a row edge and with its M4 pins on M4 tracks, which line up every eight rows, because off the tracks
# the router finds no access point on any of its pins
set desc_grid [expr {8 * $row_height}]
set desc_y [expr {$desc_grid * round(($desc_strap + $strap_pair / 2.0 - $desc_height / 2.0) / $desc_grid)}]
place_macro -macro_name [$descriptor getName] -location "$desc_x $desc_y" -orientation R0 -exact
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# no cells between the backs of neighbouring pairs or at the slice ends
for {set pair 0} {$pair <= 4} {incr pair} {
  set from [expr {$pair == 0 ? 0.0 : [um [[[lindex $ring [expr {2 * $pair - 1}]] getBBox] xMax]]}]
  set to [expr {$pair == 4 ? $width : [um [[[lindex $ring [expr {2 * $pair}]] getBBox] xMin]]}]
  if {$to > $from} {
    create_blockage -region "$from 0 $to [expr {$ram_height + $halo}]"
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 6

# the bank channels hold only the wires of the SRAM pins. Logic placed there (the read multiplexer beside
# the read pins, input and descriptor registers) drew the read data of all four banks across the SRAMs on
# M6 alone, and global routing overflowed. From the pin-edge strip each bank's pins run up its channel.
for {set pair 0} {$pair < 4} {incr pair} {
  set from [um [[[lindex $ring [expr {2 * $pair}]] getBBox] xMax]]
  set to [um [[[lindex $ring [expr {2 * $pair + 1}]] getBBox] xMin]]
  create_blockage -region "$from 0 $to [expr {$ram_height + $halo}]" -soft
}
