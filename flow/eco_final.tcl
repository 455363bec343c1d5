# hold at FF on the patched top, first with delay cells on nets that touch a new cell alone, then on any net
# for what is left; then the release's fill back wherever no new cell stands, and the gaps filled. This session
# sees FF alone, so the repair cannot weigh setup at SS: free on every net, it put a 117 ps delay cell on the
# port net of sts_ready, ahead of all its paths, for four status registers 32 ps short, and setup at SS then
# missed by 57 ps at the entries' clock gates and the alert's registers
report_eco "before the hold repair"
set before [net_signatures]
global_route -start_incremental
hold_standing
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
hold_standing_nets
repair_timing -hold -hold_margin 3 -hold_missed_only -skip_placing_again
release_standing_nets
report_eco "after the hold repair on the new cells' nets"
repair_timing -hold -hold_margin 3 -hold_missed_only -skip_placing_again
set_dont_use $delay_cells
release_standing
legalize_new_cells
route_changed_nets $before [net_signatures] $reports/congestion_eco_hold.rpt $reports/route_drc_eco_final.rpt
report_eco "after the hold repair"

# rows of the cells that now stand, for the fill's overlap test
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set db [ord::get_db]
set file [open $::env(FILL_OUT)]
set restored 0
set dropped 0
while {[gets $file line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $right && $x < [lindex $span 1]} { set free 0; break }
    }
  }
  if {!$free} { incr dropped; continue }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $file
puts "$restored fill cells of the release restored, $dropped covered by new cells"
filler_placement [concat {*}[lmap vt {R L} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt

write_verilog -remove_cells {TAPCELL* FILLER*} [file rootname $::env(DB_OUT)].v
