module gsr_slice_desc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        entry_start,
  input  logic        start_spill,
  input  logic [21:0] start_index,
  input  logic        entry_close,
  input  logic        invocation_start,
  input  logic        close_needs_stage,
  input  logic [5:0]  close_count,
  input  logic        ring_write,
  input  logic        open_spill,
  input  logic [21:0] open_index,
  input  logic [5:0]  open_count,
  input  logic        grant_request,
  input  logic [11:0] grant_count,
  input  logic        read_fire,
  input  logic        read_next,
  input  logic        retire_head,
  input  logic        retire_next,
  output logic [1:0]  head_valid,
  output logic [1:0]  head_spill,
  output logic [1:0]  head_closed,
  output logic [1:0]  head_granted,
  output logic [1:0]  head_readable,
  output logic [1:0]  head_one_left,
  output logic [1:0]  head_whole,
  output logic        start_direct,
  output logic        empty_joins,
  output logic        outside_stays,
  output logic        descriptor_room,
  output logic        queue_empty
);

  // window of the four oldest entries, slot 0 at the head of the read order. An entry is a strip and up to
  // three empty invocations that follow it. Each entry keeps the distance of its invocation index from the granted
  // total, and is granted while that is negative.
  logic [3:0]  window_valid;
  logic [3:0]  window_spill;
  logic [3:0]  window_closed;
  logic [5:0]  window_avail [4];
  logic [1:0]  window_extra [4];
  logic [21:0] window_distance [4];

  logic [5:0]  updated_valid;
  logic [5:0]  updated_spill;
  logic [5:0]  updated_closed;
  logic [5:0]  updated_avail [6];
  logic [1:0]  updated_extra [6];
  logic [21:0] updated_distance [6];
  logic [3:0]  open_slot;
  logic [3:0]  grow_slot;
  logic [3:0]  drain_slot;

  // invocations granted so far, modulo 2^22
  logic [21:0] granted_total;
  logic [21:0] grant_step;

  // entry indices: next to enter the window, next to be stored
  logic [6:0]  fill_index;
  logic [6:0]  store_index;
  logic [2:0]  window_count;
  logic        read_in_flight;

  // strips in the slice, for the 64-strip bound
  logic [6:0]  queued;
  logic [6:0]  queued_next;
  logic [3:0]  strips_leaving;
  logic [2:0]  head_leaving;
  logic [2:0]  next_leaving;

  // entries that leave the window
  logic [1:0]  shift;

  // open strip outside the window, and a closed entry waiting for the memory
  logic        outside_open;
  logic        staged_valid;
  logic        staged_spill;
  logic [5:0]  staged_count;
  logic [1:0]  staged_extra;
  logic [21:0] staged_index;

  // an empty invocation that joins the entry of the strip before it
  logic        empty_start;
  logic [1:0]  last_slot;
  logic        stage_joinable;
  logic        window_joinable;
  logic        join_stage;
  logic        join_window;
  logic        empty_joined;
  logic [1:0]  stage_extra;

  logic        window_has_room;
  logic [2:0]  insert_slot;
  logic        all_in_window;
  logic        nothing_stored;
  logic        insert_new;
  logic        insert_outside;
  logic        insert_staged;
  logic        insert_any;
  logic        land;
  logic        stage_load;
  logic        staged_write;
  logic        read_issue;
  logic        read_wanted;
  logic        stage_due;
  logic        land_spill;
  logic [5:0]  land_avail;
  logic [1:0]  land_extra;
  logic [19:0] land_distance;
  logic        insert_spill;
  logic        insert_closed;
  logic [5:0]  insert_avail;
  logic [1:0]  insert_extra;
  logic [21:0] insert_index;
  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic [27:0] memory_write_data;
  logic [27:0] memory_read_data;
  logic        room_next;

  // a strip that bypasses the memory goes in behind the one arriving from it
  assign insert_slot = window_count + {2'd0, read_in_flight};
  assign window_has_room = (insert_slot < 3'd4);
  // every entry started is in the window when none is stored, staged or open outside it
  assign nothing_stored = (fill_index == store_index);
  assign all_in_window = nothing_stored & ~staged_valid & ~outside_open;
  assign grant_step = grant_request ? {10'd0, grant_count} : 22'd0;

  // an empty invocation joins the entry before it while that entry is staged or is the newest in the window, so it
  // takes no descriptor SRAM access and no window slot. The strip before must end its invocation, which the new
  // invocation shows, and must not be spilled, since a skip passes a spilled strip on its own.
  assign empty_start = entry_start & entry_close & (close_count == 6'd0) & invocation_start;
  // the window's newest entry is joined in slot 2 or 3, which no read retires in the same cycle, or in slot 0 or 1
  // while it holds two unread beats or more, so that it cannot leave in this cycle either
  assign last_slot = 2'(window_count - 3'd1);
  assign stage_joinable = staged_valid & ~staged_spill & (staged_extra != 2'd3);
  assign window_joinable = ~staged_valid & all_in_window & ~read_in_flight & (window_count != 3'd0)
                         & ((window_count >= 3'd3) | (window_avail[last_slot] > 6'd1))
                         & window_closed[last_slot] & ~window_spill[last_slot] & (window_extra[last_slot] != 2'd3);
  assign empty_joins = stage_joinable | window_joinable;
  assign join_stage = empty_start & stage_joinable;
  assign join_window = empty_start & window_joinable;
  assign empty_joined = join_stage | join_window;
  assign stage_extra = staged_extra + {1'b0, join_stage};

  // memory reads come first, so the window does not wait behind a staged write, except in the cycle in which
  // a closing strip needs the stage; the emit input is never held for the memory
  assign read_wanted = ~nothing_stored & window_has_room;
  assign stage_due = staged_valid & ~insert_staged & close_needs_stage;
  assign read_issue = read_wanted & ~stage_due;

  // where the entry at the window's fill index comes from
  assign land = read_in_flight;
  assign insert_new = entry_start & ~empty_joined & all_in_window & window_has_room;
  assign insert_staged = staged_valid & nothing_stored & window_has_room;
  assign insert_outside = outside_open & ~staged_valid & nothing_stored & window_has_room;
  assign insert_any = insert_new | insert_staged | insert_outside;
  // the stage is written only when a closing strip needs it, so that the empty invocations behind its entry can
  // join it however late they come
  assign staged_write = stage_due;

  // a strip that closes outside the window goes to the stage
  assign start_direct = all_in_window & window_has_room;
  assign outside_stays = outside_open & ~insert_outside;
  assign stage_load = entry_close & ((entry_start & ~insert_new & ~empty_joined) | (~entry_start & outside_stays));

  // descriptor memory, one access a cycle: a ring strip as 0 and its count less one, a spilled strip as 1 and 0,
  // an empty invocation as 1 and 1, then the empty invocations that follow and the low 20 bits of the invocation
  // index. A stored entry is never 2^13 invocations or more from the granted total, so 20 bits give its distance.
  assign memory_enable = staged_write | read_issue;
  assign memory_write = staged_write;
  assign memory_address = staged_write ? store_index[5:0] : fill_index[5:0];

  always_comb begin
    memory_write_data = {1'b0, staged_count[4:0] - 5'd1, stage_extra, staged_index[19:0]};
    if (staged_spill) begin
      memory_write_data = {1'b1, 5'd0, 2'd0, staged_index[19:0]};
    end
    if (staged_count == 6'd0) begin
      memory_write_data = {1'b1, 5'd1, stage_extra, staged_index[19:0]};
    end
  end

  gsr_ram_64x28 u_desc (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_write_data),
    .rdata (memory_read_data)
  );

  // entries that enter the window this cycle
  assign land_spill = memory_read_data[27] & ~memory_read_data[22];
  assign land_avail = memory_read_data[27] ? 6'd0 : {1'b0, memory_read_data[26:22]} + 6'd1;
  assign land_extra = memory_read_data[21:20];
  assign land_distance = memory_read_data[19:0] - granted_total[19:0] - grant_step[19:0];

  always_comb begin
    insert_spill = staged_spill;
    insert_closed = 1'b1;
    insert_avail = staged_count;
    insert_extra = stage_extra;
    insert_index = staged_index;
    if (insert_outside) begin
      insert_spill = open_spill;
      insert_closed = entry_close;
      insert_avail = open_count + {5'd0, ring_write};
      insert_extra = 2'd0;
      insert_index = open_index;
    end
    if (insert_new) begin
      insert_spill = start_spill;
      insert_closed = entry_close;
      insert_avail = {5'd0, ring_write};
      insert_extra = 2'd0;
      insert_index = start_index;
    end
  end

  // an entry leaves with its joined empty invocations
  assign shift = {1'b0, retire_head} + {1'b0, retire_next};
  assign head_leaving = retire_head ? 3'd1 + {1'b0, window_extra[0]} : 3'd0;
  assign next_leaving = retire_next ? 3'd1 + {1'b0, window_extra[1]} : 3'd0;
  assign strips_leaving = {1'b0, head_leaving} + {1'b0, next_leaving};

  // beats and closes of the open strip while it sits in the window, reads, grants, then the load
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      open_slot[slot] = window_valid[slot] & ~window_closed[slot];
      grow_slot[slot] = open_slot[slot] & ring_write & ~entry_start;
      drain_slot[slot] = read_fire & (read_next ? (slot == 1) : (slot == 0));
      updated_valid[slot] = window_valid[slot];
      updated_spill[slot] = window_spill[slot];
      updated_closed[slot] = window_closed[slot] | (open_slot[slot] & entry_close & ~entry_start);
      updated_avail[slot] = window_avail[slot];
      updated_extra[slot] = window_extra[slot];
      updated_distance[slot] = window_distance[slot] - grant_step;
      if (grow_slot[slot] & ~drain_slot[slot]) begin
        updated_avail[slot] = window_avail[slot] + 6'd1;
      end
      if (drain_slot[slot] & ~grow_slot[slot]) begin
        updated_avail[slot] = window_avail[slot] - 6'd1;
      end
    end
    if (join_window) begin
      updated_extra[{1'b0, last_slot}] = window_extra[last_slot] + 2'd1;
    end
    for (int slot = 4; slot < 6; slot++) begin
      updated_valid[slot] = 1'b0;
      updated_spill[slot] = 1'b0;
      updated_closed[slot] = 1'b0;
      updated_avail[slot] = '0;
      updated_extra[slot] = '0;
      updated_distance[slot] = '0;
    end
    if (land) begin
      updated_valid[window_count] = 1'b1;
      updated_spill[window_count] = land_spill;
      updated_closed[window_count] = 1'b1;
      updated_avail[window_count] = land_avail;
      updated_extra[window_count] = land_extra;
      updated_distance[window_count] = {{2{land_distance[19]}}, land_distance};
    end
    if (insert_any) begin
      updated_valid[insert_slot] = 1'b1;
      updated_spill[insert_slot] = insert_spill;
      updated_closed[insert_slot] = insert_closed;
      updated_avail[insert_slot] = insert_avail;
      updated_extra[insert_slot] = insert_extra;
      updated_distance[insert_slot] = insert_index - granted_total - grant_step;
    end
  end

  // up to two entries leave the window in a cycle: a passed head and the next entry's last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_spill <= '0;
      window_closed <= '0;
      for (int slot = 0; slot < 4; slot++) begin
        window_avail[slot] <= '0;
        window_extra[slot] <= '0;
        window_distance[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        window_valid[slot] <= updated_valid[slot + int'(shift)];
        window_spill[slot] <= updated_spill[slot + int'(shift)];
        window_closed[slot] <= updated_closed[slot + int'(shift)];
        window_avail[slot] <= updated_avail[slot + int'(shift)];
        window_extra[slot] <= updated_extra[slot + int'(shift)];
        window_distance[slot] <= updated_distance[slot + int'(shift)];
      end
    end
  end

  // indices and grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_index <= '0;
      store_index <= '0;
      window_count <= '0;
      read_in_flight <= 1'b0;
      granted_total <= '0;
    end else begin
      fill_index <= fill_index + {6'd0, insert_any | read_issue};
      store_index <= store_index + {6'd0, insert_any | staged_write};
      window_count <= window_count + {2'd0, land} + {2'd0, insert_any} - {1'b0, shift};
      read_in_flight <= read_issue;
      granted_total <= granted_total + grant_step;
    end
  end

  // stage and outside flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      outside_open <= 1'b0;
    end else begin
      staged_valid <= (staged_valid & ~insert_staged & ~staged_write) | stage_load;
      if (entry_start & ~insert_new & ~entry_close) begin
        outside_open <= 1'b1;
      end
      if (insert_outside | (outside_open & entry_close)) begin
        outside_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_spill <= 1'b0;
      staged_count <= '0;
      staged_extra <= '0;
      staged_index <= '0;
    end else if (stage_load) begin
      staged_spill <= entry_start ? start_spill : open_spill;
      staged_count <= close_count;
      staged_extra <= 2'd0;
      staged_index <= entry_start ? start_index : open_index;
    end else if (join_stage) begin
      staged_extra <= stage_extra;
    end
  end

  // room for a strip in the next cycle
  assign queued_next = queued + {6'd0, entry_start} - {3'd0, strips_leaving};

  always_comb begin
    room_next = (queued <= 7'd63);
    if (entry_start & (strips_leaving == 4'd0)) begin
      room_next = (queued <= 7'd62);
    end
    if (~entry_start & (strips_leaving != 4'd0)) begin
      room_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      descriptor_room <= 1'b1;
      queue_empty <= 1'b1;
    end else begin
      queued <= queued_next;
      descriptor_room <= room_next;
      queue_empty <= (queued_next == 7'd0);
    end
  end

  // head view for the read control; a grant captured now counts at once
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      head_valid[slot] = window_valid[slot];
      head_spill[slot] = window_spill[slot];
      head_closed[slot] = window_closed[slot];
      head_granted[slot] = window_distance[slot][21] | (grant_request & (window_distance[slot][21:12] == 10'd0) & (window_distance[slot][11:0] < grant_count));
      head_readable[slot] = (window_avail[slot] != 6'd0);
      head_one_left[slot] = (window_avail[slot] == 6'd1);
    end
  end

  // the last joined empty invocation is granted by the grants already counted, so the entry can leave whole; a
  // granted distance lies in -3..-1 only when its upper bits are all ones
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      head_whole[slot] = (window_extra[slot] == 2'd0)
                       | (window_distance[slot][21] & (~&window_distance[slot][20:2]
                                                       | ({1'b0, window_distance[slot][1:0]} + {1'b0, window_extra[slot]} < 3'd4)));
    end
  end

endmodule
