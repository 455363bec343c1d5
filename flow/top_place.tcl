# placement of the top: the slices' ports and the edge ports pull the top's units apart, so setup is
# repaired here already, ahead of the clock tree; scan_en, held by case analysis, gets its buffer tree too
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design_all_ports
repair_timing -setup

# slews that the timing repair left on long nets
repair_design_all_ports
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
