`timescale 1ns / 1ps

module slice_scan_tb;

  logic       clk = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  // functional inputs are left open, since the scan enable selects every flop's scan input
  gsr_slice dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_check #(.CHAINS(2)) u_check (
    .clk      (clk),
    .scan_out (scan_out),
    .scan_in  (scan_in)
  );

endmodule
