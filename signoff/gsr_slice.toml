include = "signoff/gsr_slice.limits.toml"
design = "designs/gsr_slice.json"

[files]
synth = "build/flow/gsr_slice/1_synth.v"
def = "build/flow/gsr_slice/6_final.def"
gds = "build/flow/gsr_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gsr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsr_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# macros of the rest of the top, which the top-level bench simulates around the slice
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

# port budgets, derived in the budgets reference from the top floorplan
# port budgets of the slice constraints (reference "Slice timing budgets"): the part of each path outside
# the slice, counted from the mean clock arrival at its registers
[[timing.port]]
name = ["emit_valid", "emit_data*", "emit_cut", "emit_end", "emit_empty"]
modes = ["func"]
input_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["mrg_*"]
modes = ["func"]
input_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["stat_sel*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.74]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["spl_credit", "spl_clear", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.73]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cfg_valid", "cfg_kind", "cfg_data*"]
modes = ["func"]
input_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["emit_ready"]
modes = ["func"]
output_ns = [-0.02, 0.69]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["out_data*"]
modes = ["func"]
output_ns = [-0.03, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

[[timing.port]]
name = ["out_valid", "out_spill", "out_last"]
modes = ["func"]
output_ns = [-0.03, 0.74]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
output_ns = [-0.045, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15.0

[[timing.port]]
name = ["cfg_ready"]
modes = ["func"]
output_ns = [-0.03, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["stat_value*", "stat_idle"]
modes = ["func"]
output_ns = [-0.04, 0.66]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the slice alone at its ports: emit protocol errors, read timing at desc_start and at a grant, skips that wait,
# and counters past the carry into their third byte
[[extra_bench]]
top = "gsr_slice_cases_tb"
files = ["tb/cov/gsr_slice_cases_tb.sv"]
plusargs = ["+test=framing", "+test=timing", "+test=skips", "+test=counters"]

# the slice's reset arrives synchronized from the top's reset control, so the slice has no synchronizer for the
# test mode to bypass; the port stands in its interface so that every copy is wired alike
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice takes its reset already synchronized from the top, so it has no reset synchronizer for test_mode to bypass"
