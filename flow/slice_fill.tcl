# fillers after routing hold no metal but their rails, so that the wires stay clean
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_verilog -remove_cells {TAPCELL* FILLER*} [file rootname $::env(DB_OUT)].v
