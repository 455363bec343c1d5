# times in ps; the decoder and status encoder synthesized alone, to count what the ECO adds to each

create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
