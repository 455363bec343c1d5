write_verilog -remove_cells {TAPCELL*} [file rootname $::env(DB_OUT)].v
