# the top's own chains by place: a serpentine over columns of 10 um from west to east, cut into one run
# for each chain port, so that each chain holds one stretch of the spine; the slices' chains pass through
# their own ports and stay as they are
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_ports $::env(SCAN_CHAINS)
set column [expr {10 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {$x / $column}]
  lappend flops [list $band [expr {$band % 2 ? -$y : $y}] $inst]
}
if {![llength $chain_ports] || ![llength $flops]} {
  utl::error FLW 80 "nothing to stitch: [llength $chain_ports] chain ports, [llength $flops] scan flops"
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]

# cells left driving nothing once a scan output is taken from its constant
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { return }
    }
    if {$driver eq "" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} return
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set first 0
set index 0
foreach chain $chain_ports {
  set last [expr {([llength $ordered] * ($index + 1)) / [llength $chain_ports] - 1}]
  set members [lrange $ordered $first $last]
  set first [expr {$last + 1}]
  incr index
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 81 "no scan ports for chain $chain"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    remove_dangling $old
  }
  $out_port connect $net
  puts "scan chain $chain: [llength $members] flops, first [[lindex $members 0] getName], last [[lindex $members end] getName]"
}
