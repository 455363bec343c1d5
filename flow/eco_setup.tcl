# setup and slew at SS on the patched top: sizes of the new cells and buffers, nothing standing
report_eco "before the setup repair"
set before [net_signatures]
global_route -start_incremental
hold_standing
hold_standing_nets
repair_design_all_ports -slew_margin 5 -cap_margin 10
release_standing_nets
# the patch's cones come from a synthesis that saw no clock tree: the entry gates' enables, whose gates take
# the clock 133 ps ahead of the queue's registers, missed by 366 ps when the repair stopped at its default
# trade of area for slack; the release's placement stage had rebuilt that logic for the gates
set_opt_config -area_per_period 30
repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_placing_again
release_standing
legalize_new_cells
route_changed_nets $before [net_signatures] $reports/congestion_eco_setup.rpt $reports/route_drc_eco_setup.rpt
report_eco "after the setup repair"
