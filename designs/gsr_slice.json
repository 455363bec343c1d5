{
  "top": "gsr_slice",
  "files": [
    "rtl/common/gsr_clock_gate.sv",
    "rtl/common/gsr_ram_256x128.sv",
    "rtl/common/gsr_ram_64x28.sv",
    "rtl/slice/gsr_slice_counter.sv",
    "rtl/slice/gsr_slice_input.sv",
    "rtl/slice/gsr_slice_config.sv",
    "rtl/slice/gsr_slice_write.sv",
    "rtl/slice/gsr_slice_ring.sv",
    "rtl/slice/gsr_slice_desc_queue.sv",
    "rtl/slice/gsr_slice_read.sv",
    "rtl/slice/gsr_slice_output.sv",
    "rtl/slice/gsr_slice_stats.sv",
    "rtl/slice/gsr_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "gsr_tb", "files": [], "inc": [], "instance": "dut.u_slice0", "plusargs": []},
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/gsr_slice_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
