# the gate-level patch on the routed top: new cells and nets, pins connected again, cells without loads removed
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
file mkdir $reports
set patch_net {}
set patch_cell {}
set patch_rewire {}
set patch_remove {}
set file [open $::env(PATCH)]
while {[gets $file line] >= 0} {
  set item [lassign $line kind]
  lappend patch_$kind $item
}
close $file

# fill cells as the release placed them, so that the last stage can put back every one that no new cell covers
set file [open $::env(FILL_OUT) w]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $file
remove_fillers

report_eco "before the patch"
set before [net_signatures]
global_route -start_incremental

proc find_patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { utl::error FLW 90 "the patch names the net $name, which is missing" }
  return $net
}

foreach item $patch_net {
  set name [lindex $item 0]
  if {[$block findNet $name] ne "NULL"} { utl::error FLW 91 "the patch's net $name exists already" }
  odb::dbNet_create $block $name
}

set added {}
foreach item $patch_cell {
  lassign $item name master_name x y pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 92 "no cell $master_name" }
  # brackets escaped, as the netlist reader stores the release's registers; unescaped, the timer found no
  # instance behind the new registers' pins and left their nets without parasitics
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { utl::error FLW 93 "cannot add $name" }
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 94 "$master_name has no pin $pin" }
    $iterm connect [find_patch_net $net]
  }
  lappend added $inst
}

foreach item $patch_rewire {
  lassign $item name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 95 "no instance $name" }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [find_patch_net $net]
}

set removed 0
foreach item $patch_remove {
  set name [lindex $item 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 96 "no instance $name to remove" }
  odb::dbInst_destroy $inst
  incr removed
}
set emptied 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
  odb::dbNet_destroy $net
  incr emptied
}
puts "[llength $added] cells added, [llength $patch_rewire] pins connected again, $removed cells and $emptied nets removed"

# the new cells take free sites near their places; every standing cell is locked meanwhile
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $added $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_connect
check_placement -verbose

route_changed_nets $before [net_signatures] $reports/congestion_patch.rpt $reports/route_drc_patch.rpt
report_eco "after the patch"
