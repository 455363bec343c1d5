# repair on the routed top with extracted parasitics: the routed estimate left long wires into the combiner
# SRAMs that the extraction put 100 ps behind it. Cells are sized and buffered and hold is mended, the new
# cells are placed among the old ones, and the top is routed anew from its guides
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# the fresh route below leads some nets round crowded spots, so the repairs keep margins for it: a buffer on
# 40 fF of detour missed setup by 201 ps after a round at 5 ps, and hold moved by up to 9 ps
read_routed_parasitics
repair_on_wires 15 20 10
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# detailed routing anew from the guides: patched into the routed spine, the changed nets left some 3,900
# violations where a fresh route of the whole top leaves under 100
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
route_signals $reports/route_drc_eco_first.rpt
route_signals $reports/route_drc_eco.rpt
