module gsr_slice_desc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        entry_start,
  input  logic        start_spill,
  input  logic [21:0] start_index,
  input  logic        entry_close,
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
  output logic        start_direct,
  output logic        outside_stays,
  output logic        descriptor_room,
  output logic        queue_empty
);

  // window of the four oldest strips, slot 0 at the head of the read order. Each strip keeps the
  // distance of its invocation index from the granted total, and is granted while that is negative.
  logic [3:0]  window_valid;
  logic [3:0]  window_spill;
  logic [3:0]  window_closed;
  logic [5:0]  window_avail [4];
  logic [21:0] window_distance [4];

  logic [5:0]  updated_valid;
  logic [5:0]  updated_spill;
  logic [5:0]  updated_closed;
  logic [5:0]  updated_avail [6];
  logic [21:0] updated_distance [6];
  logic [3:0]  open_slot;
  logic [3:0]  grow_slot;
  logic [3:0]  drain_slot;

  // invocations granted so far, modulo 2^22
  logic [21:0] granted_total;
  logic [21:0] grant_step;

  // strip indices: next to start, window head, next to enter the window, next to be stored
  logic [6:0]  tail_index;
  logic [6:0]  head_index;
  logic [6:0]  fill_index;
  logic [6:0]  store_index;
  logic [2:0]  window_count;
  logic        read_in_flight;
  logic [1:0]  retire_count;

  // open strip outside the window, and a closed strip waiting for the memory
  logic        outside_open;
  logic        staged_valid;
  logic        staged_spill;
  logic [5:0]  staged_count;
  logic [21:0] staged_index;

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
  logic [21:0] land_index;
  logic        insert_spill;
  logic        insert_closed;
  logic [5:0]  insert_avail;
  logic [21:0] insert_index;
  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic [27:0] memory_write_data;
  logic [27:0] memory_read_data;
  logic [6:0]  queued;
  logic        room_next;

  // a strip that bypasses the memory goes in behind the one arriving from it
  assign insert_slot = window_count + {2'd0, read_in_flight};
  assign window_has_room = (insert_slot < 3'd4);
  assign all_in_window = (fill_index == tail_index);
  assign nothing_stored = (fill_index == store_index);
  assign grant_step = grant_request ? {10'd0, grant_count} : 22'd0;

  // memory reads come first, so the window does not wait behind a staged write, except in the cycle in which
  // a closing strip needs the stage; the emit input is never held for the memory
  assign read_wanted = ~nothing_stored & window_has_room;
  assign stage_due = staged_valid & ~insert_staged & close_needs_stage;
  assign read_issue = read_wanted & ~stage_due;

  // where the strip at the window's fill index comes from
  assign land = read_in_flight;
  assign insert_new = entry_start & all_in_window & window_has_room;
  assign insert_staged = staged_valid & nothing_stored & window_has_room;
  assign insert_outside = outside_open & ~staged_valid & nothing_stored & window_has_room;
  assign insert_any = insert_new | insert_staged | insert_outside;
  assign staged_write = staged_valid & ~insert_staged & ~read_issue;

  // a strip that closes outside the window goes to the stage
  assign start_direct = all_in_window & window_has_room;
  assign outside_stays = outside_open & ~insert_outside;
  assign stage_load = entry_close & ((entry_start & ~insert_new) | (~entry_start & outside_stays));

  // descriptor memory, one access a cycle: a ring strip as 0, count less one and invocation index; a spilled
  // strip as 1 and 0, an empty strip as 1 and 1, since the read side needs no count for either
  assign memory_enable = staged_write | read_issue;
  assign memory_write = staged_write;
  assign memory_address = staged_write ? store_index[5:0] : fill_index[5:0];

  always_comb begin
    memory_write_data = {1'b0, staged_count[4:0] - 5'd1, staged_index};
    if (staged_spill) begin
      memory_write_data = {1'b1, 5'd0, staged_index};
    end
    if (staged_count == 6'd0) begin
      memory_write_data = {1'b1, 5'd1, staged_index};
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
  assign land_index = memory_read_data[21:0];

  always_comb begin
    insert_spill = staged_spill;
    insert_closed = 1'b1;
    insert_avail = staged_count;
    insert_index = staged_index;
    if (insert_outside) begin
      insert_spill = open_spill;
      insert_closed = entry_close;
      insert_avail = open_count + {5'd0, ring_write};
      insert_index = open_index;
    end
    if (insert_new) begin
      insert_spill = start_spill;
      insert_closed = entry_close;
      insert_avail = {5'd0, ring_write};
      insert_index = start_index;
    end
  end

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
      updated_distance[slot] = window_distance[slot] - grant_step;
      if (grow_slot[slot] & ~drain_slot[slot]) begin
        updated_avail[slot] = window_avail[slot] + 6'd1;
      end
      if (drain_slot[slot] & ~grow_slot[slot]) begin
        updated_avail[slot] = window_avail[slot] - 6'd1;
      end
    end
    for (int slot = 4; slot < 6; slot++) begin
      updated_valid[slot] = 1'b0;
      updated_spill[slot] = 1'b0;
      updated_closed[slot] = 1'b0;
      updated_avail[slot] = '0;
      updated_distance[slot] = '0;
    end
    if (land) begin
      updated_valid[window_count] = 1'b1;
      updated_spill[window_count] = land_spill;
      updated_closed[window_count] = 1'b1;
      updated_avail[window_count] = land_avail;
      updated_distance[window_count] = land_index - granted_total - grant_step;
    end
    if (insert_any) begin
      updated_valid[insert_slot] = 1'b1;
      updated_spill[insert_slot] = insert_spill;
      updated_closed[insert_slot] = insert_closed;
      updated_avail[insert_slot] = insert_avail;
      updated_distance[insert_slot] = insert_index - granted_total - grant_step;
    end
  end

  // up to two strips leave the window in a cycle: a skipped head and the next strip's last beat
  assign retire_count = {1'b0, retire_head} + {1'b0, retire_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_spill <= '0;
      window_closed <= '0;
      for (int slot = 0; slot < 4; slot++) begin
        window_avail[slot] <= '0;
        window_distance[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        window_valid[slot] <= updated_valid[slot + int'(retire_count)];
        window_spill[slot] <= updated_spill[slot + int'(retire_count)];
        window_closed[slot] <= updated_closed[slot + int'(retire_count)];
        window_avail[slot] <= updated_avail[slot + int'(retire_count)];
        window_distance[slot] <= updated_distance[slot + int'(retire_count)];
      end
    end
  end

  // indices and grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_index <= '0;
      head_index <= '0;
      fill_index <= '0;
      store_index <= '0;
      window_count <= '0;
      read_in_flight <= 1'b0;
      granted_total <= '0;
    end else begin
      tail_index <= tail_index + {6'd0, entry_start};
      head_index <= head_index + {5'd0, retire_count};
      fill_index <= fill_index + {6'd0, insert_any | read_issue};
      store_index <= store_index + {6'd0, insert_any | staged_write};
      window_count <= window_count + {2'd0, land} + {2'd0, insert_any} - {1'b0, retire_count};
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
      staged_index <= '0;
    end else if (stage_load) begin
      staged_spill <= entry_start ? start_spill : open_spill;
      staged_count <= close_count;
      staged_index <= entry_start ? start_index : open_index;
    end
  end

  // room for a strip in the next cycle
  assign queued = tail_index - head_index;

  always_comb begin
    room_next = (queued <= 7'd63);
    if (entry_start & (retire_count == 2'd0)) begin
      room_next = (queued <= 7'd62);
    end
    if (~entry_start & (retire_count != 2'd0)) begin
      room_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_room <= 1'b1;
      queue_empty <= 1'b1;
    end else begin
      descriptor_room <= room_next;
      queue_empty <= (tail_index + {6'd0, entry_start} == head_index + {5'd0, retire_count});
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

endmodule
