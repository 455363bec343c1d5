run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
slice_first_synthesis_rb4,gsr_slice,synthesis,,,,,,11986,slice_first_synthesis.rst
slice_first_synthesis_rb2,gsr_slice,synthesis,,,,,,11987,slice_first_synthesis.rst
top_first_synthesis,gsr_top,synthesis,,,,,,14849,slice_first_synthesis.rst
slice_first_placement,gsr_slice,placement,37.0,0.0,-7.7,,,12562,slice_first_placement.rst
slice_first_placement_rb2,gsr_slice,placement,56.3,0.0,-8.0,,,12558,slice_first_synthesis.rst
