module gsr_slice_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_kind,
  input  logic [11:0] cfg_data,
  output logic        cfg_ready,
  input  logic        invocation_start,
  input  logic        invocation_open,
  output logic        invocation_ready,
  output logic [21:0] started_index,
  output logic [5:0]  max_length,
  output logic [5:0]  limit_minus_one
);

  logic        message_valid;
  logic        message_kind;
  logic [11:0] message_data;
  logic [23:0] decoded;
  logic        add_middle;
  logic        add_top;
  logic [7:0]  sum_low;
  logic [7:0]  sum_middle;
  logic        carry_low;
  logic        carry_middle;
  logic [3:0]  addend_high;
  logic        setting_pending;
  logic        setting_pending_next;
  logic [5:0]  setting_value;
  logic [5:0]  requested_length;
  logic        setting_apply;
  logic        ready_next;
  logic [23:0] started;
  logic [23:0] started_plus_one;
  logic        ready_after_start;
  logic        ready_without_start;

  // message register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= cfg_valid & cfg_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_kind <= 1'b0;
      message_data <= '0;
    end else if (cfg_valid & cfg_ready) begin
      message_kind <= cfg_kind;
      message_data <= cfg_data;
    end
  end

  // decoded count, added a byte per cycle; the old value stays visible until the sum is complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded <= '0;
      add_middle <= 1'b0;
      add_top <= 1'b0;
      sum_low <= '0;
      sum_middle <= '0;
      carry_low <= 1'b0;
      carry_middle <= 1'b0;
      addend_high <= '0;
    end else begin
      add_middle <= message_valid & ~message_kind;
      add_top <= add_middle;
      if (message_valid & ~message_kind) begin
        {carry_low, sum_low} <= {1'b0, decoded[7:0]} + {1'b0, message_data[7:0]};
        addend_high <= message_data[11:8];
      end
      if (add_middle) begin
        {carry_middle, sum_middle} <= {1'b0, decoded[15:8]} + {5'd0, addend_high} + {8'd0, carry_low};
      end
      if (add_top) begin
        decoded <= {decoded[23:16] + {7'd0, carry_middle}, sum_middle, sum_low};
      end
    end
  end

  // invocations started at the emit port
  gsr_slice_counter #(
    .GROUPS (3)
  ) u_started (
    .clk            (clk),
    .rst_n          (rst_n),
    .increment      (invocation_start),
    .value          (started),
    .value_plus_one (started_plus_one)
  );

  assign started_index = started[21:0];
  assign ready_after_start = (decoded != started_plus_one);
  assign ready_without_start = (decoded != started);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invocation_ready <= 1'b0;
    end else begin
      invocation_ready <= invocation_start ? ready_after_start : ready_without_start;
    end
  end

  // pending setting
  assign requested_length = ((message_data[5:0] == 6'd0) | (message_data[5:0] > 6'd32)) ? 6'd32 : message_data[5:0];

  // decoded stays fixed while a setting waits, so every decoded invocation has ended once none is ready or open
  assign setting_apply = setting_pending & ~invocation_ready & ~invocation_open;
  assign setting_pending_next = (setting_pending & ~setting_apply) | (message_valid & message_kind);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting_pending <= 1'b0;
      setting_value <= 6'd32;
      max_length <= 6'd32;
      limit_minus_one <= 6'd31;
    end else begin
      setting_pending <= setting_pending_next;
      if (message_valid & message_kind) begin
        setting_value <= requested_length;
      end
      if (setting_apply) begin
        max_length <= setting_value;
        limit_minus_one <= setting_value - 6'd1;
      end
    end
  end

  // one message every other cycle at most, none while the count is being added or a setting waits
  assign ready_next = ~cfg_ready & ~message_valid & ~add_middle & ~setting_pending_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= ready_next;
    end
  end

endmodule
