`timescale 1ns / 1ps

module tb_reset_ctrl;

  localparam int UNITS = 13;
  localparam int PORTS = 8;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             test_mode = 1'b0;
  logic [3:0]       slice_rst_n;
  logic [UNITS-1:0] unit_rst_n;
  logic [PORTS-1:0] port_enable;

  gsr_reset_ctrl #(
    .UNITS              (UNITS),
    .PORTS              (PORTS),
    .SLICE_INNER_STAGES (1)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .slice_rst_n (slice_rst_n),
    .unit_rst_n  (unit_rst_n),
    .port_enable (port_enable)
  );

  always #0.5 clk = ~clk;

  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned violations = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("error at %0.2f ns: %s", $realtime, message);
      end
    end
  endtask

  // each slice registers its rst_n once, as the last stage
  logic [3:0] slice_last;

  always @(posedge clk) begin
    slice_last <= slice_rst_n;
  end

  // the registers that each reset stage resets, and whether each has been reset since rst_n last fell
  logic [UNITS+3:0] last_stage;
  logic [UNITS+3:0] reset_seen = '0;

  assign last_stage = {slice_last, unit_rst_n};

  always @(negedge rst_n) begin
    reset_seen = '0;
  end

  always @(posedge clk) begin
    reset_seen = reset_seen | ~last_stage;
  end

  // a port is enabled only while all logic behind it is out of reset and has been reset since rst_n fell
  always @(negedge clk) begin
    #0.02;
    if (port_enable != '0) begin
      if (port_enable != '1 || last_stage != '1 || reset_seen != '1) begin
        violations++;
      end
    end
  end

  // edges from the rise of rst_n until each output is released
  int unsigned edges = 0;
  int unsigned slice_release = 0;
  int unsigned unit_release = 0;
  int unsigned enable_release = 0;

  always @(posedge rst_n) begin
    edges = 0;
    slice_release = 0;
    unit_release = 0;
    enable_release = 0;
  end

  always @(posedge clk) begin
    #0.1;
    edges++;
    if (slice_release == 0 && slice_last == '1) begin
      slice_release = edges;
    end
    if (unit_release == 0 && unit_rst_n == '1) begin
      unit_release = edges;
    end
    if (enable_release == 0 && port_enable == '1) begin
      enable_release = edges;
    end
  end

  // rst_n low for a number of cycles, falling and rising between clock edges
  task automatic pulse(input int unsigned cycles, input real phase);
    #(phase);
    rst_n = 1'b0;
    #0.01;
    check(port_enable == '0, "port enables not cleared at once by rst_n");
    repeat (cycles) @(posedge clk);
    #(phase);
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    #0.2;
  endtask

  initial begin
    #100000;
    $display("error: watchdog expired");
    $fatal(1);
  end

  initial begin
    int unsigned violations_before;

    // first reset from the power-up state, at the minimum length
    repeat (8) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    #0.2;
    check(violations == 0, "port enabled while logic behind it was in reset, at power-up");
    check(port_enable == '1 && slice_last == '1 && unit_rst_n == '1, "released after power-up reset");

    // release timing
    pulse(8, 0.3);
    check(slice_release == 6, $sformatf("slices released %0d cycles after rst_n, not 6", slice_release));
    check(unit_release == 6, $sformatf("top units released after %0d cycles, not 6", unit_release));
    check(enable_release == 7, $sformatf("port enables set %0d cycles after rst_n, not 7", enable_release));
    check(violations == 0, "port enabled while logic behind it was in reset");

    // the specification's minimum length and longer, at several phases
    for (int length = 8; length <= 14; length++) begin
      for (int step = 1; step < 10; step += 2) begin
        pulse(length, step / 10.0);
        check(port_enable == '1, "ports enabled after reset");
      end
    end
    check(violations == 0, "port enabled while logic behind it was in reset");

    // lengths down to four still work, which leaves the specification's minimum a margin of four cycles
    for (int length = 4; length < 8; length++) begin
      pulse(length, 0.4);
    end
    check(violations == 0, "port enabled while logic behind it was in reset, at four to seven cycles");

    // three cycles are too short, and the check must see it
    violations_before = violations;
    pulse(3, 0.4);
    check(violations > violations_before, "a three-cycle reset was not seen to enable a port during reset");
    pulse(8, 0.4);
    violations = violations_before;

    // test mode bypasses the synchronizer
    test_mode = 1'b1;
    pulse(8, 0.3);
    check(slice_release == 4, $sformatf("test mode: slices released after %0d cycles, not 4", slice_release));
    check(unit_release == 4, $sformatf("test mode: units released after %0d cycles, not 4", unit_release));
    check(enable_release == 5, $sformatf("test mode: enables set after %0d cycles, not 5", enable_release));
    check(violations == 0, "test mode: port enabled while logic behind it was in reset");
    test_mode = 1'b0;

    $display("reset_ctrl: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
