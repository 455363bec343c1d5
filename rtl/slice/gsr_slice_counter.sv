module gsr_slice_counter #(
  parameter int GROUPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  increment,
  output logic [GROUPS*8-1:0]   value,
  output logic [GROUPS*8-1:0]   value_plus_one
);

  // each byte keeps a flag that it holds all ones, so the carry into a byte is an and of flags
  logic [GROUPS-1:0] group_full;
  logic [GROUPS-1:0] group_carry;
  logic [GROUPS-1:0] group_full_after;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_carry[group] = 1'b1;
      for (int lower = 0; lower < group; lower++) begin
        group_carry[group] = group_carry[group] & group_full[lower];
      end
      value_plus_one[group*8 +: 8] = value[group*8 +: 8] + {7'd0, group_carry[group]};
      group_full_after[group] = group_carry[group] ? (value[group*8 +: 8] == 8'hfe) : group_full[group];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
      group_full <= '0;
    end else if (increment) begin
      value <= value_plus_one;
      group_full <= group_full_after;
    end
  end

endmodule
