`timescale 1ns / 1ps

module gsr_slice_cases_tb;

  localparam int CYCLE_LIMIT = 400000;
  localparam int STALL_LIMIT = 5000;

  logic         clk;
  logic         rst_n;
  logic [1:0]   scan_out;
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

  gsr_slice dut (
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

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // inputs change at the falling edge and outputs are sampled there, so "cycle c" is the clock period in
  // which the slice shows an output and samples the input driven beside it
  int cycle;
  int errors;
  int last_progress;
  string test_name;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // emit beats waiting to be offered
  typedef struct {
    logic [255:0] data;
    bit           cut;
    bit           last;
    bit           empty;
  } beat_t;

  beat_t emit_queue [$];

  // expected strips in start order
  typedef struct {
    int  first;
    int  count;
    bit  cut;
    bit  spill;
    bit  started;
    bit  closed;
    int  received;
    int  start_cycle;
    int  close_cycle;
  } strip_t;

  logic [255:0] vertex_data [$];
  strip_t       strips [$];
  int           start_next;
  int           close_next;
  int           ring_next;
  int           spill_next;
  int           ring_beats;
  int           spill_beats;
  int           ring_strips_seen;
  int           spill_strips_seen;
  int           first_ring_cycle;
  int           allow_cycles [$];
  int           credits_sent;
  int           vertices_expected;
  int           grant_cycle;

  function automatic logic [255:0] vertex_value(int index);
    return {32'(index) ^ 32'h5a5a0000, 192'(index) * 192'h9e3779b97f4a7c15, 32'(index)};
  endfunction

  // one invocation of the given strip lengths under a maximum length, expanded to emit beats and strips
  task automatic add_invocation(int lengths[$], int limit);
    int vertex;
    int position;
    int chunk;
    beat_t beat;
    for (int segment = 0; segment < lengths.size(); segment++) begin
      position = 0;
      while (position < lengths[segment]) begin
        chunk = (lengths[segment] - position > limit) ? limit : lengths[segment] - position;
        strips.push_back('{first: vertex_data.size() + position, count: chunk,
                           cut: (segment < lengths.size() - 1) || (position + chunk < lengths[segment]),
                           spill: 1'b0, started: 1'b0, closed: 1'b0, received: 0, start_cycle: -1, close_cycle: -1});
        vertices_expected += chunk;
        position += chunk;
      end
      for (position = 0; position < lengths[segment]; position++) begin
        vertex = vertex_data.size();
        vertex_data.push_back(vertex_value(vertex));
        beat.data = vertex_data[vertex];
        beat.last = (segment == lengths.size() - 1) && (position == lengths[segment] - 1);
        beat.cut = (segment < lengths.size() - 1) && (position == lengths[segment] - 1);
        beat.empty = 1'b0;
        emit_queue.push_back(beat);
      end
    end
  endtask

  task automatic add_empty_invocation();
    beat_t beat;
    beat.data = {8{32'hdeadbeef}};
    beat.cut = 1'b0;
    beat.last = 1'b1;
    beat.empty = 1'b1;
    emit_queue.push_back(beat);
    strips.push_back('{first: vertex_data.size(), count: 0, cut: 1'b0, spill: 1'b0, started: 1'b0, closed: 1'b0,
                       received: 0, start_cycle: -1, close_cycle: -1});
  endtask

  // a beat as the shader sends it, and the strip that the interface makes of it
  task automatic add_raw_beat(bit cut, bit last, bit empty, bit vertex, bit strip_start, bit strip_cut, int strip_count);
    beat_t beat;
    if (vertex) begin
      vertex_data.push_back(vertex_value(vertex_data.size()));
      beat.data = vertex_data[$];
    end else begin
      beat.data = {8{32'hdeadbeef}};
    end
    beat.cut = cut;
    beat.last = last;
    beat.empty = empty;
    emit_queue.push_back(beat);
    if (strip_start) begin
      strips.push_back('{first: vertex_data.size() - int'(vertex), count: strip_count, cut: strip_cut, spill: 1'b0,
                         started: 1'b0, closed: 1'b0, received: 0, start_cycle: -1, close_cycle: -1});
    end
    vertices_expected += int'(vertex);
  endtask

  // configuration messages
  int cfg_kinds [$];
  int cfg_values [$];

  task automatic send_count(int count);
    cfg_kinds.push_back(0);
    cfg_values.push_back(count);
  endtask

  task automatic send_limit(int limit);
    cfg_kinds.push_back(1);
    cfg_values.push_back(limit);
  endtask

  // merger side, driven by the test or by the standing mode
  bit read_always;
  bit check_first_beat;
  int last_ring_cycle;
  bit read_with_grant;
  bit grant_next;
  int grant_count_next;
  bit read_next;
  bit skip_next;
  int credit_next;

  task automatic monitor();
    int strip;
    int vertex;
    if (desc_start) begin
      if (start_next >= strips.size()) begin
        fail("desc_start without an expected strip");
      end else begin
        strips[start_next].started = 1'b1;
        strips[start_next].spill = desc_spill;
        strips[start_next].start_cycle = cycle;
        if (desc_spill && strips[start_next].count == 0) begin
          fail($sformatf("strip %0d of no vertices started as spilled", start_next));
        end
        if (desc_spill) begin
          spill_strips_seen++;
        end else if (strips[start_next].count != 0) begin
          ring_strips_seen++;
        end
        start_next++;
      end
    end
    if (desc_close) begin
      if (close_next >= start_next) begin
        fail("desc_close before its desc_start");
      end else begin
        if (desc_count != 6'(strips[close_next].count) || desc_cut != strips[close_next].cut) begin
          fail($sformatf("strip %0d closed with count %0d cut %0d, expected count %0d cut %0d", close_next, desc_count,
                         desc_cut, strips[close_next].count, strips[close_next].cut));
        end
        strips[close_next].closed = 1'b1;
        strips[close_next].close_cycle = cycle;
        close_next++;
      end
    end
    if (out_valid && !out_spill) begin
      while (ring_next < strips.size() && strips[ring_next].started
             && (strips[ring_next].spill || strips[ring_next].received == strips[ring_next].count)) begin
        ring_next++;
      end
      if (ring_next >= strips.size() || !strips[ring_next].started) begin
        fail("ring beat without a started ring strip");
      end else begin
        strip = ring_next;
        vertex = strips[strip].first + strips[strip].received;
        if (out_data !== vertex_data[vertex]) begin
          fail($sformatf("ring beat of strip %0d is not vertex %0d", strip, vertex));
        end
        if (out_last != (strips[strip].received == strips[strip].count - 1)) begin
          fail($sformatf("ring beat of strip %0d: out_last %0d at vertex %0d of %0d", strip, out_last,
                         strips[strip].received, strips[strip].count));
        end
        if (allow_cycles.size() == 0 || allow_cycles[0] != cycle - 3) begin
          fail("ring beat without an allowance three cycles before");
        end
        // desc_start shows the first cycle in which the read of the strip's first beat can be issued, so under
        // allowances in every cycle that beat is on out_ two cycles after desc_start, or after the beat before it
        if (check_first_beat && strips[strip].received == 0
            && cycle != ((strips[strip].start_cycle + 2 > last_ring_cycle + 1) ? strips[strip].start_cycle + 2 : last_ring_cycle + 1)) begin
          fail($sformatf("first beat of strip %0d at cycle %0d, desc_start at %0d, beat before at %0d", strip, cycle,
                         strips[strip].start_cycle, last_ring_cycle));
        end
        last_ring_cycle = cycle;
        strips[strip].received++;
        ring_beats++;
        if (first_ring_cycle < 0) begin
          first_ring_cycle = cycle;
        end
        last_progress = cycle;
      end
    end
    while (allow_cycles.size() > 0 && allow_cycles[0] <= cycle - 3) begin
      void'(allow_cycles.pop_front());
    end
    if (out_valid && out_spill) begin
      while (spill_next < strips.size() && strips[spill_next].started
             && (!strips[spill_next].spill || strips[spill_next].received == strips[spill_next].count)) begin
        spill_next++;
      end
      if (spill_next >= strips.size() || !strips[spill_next].started) begin
        fail("spilled beat without a started spilled strip");
      end else begin
        strip = spill_next;
        vertex = strips[strip].first + strips[strip].received;
        if (out_data !== vertex_data[vertex]) begin
          fail($sformatf("spilled beat of strip %0d is not vertex %0d", strip, vertex));
        end
        strips[strip].received++;
        spill_beats++;
        if (spill_beats > credits_sent) begin
          fail("spilled beat without credit");
        end
        last_progress = cycle;
      end
    end
  endtask

  // drivers and monitors act at the falling edge
  bit running;
  bit emit_ready_before;
  bit cfg_ready_before;

  always @(negedge clk) begin
    if (running) begin
      monitor();

      // a transfer took place at the last rising edge if the beat offered then met the ready shown before it
      if (emit_valid && emit_ready_before) begin
        void'(emit_queue.pop_front());
        last_progress = cycle;
      end
      if (emit_queue.size() > 0) begin
        emit_valid <= 1'b1;
        emit_data <= emit_queue[0].data;
        emit_cut <= emit_queue[0].cut;
        emit_end <= emit_queue[0].last;
        emit_empty <= emit_queue[0].empty;
      end else begin
        emit_valid <= 1'b0;
        emit_data <= {8{$urandom()}};
        emit_cut <= 1'($urandom());
        emit_end <= 1'($urandom());
        emit_empty <= 1'($urandom());
      end

      // configuration port
      if (cfg_valid && cfg_ready_before) begin
        void'(cfg_kinds.pop_front());
        void'(cfg_values.pop_front());
        last_progress = cycle;
      end
      if (cfg_kinds.size() > 0) begin
        cfg_valid <= 1'b1;
        cfg_kind <= cfg_kinds[0][0];
        cfg_data <= 12'(cfg_values[0]);
      end else begin
        cfg_valid <= 1'b0;
      end
      emit_ready_before = emit_ready;
      cfg_ready_before = cfg_ready;

      // merger side
      mrg_grant <= grant_next;
      mrg_count <= grant_next ? 12'(grant_count_next) : 12'($urandom());
      if (grant_next) begin
        grant_cycle = cycle;
        if (read_with_grant) begin
          read_always = 1'b1;
        end
      end
      grant_next = 1'b0;
      mrg_read <= read_next || read_always;
      if (read_next || read_always) begin
        allow_cycles.push_back(cycle);
      end
      read_next = 1'b0;
      mrg_skip <= skip_next;
      skip_next = 1'b0;
      spl_credit <= (credit_next > 0);
      if (credit_next > 0) begin
        credit_next--;
        credits_sent++;
      end

      if (cycle > last_progress + STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: %0d beats waiting, %0d of %0d strips started, %0d ring beats",
                       STALL_LIMIT, emit_queue.size(), start_next, strips.size(), ring_beats));
        last_progress = cycle;
      end
    end
  end

  always @(negedge clk) begin
    if (cycle >= CYCLE_LIMIT) begin
      $display("ERROR cycle %0d: run exceeds %0d cycles", cycle, CYCLE_LIMIT);
      $display("BENCH FAIL (%0d errors)", errors + 1);
      $finish;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic clear();
    emit_queue.delete();
    vertex_data.delete();
    strips.delete();
    cfg_kinds.delete();
    cfg_values.delete();
    allow_cycles.delete();
    start_next = 0;
    close_next = 0;
    ring_next = 0;
    spill_next = 0;
    ring_beats = 0;
    spill_beats = 0;
    ring_strips_seen = 0;
    spill_strips_seen = 0;
    first_ring_cycle = -1;
    credits_sent = 0;
    vertices_expected = 0;
    grant_cycle = -1;
    read_with_grant = 1'b0;
    check_first_beat = 1'b0;
    last_ring_cycle = -10;
    read_always = 1'b0;
    grant_next = 1'b0;
    read_next = 1'b0;
    skip_next = 1'b0;
    credit_next = 0;
  endtask

  // synchronous reset of the slice, 8 cycles
  task automatic reset_slice();
    running = 1'b0;
    @(negedge clk);
    rst_n <= 1'b0;
    emit_valid <= 1'b0;
    cfg_valid <= 1'b0;
    mrg_grant <= 1'b0;
    mrg_read <= 1'b0;
    mrg_skip <= 1'b0;
    spl_credit <= 1'b0;
    stat_sel <= 2'd0;
    wait_cycles(8);
    rst_n <= 1'b1;
    emit_ready_before = 1'b0;
    cfg_ready_before = 1'b0;
    clear();
    last_progress = cycle;
    running = 1'b1;
    wait_cycles(2);
  endtask

  task automatic wait_until_strips(int started, int limit);
    int start;
    start = cycle;
    while (start_next < started && cycle < start + limit) begin
      @(negedge clk);
    end
    if (start_next < started) begin
      fail($sformatf("%0d of %0d strips started", start_next, started));
    end
  endtask

  task automatic wait_until_read(int limit);
    int start;
    int wanted;
    start = cycle;
    forever begin
      wanted = vertices_expected;
      if (ring_beats + spill_beats == wanted && emit_queue.size() == 0 && close_next == strips.size()) begin
        break;
      end
      if (cycle >= start + limit) begin
        fail($sformatf("%0d of %0d beats left the slice, %0d of %0d strips closed", ring_beats + spill_beats, wanted,
                       close_next, strips.size()));
        break;
      end
      @(negedge clk);
    end
  endtask

  // stat_value shows, two cycles after stat_sel, the counter as it was one cycle after stat_sel
  task automatic check_counter(int select, int expected, string name);
    stat_sel <= 2'(select);
    wait_cycles(3);
    if (stat_value !== 32'(expected)) begin
      fail($sformatf("%s counter reads %0d, expected %0d", name, stat_value, expected));
    end
  endtask

  task automatic check_counters(int invocations, int overlong);
    wait_cycles(4);
    check_counter(0, ring_strips_seen, "ring strip");
    check_counter(1, spill_strips_seen, "spilled strip");
    check_counter(2, overlong, "split");
    check_counter(3, invocations, "invocation");
  endtask

  // emit protocol errors at a strip's start and inside a strip
  task automatic run_framing();
    int lengths[$];
    reset_slice();
    send_count(7);
    // cut with end is an error taken as a vertex with end, also with empty and at a strip's start
    add_raw_beat(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1);
    // empty without end is a vertex with end
    add_raw_beat(1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1);
    // an empty invocation
    add_empty_invocation();
    // end with empty continuing a strip is its last vertex
    add_raw_beat(1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 3);
    add_raw_beat(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 0);
    add_raw_beat(1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 0);
    // cut with end inside a strip
    add_raw_beat(1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 2);
    add_raw_beat(1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 0);
    // cut with end and empty inside a strip
    add_raw_beat(1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 2);
    add_raw_beat(1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 0);
    // a plain invocation after them
    lengths = {4};
    add_invocation(lengths, 32);
    grant_next = 1'b1;
    grant_count_next = 7;
    read_always = 1'b1;
    wait_until_read(400);
    check_counters(7, 0);
  endtask

  // a strip is readable from its desc_start, and a grant counts in the cycle it is captured
  task automatic run_timing();
    int lengths[$];
    int counts[$];

    // standing grant and allowances, strips read as they arrive
    reset_slice();
    send_count(8);
    grant_next = 1'b1;
    grant_count_next = 8;
    read_always = 1'b1;
    check_first_beat = 1'b1;
    wait_cycles(10);
    for (int index = 0; index < 8; index++) begin
      case (index)
        0: lengths = {6};
        1: lengths = {1};
        2: lengths = {1, 1};
        3: lengths = {2};
        4: lengths = {1, 3};
        5: lengths = {32};
        6: lengths = {1};
        default: lengths = {2, 1, 1};
      endcase
      add_invocation(lengths, 32);
      wait_until_read(200);
      wait_cycles(index);
    end
    check_counters(8, 0);

    // a grant and an allowance in one cycle, for counts that use each bit, reading the head strip or the strip
    // behind an empty invocation at the head
    counts = {1, 2048, 2049, 4095, 1024, 3, 2, 2048, 2049, 4095};
    foreach (counts[index]) begin
      reset_slice();
      send_count(2);
      if (index >= 6) begin
        add_empty_invocation();
      end
      lengths = {3};
      add_invocation(lengths, 32);
      while (close_next < strips.size()) begin
        @(negedge clk);
      end
      wait_cycles(4);
      read_with_grant = 1'b1;
      grant_next = 1'b1;
      grant_count_next = counts[index];
      wait_until_read(200);
      if (first_ring_cycle != grant_cycle + 3) begin
        fail($sformatf("grant of %0d with an allowance in its cycle: first beat at cycle %0d, expected %0d",
                       counts[index], first_ring_cycle, grant_cycle + 3));
      end
    end
  endtask

  // skips that arrive before the slice reaches their spilled strips wait in a count
  task automatic run_skips();
    int lengths[$];
    int skips;
    if (!$value$plusargs("skips=%d", skips)) begin
      skips = 20;
    end
    reset_slice();
    send_count(32 + skips + 1);
    grant_next = 1'b1;
    grant_count_next = 32 + skips + 1;

    // a full ring of strips of 32 that nothing reads yet
    for (int index = 0; index < 32; index++) begin
      lengths = {32};
      add_invocation(lengths, 32);
    end
    wait_until_strips(32, 3000);

    // spilled strips of one vertex behind it, one credit each
    for (int index = 0; index < skips; index++) begin
      lengths = {1};
      add_invocation(lengths, 32);
    end
    credit_next = skips;
    wait_until_strips(32 + skips, 3000);
    while (spill_beats < skips && cycle < last_progress + 500) begin
      @(negedge clk);
    end
    for (int index = 32; index < 32 + skips; index++) begin
      if (!strips[index].spill) begin
        fail($sformatf("strip %0d behind the full ring was not spilled", index));
      end
    end

    // the merger has taken every spilled strip before the ring strips in front of them are read
    for (int index = 0; index < skips; index++) begin
      skip_next = 1'b1;
      wait_cycles(2);
    end

    // one more ring strip, then read everything
    lengths = {4};
    add_invocation(lengths, 32);
    wait_cycles(20);
    read_always = 1'b1;
    wait_until_read(4000);
    if (ring_beats != 32 * 32 + 4) begin
      fail($sformatf("%0d ring beats after the skipped strips, expected %0d", ring_beats, 32 * 32 + 4));
    end
    check_counters(32 + skips + 1, 0);
  endtask

  // counters past the carry into their third byte: strips of two vertices split at a maximum length of 1
  task automatic run_counters();
    int lengths[$];
    int blocks;
    int invocations;
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 17;
    end
    reset_slice();
    send_limit(1);
    read_always = 1'b1;
    invocations = 0;
    for (int block = 0; block < blocks; block++) begin
      send_count(4095);
      grant_next = 1'b1;
      grant_count_next = 4095;
      for (int index = 0; index < 4095; index++) begin
        lengths = {2};
        add_invocation(lengths, 1);
      end
      invocations += 4095;
      wait_until_read(40000);
      check_counters(invocations, invocations);
      $display("NOTE cycle %0d: %0d invocations, %0d ring strips", cycle, invocations, ring_strips_seen);
      if (errors > 0) begin
        break;
      end
    end
  endtask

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
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "framing";
    end
    case (test_name)
      "framing": run_framing();
      "timing": run_timing();
      "skips": run_skips();
      "counters": run_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    $display("NOTE cycle %0d: test %s done", cycle, test_name);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
