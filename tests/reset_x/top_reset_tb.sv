`timescale 1ns / 1ps

module top_reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int AFTER_CYCLES = 32;
  localparam int ENABLE_EDGES = 7;
  localparam int TEST_MODE_ENABLE_EDGES = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic checking = 1'b0;
  int   failures = 0;

  logic [3:0]   emit_ready;
  logic         rast_valid;
  logic         rast_last;
  logic [255:0] rast_data;
  logic         axi_awvalid;
  logic         axi_wvalid;
  logic         axi_wlast;
  logic         axi_bready;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         cmd_ready;
  logic         sts_valid;
  logic [63:0]  sts_data;
  logic [11:0]  scan_out;

  always #0.5 clk = ~clk;

  // every handshake input idle, as the far side is reset with rst_n, and every data input unknown
  gsr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (12'b0),
    .scan_out    (scan_out),
    .emit0_valid (1'b0),
    .emit0_ready (emit_ready[0]),
    .emit0_data  ('x),
    .emit0_cut   (1'bx),
    .emit0_end   (1'bx),
    .emit0_empty (1'bx),
    .emit1_valid (1'b0),
    .emit1_ready (emit_ready[1]),
    .emit1_data  ('x),
    .emit1_cut   (1'bx),
    .emit1_end   (1'bx),
    .emit1_empty (1'bx),
    .emit2_valid (1'b0),
    .emit2_ready (emit_ready[2]),
    .emit2_data  ('x),
    .emit2_cut   (1'bx),
    .emit2_end   (1'bx),
    .emit2_empty (1'bx),
    .emit3_valid (1'b0),
    .emit3_ready (emit_ready[3]),
    .emit3_data  ('x),
    .emit3_cut   (1'bx),
    .emit3_end   (1'bx),
    .emit3_empty (1'bx),
    .rast_valid  (rast_valid),
    .rast_data   (rast_data),
    .rast_last   (rast_last),
    .rast_credit (1'b0),
    .axi_awid    (),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_awsize  (),
    .axi_awburst (),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b0),
    .axi_wdata   (),
    .axi_wstrb   (),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b0),
    .axi_bid     ('x),
    .axi_bresp   ('x),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .axi_arid    (),
    .axi_araddr  (),
    .axi_arlen   (),
    .axi_arsize  (),
    .axi_arburst (),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_rid     ('x),
    .axi_rdata   ('x),
    .axi_rresp   ('x),
    .axi_rlast   (1'bx),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_data    ('x),
    .sts_valid   (sts_valid),
    .sts_ready   (1'b0),
    .sts_data    (sts_data)
  );

  // the interface reference's control outputs: handshakes, which the port enables clear, and qualifiers
  logic [13:0] controls;
  logic [13:0] handshakes;
  logic [13:0] valids;
  logic [13:0] all_controls = '1;
  string       names [14] = '{"emit0_ready", "emit1_ready", "emit2_ready", "emit3_ready", "rast_valid", "rast_last",
                              "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "axi_arvalid", "axi_rready",
                              "cmd_ready", "sts_valid"};

  assign controls = {sts_valid, cmd_ready, axi_rready, axi_arvalid, axi_bready, axi_wlast, axi_wvalid, axi_awvalid,
                     rast_last, rast_valid, emit_ready[3], emit_ready[2], emit_ready[1], emit_ready[0]};

  // last flags are qualifiers that no port enable gates
  initial begin
    for (int index = 0; index < 14; index++) begin
      handshakes[index] = names[index] != "rast_last" && names[index] != "axi_wlast";
      valids[index] = names[index].substr(names[index].len() - 5, names[index].len() - 1) == "valid";
    end
  end

  task automatic check(input logic [13:0] mask, input string rule);
    for (int index = 0; index < 14; index++) begin
      if (mask[index] && $isunknown(controls[index])) begin
        $display("RESET FAIL %0t ps: %s is %b %s", $time, names[index], controls[index], rule);
        failures++;
      end
    end
  endtask

  // the port enables clear at once, so every handshake output is low in the cycle rst_n falls
  task automatic check_idle(input string rule);
    check(handshakes, rule);
    for (int index = 0; index < 14; index++) begin
      if (handshakes[index] && controls[index] === 1'b1) begin
        $display("RESET FAIL %0t ps: %s is high %s", $time, names[index], rule);
        failures++;
      end
    end
  endtask

  // with no traffic offered no valid output rises after reset
  always @(negedge clk) begin
    if (checking) begin
      check(all_controls, "after reset");
      for (int index = 0; index < 14; index++) begin
        if (valids[index] && controls[index] === 1'b1) begin
          $display("RESET FAIL %0t ps: %s is high with no traffic", $time, names[index]);
          failures++;
        end
      end
    end
  end

  int first_high [14];

  initial begin
    void'($value$plusargs("test_mode=%d", test_mode));
    for (int index = 0; index < 14; index++) begin
      first_high[index] = -1;
    end

    // unknown state with the clock running, then rst_n falls between edges
    repeat (3) @(posedge clk);
    #0.3;
    $display("RESET %0d of 14 control outputs unknown before reset", $countbits(controls, 'x, 'z));
    rst_n = 1'b0;
    #0.01;
    check_idle("in the cycle rst_n falls");

    // the minimum reset length
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      check_idle("while rst_n is low");
    end
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    checking = 1'b1;

    for (int cycle = 1; cycle <= AFTER_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      for (int index = 0; index < 14; index++) begin
        if (first_high[index] < 0 && controls[index] === 1'b1) begin
          first_high[index] = cycle;
        end
      end
    end

    for (int index = 0; index < 14; index++) begin
      if (first_high[index] >= 0) begin
        $display("RESET %s rises at edge %0d after the release", names[index], first_high[index]);
      end
    end

    // readies that wait for nothing but their port enable rise in the cycle it is set
    foreach (names[index]) begin
      if (names[index] inside {"cmd_ready", "axi_bready", "axi_rready"}
          && first_high[index] != (test_mode ? TEST_MODE_ENABLE_EDGES : ENABLE_EDGES)) begin
        $display("RESET FAIL: %s rises at edge %0d after the release, not at the port enable's edge %0d", names[index],
                 first_high[index], test_mode ? TEST_MODE_ENABLE_EDGES : ENABLE_EDGES);
        failures++;
      end
    end
    $display("RESET %0d control outputs checked over %0d cycles after a reset of %0d cycles, test_mode %0d",
             14, AFTER_CYCLES, RESET_CYCLES, test_mode);
    if (failures > 0) begin
      $fatal(1, "RESET FAIL: %0d failed checks", failures);
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
