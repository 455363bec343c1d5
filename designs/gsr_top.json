{
  "top": "gsr_top",
  "files": [
    "rtl/common/gsr_clock_gate.sv",
    "rtl/common/gsr_ram_256x128.sv",
    "rtl/common/gsr_ram_64x256.sv",
    "rtl/common/gsr_ram_64x28.sv",
    "rtl/common/gsr_reset_sync.sv",
    "rtl/common/gsr_rf_128x64.sv",
    "rtl/common/gsr_sync.sv",
    "rtl/slice/gsr_slice_counter.sv",
    "rtl/slice/gsr_slice_input.sv",
    "rtl/slice/gsr_slice_config.sv",
    "rtl/slice/gsr_slice_write.sv",
    "rtl/slice/gsr_slice_ring.sv",
    "rtl/slice/gsr_slice_desc_queue.sv",
    "rtl/slice/gsr_slice_read.sv",
    "rtl/slice/gsr_slice_output.sv",
    "rtl/slice/gsr_slice_stats.sv",
    "rtl/slice/gsr_slice.sv",
    "rtl/top/gsr_merger_pkg.sv",
    "rtl/top/gsr_axi_master.sv",
    "rtl/top/gsr_cmd_decoder.sv",
    "rtl/top/gsr_emit_stage.sv",
    "rtl/top/gsr_merger.sv",
    "rtl/top/gsr_merger_issuer.sv",
    "rtl/top/gsr_merger_output.sv",
    "rtl/top/gsr_merger_planner.sv",
    "rtl/top/gsr_merger_records.sv",
    "rtl/top/gsr_order_queue.sv",
    "rtl/top/gsr_port_enable.sv",
    "rtl/top/gsr_readback.sv",
    "rtl/top/gsr_readback_lookahead.sv",
    "rtl/top/gsr_reset_ctrl.sv",
    "rtl/top/gsr_sensor_if.sv",
    "rtl/top/gsr_spill_combiner.sv",
    "rtl/top/gsr_status_encoder.sv",
    "rtl/top/gsr_streamout_buffer.sv",
    "rtl/top/gsr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gsr_tb",
    "files": [
      "tb/gsr_bench_pkg.sv",
      "tb/gsr_ref_model.sv",
      "tb/gsr_l2_model.sv",
      "tb/gsr_shader_group.sv",
      "tb/gsr_front_end.sv",
      "tb/gsr_rast_receiver.sv",
      "tb/gsr_tests.sv",
      "tb/gsr_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_so",
      "+test=latency",
      "+test=pattern",
      "+test=draws",
      "+test=stalls",
      "+test=so_overflow",
      "+test=spill_full",
      "+test=status",
      "+test=sensor",
      "+test=reset +seed=3 +verilator+rand+reset+2",
      "+test=mixed +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/gsr_ref_model.sv",
  "macros": [
    "gsr_slice",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gsr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
