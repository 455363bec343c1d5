module gsr_slice_desc_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       strip_start,
  input  logic       start_spill,
  input  logic       strip_close,
  input  logic [5:0] close_count,
  input  logic       close_cut,
  input  logic       ring_write,
  input  logic [9:0] write_address,
  input  logic       open_spill,
  input  logic [9:0] open_start,
  input  logic [5:0] open_count,
  input  logic       read_fire,
  input  logic       read_next,
  input  logic       retire,
  output logic [1:0] head_valid,
  output logic [1:0] head_spill,
  output logic [1:0] head_closed,
  output logic [1:0] head_cut,
  output logic [1:0] head_readable,
  output logic [1:0] head_one_left,
  output logic       descriptor_room,
  output logic       queue_empty
);

  // window of the three oldest strips, slot 0 at the head of the read order
  logic [2:0]  window_valid;
  logic [2:0]  window_spill;
  logic [2:0]  window_closed;
  logic [2:0]  window_cut;
  logic [5:0]  window_avail [3];

  logic [3:0]  updated_valid;
  logic [3:0]  updated_spill;
  logic [3:0]  updated_closed;
  logic [3:0]  updated_cut;
  logic [5:0]  updated_avail [4];
  logic [2:0]  open_slot;
  logic [2:0]  grow_slot;
  logic [2:0]  drain_slot;

  // strip indices: next to start, window head, next to enter the window, next to be stored
  logic [6:0]  tail_index;
  logic [6:0]  head_index;
  logic [6:0]  fill_index;
  logic [6:0]  store_index;
  logic [1:0]  window_count;
  logic        read_in_flight;

  // open strip outside the window, and a closed strip waiting for the memory
  logic        outside_open;
  logic        staged_valid;
  logic        staged_spill;
  logic        staged_cut;
  logic [5:0]  staged_count;
  logic [9:0]  staged_start;

  logic        window_has_room;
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
  logic        existing_close;
  logic        existing_write;
  logic        load;
  logic        load_spill;
  logic        load_closed;
  logic        load_cut;
  logic [5:0]  load_avail;
  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic [27:0] memory_write_data;
  logic [27:0] memory_read_data;
  logic [6:0]  queued;
  logic        room_next;

  assign window_has_room = (window_count != 2'd3);
  assign all_in_window = (fill_index == tail_index);
  assign nothing_stored = (fill_index == store_index);

  // where the strip at the window's fill index comes from
  assign land = read_in_flight;
  assign insert_new = strip_start & all_in_window & ~read_in_flight & window_has_room;
  assign insert_staged = staged_valid & nothing_stored & ~read_in_flight & window_has_room;
  assign insert_outside = outside_open & ~staged_valid & nothing_stored & ~read_in_flight & window_has_room;
  assign insert_any = insert_new | insert_staged | insert_outside;

  // the staged strip is written in the cycle after it closes unless it enters the window
  assign staged_write = staged_valid & ~insert_staged;
  assign read_issue = ~nothing_stored & ~staged_valid & ((window_count < 2'd2) | ((window_count == 2'd2) & ~read_in_flight));

  // a strip that closes outside the window goes to the stage
  assign stage_load = strip_close & ((strip_start & ~insert_new) | (~strip_start & outside_open & ~insert_outside));

  // descriptor memory, one access a cycle
  assign memory_enable = staged_write | read_issue;
  assign memory_write = staged_write;
  assign memory_address = staged_write ? store_index[5:0] : fill_index[5:0];
  assign memory_write_data = {10'd0, staged_spill, staged_cut, staged_count, staged_start};

  gsr_ram_64x28 u_desc (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_write_data),
    .rdata (memory_read_data)
  );

  // entry that enters the window this cycle
  always_comb begin
    load = land | insert_any;
    load_spill = 1'b0;
    load_closed = 1'b1;
    load_cut = 1'b0;
    load_avail = '0;
    if (land) begin
      load_spill = memory_read_data[17];
      load_cut = memory_read_data[16];
      load_avail = memory_read_data[15:10];
    end
    if (insert_staged) begin
      load_spill = staged_spill;
      load_cut = staged_cut;
      load_avail = staged_count;
    end
    if (insert_outside) begin
      load_spill = open_spill;
      load_closed = strip_close;
      load_cut = close_cut;
      load_avail = open_count + {5'd0, ring_write};
    end
    if (insert_new) begin
      load_spill = start_spill;
      load_closed = strip_close;
      load_cut = close_cut;
      load_avail = {5'd0, ring_write};
    end
  end

  // beats and closes of the open strip while it sits in the window
  assign existing_close = strip_close & ~strip_start;
  assign existing_write = ring_write & ~strip_start;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      open_slot[slot] = window_valid[slot] & ~window_closed[slot];
      grow_slot[slot] = open_slot[slot] & existing_write;
      drain_slot[slot] = read_fire & (read_next ? (slot == 1) : (slot == 0));
      updated_valid[slot] = window_valid[slot];
      updated_spill[slot] = window_spill[slot];
      updated_closed[slot] = window_closed[slot] | (open_slot[slot] & existing_close);
      updated_cut[slot] = (open_slot[slot] & existing_close) ? close_cut : window_cut[slot];
      updated_avail[slot] = window_avail[slot];
      if (grow_slot[slot] & ~drain_slot[slot]) begin
        updated_avail[slot] = window_avail[slot] + 6'd1;
      end
      if (drain_slot[slot] & ~grow_slot[slot]) begin
        updated_avail[slot] = window_avail[slot] - 6'd1;
      end
    end
    updated_valid[3] = 1'b0;
    updated_spill[3] = 1'b0;
    updated_closed[3] = 1'b0;
    updated_cut[3] = 1'b0;
    updated_avail[3] = '0;
    if (load) begin
      updated_valid[window_count] = 1'b1;
      updated_spill[window_count] = load_spill;
      updated_closed[window_count] = load_closed;
      updated_cut[window_count] = load_cut;
      updated_avail[window_count] = load_avail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_spill <= '0;
      window_closed <= '0;
      window_cut <= '0;
      for (int slot = 0; slot < 3; slot++) begin
        window_avail[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        window_valid[slot] <= retire ? updated_valid[slot + 1] : updated_valid[slot];
        window_spill[slot] <= retire ? updated_spill[slot + 1] : updated_spill[slot];
        window_closed[slot] <= retire ? updated_closed[slot + 1] : updated_closed[slot];
        window_cut[slot] <= retire ? updated_cut[slot + 1] : updated_cut[slot];
        window_avail[slot] <= retire ? updated_avail[slot + 1] : updated_avail[slot];
      end
    end
  end

  // indices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_index <= '0;
      head_index <= '0;
      fill_index <= '0;
      store_index <= '0;
      window_count <= '0;
      read_in_flight <= 1'b0;
    end else begin
      tail_index <= tail_index + {6'd0, strip_start};
      head_index <= head_index + {6'd0, retire};
      fill_index <= fill_index + {6'd0, insert_any | read_issue};
      store_index <= store_index + {6'd0, insert_any | staged_write};
      window_count <= window_count + {1'b0, load} - {1'b0, retire};
      read_in_flight <= read_issue;
    end
  end

  // stage and outside flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      outside_open <= 1'b0;
    end else begin
      staged_valid <= stage_load;
      if (strip_start & ~insert_new & ~strip_close) begin
        outside_open <= 1'b1;
      end
      if (insert_outside | (outside_open & strip_close)) begin
        outside_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_spill <= 1'b0;
      staged_cut <= 1'b0;
      staged_count <= '0;
      staged_start <= '0;
    end else if (stage_load) begin
      staged_spill <= strip_start ? start_spill : open_spill;
      staged_cut <= close_cut;
      staged_count <= close_count;
      staged_start <= strip_start ? write_address : open_start;
    end
  end

  // room for a strip in the next cycle
  assign queued = tail_index - head_index;

  always_comb begin
    room_next = (queued <= 7'd63);
    if (strip_start & ~retire) begin
      room_next = (queued <= 7'd62);
    end
    if (retire & ~strip_start) begin
      room_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_room <= 1'b1;
      queue_empty <= 1'b1;
    end else begin
      descriptor_room <= room_next;
      queue_empty <= (tail_index + {6'd0, strip_start} == head_index + {6'd0, retire});
    end
  end

  // head view for the read control
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      head_valid[slot] = window_valid[slot];
      head_spill[slot] = window_spill[slot];
      head_closed[slot] = window_closed[slot];
      head_cut[slot] = window_cut[slot];
      head_readable[slot] = (window_avail[slot] != 6'd0);
      head_one_left[slot] = (window_avail[slot] == 6'd1);
    end
  end

endmodule
