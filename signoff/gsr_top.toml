include = ["signoff/gsr_top.limits.toml", "signoff/gsr_top_power.toml"]
design = "designs/gsr_top.json"

[files]
synth = "build/flow/gsr_top/1_synth.v"
def = "build/flow/gsr_top/6_place.def"

[[mode]]
name = "func"
sdc = ["constraints/gsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsr_top_shift.sdc"]

# the slice's abstract and timing views, written from its placed database
[[macro]]
name = "gsr_slice"
lef = "build/flow/gsr_top/views/gsr_slice.lef"
lib = { slow = "build/flow/gsr_top/views/gsr_slice_ss.lib", typical = "build/flow/gsr_top/views/gsr_slice_tt.lib", fast = "build/flow/gsr_top/views/gsr_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["models/thermal_sensor_pkg.sv", "models/thermal_sensor.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

[[timing.clock]]
name = ["ts_clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.030]
optional = true

# scan chain ends in functional mode, timed like the command link beside them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# a spilled strip behind short tokens while the merger waits: the lookahead must hand its slice the shared lines
[[extra_bench]]
top = "gsr_top_cases_tb"
files = ["tb/cov/gsr_top_cases_tb.sv"]
plusargs = ["+test=lookahead", "+test=lookahead +slice=2"]
