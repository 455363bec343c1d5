read_db $::env(DB_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# one signal pin moved away from its place: the slice clock pin to the west end, or the top's
# rasterizer valid to the west edge
switch $::env(DAMAGE) {
  slice_clock_pin { set name clk }
  top_rast_pin { set name rast_valid }
}
set pin [lindex [[$block findBTerm $name] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
lassign $shape x0 y0 x1 y1
set bterm [$block findBTerm $name]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
if {$::env(DAMAGE) eq "slice_clock_pin"} {
  odb::dbBox_create $pin $layer 1000 $y0 [expr {1000 + $x1 - $x0}] $y1
} else {
  odb::dbBox_create $pin $layer [$die xMin] [expr {[$die yMin] + 10000}] [expr {[$die xMin] + $x1 - $x0}] [expr {[$die yMin] + 10000 + $y1 - $y0}]
}
$pin setPlacementStatus FIRM
write_db $::env(DB_OUT)
