`verilator_config

lint_off -file "*/asap7/verilog/stdcell/*"
lint_off -rule SPECIFYIGN -file "*/asap7/verilog/stdcell/*"
