module gsr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gclk
);

  logic gate_open;

  // held open in reset so that gated registers see their reset
  assign gate_open = enable | reset_active;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
