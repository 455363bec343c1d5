module gsr_slice_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic        head_cut,
  input  logic        head_end,
  input  logic        head_empty,
  input  logic        invocation_ready,
  input  logic [5:0]  max_length,
  input  logic [5:0]  limit_minus_one,
  input  logic        descriptor_room,
  input  logic        ring_beat_next,
  input  logic        read_fire,
  input  logic        credit_pulse,
  input  logic        credit_clear,
  input  logic [21:0] started_index,
  input  logic        start_direct,
  input  logic        outside_stays,
  input  logic        empty_joins,
  output logic        pop,
  output logic        ring_write,
  output logic [9:0]  write_address,
  output logic        spill_beat,
  output logic        beat_close,
  output logic        entry_start,
  output logic [21:0] start_index,
  output logic        start_spill,
  output logic        entry_close,
  output logic        close_needs_stage,
  output logic [5:0]  close_count,
  output logic        strip_open,
  output logic        open_spill,
  output logic [21:0] open_index,
  output logic [5:0]  open_count,
  output logic        invocation_start,
  output logic        invocation_open,
  output logic        ring_empty,
  output logic        desc_start,
  output logic        desc_spill,
  output logic        desc_close,
  output logic [5:0]  desc_count,
  output logic        desc_cut,
  output logic        event_ring_strip,
  output logic        event_spill_strip,
  output logic        event_overlong,
  output logic        event_invocation
);

  logic        beat_end;
  logic        beat_cut;
  logic        beat_empty;
  logic        first_beat;
  logic        empty_strip;
  logic        gate_open;
  logic        new_ring;
  logic        new_spill;
  logic        start_allowed;
  logic        spill_tier;
  logic        spill_allowed;
  logic        length_reached;
  logic        split;
  logic        strip_start;
  logic        strip_close;
  logic        close_cut;
  logic [10:0] free_space;
  logic [10:0] free_space_next;
  logic        ring_room;
  logic        ring_room_next;
  logic        room_if_write;
  logic        room_if_read;
  logic        room_if_same;
  logic [7:0]  credit;
  logic [7:0]  credit_next;
  logic        credit_available;
  logic        credit_available_next;

  // protocol errors are taken as a plain end
  assign beat_end = head_end | head_empty;
  assign beat_cut = head_cut & ~beat_end;
  assign beat_empty = head_empty & head_end & ~head_cut;

  // tier and start conditions at a strip's first beat
  assign first_beat = ~strip_open;
  assign empty_strip = first_beat & beat_empty;
  assign gate_open = invocation_open | invocation_ready;
  assign new_ring = empty_strip | ring_room;
  assign new_spill = ~empty_strip & ~ring_room & credit_available;
  assign start_allowed = descriptor_room & gate_open & (new_ring | new_spill);
  assign spill_tier = first_beat ? new_spill : open_spill;
  assign spill_allowed = credit_available & ~ring_beat_next;

  // a strip closing outside the descriptor window takes the stage, whose old content is written in this cycle;
  // an empty invocation that joins the entry before it needs no stage
  assign close_needs_stage = head_valid & beat_close
                           & (first_beat ? (~start_direct & ~(empty_strip & ~invocation_open & empty_joins)) : outside_stays);

  assign pop = head_valid & (~first_beat | start_allowed) & (~spill_tier | spill_allowed);

  // framing
  assign length_reached = first_beat ? (limit_minus_one == 6'd0) : (open_count == limit_minus_one);
  assign beat_close = beat_end | beat_cut | length_reached;
  assign split = length_reached & ~beat_end & ~beat_cut;
  assign close_count = first_beat ? {5'd0, ~empty_strip} : open_count + 6'd1;
  assign close_cut = ~beat_end;

  assign ring_write = pop & ~spill_tier & ~empty_strip;
  assign spill_beat = pop & spill_tier;
  assign strip_start = pop & first_beat;
  assign start_spill = spill_tier;
  assign strip_close = pop & beat_close;

  assign entry_start = strip_start;
  assign entry_close = strip_close;
  assign start_index = invocation_open ? open_index : started_index;
  assign invocation_start = pop & ~invocation_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_open <= 1'b0;
      invocation_open <= 1'b0;
      open_spill <= 1'b0;
      open_index <= '0;
      open_count <= '0;
      write_address <= '0;
    end else begin
      if (pop) begin
        strip_open <= ~beat_close;
        invocation_open <= ~beat_end;
        open_count <= close_count;
      end
      if (strip_start) begin
        open_spill <= spill_tier;
      end
      if (invocation_start) begin
        open_index <= started_index;
      end
      if (ring_write) begin
        write_address <= write_address + 10'd1;
      end
    end
  end

  // free ring space; an open ring strip never writes more than the length it found free
  always_comb begin
    free_space_next = free_space;
    ring_room_next = room_if_same;
    if (ring_write & ~read_fire) begin
      free_space_next = free_space - 11'd1;
      ring_room_next = room_if_write;
    end
    if (read_fire & ~ring_write) begin
      free_space_next = free_space + 11'd1;
      ring_room_next = room_if_read;
    end
  end

  assign room_if_write = (free_space > {5'd0, max_length});
  assign room_if_same = (free_space >= {5'd0, max_length});
  assign room_if_read = (free_space >= {5'd0, limit_minus_one});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_space <= 11'd1024;
      ring_room <= 1'b1;
      ring_empty <= 1'b1;
    end else begin
      free_space <= free_space_next;
      ring_room <= ring_room_next;
      ring_empty <= (free_space_next == 11'd1024);
    end
  end

  // spill credit, dropped at a spill region setting
  always_comb begin
    credit_next = credit;
    credit_available_next = credit_available;
    if (credit_pulse & ~spill_beat) begin
      credit_next = credit + 8'd1;
      credit_available_next = 1'b1;
    end
    if (spill_beat & ~credit_pulse) begin
      credit_next = credit - 8'd1;
      credit_available_next = (credit != 8'd1);
    end
    if (credit_clear) begin
      credit_next = 8'd0;
      credit_available_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_available <= 1'b0;
    end else begin
      credit <= credit_next;
      credit_available <= credit_available_next;
    end
  end

  // descriptor messages; the cut flag of an empty invocation tells that it joined the entry before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_start <= 1'b0;
      desc_spill <= 1'b0;
      desc_close <= 1'b0;
      desc_count <= '0;
      desc_cut <= 1'b0;
    end else begin
      desc_start <= strip_start;
      desc_close <= strip_close;
      if (strip_start) begin
        desc_spill <= spill_tier;
      end
      if (strip_close) begin
        desc_count <= close_count;
        desc_cut <= close_cut | (empty_strip & ~invocation_open & empty_joins);
      end
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_ring_strip <= 1'b0;
      event_spill_strip <= 1'b0;
      event_overlong <= 1'b0;
      event_invocation <= 1'b0;
    end else begin
      event_ring_strip <= strip_start & ~spill_tier & ~empty_strip;
      event_spill_strip <= strip_start & spill_tier;
      event_overlong <= pop & split;
      event_invocation <= pop & beat_end;
    end
  end

endmodule
