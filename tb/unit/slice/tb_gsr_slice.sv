`timescale 1ns / 1ps

module tb_gsr_slice;

  parameter int RING_BANKS = 4;

  localparam int MAX_CYCLES = 400000;
  localparam int STALL_LIMIT = 4000;

  logic         clk;
  logic         rst_n;
  logic         emit_valid;
  logic         emit_ready;
  logic [255:0] emit_data;
  logic         emit_cut;
  logic         emit_end;
  logic         emit_empty;
  logic         out_valid;
  logic         out_spill;
  logic         out_last;
  logic [255:0] out_data;
  logic         mrg_grant;
  logic [11:0]  mrg_count;
  logic         mrg_read;
  logic         mrg_skip;
  logic         desc_start;
  logic         desc_spill;
  logic         desc_close;
  logic [5:0]   desc_count;
  logic         desc_cut;
  logic         spl_credit;
  logic         cfg_valid;
  logic         cfg_ready;
  logic         cfg_kind;
  logic [11:0]  cfg_data;
  logic [1:0]   stat_sel;
  logic [31:0]  stat_value;
  logic         stat_idle;
  logic [1:0]   scan_out;

  gsr_slice #(
    .RING_BANKS (RING_BANKS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out),
    .emit_valid (emit_valid),
    .emit_ready (emit_ready),
    .emit_data  (emit_data),
    .emit_cut   (emit_cut),
    .emit_end   (emit_end),
    .emit_empty (emit_empty),
    .out_valid  (out_valid),
    .out_spill  (out_spill),
    .out_last   (out_last),
    .out_data   (out_data),
    .mrg_grant  (mrg_grant),
    .mrg_count  (mrg_count),
    .mrg_read   (mrg_read),
    .mrg_skip   (mrg_skip),
    .desc_start (desc_start),
    .desc_spill (desc_spill),
    .desc_close (desc_close),
    .desc_count (desc_count),
    .desc_cut   (desc_cut),
    .spl_credit (spl_credit),
    .spl_clear  (1'b0),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_kind   (cfg_kind),
    .cfg_data   (cfg_data),
    .stat_sel   (stat_sel),
    .stat_value (stat_value),
    .stat_idle  (stat_idle)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  int cycle;
  int errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // scenario settings
  int          allow_mode;      // 0 off, 1 every cycle, 2 random, 3 bursts
  int          allow_percent;
  int          allow_start;     // allowances from this cycle on
  bit          stale_reads;     // allowances also outside a grant
  int          emit_mode;       // 0 every cycle, 1 one in four, 2 random
  int          emit_percent;
  int          emit_hold_until; // no beat offered before this cycle
  int          credit_percent;
  int          credit_start;
  int          skip_delay_max;
  int          grant_early;     // 0 after the last token finished, 1 while one is open, 2 at once
  int          grant_start;
  bit          check_timing;
  bit          check_ready;
  int          cfg_delay_max;

  // reference: vertices in emit order, strips in read order
  logic [255:0] vertex_data [$];
  int           beat_vertex [$];   // vertex index of each emit beat, -1 for an empty beat
  bit           beat_cut [$];
  bit           beat_end [$];
  bit           beat_empty [$];
  int           beat_transfer [$];
  int           strip_first [$];
  int           strip_count [$];
  bit           strip_cut [$];
  int           strip_invocation [$];
  int           strip_tier [$];
  bit           strip_closed [$];
  int           strip_received [$];
  bit           strip_skip_sent [$];
  int           vertex_beat_index [$];
  int           strip_close_cycle [$];
  int           current_limit;
  int           token_count [$];
  int           cfg_kind_list [$];
  int           cfg_data_list [$];
  int           invocations;
  int           expect_ring_strips;
  int           expect_spill_strips;
  int           expect_overlong;

  // progress
  int emit_next;
  int cfg_next;
  int desc_start_next;
  int desc_close_next;
  int ring_strip_next;
  int ring_vertex_next;
  int spill_strip_next;
  int spill_vertex_next;
  int ring_beats;
  int spill_beats;
  int credits_given;
  int last_progress;
  int last_ring_cycle;
  int first_ring_cycle;
  int rate;
  int merger_head;
  int granted;
  int finished;
  int token_next;
  int last_grant_cycle;
  int skip_ready_cycle;
  int hold_conflicts;
  int hold_pairs;
  int double_retires;
  int early_skips;
  int timing_checked;
  int gap_count;
  int cfg_wait;

  int allow_history [MAX_CYCLES];
  int granted_history [MAX_CYCLES];
  int credit_history [MAX_CYCLES];

  function automatic logic [255:0] make_vertex(int index);
    logic [255:0] value;
    value = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), 32'(index)};
    return value;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // reference generation
  task automatic add_strip(int first, int count, bit cut, int invocation);
    strip_first.push_back(first);
    strip_count.push_back(count);
    strip_cut.push_back(cut);
    strip_invocation.push_back(invocation);
    strip_tier.push_back(-1);
    strip_closed.push_back(1'b0);
    strip_received.push_back(0);
    strip_skip_sent.push_back(1'b0);
    strip_close_cycle.push_back(-1);
  endtask

  task automatic add_beat(int vertex, bit cut, bit end_, bit empty);
    beat_vertex.push_back(vertex);
    beat_cut.push_back(cut);
    beat_end.push_back(end_);
    beat_empty.push_back(empty);
    beat_transfer.push_back(-1);
  endtask

  // one invocation: segments split by the shader's cuts, strips split at the length limit
  task automatic add_invocation(int limit, int segment_count, int segment_length_min, int segment_length_max, int empty_percent);
    int segment;
    int length;
    int position;
    int chunk;
    int vertex;
    bit last_segment;
    if ($urandom_range(99) < empty_percent) begin
      add_beat(-1, 1'b0, 1'b1, 1'b1);
      add_strip(vertex_data.size(), 0, 1'b0, invocations);
      invocations++;
      return;
    end
    for (segment = 0; segment < segment_count; segment++) begin
      length = $urandom_range(segment_length_max, segment_length_min);
      last_segment = (segment == segment_count - 1);
      position = 0;
      while (position < length) begin
        chunk = (length - position > limit) ? limit : length - position;
        add_strip(vertex_data.size() + position, chunk, ~(last_segment & (position + chunk == length)), invocations);
        if (position + chunk < length) begin
          expect_overlong++;
        end
        position += chunk;
      end
      for (position = 0; position < length; position++) begin
        vertex = vertex_data.size();
        vertex_data.push_back(make_vertex(vertex));
        vertex_beat_index.push_back(beat_vertex.size());
        add_beat(vertex, (position == length - 1) & ~last_segment, (position == length - 1) & last_segment, 1'b0);
      end
    end
    invocations++;
  endtask

  task automatic add_token(int limit, bit send_limit, int count, int segments_max, int length_min, int length_max, int empty_percent);
    if (send_limit) begin
      cfg_kind_list.push_back(1);
      cfg_data_list.push_back(limit);
      current_limit = limit;
    end
    cfg_kind_list.push_back(0);
    cfg_data_list.push_back(count);
    token_count.push_back(count);
    for (int index = 0; index < count; index++) begin
      add_invocation(current_limit, $urandom_range(segments_max, 1), length_min, length_max, empty_percent);
    end
  endtask

  task automatic clear_reference();
    vertex_data.delete();
    beat_vertex.delete();
    beat_cut.delete();
    beat_end.delete();
    beat_empty.delete();
    beat_transfer.delete();
    strip_first.delete();
    strip_count.delete();
    strip_cut.delete();
    strip_invocation.delete();
    strip_tier.delete();
    strip_closed.delete();
    strip_received.delete();
    strip_skip_sent.delete();
    vertex_beat_index.delete();
    strip_close_cycle.delete();
    current_limit = 32;
    token_count.delete();
    cfg_kind_list.delete();
    cfg_data_list.delete();
    invocations = 0;
    expect_ring_strips = 0;
    expect_spill_strips = 0;
    expect_overlong = 0;
  endtask

  task automatic clear_progress();
    emit_next = 0;
    cfg_next = 0;
    desc_start_next = 0;
    desc_close_next = 0;
    ring_strip_next = 0;
    ring_vertex_next = 0;
    spill_strip_next = 0;
    spill_vertex_next = 0;
    ring_beats = 0;
    spill_beats = 0;
    credits_given = 0;
    last_progress = cycle;
    last_ring_cycle = -1;
    first_ring_cycle = -1;
    merger_head = 0;
    granted = 0;
    finished = 0;
    token_next = 0;
    last_grant_cycle = -10;
    skip_ready_cycle = -1;
    hold_conflicts = 0;
    hold_pairs = 0;
    double_retires = 0;
    early_skips = 0;
    timing_checked = 0;
    gap_count = 0;
    offer_pending = 1'b0;
    next_offer_cycle = 0;
    cfg_wait = 0;
  endtask

  // drivers and monitors act at the falling edge; the slice samples at the rising edge
  bit running;

  always @(negedge clk) begin
    if (running) begin
      monitor();
      drive_emit();
      drive_cfg();
      drive_merger();
      drive_credit();
      if (cycle > last_progress + STALL_LIMIT) begin
        fail("no progress");
        last_progress = cycle;
      end
    end
  end

  // a beat offered while emit_ready is high is taken at the next rising edge
  bit offer_pending;
  int next_offer_cycle;

  task automatic drive_emit();
    bit offer;
    offer = offer_pending;
    if (~offer_pending & (emit_next < beat_vertex.size()) & (cycle >= emit_hold_until)) begin
      case (emit_mode)
        0: offer = 1'b1;
        1: offer = (cycle >= next_offer_cycle);
        default: offer = ($urandom_range(99) < emit_percent);
      endcase
    end
    emit_valid <= offer;
    if (offer) begin
      emit_data <= (beat_vertex[emit_next] < 0) ? {8{$urandom()}} : vertex_data[beat_vertex[emit_next]];
      emit_cut <= beat_cut[emit_next];
      emit_end <= beat_end[emit_next];
      emit_empty <= beat_empty[emit_next];
    end else begin
      emit_data <= {8{$urandom()}};
      emit_cut <= 1'($urandom());
      emit_end <= 1'($urandom());
      emit_empty <= 1'($urandom());
    end
    offer_pending = offer & ~emit_ready;
    if (offer & emit_ready) begin
      beat_transfer[emit_next] = cycle;
      emit_next++;
      next_offer_cycle = cycle + 4;
      last_progress = cycle;
    end
    if (check_ready & offer & ~emit_ready & (cycle > emit_hold_until + 2)) begin
      fail("emit_ready low while the ring takes every beat");
    end
  endtask

  task automatic drive_cfg();
    if (cfg_wait > 0) begin
      cfg_wait--;
      cfg_valid <= 1'b0;
      return;
    end
    if (cfg_next < cfg_kind_list.size()) begin
      cfg_valid <= 1'b1;
      cfg_kind <= cfg_kind_list[cfg_next][0];
      cfg_data <= 12'(cfg_data_list[cfg_next]);
      if (cfg_ready) begin
        cfg_next++;
        cfg_wait = $urandom_range(cfg_delay_max);
      end
    end else begin
      cfg_valid <= 1'b0;
      cfg_kind <= 1'($urandom());
      cfg_data <= 12'($urandom());
    end
  endtask

  task automatic merger_advance();
    forever begin
      if (merger_head >= strip_first.size()) begin
        return;
      end
      if (strip_tier[merger_head] < 0) begin
        return;
      end
      if (strip_invocation[merger_head] >= granted) begin
        return;
      end
      if (~strip_closed[merger_head]) begin
        return;
      end
      if (strip_tier[merger_head] == 1) begin
        if (~strip_skip_sent[merger_head]) begin
          return;
        end
      end else if (strip_received[merger_head] != strip_count[merger_head]) begin
        return;
      end
      if (~strip_cut[merger_head]) begin
        finished++;
      end
      merger_head++;
    end
  endtask

  task automatic drive_merger();
    bit grant;
    bit read;
    bit skip;
    int previous;
    merger_advance();
    grant = 1'b0;
    if ((token_next < token_count.size()) & (cycle >= grant_start)) begin
      previous = (token_next == 0) ? 0 : token_count[token_next - 1];
      if (grant_early == 2) begin
        grant = (cycle > last_grant_cycle + 1);
      end else if (grant_early == 1) begin
        grant = (finished >= granted - previous) & (cycle > last_grant_cycle + 1);
      end else begin
        grant = (finished == granted) & (cycle > last_grant_cycle + 1) & ($urandom_range(3) == 0);
      end
    end
    if (grant) begin
      mrg_grant <= 1'b1;
      mrg_count <= 12'(token_count[token_next]);
      granted += token_count[token_next];
      token_next++;
      last_grant_cycle = cycle;
    end else begin
      mrg_grant <= 1'b0;
      mrg_count <= 12'($urandom());
    end
    granted_history[cycle] = granted;

    // a spilled head strip is taken once all its beats have left the slice
    skip = 1'b0;
    if ((merger_head < strip_first.size()) && (strip_tier[merger_head] == 1) && strip_closed[merger_head] && (strip_invocation[merger_head] < granted) && ~strip_skip_sent[merger_head] && (spill_strip_next > merger_head)) begin
      if (skip_ready_cycle < 0) begin
        skip_ready_cycle = cycle + $urandom_range(skip_delay_max);
      end
      if (cycle >= skip_ready_cycle) begin
        skip = 1'b1;
        strip_skip_sent[merger_head] = 1'b1;
        skip_ready_cycle = -1;
      end
    end
    mrg_skip <= skip;

    read = 1'b0;
    if ((cycle >= allow_start) & ((finished < granted) | stale_reads | grant)) begin
      case (allow_mode)
        0: read = 1'b0;
        1: read = 1'b1;
        2: read = ($urandom_range(99) < allow_percent);
        default: read = ((cycle / 16) % 3 != 0);
      endcase
    end
    mrg_read <= read;
    allow_history[cycle] = read;
  endtask

  task automatic drive_credit();
    bit credit;
    credit = (cycle >= credit_start) & ($urandom_range(99) < credit_percent);
    spl_credit <= credit;
    if (credit) begin
      credits_given++;
    end
    credit_history[cycle] = credits_given;
  endtask

  task automatic monitor();
    int strip;
    int vertex;
    int expected;
    // descriptor messages
    if (desc_start) begin
      if (desc_start_next >= strip_first.size()) begin
        fail("desc_start without a strip");
      end else begin
        strip_tier[desc_start_next] = desc_spill;
        if (desc_spill) begin
          expect_spill_strips++;
        end else if (strip_count[desc_start_next] > 0) begin
          expect_ring_strips++;
        end
        if (desc_spill & (strip_count[desc_start_next] == 0)) begin
          fail("empty invocation reported as spilled");
        end
        desc_start_next++;
      end
    end
    if (desc_close) begin
      if (desc_close_next >= desc_start_next) begin
        fail("desc_close before desc_start");
      end else begin
        if ((desc_count != 6'(strip_count[desc_close_next])) | (desc_cut != strip_cut[desc_close_next])) begin
          fail($sformatf("strip %0d closed with count %0d cut %0d, expected %0d %0d", desc_close_next, desc_count, desc_cut, strip_count[desc_close_next], strip_cut[desc_close_next]));
        end
        strip_closed[desc_close_next] = 1'b1;
        strip_close_cycle[desc_close_next] = cycle;
        desc_close_next++;
      end
    end

    // output beats
    if (out_valid & ~out_spill) begin
      while ((ring_strip_next < strip_first.size()) && (strip_tier[ring_strip_next] >= 0) && ((strip_tier[ring_strip_next] == 1) || (strip_count[ring_strip_next] == 0) || (strip_received[ring_strip_next] == strip_count[ring_strip_next]))) begin
        ring_strip_next++;
      end
      if ((ring_strip_next >= strip_first.size()) || (strip_tier[ring_strip_next] != 0)) begin
        fail("ring beat without a ring strip");
      end else begin
        strip = ring_strip_next;
        vertex = strip_first[strip] + strip_received[strip];
        if (out_data !== vertex_data[vertex]) begin
          fail($sformatf("ring beat data for vertex %0d of strip %0d", vertex, strip));
        end
        if (out_last != (strip_received[strip] == strip_count[strip] - 1)) begin
          fail($sformatf("ring out_last %0d at vertex %0d of strip %0d", out_last, strip_received[strip], strip));
        end
        if (out_last & (~strip_closed[strip] | (strip_close_cycle[strip] > cycle - 2))) begin
          fail($sformatf("last beat of strip %0d read before desc_close", strip));
        end
        if (strip_invocation[strip] >= granted_history[cycle - 3]) begin
          fail("ring beat outside the grant");
        end
        if (allow_history[cycle - 3] == 0) begin
          fail("ring beat without an allowance three cycles earlier");
        end
        if (check_timing) begin
          expected = beat_transfer[vertex_beat_index[vertex]] + 4;
          if (expected < allow_start + 3) begin
            expected = allow_start + 3;
          end
          if (expected < last_ring_cycle + 1) begin
            expected = last_ring_cycle + 1;
          end
          if (cycle != expected) begin
            fail($sformatf("ring beat for vertex %0d at cycle %0d, expected %0d", vertex, cycle, expected));
          end
          timing_checked++;
        end
        strip_received[strip]++;
        ring_beats++;
        if (first_ring_cycle < 0) begin
          first_ring_cycle = cycle;
        end
        last_ring_cycle = cycle;
        last_progress = cycle;
      end
    end
    if (out_valid & out_spill) begin
      while ((spill_strip_next < strip_first.size()) && (strip_tier[spill_strip_next] >= 0) && ((strip_tier[spill_strip_next] == 0) || (strip_received[spill_strip_next] == strip_count[spill_strip_next]))) begin
        spill_strip_next++;
      end
      if ((spill_strip_next >= strip_first.size()) || (strip_tier[spill_strip_next] != 1)) begin
        fail("spilled beat without a spilled strip");
      end else begin
        strip = spill_strip_next;
        vertex = strip_first[strip] + strip_received[strip];
        if (out_data !== vertex_data[vertex]) begin
          fail($sformatf("spilled beat data for vertex %0d of strip %0d", vertex, strip));
        end
        if (out_last != (strip_received[strip] == strip_count[strip] - 1)) begin
          fail("spilled out_last");
        end
        strip_received[strip]++;
        if (strip_received[strip] == strip_count[strip]) begin
          spill_strip_next = strip + 1;
        end
        spill_beats++;
        last_progress = cycle;
        if (spill_beats > credit_history[cycle - 3]) begin
          fail("spilled beat without credit");
        end
      end
    end

    // hold register
    if (dut.u_ring.hold_valid & dut.u_ring.read_valid & (dut.u_ring.hold_pair == dut.u_ring.read_pair)) begin
      fail("held beat blocked by a read");
    end
    if (dut.u_ring.write_conflict) begin
      hold_conflicts++;
    end
    if (dut.u_ring.hold_valid & dut.u_ring.read_valid & (dut.u_ring.read_address == dut.u_ring.hold_address)) begin
      fail("read of the held beat");
    end
    if (dut.u_ring.hold_valid & dut.u_ring.write_valid) begin
      hold_pairs++;
    end
    if (dut.retire_next) begin
      double_retires++;
    end
    if (dut.u_read.skip_count != 0) begin
      early_skips++;
    end
  endtask

  task automatic reset_slice(int cycles);
    running = 1'b0;
    rst_n <= 1'b0;
    emit_valid <= 1'b0;
    cfg_valid <= 1'b0;
    mrg_grant <= 1'b0;
    mrg_read <= 1'b0;
    mrg_skip <= 1'b0;
    spl_credit <= 1'b0;
    repeat (cycles) begin
      @(negedge clk);
    end
    if (emit_ready | cfg_ready | out_valid | desc_start | desc_close) begin
      fail("port active in reset");
    end
    rst_n <= 1'b1;
    @(negedge clk);
  endtask

  task automatic run_until_done(string name, int limit);
    int start;
    int stop;
    start = cycle;
    running = 1'b1;
    while (((emit_next < beat_vertex.size()) | (merger_head < strip_first.size()) | (cfg_next < cfg_kind_list.size())) & (cycle < start + limit)) begin
      @(negedge clk);
    end
    stop = cycle;
    repeat (8) begin
      @(negedge clk);
    end
    running = 1'b0;
    if (cycle >= start + limit) begin
      fail($sformatf("%s did not finish: %0d of %0d beats sent, %0d of %0d strips taken", name, emit_next, beat_vertex.size(), merger_head, strip_first.size()));
    end
    check_counters(name);
    $display("%s: RING_BANKS %0d, %0d beats in, %0d ring and %0d spilled beats out, %0d strips, %0d held beats, %0d cycles writing the held and a new beat, %0d timed beats, %0d double retires, %0d cycles with a skip waiting, %0d cycles",
      name, RING_BANKS, beat_vertex.size(), ring_beats, spill_beats, strip_first.size(), hold_conflicts, hold_pairs, timing_checked, double_retires, early_skips, stop - start);
  endtask

  task automatic read_counter(int select, output int value);
    stat_sel <= 2'(select);
    @(negedge clk);
    @(negedge clk);
    value = int'(stat_value);
  endtask

  task automatic check_counters(string name);
    int value;
    int vertices;
    vertices = 0;
    for (int strip = 0; strip < strip_first.size(); strip++) begin
      vertices += strip_count[strip];
    end
    if (ring_beats + spill_beats != vertices) begin
      fail($sformatf("%s: %0d beats out, %0d vertices", name, ring_beats + spill_beats, vertices));
    end
    read_counter(0, value);
    if (value != expect_ring_strips) begin
      fail($sformatf("%s: ring strip counter %0d, expected %0d", name, value, expect_ring_strips));
    end
    read_counter(1, value);
    if (value != expect_spill_strips) begin
      fail($sformatf("%s: spilled strip counter %0d, expected %0d", name, value, expect_spill_strips));
    end
    read_counter(2, value);
    if (value != expect_overlong) begin
      fail($sformatf("%s: overlong counter %0d, expected %0d", name, value, expect_overlong));
    end
    read_counter(3, value);
    if (value != invocations) begin
      fail($sformatf("%s: invocation counter %0d, expected %0d", name, value, invocations));
    end
    if (~stat_idle) begin
      fail($sformatf("%s: slice not idle at the end (input %0d, strip open %0d, queue empty %0d, ring empty %0d)", name,
        dut.input_drained, dut.strip_open, dut.queue_empty, dut.ring_empty));
    end
  endtask

  task automatic default_settings();
    allow_mode = 1;
    allow_percent = 100;
    allow_start = 0;
    stale_reads = 1'b0;
    emit_mode = 0;
    emit_percent = 100;
    emit_hold_until = 0;
    credit_percent = 50;
    credit_start = 0;
    skip_delay_max = 4;
    grant_early = 1;
    grant_start = 0;
    check_timing = 1'b0;
    check_ready = 1'b0;
    cfg_delay_max = 0;
  endtask

  // scenarios
  task automatic stream_test();
    clear_reference();
    default_settings();
    reset_slice(8);
    clear_progress();
    check_timing = 1'b1;
    check_ready = 1'b1;
    credit_percent = 0;
    emit_hold_until = cycle + 20;
    for (int token = 0; token < 12; token++) begin
      add_token(32, 1'b0, 20, 3, 1, 32, 0);
    end
    run_until_done("stream", 40000);
  endtask

  task automatic backlog_test(string name, int mode, int length_min, int length_max, int limit = 32, int empty_percent = 0);
    clear_reference();
    default_settings();
    reset_slice(8);
    clear_progress();
    // one-beat strips closing while a backlog refills the window share the descriptor memory (two accesses
    // a strip), and each empty strip after the first of a run takes a cycle, so those cases are held to a
    // rate instead of the exact cycle
    check_timing = (limit != 1) & (empty_percent == 0);
    check_ready = (limit == 32) & (empty_percent == 0);
    credit_percent = 0;
    emit_mode = mode;
    emit_hold_until = cycle + 20;
    allow_start = cycle + 600;
    grant_start = allow_start;
    grant_early = (empty_percent > 0) ? 2 : 1;
    for (int token = 0; token < 16; token++) begin
      add_token(limit, (limit != 32) & (token == 0), 4, 2, length_min, length_max, empty_percent);
    end
    run_until_done(name, 40000);
    if (~check_timing) begin
      rate = (1000 * ring_beats) / (last_ring_cycle - first_ring_cycle + 1);
      $display("%s: %0d beats per 1000 cycles from the first ring beat", name, rate);
      if ((mode == 0) & (rate < 500)) begin
        fail($sformatf("%s: %0d beats per 1000 cycles", name, rate));
      end
    end
  endtask

  task automatic spill_test();
    clear_reference();
    default_settings();
    reset_slice(8);
    clear_progress();
    credit_percent = 10;
    credit_start = cycle + 1300;
    emit_hold_until = cycle + 20;
    allow_start = cycle + 2500;
    for (int token = 0; token < 40; token++) begin
      add_token(32, 1'b0, 3, 3, 24, 32, 5);
    end
    run_until_done("spill", 80000);
    if (spill_beats == 0) begin
      fail("spill: nothing was spilled");
    end
  endtask

  task automatic add_count(int count);
    cfg_kind_list.push_back(0);
    cfg_data_list.push_back(count);
    token_count.push_back(count);
  endtask

  // runs of empty invocations ahead of spilled strips, taken when the grant arrives late
  task automatic empty_run_test();
    clear_reference();
    default_settings();
    reset_slice(8);
    clear_progress();
    credit_percent = 80;
    skip_delay_max = 0;
    emit_hold_until = cycle + 20;
    allow_start = cycle + 2500;
    grant_start = allow_start;
    for (int token = 0; token < 34; token++) begin
      add_count(1);
      add_invocation(current_limit, 1, 32, 32, 0);
    end
    for (int group = 0; group < 6; group++) begin
      add_count(group + 1);
      for (int index = 0; index < group; index++) begin
        add_invocation(current_limit, 1, 1, 1, 100);
      end
      add_invocation(current_limit, 1, 1, 3, 0);
    end
    run_until_done("empty runs", 20000);
    if (spill_beats == 0) begin
      fail("empty runs: nothing was spilled");
    end
  endtask

  // a ring left with ten free beats, then spilled strips under limit 32 alternate with one-beat ring strips
  // under limit 1, so a skip and the last beat of the next strip are taken in one cycle
  task automatic alternate_test();
    clear_reference();
    default_settings();
    reset_slice(8);
    clear_progress();
    credit_percent = 100;
    skip_delay_max = 0;
    emit_hold_until = cycle + 20;
    allow_start = cycle + 1600;
    grant_start = allow_start;
    grant_early = 2;
    add_count(31);
    for (int index = 0; index < 31; index++) begin
      add_invocation(current_limit, 1, 32, 32, 0);
    end
    add_count(1);
    add_invocation(current_limit, 1, 22, 22, 0);
    for (int pair = 0; pair < 10; pair++) begin
      cfg_kind_list.push_back(1);
      cfg_data_list.push_back(32);
      current_limit = 32;
      add_count(1);
      add_invocation(current_limit, 1, 3, 3, 0);
      cfg_kind_list.push_back(1);
      cfg_data_list.push_back(1);
      current_limit = 1;
      add_count(1);
      add_invocation(current_limit, 1, 1, 1, 0);
    end
    run_until_done("alternate", 20000);
    if ((spill_beats != 30) | (double_retires == 0)) begin
      fail($sformatf("alternate: %0d spilled beats, %0d double retires", spill_beats, double_retires));
    end
  endtask

  // 64 strips fill the descriptor queue and hold the emit port until reads start
  task automatic full_queue_test();
    int started;
    clear_reference();
    default_settings();
    reset_slice(8);
    clear_progress();
    credit_percent = 0;
    emit_hold_until = cycle + 20;
    allow_start = cycle + 800;
    grant_start = allow_start;
    for (int token = 0; token < 20; token++) begin
      add_token(32, 1'b0, 5, 1, 1, 1, 0);
    end
    running = 1'b1;
    while (cycle < allow_start + 1) begin
      @(negedge clk);
    end
    started = desc_start_next;
    if (started != 64) begin
      fail($sformatf("full queue: %0d strips taken before any was read, expected 64", started));
    end
    run_until_done("full queue", 20000);
  endtask

  task automatic config_test();
    clear_reference();
    default_settings();
    reset_slice(8);
    clear_progress();
    allow_mode = 2;
    allow_percent = 70;
    credit_percent = 30;
    cfg_delay_max = 40;
    for (int token = 0; token < 60; token++) begin
      add_token($urandom_range(32, 1), ($urandom_range(2) == 0), $urandom_range(4, 1), 3, 1, 40, 20);
    end
    run_until_done("config", 100000);
  endtask

  task automatic random_test(int index);
    clear_reference();
    default_settings();
    reset_slice($urandom_range(12, 8));
    clear_progress();
    allow_mode = $urandom_range(3, 1);
    allow_percent = $urandom_range(100, 20);
    stale_reads = 1'($urandom());
    emit_mode = $urandom_range(2);
    emit_percent = $urandom_range(100, 20);
    credit_percent = $urandom_range(80, 5);
    credit_start = cycle + $urandom_range(200);
    allow_start = cycle + $urandom_range(2000);
    skip_delay_max = $urandom_range(20);
    grant_early = $urandom_range(2);
    cfg_delay_max = $urandom_range(30);
    // odd runs hold allowances back over long strips, so the ring fills and strips spill
    if (index % 2 == 1) begin
      allow_start = cycle + $urandom_range(4000, 1500);
      for (int token = 0; token < 40; token++) begin
        add_token($urandom_range(32, 16), ($urandom_range(3) == 0), $urandom_range(4, 1), 3, 8, 40, 5);
      end
    end else begin
      for (int token = 0; token < 40; token++) begin
        add_token($urandom_range(32, 1), ($urandom_range(3) == 0), $urandom_range(5, 1), 4, 1, $urandom_range(40, 1), $urandom_range(30));
      end
    end
    run_until_done($sformatf("random %0d", index), 150000);
  endtask

  // a reset in mid-traffic, then an emit in the first cycle after it
  task automatic reset_test();
    clear_reference();
    default_settings();
    reset_slice(8);
    clear_progress();
    allow_start = cycle + 300;
    for (int token = 0; token < 8; token++) begin
      add_token(32, 1'b0, 3, 2, 2, 20, 0);
    end
    running = 1'b1;
    repeat (150) begin
      @(negedge clk);
    end
    clear_reference();
    reset_slice(8);
    clear_progress();
    for (int token = 0; token < 4; token++) begin
      add_token(32, 1'b0, 2, 2, 1, 12, 10);
    end
    check_timing = 1'b0;
    run_until_done("reset", 20000);
  endtask

  int seed;
  int runs;

  initial begin
    errors = 0;
    cycle = 0;
    running = 1'b0;
    rst_n = 1'b0;
    emit_valid = 1'b0;
    emit_data = '0;
    emit_cut = 1'b0;
    emit_end = 1'b0;
    emit_empty = 1'b0;
    cfg_valid = 1'b0;
    cfg_kind = 1'b0;
    cfg_data = '0;
    mrg_grant = 1'b0;
    mrg_count = '0;
    mrg_read = 1'b0;
    mrg_skip = 1'b0;
    spl_credit = 1'b0;
    stat_sel = '0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("runs=%d", runs)) begin
      runs = 4;
    end
    void'($urandom(seed));
    stream_test();
    backlog_test("backlog", 0, 2, 32);
    backlog_test("one in four", 1, 1, 9);
    backlog_test("one in four long", 1, 2, 32);
    backlog_test("backlog of single beats", 0, 1, 12, 1);
    backlog_test("backlog with empty invocations", 0, 1, 20, 32, 40);
    backlog_test("one in four with empty invocations", 1, 1, 9, 32, 40);
    spill_test();
    empty_run_test();
    full_queue_test();
    alternate_test();
    config_test();
    reset_test();
    for (int index = 0; index < runs; index++) begin
      random_test(index);
    end
    if (errors == 0) begin
      $display("PASS RING_BANKS %0d seed %0d", RING_BANKS, seed);
    end else begin
      $display("FAIL RING_BANKS %0d seed %0d: %0d errors", RING_BANKS, seed, errors);
    end
    $finish;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle >= MAX_CYCLES - 10) begin
      $display("FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
