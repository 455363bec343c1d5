run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
slice_first_synthesis_rb4,gsr_slice,synthesis,,,,,,11986,slice_first_synthesis.rst
slice_first_synthesis_rb2,gsr_slice,synthesis,,,,,,11987,slice_first_synthesis.rst
top_first_synthesis,gsr_top,synthesis,,,,,,14849,slice_first_synthesis.rst
slice_first_placement,gsr_slice,placement,37.0,0.0,-7.7,,,12562,slice_first_placement.rst
slice_first_placement_rb2,gsr_slice,placement,56.3,0.0,-8.0,,,12558,slice_first_synthesis.rst
top_first_placement,gsr_top,placement,-619.1,-100823.6,-9.0,,,109047,top_first_placement.rst
top_spine60_e85,gsr_top,placement,-242.8,-8747.0,3.4,128032,,,top_first_placement.rst
top_spine60_s60,gsr_top,placement,-183.6,-5904.4,-5.2,101314,,,top_first_placement.rst
top_spine84_s84,gsr_top,placement,-54.1,-301.7,1.0,8620,,,top_first_placement.rst
top_spine60_t60,gsr_top,placement,-163.9,-4185.6,-7.7,55934,,,top_first_placement.rst
top_spine72_t72,gsr_top,placement,-11.5,-37.9,1.9,8173,,,top_first_placement.rst
top_spine84_t84,gsr_top,placement,-58.0,-346.3,8.9,2,,,top_first_placement.rst
top_placement,gsr_top,placement,-14.2,-17.1,1.3,0,,108282,top_first_placement.rst
trial_synthesis_rb4,gsr_slice,synthesis,5.0,,,,,12137,trial_netlist.rst
trial_synthesis_rb2,gsr_slice,synthesis,25.0,,,,,12136,trial_netlist.rst
trial_synthesis,gsr_top,synthesis,-2.0,,,,,14468,trial_netlist.rst
trial_placement,gsr_slice,placement,18.8,0.0,-7.7,,,12726,trial_netlist.rst
trial_placement,gsr_top,placement,22.7,0.0,0.9,,,109463,trial_netlist.rst
slice_pin_access,gsr_slice,placement,20.6,0.0,-7.9,,,12736,slice_pin_access.rst
slice_pin_access,gsr_top,placement,15.1,0.0,1.9,2,,109477,slice_pin_access.rst
placement_8ca5458,gsr_slice,placement,18.5,0.0,-7.7,,,12733,placement_8ca5458.rst
placement_8ca5458,gsr_top,placement,47.6,0.0,1.6,1,,109566,placement_8ca5458.rst
top_second_layout_route,gsr_top,route,-135.9,-674.4,-8.6,0,163,,top_second_layout.rst
top_second_layout_eco,gsr_top,route,-95.7,-1221.4,8.3,0,162,,top_second_layout.rst
closure_pins_4_tracks,gsr_top,route,,,,,24187,,closure_layouts.rst
closure_combiner_beside_buses,gsr_top,route,,,,,47440,,closure_layouts.rst
closure_combiner_west_end,gsr_top,route,,,,0,12,,closure_layouts.rst
closure_density_065,gsr_top,route,,,,,10034,,closure_layouts.rst
closure_slice,gsr_slice,signoff,49.9,0.0,12.9,0,0,23169,closure_layouts.rst
closure_top_route,gsr_top,route,-117.3,,-7.1,0,145,,closure_layouts.rst
closure_top_eco_29b6a0e,gsr_top,route,-71.5,,8.9,0,1073,,closure_layouts.rst
closure_top_eco_0cdab99,gsr_top,route,,,8.9,0,834,,closure_layouts.rst
closure_top_signoff,gsr_top,signoff,-82.8,-2449,,0,,136812,closure_layouts.rst
closure_flat,gsr_top,flat,-101.1,-447.7,11.1,,,,closure_layouts.rst
release_closure_flow_rebuilt,gsr_top,route,-145.6,,-9.3,,3613,,release_layouts.rst
release_eco_margins,gsr_top,route,-145.6,,2.0,,3961,,release_layouts.rst
release_common_hold_margin,gsr_top,route,-165.3,,3.8,,3868,,release_layouts.rst
release_density_045,gsr_top,route,-48.2,,-1.0,,68,,release_layouts.rst
release_density_045_changed_nets,gsr_top,route,-48.2,,-1.0,,1304,,release_layouts.rst
release_second_round,gsr_top,route,-20.9,,-5.1,,416,,release_layouts.rst
release_crossing_margin_6,gsr_top,route,,,,,337,,release_layouts.rst
release_m7_closed_outside_crossing,gsr_top,route,-44.9,,-0.5,,113,,release_layouts.rst
release_layout,gsr_top,route,-84.3,,2.5,,0,,release_layouts.rst
release_candidate_signoff,gsr_top,signoff,-10.9,,,,0,136812,release_layouts.rst
release_1_1_trial1,gsr_top,eco,-4.06,,2.01,,0,,release_1_1.rst
release_1_1_trial3,gsr_top,eco,-33.99,,1.93,,0,,release_1_1.rst
release_1_1_trial4,gsr_top,eco,1.48,,1.93,,0,,release_1_1.rst
release_1_2_signoff,gsr_top,signoff,2.51,,1.93,,0,136812,release_1_2.rst
release_1_3_trial1,gsr_top,eco,-53.96,,1.17,,31,,release_1_3.rst
release_1_3_trial2,gsr_top,eco,-36.72,,1.50,,217,,release_1_3.rst
release_1_3_trial3,gsr_top,eco,-3.39,,1.87,,0,,release_1_3.rst
release_1_3_trial4,gsr_top,eco,5.67,,1.95,,3,,release_1_3.rst
release_1_3_trial5,gsr_top,eco,5.66,,1.94,,0,,release_1_3.rst
release_1_3_signoff,gsr_top,signoff,6.74,,2.06,,0,136812,release_1_3.rst
eco_checks_384636d,gsr_top,eco,-266.8,-34411.0,3.6,,,,eco_checks.rst
eco_checks_a292a14,gsr_top,eco,-10.1,-10.1,3.1,,0,,eco_checks.rst
eco_alert_trial2,gsr_top,eco,-355.3,-32068.7,0.8,,,,eco_alert_layout.rst
eco_alert_trial4,gsr_top,eco,-92.1,-933.5,-0.4,,,,eco_alert_layout.rst
eco_alert_trial6,gsr_top,eco,4.89,,2.06,,0,,eco_alert_layout.rst
eco_alert_trial7,gsr_top,eco,-3.47,,-1.04,,,,eco_alert_layout.rst
release_1_4_first_release_signoff,gsr_top,signoff,5.66,,1.95,,0,136812,release_1_4.rst
release_1_4_first_eco_signoff,gsr_top,signoff,5.22,,1.63,,0,136812,release_1_4.rst
eco_alert_trial9,gsr_top,eco,-56.9,,,,,,eco_alert_layout.rst
eco_alert_trial10,gsr_top,eco,4.03,,1.91,,,,eco_alert_layout.rst
release_1_4_release_signoff,gsr_top,signoff,5.66,,1.95,,0,136812,release_1_4.rst
release_1_4_eco_signoff,gsr_top,signoff,4.03,,1.91,,0,136812,release_1_4.rst
release_1_4_eco_flat,gsr_top,flat,-10.1,-10.1,3.4,,,,release_1_4.rst
eco_alert_trial11,gsr_top,flat,-8.0,-9.7,3.2,,,,eco_alert_layout.rst
release_1_5_trial_base,gsr_top,6_setup,5.1,,,,,,release_1_5.rst
release_1_5_trial_1,gsr_top,final,-11.1,-11.1,2.3,,9,,release_1_5.rst
release_1_5_trial_2,gsr_top,final,-26.5,-138.9,3.4,,6,,release_1_5.rst
release_1_5_trial_3,gsr_top,final,-13.7,-22.0,2.4,,9,,release_1_5.rst
release_1_5_trial_3_signoff,gsr_top,signoff,-4.9,-6.8,1.8,,,,release_1_5.rst
release_1_5_trial_A,gsr_top,final,-17.9,-90.9,2.7,,0,,release_1_5.rst
release_1_5_trial_B,gsr_top,final,-18.0,-86.3,2.7,,0,,release_1_5.rst
release_1_5_trial_C,gsr_top,final,3.3,0.0,-3.3,,0,,release_1_5.rst
release_1_5_trial_C_signoff,gsr_top,signoff,7.16,,4.48,,,,release_1_5.rst
release_1_5_trial_D,gsr_top,final,5.4,0.0,3.2,,0,,release_1_5.rst
release_1_5_slice_signoff,gsr_slice,signoff,49.9,,12.9,,0,1626,release_1_5.rst
release_1_5_top_signoff,gsr_top,signoff,1.0,,1.81,,0,11364,release_1_5.rst
release_1_5_flat,gsr_top,flat,5.4,0.0,3.2,,,,release_1_5.rst
release_1_6_slice_signoff,gsr_slice,signoff,49.9,,12.9,,0,1626,release_1_6.rst
release_1_6_top_signoff,gsr_top,signoff,7.59,,5.21,,0,11427,release_1_6.rst
release_1_6_flat,gsr_top,flat,6.1,0.0,5.5,,,,release_1_6.rst
release_1_7_slice_signoff,gsr_slice,signoff,49.9,,12.9,,0,1626,release_1_7.rst
release_1_7_top_signoff,gsr_top,signoff,7.59,,5.21,,0,11427,release_1_7.rst
release_1_7_flat,gsr_top,flat,6.1,0.0,5.5,,,,release_1_7.rst
release_1_8_first_slice_signoff,gsr_slice,signoff,49.9,,12.9,,0,1626,release_1_8.rst
release_1_8_first_top_signoff,gsr_top,signoff,16.09,,3.56,,0,11205,release_1_8.rst
release_1_8_first_flat,gsr_top,flat,6.2,0.0,3.1,,,,release_1_8.rst
release_1_8_second_top_signoff,gsr_top,signoff,1.25,,5.39,,0,11479,release_1_8.rst
release_1_8_second_flat,gsr_top,flat,-1.8,-1.8,4.0,,,,release_1_8.rst
release_1_8_slice_signoff,gsr_slice,signoff,49.9,,12.9,,0,1626,release_1_8.rst
release_1_8_top_signoff,gsr_top,signoff,12.52,,5.22,,0,11481,release_1_8.rst
release_1_8_flat,gsr_top,flat,10.9,0.0,4.0,,,,release_1_8.rst
release_1_9_first_slice_signoff,gsr_slice,signoff,30.4,,12.2,,0,1653,release_1_9.rst
release_1_9_second_slice_signoff,gsr_slice,signoff,38.2,,17.2,,0,1722,release_1_9.rst
release_1_9_second_top_signoff,gsr_top,signoff,3.24,,1.71,,0,11798,release_1_9.rst
release_1_9_second_flat,gsr_top,flat,6.6,0.0,3.4,,,,release_1_9.rst
release_1_9_slice_signoff,gsr_slice,signoff,38.2,,17.2,,0,1722,release_1_9.rst
release_1_9_top_signoff,gsr_top,signoff,3.24,,1.71,,0,11798,release_1_9.rst
release_1_9_flat,gsr_top,flat,6.6,0.0,3.4,,,,release_1_9.rst
release_1_10_early_slice_signoff,gsr_slice,signoff,34.8,,15.4,,0,1629,release_1_10.rst
release_1_10_first_slice_signoff,gsr_slice,signoff,49.6,,11.5,,0,1603,release_1_10.rst
release_1_10_first_top_signoff,gsr_top,signoff,23.06,,2.51,,0,11448,release_1_10.rst
release_1_10_first_flat,gsr_top,flat,10.3,0.0,3.4,,,,release_1_10.rst
release_1_10_trial_top_signoff,gsr_top,signoff,0.63,,2.28,,0,11234,release_1_10.rst
release_1_10_slice_signoff,gsr_slice,signoff,49.6,,11.5,,0,1603,release_1_10.rst
release_1_10_top_signoff,gsr_top,signoff,23.06,,2.51,,0,11448,release_1_10.rst
release_1_10_flat,gsr_top,flat,10.3,0.0,3.4,,,,release_1_10.rst
