module gsr_tb;

  import gsr_bench_pkg::*;
  import gsr_ref_model_pkg::*;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  logic emit_valid [SLICES];
  logic emit_ready [SLICES];
  logic [255:0] emit_data [SLICES];
  logic emit_cut [SLICES];
  logic emit_end [SLICES];
  logic emit_empty [SLICES];

  logic rast_valid;
  logic [255:0] rast_data;
  logic rast_last;
  logic rast_credit;

  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;

  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] cmd_data;
  logic sts_valid;
  logic sts_ready;
  logic [63:0] sts_data;

  gsr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .emit0_valid (emit_valid[0]),
    .emit0_ready (emit_ready[0]),
    .emit0_data  (emit_data[0]),
    .emit0_cut   (emit_cut[0]),
    .emit0_end   (emit_end[0]),
    .emit0_empty (emit_empty[0]),
    .emit1_valid (emit_valid[1]),
    .emit1_ready (emit_ready[1]),
    .emit1_data  (emit_data[1]),
    .emit1_cut   (emit_cut[1]),
    .emit1_end   (emit_end[1]),
    .emit1_empty (emit_empty[1]),
    .emit2_valid (emit_valid[2]),
    .emit2_ready (emit_ready[2]),
    .emit2_data  (emit_data[2]),
    .emit2_cut   (emit_cut[2]),
    .emit2_end   (emit_end[2]),
    .emit2_empty (emit_empty[2]),
    .emit3_valid (emit_valid[3]),
    .emit3_ready (emit_ready[3]),
    .emit3_data  (emit_data[3]),
    .emit3_cut   (emit_cut[3]),
    .emit3_end   (emit_end[3]),
    .emit3_empty (emit_empty[3]),
    .rast_valid  (rast_valid),
    .rast_data   (rast_data),
    .rast_last   (rast_last),
    .rast_credit (rast_credit),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .sts_valid   (sts_valid),
    .sts_ready   (sts_ready),
    .sts_data    (sts_data)
  );

  // shader groups
  for (genvar s = 0; s < SLICES; s++) begin : groups
    gsr_shader_group #(
      .SLICE (s)
    ) u_group (
      .clk      (clk),
      .rst_n    (rst_n),
      .valid    (emit_valid[s]),
      .ready    (emit_ready[s]),
      .data     (emit_data[s]),
      .cut      (emit_cut[s]),
      .emit_end (emit_end[s]),
      .empty    (emit_empty[s])
    );
  end

  // L2 behind the AXI port
  gsr_l2_model u_l2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // front end and rasterizer
  gsr_front_end u_front_end (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .sts_valid (sts_valid),
    .sts_ready (sts_ready),
    .sts_data  (sts_data)
  );

  gsr_rast_receiver u_rast (
    .clk         (clk),
    .rst_n       (rst_n),
    .rast_valid  (rast_valid),
    .rast_data   (rast_data),
    .rast_last   (rast_last),
    .rast_credit (rast_credit)
  );

  // test program
  gsr_tests u_tests (
    .clk   (clk),
    .rst_n (rst_n)
  );

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 0;
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  always @(negedge clk)
    cycle++;

  assign test_mode = bench_test_mode;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ports idle in reset and until their enables are set
  function automatic logic port_active();
    logic active;
    active = rast_valid || axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready || cmd_ready ||
             sts_valid;
    for (int s = 0; s < SLICES; s++)
      active = active || emit_ready[s];
    return active;
  endfunction

  always @(posedge clk) begin
    if (ports_live && !rst_n && port_active())
      bench_error("a port valid or ready is high while rst_n is low");
    if (ports_live && rst_n && cycle < release_cycle + enable_cycles() && port_active())
      bench_error($sformatf("a port valid or ready is high %0d cycles after reset release", cycle - release_cycle + 1));

    // responses are taken from the first enabled cycle
    if (ports_live && rst_n && cycle == release_cycle + enable_cycles() && !(axi_bready && axi_rready))
      bench_error($sformatf("axi_bready or axi_rready low %0d cycles after reset release", enable_cycles() + 1));
  end

`ifdef GSR_MERGER_PROBE
  // The probe reads the merger's beat stage inside dut. The sign-off bench may not reach inside the design and also
  // runs on the netlists, so the probe is built only with GSR_MERGER_PROBE defined. An allowance that the issuer did
  // not track must find its beat, since its run may end before the drop comes back.
  localparam int UNTRACKED_DROPS_SHOWN = 5;

  function automatic string allowance_source(logic [4:0] source);
    for (int s = 0; s < SLICES; s++)
      if (source[s])
        return $sformatf("slice %0d", s);
    return "the readback buffer";
  endfunction

  always @(posedge clk)
    if (rst_n && dut.u_merger.u_output.stage[4].valid && !dut.u_merger.u_output.used &&
        !dut.u_merger.u_output.stage[4].tracked) begin
      untracked_drops++;
      if (untracked_drops_shown < UNTRACKED_DROPS_SHOWN) begin
        untracked_drops_shown++;
        bench_error($sformatf("untracked allowance to %s dropped at the merger's beat stage",
                              allowance_source(dut.u_merger.u_output.stage[4].source)));
      end
    end
`endif

endmodule
