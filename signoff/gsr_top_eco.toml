# the temperature alert, an ECO on the routed top of release 1.3: the patched RTL and bench, its synthesis as
# the reference for equivalence, and the patched layout; the cells that the patch leaves without loads are
# listed by the patch stage itself
include = ["signoff/gsr_top.limits.toml", "signoff/gsr_top_power.toml", "build/eco/gsr_top/frozen_except.toml"]
name = "gsr_top-eco"
design = "build/eco/src/gsr_top.json"
patience = 2

[files]
synth = "build/eco/gsr_top/1_synth.v"
def = "build/eco/gsr_top/9_final.def"
gds = "build/eco/gsr_top/9_final.gds"

[frozen]
start = "build/flow/gsr_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch removes the cells that it leaves without loads, and its 18 new registers and their two clock buffers join the clock tree; the patch stage lists them by name"

# the ECO's own targets, derived in the specification at commit d8c78ff ("Temperature alert (ECO on release 1.3)",
# Layout ECO)
[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8000

[[mode]]
name = "func"
sdc = ["constraints/gsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsr_top_shift.sdc"]

# the slice's abstract and timing views, written from its routed database, and its own GDS
[[macro]]
name = "gsr_slice"
lef = "build/flow/gsr_top/views/gsr_slice.lef"
gds = "build/flow/gsr_slice/6_final.gds"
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

# a spilled strip behind short tokens while the merger waits: the lookahead must hand its slice the shared lines.
# Each slice keeps its own quota register, so every slice takes the spilled strip in one run.
[[extra_bench]]
top = "gsr_top_cases_tb"
files = ["build/eco/src/tb/cov/gsr_top_cases_tb.sv"]
plusargs = ["+test=lookahead", "+test=lookahead +slice=2", "+test=lookahead +slice=1", "+test=lookahead +slice=0"]

# the reset pin: a two-stage synchronizer releases the top's reset tree, and the port enables clear at
# once and are set only by the released tree, several cycles after the synchronizer lets go
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.first_stage", "u_reset.u_sync.second_stage"]
modes = ["func"]
reason = "reset synchronizer: asserted from the pin, released on clk after two stages"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.g_port[*].u_enable.enable"]
modes = ["func"]
reason = "each port enable is cleared by the pin and loads only the released reset tree, which is low from before the pin rises until five clk edges after the synchronizer output, so D equals the cleared value when the pin is released; the bench checks every port idle while the reset is asserted and for seven cycles after it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.first"]
modes = ["func"]
reason = "the synchronizer's test-mode bypass (scan takes the reset from the pin) is the only path from the pin to this register's data, and mode func holds test_mode at 0, so the register sees the synchronizer's second stage alone"

# AXI fields that the protocol fixes for this master: 32-byte INCR beats, two-beat reads of one 64-byte
# line, read IDs 0 to 3
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_arid[2]", "axi_arid[3]", "axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_awsize*", "axi_awburst*"]
reason = "every read fetches one aligned 64-byte line as two 32-byte INCR beats with an ID of 0 to 3, and every write beat is 32 bytes INCR, so these fields are fixed by the interface (interface reference, AXI4 master)"
