module gsr_merger_planner
  import gsr_merger_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             head_valid,
  input  logic [63:0]      head_data,
  output logic             pop,
  output logic [7:0]       grant_index,

  input  logic [3:0]       record_present,
  input  logic [3:0]       record_closed,
  input  logic [3:0]       record_spill,
  input  logic [3:0]       record_cut,
  input  logic [23:0]      record_count,
  output logic [3:0]       record_take,
  output logic [3:0]       record_take_open,
  input  logic [3:0]       record_open_ring,

  input  logic             item_room,
  output logic             item_push,
  output item_t            item,

  input  logic [3:0]       ending,
  output logic             switch_ready,
  output logic             switch_behind,
  input  logic [3:0]       settled,
  output logic [1:0]       switch_slice,
  output item_t            switch_item,
  input  logic             switch_taken,

  input  logic             settings_applied,
  input  logic             drained,
  output settings_t        settings,
  output logic             settings_flush,
  output logic             group_waiting,

  output logic             plan_active,
  output logic [1:0]       plan_slice,
  output logic [11:0]      plan_left,
  output logic             plan_spill,
  output logic [1:0]       plan_spill_slice,
  output logic [4:0]       plan_spill_lines,
  output logic             planner_idle
);

  logic [3:0]  op;
  logic        is_order;
  logic        is_field;
  logic        is_report;
  logic [11:0] order_count;

  logic        active;
  logic [1:0]  slice;
  logic [11:0] left;
  logic        grant_pending;
  logic        run_open;
  logic [7:0]  popped;
  logic [6:0]  behind [4];
  logic        token_empty;

  settings_t   group;
  logic        group_open;
  logic        group_pending;
  logic        group_close;
  logic        group_field;
  logic        flush;

  logic        present;
  logic        closed;
  logic        spilled;
  logic        cut;
  logic [5:0]  count;
  logic        empty;
  logic        joined;
  logic        send_open;
  logic        end_run;
  logic        retire;
  logic        last_record;
  logic        more;
  logic        emit;
  item_kind_t  emit_kind;
  logic        emit_open;
  logic [11:0] granted;

  logic        token_pop;
  logic        token_start;
  logic [1:0]  next_slice;

  // token decode
  assign op = head_data[63:60];
  assign is_order = op == OP_ORDER;
  assign is_field = (op >= OP_SO_BASE) && (op <= OP_DRAW_CTRL);
  assign is_report = op == OP_SO_REPORT;
  assign order_count = head_data[11:0];

  // a group of state tokens closes before the next order token, or with its report
  assign group_close = !active && head_valid
                     && ((is_order && group_open) || is_report)
                     && item_room && !group_pending;
  assign group_field = !active && head_valid && is_field && (group_open || !group_pending);
  // the next order token starts in the cycle in which the token before retires its last record
  assign token_start = (!active || (retire && last_record)) && head_valid && is_order && !group_open;
  assign token_pop = token_start || switch_taken || group_field || (group_close && is_report)
                   || (!active && head_valid && !is_order && !is_field && !is_report);

  // a group that no token follows is applied once every beat before it has left
  assign flush = group_open && drained && !head_valid;

  // head record of the token's slice
  assign present = record_present[slice];
  assign closed = record_closed[slice];
  assign spilled = record_spill[slice];
  assign count = record_count[slice * 6 +: 6];

  // the cut flag of an empty invocation marks one that joined the slice's descriptor entry before it
  assign empty = count == 6'd0;
  assign cut = record_cut[slice] && !empty;
  assign joined = record_cut[slice] && empty;
  assign last_record = !cut && (left == 12'd1);
  assign more = !last_record;

  // standing grant, open run until a spilled or last strip
  assign send_open = active && !run_open && (!present || (!closed && !spilled)) && item_room;
  assign end_run = active && run_open && present && spilled && item_room;
  assign retire = active && present && closed && !(spilled && run_open) && item_room;

  // the token's last strip ends in the capture register, and the next order token can be granted at once. A slice
  // that passes over an entry without vertices or a skipped spilled strip drops an allowance when the entry behind
  // has no vertices, although the entry after that may hold readable beats, so no dropped allowance then shows the
  // slice read up. Up to three such entries before the strip are passed once its run is old enough.
  assign next_slice = head_data[57:56];
  assign switch_ready = active && run_open && (left == 12'd1) && record_open_ring[slice] && ending[slice]
                      && (behind[slice] < 7'd4)
                      && head_valid && is_order && !group_open && (order_count != 12'd0) && (next_slice != slice);
  assign switch_slice = slice;
  assign switch_behind = behind[slice] != 7'd0;

  always_comb begin
    switch_item = '0;
    switch_item.kind = ITEM_RING;
    switch_item.slice = next_slice;
    switch_item.open = 1'b1;
    switch_item.grant = 1'b1;
    switch_item.invocations = order_count;
  end

  // what a retired record sends
  always_comb begin
    emit = 1'b0;
    emit_kind = ITEM_RING;
    emit_open = 1'b1;
    if (send_open) begin
      emit = 1'b1;
    end else if (end_run) begin
      emit = 1'b1;
      emit_kind = ITEM_CLOSE;
      emit_open = 1'b0;
    end else if (retire) begin
      emit_open = 1'b0;
      if (spilled) begin
        emit = 1'b1;
        emit_kind = empty ? ITEM_SKIP : ITEM_SPILL;
      end else if (!empty) begin
        emit = 1'b1;
        emit_kind = run_open ? ITEM_CLOSE : ITEM_RING;
        emit_open = more;
      end else if (last_record && run_open) begin
        emit = 1'b1;
        emit_kind = ITEM_CLOSE;
      end else if (last_record && grant_pending) begin
        emit = 1'b1;
        emit_kind = ITEM_GRANT;
      end
    end
  end

  // item to the issuer
  always_comb begin
    item = '0;
    if (group_close) begin
      item.kind = ITEM_STATE;
    end else begin
      item.kind = emit_kind;
      item.slice = slice;
      item.count = (send_open || end_run) ? 6'd0 : count;
      item.open = emit_open;
      item.grant = grant_pending;
      item.risky = retire && !empty && ((behind[slice] > 7'd3) || (count == 6'd1));
      item.after_pass = retire && (behind[slice] == 7'd1) && (count > 6'd1) && (count < 6'd4);
      item.after_two = retire && !empty && (behind[slice] == 7'd2);
      item.after_three = retire && !empty && (behind[slice] == 7'd3);
      item.lead_empty = token_empty;
      item.invocations = granted;
    end
  end

  assign item_push = group_close || emit;

  // token and record sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slice <= 2'd0;
      left <= 12'd0;
      granted <= 12'd0;
      grant_pending <= 1'b0;
      run_open <= 1'b0;
      popped <= 8'd0;
    end else begin
      if (token_pop) begin
        popped <= popped + 8'd1;
      end
      if (switch_taken) begin
        slice <= next_slice;
        left <= order_count;
        granted <= order_count;
        grant_pending <= 1'b0;
        run_open <= 1'b1;
      end else if (token_start) begin
        active <= order_count != 12'd0;
        slice <= head_data[57:56];
        left <= order_count;
        granted <= order_count;
        grant_pending <= 1'b1;
        run_open <= 1'b0;
      end else begin
        if (emit) begin
          grant_pending <= 1'b0;
          run_open <= emit_open;
        end
        if (retire) begin
          if (!cut) begin
            left <= left - 12'd1;
          end
          if (last_record) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // descriptor entries that the slice passes over (empty invocations that joined no entry, and spilled strips)
  // since its last strip read from the ring. The slice passes one of them a cycle, and a strip read right after
  // them can find its window not yet refilled from the descriptor SRAM. The slice holds at most 64, and passes one
  // a cycle while it rests with nothing left to read in front of them and their grants sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        behind[n] <= 7'd0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        if ((switch_taken || (retire && !empty && !spilled)) && (slice == 2'(n))) begin
          behind[n] <= 7'd0;
        end else if (retire && (slice == 2'(n)) && (spilled || !joined)) begin
          if (behind[n] != 7'd64) begin
            behind[n] <= behind[n] + 7'd1;
          end
        end else if (settled[n] && !(active && grant_pending && (slice == 2'(n))) && (behind[n] != 7'd0)) begin
          behind[n] <= behind[n] - 7'd1;
        end
      end
    end
  end

  // an empty invocation of the token before its first strip, which the token's own grant lets the slice pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_empty <= 1'b0;
    end else if (switch_taken || token_start) begin
      token_empty <= 1'b0;
    end else if (retire && empty) begin
      token_empty <= 1'b1;
    end
  end

  // state token group, held until applied
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      group_pending <= 1'b0;
    end else begin
      if (group_close || flush) begin
        group_open <= 1'b0;
      end else if (group_field) begin
        group_open <= 1'b1;
      end
      if (group_close) begin
        group_pending <= 1'b1;
      end else if (settings_applied) begin
        group_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((group_field || group_close) && !group_open) begin
      group <= '0;
    end
    if (group_close) begin
      group.report <= is_report;
    end
    if (group_field) begin
      case (op)
        OP_SO_BASE: begin
          group.base_set <= 1'b1;
          group.base <= head_data[39:5];
          group.clear <= 1'b1;
        end
        OP_SO_SIZE: begin
          group.size_set <= 1'b1;
          group.size <= head_data[31:5];
          group.clear <= 1'b1;
        end
        OP_SO_OFFSET: begin
          group.offset_set <= 1'b1;
          group.offset <= head_data[31:5];
          group.clear <= 1'b1;
        end
        default: begin
          group.control <= 1'b1;
          group.so_enable <= head_data[0];
          group.rast_enable <= head_data[1];
        end
      endcase
    end
  end

  assign settings = group;
  assign settings_flush = flush;
  assign group_waiting = group_open;
  assign pop = token_pop;
  assign grant_index = popped;
  assign record_take = {4{retire}} & (4'b0001 << slice);
  assign record_take_open = {4{switch_taken}} & (4'b0001 << slice);
  assign plan_active = active;
  assign plan_slice = slice;
  assign plan_left = left;
  assign plan_spill = retire && spilled && (count != 6'd0);
  assign plan_spill_slice = slice;
  assign plan_spill_lines = 5'((7'(count) + 7'd1) >> 1);
  assign planner_idle = !active && !group_pending;

endmodule
