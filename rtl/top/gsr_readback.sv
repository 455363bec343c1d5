module gsr_readback #(
  parameter int WINDOW_BEATS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [135:0] spill_base,
  input  logic [63:0]  spill_size,
  input  logic         spill_update,
  input  logic [3:0]   spill_done,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [1:0]   rd_slice,
  output logic [33:0]  rd_addr,
  input  logic         rdat_valid,
  input  logic [1:0]   rdat_slice,
  input  logic [255:0] rdat_data,
  input  logic         rdat_last,

  input  logic         rb_req,
  input  logic [1:0]   rb_slice,
  input  logic         rb_last,
  output logic [3:0]   rb_ready,
  output logic [3:0]   rb_ready_two,
  output logic [3:0]   rb_half,
  output logic [1:0]   rb_busy,
  output logic         rb_valid,
  output logic [255:0] rb_data,
  output logic [3:0]   line_free,

  output logic         look_req,
  output logic [7:0]   look_index,
  input  logic         look_valid,
  input  logic [63:0]  look_data,
  input  logic [8:0]   queue_count,
  input  logic [7:0]   grant_index,
  output logic [1:0]   record_slice,
  output logic [3:0]   record_index,
  input  logic [8:0]   record_entry,
  input  logic [27:0]  record_fill,
  input  logic [27:0]  record_first,
  input  logic         plan_active,
  input  logic [1:0]   plan_slice,
  input  logic [11:0]  plan_left,
  input  logic         plan_spill,
  input  logic [1:0]   plan_spill_slice,
  input  logic [4:0]   plan_spill_lines,

  output logic         readback_idle
);

  // Line slot s holds vertex 2k of its line in the low memory and 2k+1 in the high memory, both at address s.
  // Slots 8n to 8n+7 are reserved for slice n, and slots 32 to 63 are shared.
  localparam int SLOTS = 64;

  logic [5:0]   next_slot [SLOTS];
  logic [63:0]  free;

  logic [15:0]  line_index [4];
  logic [16:0]  written [4];
  logic [5:0]   head [4];
  logic [5:0]   fill [4];
  logic [5:0]   tail [4];
  logic [5:0]   allocated [4];
  logic [5:0]   linked [4];
  logic [5:0]   complete [4];
  logic         half [4];
  logic [6:0]   planned [4];
  logic [23:0]  quota;
  logic         publish;
  logic [27:0]  planned_flat;
  logic [6:0]   walked [4];
  logic [6:0]   since [4];
  logic [6:0]   remaining [4];

  logic [5:0]   head_slot;
  logic         consume;
  logic [5:0]   head_following;
  logic [5:0]   fill_slot;
  logic         finished;
  logic [5:0]   fill_following;

  logic [3:0]   eligible;
  logic [3:0]   urgent;
  logic [3:0]   candidate;
  logic [3:0]   own_free;
  logic [3:0]   shared_ok;
  logic [7:0]   target [4];
  logic         pick_valid;
  logic [1:0]   pick_slice;
  logic [5:0]   pick_slot;
  logic [1:0]   rotate;
  logic [1:0]   choice;
  logic         choice_valid;
  logic [5:0]   choice_slot;
  logic [2:0]   own_first [4];
  logic [4:0]   shared_first;
  logic         request_free;
  logic         pick;
  logic         commit;

  logic         arrive_valid;
  logic         arrive_high;
  logic [5:0]   arrive_slot;
  logic [255:0] arrive_data;
  logic         arrive_clk;
  logic         store_valid;
  logic         store_high;
  logic [5:0]   store_slot;
  logic [255:0] store_data;
  logic         store_clk;

  logic         read_valid;
  logic         read_high;
  logic [5:0]   read_slot;
  logic         fetch_valid;
  logic         fetch_high;
  logic         result_valid;
  logic [255:0] result_data;
  logic         result_clk;
  logic [3:0]   freed;

  logic         low_write;
  logic         high_write;
  logic         low_read;
  logic         high_read;
  logic [255:0] low_rdata;
  logic [255:0] high_rdata;
  logic         idle;

  // lookahead quotas for the shared slots
  gsr_readback_lookahead #(
    .WINDOW_BEATS (WINDOW_BEATS)
  ) u_lookahead (
    .clk          (clk),
    .rst_n        (rst_n),
    .look_req     (look_req),
    .look_index   (look_index),
    .look_valid   (look_valid),
    .look_data    (look_data),
    .queue_count  (queue_count),
    .grant_index  (grant_index),
    .record_slice (record_slice),
    .record_index (record_index),
    .record_entry (record_entry),
    .record_fill  (record_fill),
    .record_first (record_first),
    .plan_active  (plan_active),
    .plan_slice   (plan_slice),
    .plan_left    (plan_left),
    .planned      (planned_flat),
    .quota        (quota),
    .publish      (publish)
  );

  // A slice may hold lines for its planned strips and for the rest of its quota. Strips planned since the
  // published walk began are in both, so they are taken off the quota.
  for (genvar n = 0; n < 4; n++) begin : g_planned
    assign planned_flat[n * 7 +: 7] = planned[n];
    assign remaining[n] = (7'(quota[n * 6 +: 6]) > since[n]) ? 7'(quota[n * 6 +: 6]) - since[n] : 7'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        walked[n] <= 7'd0;
        since[n] <= 7'd0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        logic [6:0] step;
        step = (plan_spill && plan_spill_slice == 2'(n)) ? 7'(plan_spill_lines) : 7'd0;
        if (publish) begin
          since[n] <= walked[n] + step;
          walked[n] <= 7'd0;
        end else begin
          since[n] <= (since[n] > 7'd100) ? since[n] : since[n] + step;
          walked[n] <= (walked[n] > 7'd100) ? walked[n] : walked[n] + step;
        end
      end
    end
  end

  // a request consumes its line with the high beat, or with a strip's last beat in the low half
  assign head_slot = head[rb_slice];
  assign consume = rb_req && (half[rb_slice] || rb_last);
  assign head_following = next_slot[head_slot];

  // read data, a line complete with its second beat
  assign fill_slot = fill[rdat_slice];
  assign finished = rdat_valid && rdat_last;
  assign fill_following = next_slot[fill_slot];

  // Line status for the merger, which adds its own request of this cycle. A request decided now reads its memory
  // two cycles later, in the cycle that the beat now on rdat is written there.
  for (genvar n = 0; n < 4; n++) begin : g_ready
    assign rb_ready[n] = complete[n] != 6'd0;
    assign rb_ready_two[n] = complete[n] > 6'd1;
    assign rb_half[n] = half[n];
  end

  assign rb_busy = {rdat_valid && rdat_last, rdat_valid && !rdat_last};

  // Slots are chosen from registered counts, and slices whose planned strips still lack lines go first. The
  // counts and the free mask change when a slot is picked, the slot list and the read request in the next cycle.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      target[n] = 8'(planned[n]) + 8'(remaining[n]);
      own_free[n] = free[n * 8 +: 8] != 8'd0;
      shared_ok[n] = (free[63:32] != 32'd0) && (8'(allocated[n]) < target[n]);
      eligible[n] = (written[n] != 17'd0) && (own_free[n] || shared_ok[n]);
      urgent[n] = eligible[n] && (7'(allocated[n]) < planned[n]);
      own_first[n] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (free[n * 8 + i]) begin
          own_first[n] = 3'(i);
        end
      end
    end
    shared_first = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (free[32 + i]) begin
        shared_first = 5'(i);
      end
    end
    candidate = (urgent != 4'd0) ? urgent : eligible;
    choice = 2'd0;
    choice_valid = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (candidate[2'(rotate + 2'(k))]) begin
        choice = rotate + 2'(k);
        choice_valid = 1'b1;
      end
    end
    choice_slot = own_free[choice] ? {1'b0, choice, own_first[choice]} : {1'b1, shared_first};
  end

  assign request_free = !rd_valid || rd_ready;
  assign commit = pick_valid && request_free;
  assign pick = choice_valid && (!pick_valid || commit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      rotate <= 2'd0;
    end else begin
      if (pick) begin
        pick_valid <= 1'b1;
        rotate <= choice + 2'd1;
      end else if (commit) begin
        pick_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pick_slice <= choice;
      pick_slot <= choice_slot;
    end
  end

  // line reads toward the AXI master
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (commit) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      rd_slice <= pick_slice;
      rd_addr <= spill_base[pick_slice * 34 +: 34] + 34'(line_index[pick_slice]);
    end
  end

  // per slice region pointers, slot lists and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= {64{1'b1}};
      for (int n = 0; n < 4; n++) begin
        line_index[n] <= 16'd0;
        written[n] <= 17'd0;
        allocated[n] <= 6'd0;
        linked[n] <= 6'd0;
        complete[n] <= 6'd0;
        half[n] <= 1'b0;
        planned[n] <= 7'd0;
      end
    end else begin
      if (pick) begin
        free[choice_slot] <= 1'b0;
      end
      if (consume) begin
        free[head_slot] <= 1'b1;
      end
      for (int n = 0; n < 4; n++) begin
        logic pick_here;
        logic commit_here;
        logic consume_here;
        logic finish_here;
        logic request_here;
        logic planned_here;

        pick_here = pick && (choice == 2'(n));
        commit_here = commit && (pick_slice == 2'(n));
        consume_here = consume && (rb_slice == 2'(n));
        finish_here = finished && (rdat_slice == 2'(n));
        request_here = rb_req && (rb_slice == 2'(n));
        planned_here = plan_spill && (plan_spill_slice == 2'(n));

        if (spill_update) begin
          line_index[n] <= 16'd0;
        end else if (commit_here) begin
          if (line_index[n] + 16'd1 == spill_size[n * 16 +: 16]) begin
            line_index[n] <= 16'd0;
          end else begin
            line_index[n] <= line_index[n] + 16'd1;
          end
        end

        written[n] <= written[n] + 17'(spill_done[n]) - 17'(pick_here);
        allocated[n] <= allocated[n] + 6'(pick_here) - 6'(consume_here);
        linked[n] <= linked[n] + 6'(commit_here) - 6'(consume_here);
        complete[n] <= complete[n] + 6'(finish_here) - 6'(consume_here);

        if (consume_here) begin
          half[n] <= 1'b0;
        end else if (request_here) begin
          half[n] <= 1'b1;
        end

        if (planned_here) begin
          planned[n] <= planned[n] + 7'(plan_spill_lines) - 7'(consume_here && (planned[n] != 7'd0));
        end else if (consume_here && (planned[n] != 7'd0)) begin
          planned[n] <= planned[n] - 7'd1;
        end
      end
    end
  end

  // slot lists, with head the line being read, fill the next line to receive data and tail the newest
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      logic commit_here;
      logic consume_here;
      logic finish_here;

      commit_here = commit && (pick_slice == 2'(n));
      consume_here = consume && (rb_slice == 2'(n));
      finish_here = finished && (rdat_slice == 2'(n));

      if (linked[n] == 6'(consume_here)) begin
        head[n] <= pick_slot;
      end else if (consume_here) begin
        head[n] <= head_following;
      end

      if ((linked[n] - complete[n]) == 6'(finish_here)) begin
        fill[n] <= pick_slot;
      end else if (finish_here) begin
        fill[n] <= fill_following;
      end

      if (commit_here) begin
        tail[n] <= pick_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit && linked[pick_slice] != 6'd0) begin
      next_slot[tail[pick_slice]] <= pick_slot;
    end
  end

  // read data is written two cycles after it arrives, so that the merger's reads can keep clear of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      arrive_valid <= rdat_valid;
      store_valid <= arrive_valid;
    end
  end

  gsr_clock_gate u_arrive_gate (
    .clk          (clk),
    .enable       (rdat_valid),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    arrive_data <= rdat_data;
    arrive_high <= rdat_last;
    arrive_slot <= fill_slot;
  end

  gsr_clock_gate u_store_gate (
    .clk          (clk),
    .enable       (arrive_valid),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_data <= arrive_data;
    store_high <= arrive_high;
    store_slot <= arrive_slot;
  end

  // merger reads, with slot and half in the request cycle, memory in the next and the output register after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      fetch_valid <= 1'b0;
      result_valid <= 1'b0;
      freed <= 4'd0;
    end else begin
      read_valid <= rb_req;
      fetch_valid <= read_valid;
      result_valid <= fetch_valid;
      freed <= consume ? (4'b0001 << rb_slice) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_req) begin
      read_slot <= head_slot;
      read_high <= half[rb_slice];
    end
    if (read_valid) begin
      fetch_high <= read_high;
    end
  end

  gsr_clock_gate u_result_gate (
    .clk          (clk),
    .enable       (fetch_valid),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= fetch_high ? high_rdata : low_rdata;
  end

  // line memories
  assign low_write = store_valid && !store_high;
  assign high_write = store_valid && store_high;
  assign low_read = read_valid && !read_high;
  assign high_read = read_valid && read_high;

  gsr_ram_64x256 u_readback_ram_low (
    .clk   (clk),
    .ce    (low_write || low_read),
    .we    (low_write),
    .addr  (low_write ? store_slot : read_slot),
    .wdata (store_data),
    .rdata (low_rdata)
  );

  gsr_ram_64x256 u_readback_ram_high (
    .clk   (clk),
    .ce    (high_write || high_read),
    .we    (high_write),
    .addr  (high_write ? store_slot : read_slot),
    .wdata (store_data),
    .rdata (high_rdata)
  );

  // idle when no spilled line waits anywhere on the read path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (written[0] == 17'd0) && (written[1] == 17'd0) && (written[2] == 17'd0) && (written[3] == 17'd0)
           && (allocated[0] == 6'd0) && (allocated[1] == 6'd0) && (allocated[2] == 6'd0) && (allocated[3] == 6'd0)
           && !pick_valid && !rd_valid && !arrive_valid && !store_valid
           && !read_valid && !fetch_valid && !result_valid;
    end
  end

  assign rb_valid = result_valid;
  assign rb_data = result_data;
  assign line_free = freed;
  assign readback_idle = idle;

endmodule
