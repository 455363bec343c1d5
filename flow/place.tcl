global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
