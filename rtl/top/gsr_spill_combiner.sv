module gsr_spill_combiner #(
  parameter int LEAD_CREDITS = 8,
  parameter int ACTIVE_CYCLES = 15,
  parameter int TENURE_CYCLES = 63
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [3:0]    out_valid,
  input  logic [3:0]    out_spill,
  input  logic [3:0]    out_last,
  input  logic [1023:0] out_data,
  output logic [3:0]    spl_credit,
  output logic          spl_clear,

  input  logic [135:0]  spill_base,
  input  logic [63:0]   spill_size,
  input  logic          spill_update,
  input  logic [3:0]    line_free,

  output logic          spw_valid,
  input  logic          spw_ready,
  output logic [1:0]    spw_slice,
  output logic [34:0]   spw_addr,
  output logic          spw_len,
  output logic [255:0]  spw_data,
  output logic [31:0]   spw_strb,
  output logic          spw_last,

  output logic          spill_idle
);

  localparam int SLICES = 4;
  localparam int LINES = 16;

  // input registers
  logic [SLICES-1:0] capture;
  logic [SLICES-1:0] input_clk;
  logic [255:0]      in_data [SLICES];
  logic              in_last [SLICES];
  logic [SLICES-1:0] in_valid;
  logic [SLICES-1:0] in_fresh;

  // overflow register
  logic              ov_valid;
  logic [SLICES-1:0] ov_owner;
  logic [1:0]        ov_slice;
  logic              ov_last;
  logic [255:0]      ov_data;
  logic              ov_clk;
  logic              ov_macro;
  logic [3:0]        ov_index;
  logic [1:0]        ov_use;

  // line state of each slice
  logic [SLICES-1:0] wpar;
  logic [SLICES-1:0] open;
  logic [4:0]        close_ptr [SLICES];
  logic [4:0]        send_ptr [SLICES];
  logic [SLICES-1:0] send_swap;
  logic [LINES-1:0]  line_two [SLICES];

  // spill region pointers
  logic [15:0]       region_left [SLICES];
  logic [33:0]       region_addr [SLICES];
  logic [SLICES-1:0] region_clk;
  logic [33:0]       next_addr;
  logic [15:0]       next_left;
  logic              region_wrap;
  logic [15:0]       region_size [SLICES];
  logic [33:0]       region_base [SLICES];
  logic              updating;
  logic              update_delayed;

  // credit accounting
  logic [3:0]        owed [SLICES];
  logic [4:0]        held [SLICES];
  logic [15:0]       region_free [SLICES];
  logic [SLICES-1:0] done_high;
  logic [SLICES-1:0] credit_next;
  logic [SLICES-1:0] cap_ok;
  logic [SLICES-1:0] held_ok;
  logic [SLICES-1:0] free_ok;
  logic [SLICES-1:0] completing;
  logic [SLICES-1:0] reserving;
  logic [SLICES-1:0] unreserved_high;
  logic [1:0]        free_step [SLICES];
  logic [SLICES-1:0] release_line;

  // lead slices
  logic [SLICES-1:0] lead;
  logic [3:0]        active [SLICES];
  logic [SLICES-1:0] want;
  logic              lead_full;
  logic              contested;
  logic [SLICES-1:0] topup;
  logic [5:0]        tenure [SLICES];
  logic [SLICES-1:0] demote;
  logic [SLICES-1:0] promote;
  logic [2:0]        promote_pick;
  logic [1:0]        promote_rr;

  // beat targets
  logic [SLICES-1:0] own;
  logic [SLICES-1:0] target;
  logic [3:0]        beat_index [SLICES];
  logic [SLICES-1:0] lead_beat;
  logic              lead_pair;
  logic [SLICES-1:0] owner_beat;
  logic [SLICES-1:0] lowest_beat;
  logic [SLICES-1:0] keeper;
  logic [SLICES-1:0] loser;
  logic [1:0]        loser_slice;
  logic [SLICES-1:0] wait_beat;
  logic [SLICES-1:0] fresh_beat;
  logic [SLICES-1:0] on_macro [2];
  logic [1:0]        keeper_on;
  logic [1:0]        loser_on;
  logic [1:0]        wait_on;

  // macro ports
  logic [1:0]        pending_half;
  logic [1:0]        pending_macro;
  logic              cand_first;
  logic              consume;
  logic [1:0]        read_use;
  logic [SLICES-1:0] keep_select [2];
  logic [SLICES-1:0] lose_select [2];
  logic [SLICES-1:0] other_select [2];
  logic [SLICES-1:0] in_select [2];
  logic [2:0]        wait_pick [2];
  logic [2:0]        fresh_pick [2];
  logic [1:0]        other_room;
  logic [5:0]        write_addr [2];
  logic [SLICES-1:0] written;
  logic [SLICES-1:0] absorb;
  logic [1:0]        turn;
  logic [1:0]        ram_ce;
  logic [1:0]        ram_we;
  logic [5:0]        ram_addr [2];
  logic [255:0]      ram_wdata [2];
  logic [255:0]      ram_rdata [2];

  // read candidate
  logic              cand_valid;
  logic [1:0]        cand_slice;
  logic [3:0]        cand_index;
  logic              cand_two;
  logic              cand_swap;
  logic [1:0]        cand_done;
  logic [SLICES-1:0] is_cand;
  logic [4:0]        base_ptr [SLICES];
  logic [SLICES-1:0] select_ready;
  logic [SLICES-1:0] base_two;
  logic [2:0]        read_pick;
  logic [1:0]        pick_slice;
  logic [3:0]        pick_index;
  logic              pick_two;
  logic              pick_swap;
  logic [1:0]        read_rr;

  // output queues, two beats from each macro, and the burst headers
  logic [255:0]      queue_data [2][2];
  logic [1:0]        queue_full [2];
  logic [1:0]        queue_write;
  logic [1:0]        queue_read;
  logic [1:0]        queue_count [2];
  logic [1:0]        queue_clk [2];
  logic [1:0]        flight_valid;
  logic [1:0]        flight_pos;
  logic [1:0]        cand_pos;
  logic [1:0]        cand_pos_now;
  logic [1:0]        allocate;
  logic              line_room;
  logic              header_two [4];
  logic [3:0]        header_swap;
  logic [1:0]        header_slice [4];
  logic [33:0]       header_addr [4];
  logic [1:0]        header_write;
  logic [1:0]        header_read;
  logic [2:0]        header_count;
  logic              beat;
  logic              beat_macro;
  logic [1:0]        head_full;
  logic              macro_next;
  logic [3:0]        out_select;
  logic              head_two;
  logic [1:0]        full_next [2];
  logic [1:0]        read_next;
  logic [1:0]        header_next;
  logic              beat_next;
  logic [1:0]        pop_macro;
  logic              take;
  logic              line_done;
  logic              idle_next;

  function automatic logic [2:0] round_robin(input logic [3:0] request, input logic [1:0] first);
    logic [2:0] result;
    logic [1:0] index;
    result = 3'b000;
    for (int k = 3; k >= 0; k--) begin
      index = first + 2'(k);
      if (request[index]) begin
        result = {1'b1, index};
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] encode(input logic [3:1] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // input registers, one beat per slice
  assign capture = out_valid & out_spill;

  for (genvar n = 0; n < SLICES; n++) begin : g_input
    gsr_clock_gate u_gate (
      .clk          (clk),
      .enable       (capture[n]),
      .reset_active (~rst_n),
      .scan_en      (scan_en),
      .gclk         (input_clk[n])
    );

    logic [255:0] data_q;
    logic         last_q;

    always_ff @(posedge input_clk[n]) begin
      data_q <= out_data[n*256 +: 256];
      last_q <= out_last[n];
    end

    assign in_data[n] = data_q;
    assign in_last[n] = last_q;

    assign region_size[n] = spill_size[n*16 +: 16];
    assign region_base[n] = spill_base[n*34 +: 34];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_fresh <= '0;
    end else begin
      in_valid <= capture | (in_valid & ~written & ~absorb);
      in_fresh <= capture;
    end
  end

  // where each waiting beat goes
  assign own = ov_owner;
  assign ov_valid = (ov_owner != 4'd0);

  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      target[n] = wpar[n] ^ own[n];
      beat_index[n] = close_ptr[n][3:0] + {3'd0, own[n] & (open[n] | ov_last)};
    end
  end

  assign ov_macro = ((ov_owner & wpar) != 4'd0);
  assign ov_index = close_ptr[ov_slice][3:0];
  assign ov_use = {ov_valid & ov_macro, ov_valid & ~ov_macro};
  assign on_macro[0] = ~target;
  assign on_macro[1] = target;

  // lead beats: the keeper is always written, the loser is written or moved to the overflow register
  assign lead_beat = in_valid & lead;
  assign lead_pair = ((lead_beat & (lead_beat - 4'd1)) != 4'd0);
  assign owner_beat = lead_beat & own;
  assign lowest_beat = lead_beat & (~lead_beat + 4'd1);
  assign keeper = lead_pair ? ((owner_beat != 4'd0) ? owner_beat : lowest_beat) : 4'd0;
  assign loser = lead_beat & ~keeper;
  assign loser_slice = encode(loser[3:1]);

  assign wait_beat = in_valid & ~lead & ~in_fresh;
  assign fresh_beat = in_valid & ~lead & in_fresh;

  for (genvar m = 0; m < 2; m++) begin : g_request
    assign keeper_on[m] = ((keeper & on_macro[m]) != 4'd0);
    assign loser_on[m] = ((loser & on_macro[m]) != 4'd0);
    assign wait_on[m] = ((wait_beat & on_macro[m]) != 4'd0);
  end

  // each half of a line is read when no beat that must be written needs its macro; a lone lead beat on that
  // macro moves to the overflow register instead
  assign pending_half = {cand_two, 1'b1} & ~cand_done;
  assign pending_macro = cand_swap ? {pending_half[0], pending_half[1]} : pending_half;
  assign cand_first = (cand_done == 2'b00);
  assign read_use = pending_macro & {2{cand_valid & (line_room | ~cand_first)}} & ~ov_use & ~keeper_on &
                    ~(wait_on & {2{cand_first}});
  assign consume = cand_valid & ((pending_macro & ~read_use) == 2'b00);

  // write selection; the data path ignores the read, which only takes the port
  for (genvar m = 0; m < 2; m++) begin : g_select
    assign keep_select[m] = keeper & on_macro[m] & {SLICES{~ov_use[m]}};
    assign lose_select[m] = loser & on_macro[m] & {SLICES{~ov_use[m] & ~keeper_on[m]}};
    assign other_room[m] = ~ov_use[m] & ~keeper_on[m] & ~loser_on[m];
    assign wait_pick[m] = round_robin(wait_beat & on_macro[m], turn);
    assign fresh_pick[m] = round_robin(fresh_beat & on_macro[m], turn);

    always_comb begin
      other_select[m] = 4'd0;
      if (other_room[m]) begin
        if (wait_pick[m][2]) begin
          other_select[m][wait_pick[m][1:0]] = 1'b1;
        end else if (fresh_pick[m][2]) begin
          other_select[m][fresh_pick[m][1:0]] = 1'b1;
        end
      end
    end

    assign in_select[m] = keep_select[m] | lose_select[m] | other_select[m];
  end

  assign written = (in_select[0] & {SLICES{~read_use[0]}}) | (in_select[1] & {SLICES{~read_use[1]}});
  assign absorb = loser & ~written;

  // macro ports
  for (genvar m = 0; m < 2; m++) begin : g_port
    assign ram_ce[m] = read_use[m] | ov_use[m] | (in_select[m] != 4'd0);
    assign ram_we[m] = ~read_use[m];

    always_comb begin
      write_addr[m] = {6{ov_use[m]}} & {ov_slice, ov_index};
      for (int n = 0; n < SLICES; n++) begin
        write_addr[m] = write_addr[m] | ({6{in_select[m][n]}} & {2'(n), beat_index[n]});
      end
      ram_addr[m] = read_use[m] ? {cand_slice, cand_index} : write_addr[m];
    end

    always_comb begin
      ram_wdata[m] = {256{ov_use[m]}} & ov_data;
      for (int n = 0; n < SLICES; n++) begin
        ram_wdata[m] = ram_wdata[m] | ({256{in_select[m][n]}} & in_data[n]);
      end
    end
  end

  gsr_ram_64x256 u_combiner_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  gsr_ram_64x256 u_combiner_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  // overflow register
  gsr_clock_gate u_ov_gate (
    .clk          (clk),
    .enable       (loser != 4'd0),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (ov_clk)
  );

  always_ff @(posedge ov_clk) begin
    ov_data <= in_data[loser_slice];
    ov_last <= in_last[loser_slice];
    ov_slice <= loser_slice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ov_owner <= 4'd0;
      turn <= 2'd0;
    end else begin
      ov_owner <= absorb;
      turn <= turn + 2'd1;
    end
  end

  // line bookkeeping as beats are written, the overflow beat first
  for (genvar n = 0; n < SLICES; n++) begin : g_line
    logic       first;
    logic       second;
    logic       open_first;
    logic       close_first;
    logic       high_first;
    logic       open_second;
    logic       close_second;
    logic       high_second;
    logic [3:0] ptr_first;
    logic [4:0] ptr_plus1;
    logic [4:0] ptr_plus2;

    assign first = own[n];
    assign second = written[n];
    assign open_first = first ? (~open[n] & ~ov_last) : open[n];
    assign close_first = first & (open[n] | ov_last);
    assign high_first = first & open[n];
    assign open_second = second ? (~open_first & ~in_last[n]) : open_first;
    assign close_second = second & (open_first | in_last[n]);
    assign high_second = second & open_first;
    assign ptr_plus1 = close_ptr[n] + 5'd1;
    assign ptr_plus2 = close_ptr[n] + 5'd2;
    assign ptr_first = close_first ? ptr_plus1[3:0] : close_ptr[n][3:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wpar[n] <= 1'b0;
        open[n] <= 1'b0;
        close_ptr[n] <= 5'd0;
        done_high[n] <= 1'b0;
      end else begin
        wpar[n] <= wpar[n] ^ first ^ second;
        open[n] <= open_second;
        if (close_first & close_second) begin
          close_ptr[n] <= ptr_plus2;
        end else if (close_first | close_second) begin
          close_ptr[n] <= ptr_plus1;
        end
        done_high[n] <= high_first | high_second;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < LINES; i++) begin
        if (close_first & (close_ptr[n][3:0] == 4'(i))) begin
          line_two[n][i] <= open[n];
        end else if (close_second & (ptr_first == 4'(i))) begin
          line_two[n][i] <= open_first;
        end
      end
    end
  end

  // next line to read, chosen a cycle ahead
  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      is_cand[n] = cand_valid & (cand_slice == 2'(n));
      base_ptr[n] = is_cand[n] ? (send_ptr[n] + 5'd1) : send_ptr[n];
      select_ready[n] = (close_ptr[n] != base_ptr[n]);
      base_two[n] = is_cand[n] ? line_two[n][send_ptr[n][3:0] + 4'd1] : line_two[n][send_ptr[n][3:0]];
    end
  end

  assign read_pick = round_robin(select_ready, read_rr);
  assign pick_slice = read_pick[1:0];
  assign pick_index = base_ptr[pick_slice][3:0];
  assign pick_two = base_two[pick_slice];
  assign pick_swap = is_cand[pick_slice] ? (send_swap[pick_slice] ^ ~cand_two) : send_swap[pick_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_done <= 2'b00;
      read_rr <= 2'd0;
    end else if (~cand_valid | consume) begin
      cand_valid <= read_pick[2];
      cand_done <= 2'b00;
      if (read_pick[2]) begin
        read_rr <= pick_slice + 2'd1;
      end
    end else begin
      cand_done <= cand_done | (cand_swap ? {read_use[0], read_use[1]} : read_use);
    end
  end

  always_ff @(posedge clk) begin
    if ((read_use != 2'b00) & cand_first) begin
      cand_pos <= queue_write;
    end
  end

  assign cand_pos_now = cand_first ? queue_write : cand_pos;

  always_ff @(posedge clk) begin
    if (~cand_valid | consume) begin
      cand_slice <= pick_slice;
      cand_index <= pick_index;
      cand_two <= pick_two;
      cand_swap <= pick_swap;
    end
  end

  // read pointers and spill region addresses
  for (genvar n = 0; n < SLICES; n++) begin : g_send
    logic        read_here;
    logic [33:0] addr_q;
    logic [15:0] left_q;

    assign read_here = consume & (cand_slice == 2'(n));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        send_ptr[n] <= 5'd0;
        send_swap[n] <= 1'b0;
      end else if (read_here) begin
        send_ptr[n] <= send_ptr[n] + 5'd1;
        send_swap[n] <= send_swap[n] ^ ~cand_two;
      end
    end

    gsr_clock_gate u_region_gate (
      .clk          (clk),
      .enable       (spill_update | update_delayed | read_here),
      .reset_active (~rst_n),
      .scan_en      (scan_en),
      .gclk         (region_clk[n])
    );

    always_ff @(posedge region_clk[n]) begin
      if (spill_update | update_delayed | region_wrap) begin
        addr_q <= region_base[n];
        left_q <= region_size[n];
      end else begin
        addr_q <= next_addr;
        left_q <= next_left;
      end
    end

    assign region_addr[n] = addr_q;
    assign region_left[n] = left_q;
  end

  // next line of the region being read; it wraps to the base after the last line
  assign region_wrap = (region_left[cand_slice] == 16'd1);
  assign next_addr = region_addr[cand_slice] + 34'd1;
  assign next_left = region_left[cand_slice] - 16'd1;

  // the first read of a line takes its header place and a place in the queue of each macro it uses
  assign line_room = (header_count != 3'd4) & (queue_count[cand_swap] != 2'd2) &
                     (~cand_two | (queue_count[~cand_swap] != 2'd2));
  assign allocate = pending_macro & {2{(read_use != 2'b00) & cand_first}};

  always_ff @(posedge clk) begin
    if (allocate != 2'b00) begin
      header_two[header_write] <= cand_two;
      header_slice[header_write] <= cand_slice;
      header_addr[header_write] <= region_addr[cand_slice];
    end
  end

  // the beat's macro select reads the macro order of a header place from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_swap <= 4'b0000;
    end else if (allocate != 2'b00) begin
      header_swap[header_write] <= cand_swap;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_queue
    for (genvar k = 0; k < 2; k++) begin : g_place
      logic [255:0] data_q;

      gsr_clock_gate u_gate (
        .clk          (clk),
        .enable       (flight_valid[m] & (flight_pos[m] == 1'(k))),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gclk         (queue_clk[m][k])
      );

      always_ff @(posedge queue_clk[m][k]) begin
        data_q <= ram_rdata[m];
      end

      assign queue_data[m][k] = data_q;
    end

    assign full_next[m] = (queue_full[m] | ({1'b0, flight_valid[m]} << flight_pos[m])) &
                          ~({1'b0, pop_macro[m]} << queue_read[m]);
    assign read_next[m] = queue_read[m] ^ pop_macro[m];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_full[m] <= 2'b00;
        queue_write[m] <= 1'b0;
        queue_read[m] <= 1'b0;
        queue_count[m] <= 2'd0;
        flight_valid[m] <= 1'b0;
        flight_pos[m] <= 1'b0;
        head_full[m] <= 1'b0;
      end else begin
        queue_full[m] <= full_next[m];
        queue_read[m] <= read_next[m];
        head_full[m] <= full_next[m][read_next[m]];
        if (allocate[m]) begin
          queue_write[m] <= ~queue_write[m];
        end
        queue_count[m] <= queue_count[m] + {1'b0, allocate[m]} - {1'b0, pop_macro[m]};
        flight_valid[m] <= read_use[m];
        flight_pos[m] <= cand_pos_now[m];
      end
    end
  end

  // a burst is offered once all its beats are in; the state of the burst on offer is kept in registers
  assign spw_valid = head_full[beat_macro] & (beat | ~head_two | head_full[~beat_macro]);
  assign spw_slice = header_slice[header_read];
  assign spw_addr = {header_addr[header_read], 1'b0};
  assign spw_len = head_two;
  assign spw_last = ~head_two | beat;
  assign spw_data = ({256{out_select[0]}} & queue_data[0][0]) | ({256{out_select[1]}} & queue_data[0][1]) |
                    ({256{out_select[2]}} & queue_data[1][0]) | ({256{out_select[3]}} & queue_data[1][1]);
  assign spw_strb = 32'hffff_ffff;
  assign take = spw_valid & spw_ready;
  assign line_done = take & spw_last;
  assign pop_macro = {take & beat_macro, take & ~beat_macro};
  assign header_next = line_done ? (header_read + 2'd1) : header_read;
  assign beat_next = ~line_done & (beat | take);
  assign macro_next = ((allocate != 2'b00) & (header_write == header_next)) ? cand_swap :
                      (header_swap[header_next] ^ beat_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write <= 2'd0;
      header_read <= 2'd0;
      header_count <= 3'd0;
      beat <= 1'b0;
      beat_macro <= 1'b0;
      head_two <= 1'b0;
      out_select <= 4'b0001;
    end else begin
      if (allocate != 2'b00) begin
        header_write <= header_write + 2'd1;
      end
      header_read <= header_next;
      beat <= beat_next;
      beat_macro <= macro_next;
      out_select <= 4'b0001 << {macro_next, read_next[macro_next]};
      if ((allocate != 2'b00) & (header_write == header_next)) begin
        head_two <= cand_two;
      end else begin
        head_two <= header_two[header_next];
      end
      header_count <= header_count + {2'd0, allocate != 2'b00} - {2'd0, line_done};
    end
  end

  for (genvar n = 0; n < SLICES; n++) begin : g_release
    assign release_line[n] = line_done & (header_slice[header_read] == 2'(n));
  end

  // lead slices may hold several credits, the others one
  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      want[n] = ~lead[n] & (active[n] != 4'd0);
    end
  end

  assign lead_full = ((lead & (lead - 4'd1)) != 4'd0);
  assign contested = lead_full & (want != 4'd0);
  assign promote_pick = round_robin(want & ~in_valid, promote_rr);

  always_comb begin
    promote = 4'd0;
    if (~lead_full & promote_pick[2]) begin
      promote[promote_pick[1:0]] = 1'b1;
    end
    for (int n = 0; n < SLICES; n++) begin
      topup[n] = ~contested | (tenure[n] != 6'd0);
      demote[n] = lead[n] & ~topup[n] & ((owed[n] == 4'd0) | ((owed[n] == 4'd1) & ~spl_credit[n])) & ~in_valid[n] &
                  ~own[n];
      cap_ok[n] = (lead[n] & topup[n]) ? (owed[n] < 4'(LEAD_CREDITS) - {3'd0, spl_credit[n]}) :
                  ((owed[n] == 4'd0) & ~spl_credit[n] & ~in_valid[n]);
      held_ok[n] = (held[n] < 5'(LINES - 1)) | ((held[n] == 5'(LINES - 1)) & ~spl_credit[n]);
      free_ok[n] = (region_free[n] != 16'd0) & ~(reserving[n] & (region_free[n] == 16'd1));
      // the next beat of a slice with an open line and no credit outstanding fills that line's high half, so its
      // credit reserves no region line and the beat returns none. A strip that fills its region needs this beat to
      // close, and only its close can free a line.
      completing[n] = open[n] & (owed[n] == 4'd0) & ~spl_credit[n] & ~in_valid[n] & ~own[n];
      credit_next[n] = ~updating & (region_size[n] != 16'd0) & cap_ok[n] & held_ok[n] & (free_ok[n] | completing[n]);
    end
  end

  // credits and the space they hold
  assign updating = spill_update | update_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_delayed <= 1'b0;
      spl_clear <= 1'b0;
      spl_credit <= 4'd0;
      reserving <= 4'd0;
      unreserved_high <= 4'd0;
      lead <= 4'd0;
      promote_rr <= 2'd0;
    end else begin
      update_delayed <= spill_update;
      spl_clear <= spill_update;
      spl_credit <= credit_next;
      reserving <= credit_next & ~completing;
      unreserved_high <= (unreserved_high & ~done_high) | (credit_next & completing);
      lead <= (lead & ~demote) | promote;
      if (promote != 4'd0) begin
        promote_rr <= promote_pick[1:0] + 2'd1;
      end
    end
  end

  for (genvar n = 0; n < SLICES; n++) begin : g_count
    assign free_step[n] = {1'b0, done_high[n] & ~unreserved_high[n]} + {1'b0, line_free[n]};

    // a region setting takes back every credit, so the new region starts with all its lines free. spl_clear goes
    // out one cycle after the last credit sent before the setting, so the slices drop that credit too.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        region_free[n] <= 16'd0;
      end else if (spill_update | update_delayed) begin
        region_free[n] <= region_size[n];
      end else begin
        region_free[n] <= region_free[n] + {14'd0, free_step[n]} - {15'd0, reserving[n]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed[n] <= 4'd0;
        held[n] <= 5'd0;
        active[n] <= 4'd0;
        tenure[n] <= 6'd0;
      end else begin
        if (promote[n]) begin
          tenure[n] <= 6'(TENURE_CYCLES);
        end else if (tenure[n] != 6'd0) begin
          tenure[n] <= tenure[n] - 6'd1;
        end
        if (update_delayed) begin
          owed[n] <= 4'd0;
          held[n] <= held[n] - {1'b0, owed[n]} - {4'd0, done_high[n]} - {4'd0, release_line[n]};
        end else begin
          owed[n] <= owed[n] + {3'd0, spl_credit[n]} - {3'd0, in_fresh[n]};
          held[n] <= held[n] + {4'd0, spl_credit[n]} - {4'd0, done_high[n]} - {4'd0, release_line[n]};
        end
        if (in_fresh[n]) begin
          active[n] <= 4'(ACTIVE_CYCLES);
        end else if (active[n] != 4'd0) begin
          active[n] <= active[n] - 4'd1;
        end
      end
    end
  end

  // idle when no beat, line or burst is held
  always_comb begin
    idle_next = (in_valid == 4'd0) & ~ov_valid & (open == 4'd0) & (header_count == 3'd0);
    for (int n = 0; n < SLICES; n++) begin
      idle_next = idle_next & (close_ptr[n] == send_ptr[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_idle <= 1'b1;
    end else begin
      spill_idle <= idle_next;
    end
  end

endmodule
