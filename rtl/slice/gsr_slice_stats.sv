module gsr_slice_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_ring_strip,
  input  logic        event_spill_strip,
  input  logic        event_overlong,
  input  logic        event_invocation,
  input  logic [1:0]  stat_sel,
  output logic [31:0] stat_value
);

  logic [1:0]  select;
  logic [31:0] ring_strips;
  logic [31:0] spill_strips;
  logic [31:0] overlong_strips;
  logic [31:0] invocations;

  gsr_slice_counter #(
    .GROUPS (4)
  ) u_ring_strips (
    .clk            (clk),
    .rst_n          (rst_n),
    .increment      (event_ring_strip),
    .value          (ring_strips),
    .value_plus_one ()
  );

  gsr_slice_counter #(
    .GROUPS (4)
  ) u_spill_strips (
    .clk            (clk),
    .rst_n          (rst_n),
    .increment      (event_spill_strip),
    .value          (spill_strips),
    .value_plus_one ()
  );

  gsr_slice_counter #(
    .GROUPS (4)
  ) u_overlong_strips (
    .clk            (clk),
    .rst_n          (rst_n),
    .increment      (event_overlong),
    .value          (overlong_strips),
    .value_plus_one ()
  );

  gsr_slice_counter #(
    .GROUPS (4)
  ) u_invocations (
    .clk            (clk),
    .rst_n          (rst_n),
    .increment      (event_invocation),
    .value          (invocations),
    .value_plus_one ()
  );

  // select register, then the value register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      stat_value <= '0;
    end else begin
      select <= stat_sel;
      case (select)
        2'd0: stat_value <= ring_strips;
        2'd1: stat_value <= spill_strips;
        2'd2: stat_value <= overlong_strips;
        default: stat_value <= invocations;
      endcase
    end
  end

endmodule
