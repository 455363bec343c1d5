# setup and slew at SS on the patched top: sizes of the new cells and buffers, nothing standing
report_eco "before the setup repair"
set before [net_signatures]
global_route -start_incremental
hold_standing
repair_design_all_ports -slew_margin 5 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_placing_again
release_standing
legalize_new_cells
route_changed_nets $before [net_signatures] $reports/congestion_eco_setup.rpt $reports/route_drc_eco_setup.rpt
report_eco "after the setup repair"
