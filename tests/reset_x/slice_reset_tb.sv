`timescale 1ns / 1ps

module slice_reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int AFTER_CYCLES = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic checking = 1'b0;
  int   failures = 0;

  logic         emit_ready;
  logic         out_valid;
  logic         out_spill;
  logic         out_last;
  logic [255:0] out_data;
  logic         desc_start;
  logic         desc_spill;
  logic         desc_close;
  logic [5:0]   desc_count;
  logic         desc_cut;
  logic         cfg_ready;
  logic [31:0]  stat_value;
  logic         stat_idle;
  logic [1:0]   scan_out;

  always #0.5 clk = ~clk;

  // every handshake input idle and every data input unknown; rst_n comes from a register of the top
  gsr_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (2'b0),
    .scan_out   (scan_out),
    .emit_valid (1'b0),
    .emit_ready (emit_ready),
    .emit_data  ('x),
    .emit_cut   (1'bx),
    .emit_end   (1'bx),
    .emit_empty (1'bx),
    .out_valid  (out_valid),
    .out_spill  (out_spill),
    .out_last   (out_last),
    .out_data   (out_data),
    .mrg_grant  (1'b0),
    .mrg_count  ('x),
    .mrg_read   (1'b0),
    .mrg_skip   (1'b0),
    .desc_start (desc_start),
    .desc_spill (desc_spill),
    .desc_close (desc_close),
    .desc_count (desc_count),
    .desc_cut   (desc_cut),
    .spl_credit (1'b0),
    .spl_clear  (1'b0),
    .cfg_valid  (1'b0),
    .cfg_ready  (cfg_ready),
    .cfg_kind   (1'bx),
    .cfg_data   ('x),
    .stat_sel   ('x),
    .stat_value (stat_value),
    .stat_idle  (stat_idle)
  );

  // the interface reference's control outputs of the slice
  logic [9:0] controls;
  string      names [10] = '{"emit_ready", "out_valid", "out_spill", "out_last", "desc_start", "desc_spill",
                             "desc_close", "desc_cut", "cfg_ready", "stat_idle"};

  assign controls = {stat_idle, cfg_ready, desc_cut, desc_close, desc_spill, desc_start, out_last, out_spill,
                     out_valid, emit_ready};

  // with no traffic offered nothing starts after reset, and the slice is idle
  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < 10; index++) begin
        if ($isunknown(controls[index])) begin
          $display("RESET FAIL %0t ps: %s is %b after reset", $time, names[index], controls[index]);
          failures++;
        end
      end
      if (out_valid !== 1'b0 || desc_start !== 1'b0 || desc_close !== 1'b0) begin
        $display("RESET FAIL %0t ps: out_valid %b, desc_start %b, desc_close %b with no traffic", $time, out_valid,
                 desc_start, desc_close);
        failures++;
      end
    end
  end

  int idle_edge = -1;

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    $display("RESET %0d of 10 control outputs unknown before reset", $countbits(controls, 'x, 'z));
    rst_n = 1'b0;

    // the minimum reset length, then the checks from the first cycle after it
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    checking = 1'b1;
    for (int cycle = 1; cycle <= AFTER_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      if (idle_edge < 0 && stat_idle === 1'b1) begin
        idle_edge = cycle;
      end
    end

    // an empty slice reports idle once its reset has passed
    if (stat_idle !== 1'b1) begin
      $display("RESET FAIL: stat_idle is %b %0d cycles after reset with no traffic", stat_idle, AFTER_CYCLES);
      failures++;
    end else begin
      $display("RESET stat_idle rises at edge %0d after the release", idle_edge);
    end

    $display("RESET 10 control outputs checked over %0d cycles after a reset of %0d cycles", AFTER_CYCLES,
             RESET_CYCLES);
    if (failures > 0) begin
      $fatal(1, "RESET FAIL: %0d failed checks", failures);
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
