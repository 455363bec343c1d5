# Commands of the layout tool (laypnr) whose options go beyond OpenROAD's. The flow and check scripts call
# these procedures and name none of the options themselves; each script that needs them sources this file
# from the path that the make include passes in LAYOUT_PROCS.

# slew, capacitance and fanout repair that buffers the nets of ports under case analysis as well, which
# the plain command leaves with all their loads
proc repair_design_all_ports {args} {
  repair_design -case_ports {*}$args
}

# the router's rule check of a routed database, without routing
proc check_routed_rules {args} {
  detailed_route -check_only {*}$args
}

# extraction handed straight to the timer, without a list of couplings
proc extract_for_timing {args} {
  extract_parasitics -for_timing {*}$args
}

# extraction that keeps its result past opens and shorts in the wiring
proc extract_past_open_nets {args} {
  extract_parasitics -allow_connection_faults {*}$args
}

# a partition's abstract that keeps the shapes of busy layers only within the given distance in um of its
# boundary and closes the rest
proc write_partition_abstract {margin file} {
  write_abstract_lef -edge_detail $margin $file
}
