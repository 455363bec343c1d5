module gsr_readback_lookahead #(
  parameter int WINDOW_BEATS = 256
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic        look_req,
  output logic [7:0]  look_index,
  input  logic        look_valid,
  input  logic [63:0] look_data,
  input  logic [8:0]  queue_count,
  input  logic [7:0]  grant_index,

  output logic [1:0]  record_slice,
  output logic [3:0]  record_index,
  input  logic [8:0]  record_entry,
  input  logic [27:0] record_fill,
  input  logic [27:0] record_first,

  input  logic        plan_active,
  input  logic [1:0]  plan_slice,
  input  logic [11:0] plan_left,
  input  logic [27:0] planned,

  output logic [23:0] quota,
  output logic        publish
);

  // A walk sums the beats ahead of the planner, token by token and strip by strip, and the spilled lines of each
  // slice among them, which become the slices' line quotas when the walk stops. Lines beyond a slice's eight
  // reserved ones come from the shared pool, which is handed out in merger order and never oversubscribed.
  localparam int RESERVED = 8;
  localparam int READABLE = 16;
  localparam int SHARED = 32;
  typedef enum logic [2:0] {
    WALK_START,
    WALK_TOKEN,
    WALK_READ,
    WALK_USE,
    WALK_PUBLISH
  } walk_t;

  walk_t       state;
  logic [7:0]  fetch;
  logic        waiting;
  logic        walking;
  logic        ask;
  logic        take;
  logic        store;
  logic [1:0]  stored;
  logic [1:0]  stored_next;
  logic        write_side;
  logic        read_side;
  logic        token_order [2];
  logic [1:0]  token_slice [2];
  logic [11:0] token_count [2];
  logic [1:0]  slice;
  logic [11:0] left;
  logic [6:0]  pointer [4];
  logic [9:0]  beats;
  logic [5:0]  lines [4];
  logic [5:0]  published [4];
  logic [8:0]  entry;

  logic [7:0]  distance;
  logic [6:0]  relative;
  logic        beyond;
  logic        is_order;
  logic [11:0] order_count;
  logic        exhausted;
  logic        entry_closed;
  logic        entry_spill;
  logic        entry_cut;
  logic [5:0]  entry_count;
  logic [4:0]  entry_lines;
  logic [6:0]  lines_sum;
  logic [6:0]  pool;
  logic [6:0]  pool_start;
  logic [6:0]  pool_next;
  logic [7:0]  demand_old;
  logic [7:0]  demand_new;
  logic [6:0]  held [4];

  // token position relative to the queue head, and record position relative to the record head
  assign distance = fetch - grant_index;
  assign exhausted = 9'(distance) >= queue_count;
  assign relative = pointer[slice] - record_first[slice * 7 +: 7];
  assign beyond = (relative >= record_fill[slice * 7 +: 7]) || (relative >= 7'(READABLE));

  assign is_order = (look_data[63:60] == 4'd1) && (look_data[11:0] != 12'd0);
  assign order_count = look_data[11:0];

  assign entry_closed = entry[8];
  assign entry_spill = entry[7];
  assign entry_cut = entry[6] && (entry[5:0] != 6'd0);
  assign entry_count = entry[5:0];
  assign entry_lines = 5'((7'(entry_count) + 7'd1) >> 1);
  assign lines_sum = 7'(lines[slice]) + 7'(entry_lines);

  // shared lines wanted by the planned strips, and by a slice with this strip added
  always_comb begin
    pool_start = 7'd0;
    for (int n = 0; n < 4; n++) begin
      held[n] = planned[n * 7 +: 7];
      if (held[n] > 7'(RESERVED)) begin
        pool_start = pool_start + held[n] - 7'(RESERVED);
      end
    end
    demand_old = 8'(held[slice]) + 8'(lines[slice]);
    demand_new = demand_old + 8'(entry_lines);
    demand_old = (demand_old > 8'(RESERVED)) ? demand_old - 8'(RESERVED) : 8'd0;
    demand_new = (demand_new > 8'(RESERVED)) ? demand_new - 8'(RESERVED) : 8'd0;
    pool_next = 7'(8'(pool) + demand_new - demand_old);
  end

  // tokens read ahead of the walk
  assign walking = (state != WALK_START) && (state != WALK_PUBLISH);
  assign take = (state == WALK_TOKEN) && (stored != 2'd0);
  assign store = look_valid && walking;
  assign stored_next = stored + 2'(store) - 2'(take);
  assign ask = walking && (!waiting || look_valid) && (stored_next <= 2'd1) && !exhausted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      stored <= 2'd0;
      write_side <= 1'b0;
      read_side <= 1'b0;
    end else begin
      waiting <= ask || (waiting && !look_valid);
      if (state == WALK_START) begin
        stored <= 2'd0;
        write_side <= 1'b0;
        read_side <= 1'b0;
      end else begin
        stored <= stored_next;
        write_side <= write_side ^ store;
        read_side <= read_side ^ take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      token_order[write_side] <= is_order;
      token_slice[write_side] <= look_data[57:56];
      token_count[write_side] <= order_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_START;
      fetch <= 8'd0;
      slice <= 2'd0;
      left <= 12'd0;
      beats <= 10'd0;
      for (int n = 0; n < 4; n++) begin
        pointer[n] <= 7'd0;
        lines[n] <= 6'd0;
        published[n] <= 6'd0;
      end
    end else begin
      case (state)
        WALK_START: begin
          fetch <= grant_index;
          slice <= plan_slice;
          left <= plan_left;
          beats <= 10'd0;
          pool <= pool_start;
          for (int n = 0; n < 4; n++) begin
            pointer[n] <= record_first[n * 7 +: 7];
            lines[n] <= 6'd0;
          end
          if (!waiting) begin
            state <= plan_active ? WALK_READ : WALK_TOKEN;
          end
        end

        WALK_TOKEN: begin
          if (take) begin
            if (token_order[read_side]) begin
              slice <= token_slice[read_side];
              left <= token_count[read_side];
              state <= WALK_READ;
            end
          end else if (!waiting && exhausted) begin
            state <= WALK_PUBLISH;
          end
        end

        WALK_READ: begin
          if (beyond) begin
            state <= WALK_PUBLISH;
          end else begin
            state <= WALK_USE;
          end
        end

        WALK_USE: begin
          if (!entry_closed || (entry_spill && pool_next > 7'(SHARED))) begin
            state <= WALK_PUBLISH;
          end else begin
            pointer[slice] <= pointer[slice] + 7'd1;
            beats <= beats + 10'(entry_count);
            if (entry_spill) begin
              lines[slice] <= (lines_sum > 7'd63) ? 6'd63 : 6'(lines_sum);
              pool <= pool_next;
            end
            if (!entry_cut) begin
              left <= left - 12'd1;
            end
            if (beats + 10'(entry_count) >= 10'(WINDOW_BEATS)) begin
              state <= WALK_PUBLISH;
            end else if (!entry_cut && left == 12'd1) begin
              state <= WALK_TOKEN;
            end else begin
              state <= WALK_READ;
            end
          end
        end

        default: begin
          for (int n = 0; n < 4; n++) begin
            published[n] <= lines[n];
          end
          state <= WALK_START;
        end
      endcase
      if (ask) begin
        fetch <= fetch + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WALK_READ) begin
      entry <= record_entry;
    end
  end

  // a token found in the queue stays there until popped, and the queue adds its head position back
  assign publish = state == WALK_PUBLISH;
  assign look_req = ask;
  assign look_index = distance;
  assign record_slice = slice;
  assign record_index = pointer[slice][3:0];

  for (genvar n = 0; n < 4; n++) begin : g_quota
    assign quota[n * 6 +: 6] = published[n];
  end

endmodule
