module gsr_slice_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_fire,
  input  logic         read_last,
  input  logic [255:0] ring_data,
  input  logic         spill_beat,
  input  logic         spill_last,
  input  logic [255:0] spill_data,
  output logic         ring_beat_next,
  output logic         out_valid,
  output logic         out_spill,
  output logic         out_last,
  output logic [255:0] out_data
);

  logic ring_last;
  logic data_load;
  logic data_clock;

  // a read issued in the previous cycle owns the output register at this edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_beat_next <= 1'b0;
      ring_last <= 1'b0;
    end else begin
      ring_beat_next <= read_fire;
      ring_last <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_spill <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= ring_beat_next | spill_beat;
      out_spill <= spill_beat;
      out_last <= ring_beat_next ? ring_last : (spill_beat & spill_last);
    end
  end

  assign data_load = ring_beat_next | spill_beat;

  gsr_clock_gate u_gate_data (
    .clk          (clk),
    .enable       (data_load),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (data_clock)
  );

  always_ff @(posedge data_clock) begin
    out_data <= ring_beat_next ? ring_data : spill_data;
  end

endmodule
