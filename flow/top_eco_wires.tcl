# a second round on the wires of the first, which changes no wire: cells on late paths take the faster
# threshold voltage, whose cells have the same outline and pins
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

read_routed_parasitics
hold_margin_at_rams 10
hold_margin_at_inputs 10
report_eco "before the swaps"
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_cell_moves -skip_placing_again
report_eco "after the swaps"

filler_placement [concat {*}[lmap vt {R L} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt

write_verilog -remove_cells {TAPCELL* FILLER*} [file rootname $::env(DB_OUT)].v
