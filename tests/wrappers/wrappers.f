models/thermal_sensor_pkg.sv
models/thermal_sensor.sv
models/fakeram_256x128.sv
models/fakeram7_64x28.sv
models/fakeram7_64x256.sv
models/fakeregfile_128x64.sv
rtl/common/gsr_ram_256x128.sv
rtl/common/gsr_ram_64x28.sv
rtl/common/gsr_ram_64x256.sv
rtl/common/gsr_rf_128x64.sv
rtl/common/gsr_clock_gate.sv
rtl/common/gsr_sync.sv
rtl/common/gsr_reset_sync.sv
tests/wrappers/wrappers_tb.sv
