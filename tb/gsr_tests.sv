module gsr_tests
  import gsr_bench_pkg::*;
  import gsr_ref_model_pkg::*;
(
  input  logic clk,
  output logic rst_n
);

  string test_name;
  int unsigned seed = 0;
  int model_case = 0;
  longint unsigned cycle_limit = 200000;
  int watchdog_cycles = 3000;
  int drain_limit = 20000;
  bit feeding = 0;
  int last_slice = 0;
  longint unsigned last_progress_cycle = 0;
  longint progress_mark = 0;

  // invocation shape of generated traffic
  int shape_min_length = 0;
  int shape_max_length = 0;
  int shape_max_strips = 0;
  int shape_empty_percent = 0;
  int shape_error_percent = 0;
  int shape_max_count = 0;
  int shape_long_percent = 0;

  // memory map of the bench
  localparam longint unsigned SO_BUFFER = 64'h10_0000_0000 >> 5;
  localparam longint unsigned SO_LARGE = 64'd1 << 22;

  function automatic longint unsigned region_line(int s);
    return (64'h20_0000_0000 >> 6) + 64'(s) * 64'h10_0000;
  endfunction

  // timing
  task automatic quarter();
    #(period_ns * 0.25 * 1ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // traffic generation
  function automatic int next_slice();
    last_slice = (last_slice + rand_range(1, SLICES - 1)) % SLICES;
    return last_slice;
  endfunction

  function automatic gsr_invocation new_invocation(int s);
    int lengths[$];
    int end_kind;
    end_kind = 0;
    if (!rand_percent(shape_empty_percent)) begin
      int strips;
      strips = rand_range(1, shape_max_strips);
      repeat (strips)
        if (rand_percent(shape_long_percent))
          lengths.push_back(rand_range(shape_max_length - 8, shape_max_length));
        else
          lengths.push_back(rand_range(shape_min_length, shape_max_length));
      if (rand_percent(shape_error_percent))
        end_kind = rand_range(1, 2);
    end
    return model.add_invocation(s, lengths, end_kind);
  endfunction

  function automatic gsr_invocation fixed_invocation(int s, int lengths[$]);
    return model.add_invocation(s, lengths, 0);
  endfunction

  function automatic void send(logic [63:0] word);
    cmd_queue.push_back(word);
  endfunction

  function automatic void traffic_tokens(int tokens);
    repeat (tokens) begin
      int s;
      int count;
      s = next_slice();
      count = rand_range(1, shape_max_count);
      repeat (count)
        void'(new_invocation(s));
      send(cmd_order(s, count));
    end
  endfunction

  // keeps the queued work near the given number of beats, so a run drains quickly
  int feed_backlog = 6000;

  always @(posedge clk)
    if (feeding && rst_n && cmd_queue.size() < 24 && model.rast_expect.size() < feed_backlog)
      traffic_tokens(8);

  function automatic void set_shape(int min_length, int max_length, int max_strips, int empty_percent,
                                    int error_percent, int max_count);
    shape_min_length = min_length;
    shape_max_length = max_length;
    shape_max_strips = max_strips;
    shape_empty_percent = empty_percent;
    shape_error_percent = error_percent;
    shape_max_count = max_count;
  endfunction

  function automatic void set_emit(emit_mode_t mode, int percent);
    for (int s = 0; s < SLICES; s++) begin
      emit_mode[s] = mode;
      emit_percent[s] = percent;
    end
  endfunction

  function automatic void streamout_setup(bit enable, longint unsigned base, longint unsigned size,
                                          longint unsigned offset);
    send(cmd_draw_ctrl(enable, 1));
    send(cmd_so_base(base));
    send(cmd_so_size(size));
    send(cmd_so_offset(offset));
  endfunction

  function automatic void spill_regions(int lines[SLICES]);
    for (int s = 0; s < SLICES; s++) begin
      send(cmd_spill_base(s, region_line(s)));
      send(cmd_spill_size(s, lines[s]));
    end
  endfunction

  // resets
  task automatic reset_assert();
    rst_n = 0;
    ports_live = 1;
    in_reset = 1;
    feeding = 0;
    model.reset();
    cmd_queue.delete();
    cmd_offer_cycle.delete();
    for (int s = 0; s < SLICES; s++)
      emit_offer_cycle[s].delete();
    reg_values.delete();
    last_reading_count = 0;
    last_reading_word_count = 0;
    reading_words_since_reset = 0;
    axi_errors_injected = 0;
    first_cmd_pending = 0;
    if (first_order_slice >= 0 && dispatch_reference >= 0 && cycle - first_order_cycle > longint'(dispatch_reference))
      bench_error($sformatf("first beat of slice %0d after reset not taken %0d cycles after its ORDER word",
                            first_order_slice, cycle - first_order_cycle));
    first_order_pending = 0;
    first_order_slice = -1;
  endtask

  task automatic reset_release(int length);
    repeat (length) @(posedge clk);
    quarter();
    rst_n = 1;
    in_reset = 0;
    release_cycle = cycle + 1;
    first_cmd_pending = cmd_queue.size() > 0;
    first_order_pending = 1;
  endtask

  // first reset from whatever state the simulator started in
  task automatic start_run();
    logic [31:0] values[$];
    int addresses[$];
    rst_n = 1;
    wait_cycles(3);
    quarter();
    reset_assert();
    bench_test_mode = $test$plusargs("start_test_mode");
    send(cmd_reg_read(REG_IDLE));
    reset_release(RESET_MIN_CYCLES);
    wait_registers(1, values);
    if (values.size() == 1 && values[0] != 32'hFF)
      bench_error($sformatf("register idle reads %h after reset, expected 000000ff", values[0]));
  endtask

  // everything sent has arrived
  function automatic bit quiet();
    if (cmd_queue.size() != 0)
      return 0;
    for (int s = 0; s < SLICES; s++)
      if (model.ended_invocations[s] != model.invocations[s].size())
        return 0;
    if (model.rast_expect.size() != 0 || model.so_required_pending != 0 || l2_outstanding != 0)
      return 0;
    if (model.decoder_status_expect.size() != 0 || model.so_status_expect.size() != 0)
      return 0;
    return 1;
  endfunction

  function automatic void report_pending();
    string text;
    text = $sformatf("commands %0d, rasterizer beats %0d, streamout copies %0d, AXI %0d, status %0d+%0d",
                     cmd_queue.size(), model.rast_expect.size(), model.so_required_pending, l2_outstanding,
                     model.decoder_status_expect.size(), model.so_status_expect.size());
    for (int s = 0; s < SLICES; s++)
      text = {text, $sformatf(", slice %0d invocations %0d of %0d (%0d dispatched)", s, model.ended_invocations[s],
                              model.invocations[s].size(), model.dispatched[s])};
    if (model.rast_expect.size() != 0)
      text = {text, ", next beat ", vertex_name(model.rast_expect[0].id)};
    text = {text, ", L2 port ", l2_state};
    bench_note(text);
  endfunction

  task automatic drain(string what);
    longint unsigned start;
    start = cycle;
    while (!quiet()) begin
      @(posedge clk);
      if (cycle - start > longint'(drain_limit)) begin
        report_pending();
        bench_error($sformatf("%s did not drain in %0d cycles", what, drain_limit));
        return;
      end
    end
    wait_cycles(16);
  endtask

  // register reads
  task automatic wait_registers(int count, output logic [31:0] values[$]);
    longint unsigned start;
    start = cycle;
    values.delete();
    while (reg_values.size() < count) begin
      @(posedge clk);
      if (cycle - start > 8000) begin
        bench_error("register reads not answered");
        return;
      end
    end
    for (int i = 0; i < count; i++)
      values.push_back(reg_values[i].value);
    reg_values.delete();
  endtask

  task automatic read_registers(int addresses[$], output logic [31:0] values[$]);
    reg_values.delete();
    foreach (addresses[i])
      send(cmd_reg_read(addresses[i]));
    wait_registers(addresses.size(), values);
  endtask

  task automatic check_registers();
    int addresses[$];
    logic [31:0] values[$];
    for (int s = 0; s < SLICES; s++)
      for (int r = 0; r < 4; r++)
        addresses.push_back(4 * s + r);
    for (int a = REG_RAST_BEATS; a <= REG_IDLE; a++)
      addresses.push_back(a);
    addresses.push_back(8'h17);
    addresses.push_back(8'h40);
    addresses.push_back(8'hFF);
    read_registers(addresses, values);
    if (values.size() != addresses.size())
      return;
    for (int s = 0; s < SLICES; s++) begin
      int done;
      int pieces;
      int empties;
      int splits;
      int split_strips;
      int ring;
      int spill;
      model.slice_totals(s, done, pieces, empties, splits, split_strips);
      ring = int'(values[4 * s]);
      spill = int'(values[4 * s + 1]);
      if (int'(values[4 * s + 3]) != done)
        bench_error($sformatf("slice_invocations of slice %0d reads %0d, expected %0d", s, values[4 * s + 3], done));
      if (ring + spill != pieces + empties && ring + spill != pieces)
        bench_error($sformatf("slice %0d ring strips %0d and spilled strips %0d, expected %0d strips in all", s, ring,
                              spill, pieces));
      if (spill < model.spilled_pieces[s] || spill > model.spilled_pieces[s] + empties)
        bench_error($sformatf("slice_spill_strips of slice %0d reads %0d, %0d strips seen in its region", s, spill,
                              model.spilled_pieces[s]));
      if (int'(values[4 * s + 2]) != splits && int'(values[4 * s + 2]) != split_strips)
        bench_error($sformatf("slice_overlong of slice %0d reads %0d, expected %0d", s, values[4 * s + 2], splits));
      bench_note($sformatf("slice %0d: %0d invocations, %0d ring strips, %0d spilled strips, %0d overlong", s, done,
                           ring, spill, values[4 * s + 2]));
    end
    if (longint'(values[16]) != model.rast_received)
      bench_error($sformatf("rast_beats reads %0d, expected %0d", values[16], model.rast_received));
    if (int'(values[17]) != model.so_dropped_after_draw && int'(values[17]) != model.so_dropped_before_draw)
      bench_error($sformatf("so_dropped reads %0d, expected %0d", values[17], model.so_dropped_after_draw));
    if (values[18] != model.so_offset[31:0])
      bench_error($sformatf("so_offset reads %0d, expected %0d", values[18], model.so_offset));
    if (int'(values[19]) != axi_errors_injected)
      bench_error($sformatf("axi_errors reads %0d, expected %0d", values[19], axi_errors_injected));
    if (int'(values[20]) != model.cmd_errors)
      bench_error($sformatf("cmd_errors reads %0d, expected %0d", values[20], model.cmd_errors));
    if (values[22] != 32'hFF)
      bench_error($sformatf("idle reads %h when quiet, expected 000000ff", values[22]));
    if (int'(values[23] & 32'h0001_0FFF) != model.alert_settings())
      bench_error($sformatf("sensor_alert reads %h, expected settings %h", values[23], model.alert_settings()));
    for (int i = 24; i < 26; i++)
      if (values[i] != 0)
        bench_error($sformatf("register %h reads %h, expected 0", addresses[i], values[i]));
    bench_note($sformatf("registers: rast_beats %0d, so_dropped %0d, so_offset %0d, axi_errors %0d, cmd_errors %0d",
                         values[16], values[17], values[18], values[19], values[20]));
  endtask

  // rate over a window of cycles
  task automatic measure(int warmup, int window, output real rate, output real share);
    longint beats;
    longint spilled;
    wait_cycles(warmup);
    beats = rast_total;
    spilled = rast_spilled;
    wait_cycles(window);
    beats = rast_total - beats;
    spilled = rast_spilled - spilled;
    rate = real'(beats) * 1000.0 / real'(window);
    share = beats > 0 ? real'(spilled) * 100.0 / real'(beats) : 0.0;
    bench_note($sformatf("window of %0d cycles: %0d beats, %0d spilled", window, beats, spilled));
  endtask

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.1f", name, value);
  endfunction

  // rate trace for tuning
  longint trace_beats = 0;
  longint trace_spilled = 0;

  always @(posedge clk)
    if (verbose && cycle % 500 == 0) begin
      bench_note($sformatf("last 500 cycles: %0d beats, %0d spilled, %0d lines written, %0d queued beats",
                           rast_total - trace_beats, rast_spilled - trace_spilled, model.spill_lines_written,
                           model.rast_expect.size()));
      trace_beats = rast_total;
      trace_spilled = rast_spilled;
    end

  // watchdog
  always @(posedge clk) begin
    longint mark;
    mark = rast_total + cmd_words + l2_w_beats + l2_reads + status_words;
    for (int s = 0; s < SLICES; s++)
      mark += emit_beats[s];
    if (mark != progress_mark || in_reset) begin
      progress_mark = mark;
      last_progress_cycle = cycle;
    end
    else if (!finished && cycle - last_progress_cycle > longint'(watchdog_cycles) && !quiet()) begin
      report_pending();
      bench_error($sformatf("watchdog: no transfer for %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (!finished && cycle > cycle_limit) begin
      report_pending();
      bench_error($sformatf("watchdog: run exceeds %0d cycles", cycle_limit));
      finish_run();
    end
  end

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    bench_note($sformatf("%0d cycles, %0d rasterizer beats (%0d spilled), %0d AXI writes, %0d reads, %0d commands",
                         cycle, rast_total, rast_spilled, l2_writes, l2_reads, cmd_words));
    if (untracked_drops > 0)
      bench_note($sformatf("%0d untracked allowances dropped in the run", untracked_drops));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // runs
  // sustained workload, first with spilling disabled, then with regions sized for about a quarter spilled
  task automatic run_workload(bit streamout);
    real unspilled_rate;
    real unspilled_share;
    real spilled_rate;
    real spilled_share;
    int lines[SLICES];
    int warmup;
    int window;
    int spilled_warmup;
    int spill_lines;
    int empty_percent;
    int max_strips;
    int long_percent;
    if (!$value$plusargs("warmup=%d", warmup))
      warmup = 2500;
    if (!$value$plusargs("window=%d", window))
      window = 8000;
    if (!$value$plusargs("spilled_warmup=%d", spilled_warmup))
      spilled_warmup = 9000;
    if (!$value$plusargs("spill_lines=%d", spill_lines))
      spill_lines = 256;
    if (!$value$plusargs("empty=%d", empty_percent))
      empty_percent = 5;
    if (!$value$plusargs("strips=%d", max_strips))
      max_strips = 3;
    // streamout shares the W channel with spill writes, so fewer long strips keep its spilled share near the other run's
    if (!$value$plusargs("long=%d", long_percent))
      long_percent = streamout ? 35 : 50;
    start_run();
    if (streamout)
      streamout_setup(1, SO_BUFFER, SO_LARGE, 0);
    set_shape(3, 32, max_strips, empty_percent, 0, 1);
    feeding = 1;
    measure(warmup, window, unspilled_rate, unspilled_share);
    shape_long_percent = long_percent;
    feeding = 0;
    drain("unspilled phase");
    for (int s = 0; s < SLICES; s++)
      lines[s] = spill_lines;
    spill_regions(lines);
    feed_backlog = 30000;
    feeding = 1;
    measure(spilled_warmup, window, spilled_rate, spilled_share);
    feeding = 0;
    drain("spilled phase");
    if (spilled_rate < SPILLED_RATE_GOAL)
      bench_error($sformatf("spilled phase runs at %0.1f beats per 1000 cycles, below the goal of %0d", spilled_rate,
                            SPILLED_RATE_GOAL));
    workload_lookahead();
    if (streamout)
      model.check_so_memory();
    check_registers();
    figure("unspilled_beats_per_kcycle", unspilled_rate);
    figure("spilled_beats_per_kcycle", spilled_rate);
    figure("spilled_share_pct", spilled_share);
  endtask

  // long spilled strips between short ring strips, which only the readback lookahead fetches in time
  task automatic workload_lookahead();
    int lengths[$];
    int spills;
    int ring_min;
    int ring_max;
    int gap_min;
    int gap_max;
    int ring_slice;
    bit emitted;
    longint first_beat;
    longint last_beat;
    longint spilled;
    longint unsigned first_cycle;
    longint unsigned start;
    real rate;
    if (!$value$plusargs("look_spills=%d", spills))
      spills = 12;
    if (!$value$plusargs("look_ring_min=%d", ring_min))
      ring_min = 6;
    if (!$value$plusargs("look_ring_max=%d", ring_max))
      ring_max = 12;
    if (!$value$plusargs("look_gap_min=%d", gap_min))
      gap_min = 9;
    if (!$value$plusargs("look_gap_max=%d", gap_max))
      gap_max = 12;

    // full rings in slices 2 and 3 ahead of everything, so their later strips spill
    rast_hold = 1;
    first_beat = rast_total + longint'(model.rast_expect.size()) + 2 * RING_BEATS;
    lengths = {32};
    for (int s = 2; s < SLICES; s++) begin
      repeat (RING_BEATS / 32)
        void'(fixed_invocation(s, lengths));
      send(cmd_order(s, RING_BEATS / 32));
    end

    // short ring strips of slices 0 and 1 between spilled strips of 32, a new slice for every invocation
    ring_slice = 0;
    for (int k = 0; k < spills; k++) begin
      repeat (rand_range(gap_min, gap_max)) begin
        lengths = {rand_range(ring_min, ring_max)};
        void'(fixed_invocation(ring_slice, lengths));
        send(cmd_order(ring_slice, 1));
        ring_slice = 1 - ring_slice;
      end
      lengths = {32};
      void'(fixed_invocation(2 + k % 2, lengths));
      send(cmd_order(2 + k % 2, 1));
    end

    // every strip of slices 2 and 3 written, spilled lines included, before the rasterizer takes beats again
    start = cycle;
    emitted = 0;
    while (!emitted && cycle - start < 2500) begin
      @(posedge clk);
      emitted = cmd_queue.size() == 0 && l2_outstanding == 0;
      for (int s = 2; s < SLICES; s++)
        if (model.ended_invocations[s] != model.invocations[s].size())
          emitted = 0;
    end
    if (!emitted)
      bench_error("lookahead phase: strips not all written while the rasterizer was held");
    wait_cycles(50);
    last_beat = rast_total + longint'(model.rast_expect.size());
    rast_hold = 0;

    // rate from the first beat after the full rings to the last
    while (rast_total < first_beat)
      @(posedge clk);
    first_cycle = cycle;
    spilled = rast_spilled;
    while (rast_total < last_beat)
      @(posedge clk);
    spilled = rast_spilled - spilled;
    rate = real'(last_beat - first_beat) * 1000.0 / real'(cycle - first_cycle);
    bench_note($sformatf("lookahead phase: %0d beats in %0d cycles (%0.1f per 1000), %0d spilled (%0.1f%%)",
                         last_beat - first_beat, cycle - first_cycle, rate, spilled,
                         real'(spilled) * 100.0 / real'(last_beat - first_beat)));
    if (spilled != 32 * spills)
      bench_error($sformatf("lookahead phase: %0d spilled beats, expected %0d", spilled, 32 * spills));
    if (rate < SPILLED_RATE_GOAL)
      bench_error($sformatf("lookahead phase runs at %0.1f beats per 1000 cycles, below the goal of %0d", rate,
                            SPILLED_RATE_GOAL));
    drain("lookahead phase");
  endtask

  // uncontended beats on each slice under a standing grant
  task automatic run_latency();
    int worst;
    int lengths[$];
    start_run();
    record_emit_cycles = 1;
    for (int s = 0; s < SLICES; s++) begin
      emit_mode[s] = EMIT_HOLD;
      lengths = {1};
      void'(fixed_invocation(s, lengths));
      lengths = {5, 3};
      void'(fixed_invocation(s, lengths));
      lengths = {32};
      void'(fixed_invocation(s, lengths));
      send(cmd_order(s, 3));
      wait_cycles(40);
      emit_mode[s] = EMIT_FULL;
      drain("latency probe");
    end
    worst = 0;
    for (int s = 0; s < SLICES; s++) begin
      bench_note($sformatf("slice %0d: worst latency %0d cycles", s, latency_worst[s]));
      if (latency_worst[s] > worst)
        worst = latency_worst[s];
    end
    if (latency_beats != 4 * 41)
      bench_error($sformatf("latency measured on %0d beats, expected %0d", latency_beats, 4 * 41));
    check_registers();
    figure("latency_cycles", real'(worst));
  endtask

  // rings backlogged, each slice written one beat in four while the merger reads at full rate
  task automatic run_pattern();
    real rate;
    real share;
    int window;
    if (!$value$plusargs("window=%d", window))
      window = 3000;
    start_run();
    set_shape(3, 32, 3, 5, 0, 1);
    rast_hold = 1;
    feeding = 1;
    wait_cycles(1300);
    set_emit(EMIT_ONE_IN_FOUR, 100);
    rast_hold = 0;
    measure(200, window, rate, share);
    feeding = 0;
    set_emit(EMIT_FULL, 100);
    drain("pattern");
    check_registers();
    figure("unspilled_beats_per_kcycle", rate);
  endtask

  // draws that change strip limit, streamout and raster settings behind each other
  task automatic run_draws();
    int lines[SLICES];
    int limits[8];
    lines = '{96, 96, 96, 96};
    limits = '{32, 4, 16, 7, 1, 24, 32, 12};
    start_run();
    spill_regions(lines);
    set_shape(1, 48, 4, 8, 10, 3);
    set_emit(EMIT_RANDOM, 70);
    for (int d = 0; d < 8; d++) begin
      send(cmd_draw_ctrl((d % 3) != 1, d != 5));
      send(cmd_so_base(SO_BUFFER + 64'(d) * 8192));
      send(cmd_so_size(d == 2 ? 150 : 8000));
      send(cmd_so_offset(64'(d % 2) * 10));
      for (int s = 0; s < SLICES; s++)
        if (rand_percent(70))
          send(cmd_slice_limit(s, limits[(d + s) % 8]));
      traffic_tokens(10);
      if (d == 3) begin
        send(cmd_simple(4'd0));
        send(cmd_simple(4'd13));
      end
      if (d == 6) begin
        send(cmd_simple(4'd14));
        send(cmd_simple(4'd15));
      end
      send(cmd_simple(OP_SO_REPORT));
    end
    drain("back-to-back draws");
    model.check_so_memory();
    check_registers();
    set_emit(EMIT_FULL, 100);
    draws_limit_behind_full_queue();
    draws_region_behind_emitting();
    draws_large_counts();
    draws_grant_edges();
    draws_limit_during_strip();
    draws_limit_at_full_ring();
    draws_lone_state_tokens();
    draws_switch_between_tokens();
    draws_spilled_grant_ends();
    draws_close_under_allowances();
    // case 2 is the phase above, which every draws run has
    case (model_case)
      0, 2: ;
      10: draws_limit_behind_late_dispatch();
      default: bench_error($sformatf("model case %0d is not a phase of draws", model_case));
    endcase
    check_registers();
  endtask

  // a strip limit behind an ORDER of two whose second invocation starts 1000 cycles after the first ends. The slice
  // takes the limit into its pending register, so the ORDER behind it is taken at once, while a further ORDER of the
  // slice waits until the limit applies after the second invocation
  task automatic draws_limit_behind_late_dispatch();
    int lengths[$];
    int second;
    int third;
    int fourth;
    longint unsigned start;
    longint unsigned second_started;
    longint unsigned second_ended;
    longint unsigned third_taken;
    longint unsigned fourth_taken;
    lengths = {3};
    void'(fixed_invocation(0, lengths));
    second = model.invocations[0].size();
    lengths = {6};
    void'(fixed_invocation(0, lengths));
    third = model.invocations[0].size();
    lengths = {10};
    void'(fixed_invocation(0, lengths));
    fourth = model.invocations[0].size();
    void'(fixed_invocation(0, lengths));
    emit_gap_invocation[0] = second;
    emit_gap_cycles[0] = 1000;
    send(cmd_order(0, 2));
    send(cmd_slice_limit(0, 4));
    send(cmd_order(0, 1));
    send(cmd_order(0, 1));
    second_started = 0;
    second_ended = 0;
    third_taken = 0;
    fourth_taken = 0;
    start = cycle;
    while (!model.invocations[0][fourth].ended && cycle - start < 4000) begin
      @(posedge clk);
      if (second_started == 0 && model.invocations[0][second].started)
        second_started = cycle;
      if (second_ended == 0 && model.invocations[0][second].ended)
        second_ended = cycle;
      if (third_taken == 0 && model.invocations[0][third].dispatched)
        third_taken = cycle;
      if (fourth_taken == 0 && model.invocations[0][fourth].dispatched)
        fourth_taken = cycle;
    end
    emit_gap_invocation[0] = -1;
    if (third_taken == 0 || second_started == 0 || third_taken >= second_started)
      bench_error($sformatf("ORDER behind a SLICE_LIMIT taken at cycle %0d, the late invocation started at %0d",
                            third_taken, second_started));
    if (fourth_taken == 0 || second_ended == 0 || fourth_taken <= second_ended)
      bench_error($sformatf("second ORDER behind a SLICE_LIMIT taken at cycle %0d, the late invocation ended at %0d",
                            fourth_taken, second_ended));
    drain("strip limit behind a late invocation");
    send(cmd_slice_limit(0, 32));
  endtask

  // a ring strip that closes while allowances to it are in flight, then the next token's slice, with at most three
  // cycles lost at the switch
  task automatic draws_close_under_allowances();
    int lengths[$];
    int slow;
    longint base;
    longint unsigned closed;
    longint unsigned next;
    longint unsigned start;
    for (int round = 0; round < 8; round++) begin
      slow = 3 + round;
      emit_slow_vertex[0] = slow;
      base = rast_total + longint'(model.rast_expect.size()) + 10 + round;
      lengths = {10 + round};
      void'(fixed_invocation(0, lengths));
      send(cmd_order(0, 1));
      lengths = {8};
      void'(fixed_invocation(1 + round % 3, lengths));
      send(cmd_order(1 + round % 3, 1));
      closed = 0;
      next = 0;
      start = cycle;
      while (next == 0 && cycle - start < 2000) begin
        @(posedge clk);
        if (closed == 0 && rast_total >= base)
          closed = cycle;
        if (rast_total > base)
          next = cycle;
      end
      emit_slow_vertex[0] = 0;
      drain("strip closed under allowances");
      if (next == 0 || next - closed > 4)
        bench_error($sformatf("%0d cycles lost between a strip closed under allowances and the next slice",
                              next == 0 ? -1 : int'(next - closed) - 1));
      else if (verbose)
        bench_note($sformatf("%0d cycles lost at the switch", next - closed - 1));
    end
  endtask

  // rasterizer off with streamout on, and back, directly between order tokens whose beats are in flight
  task automatic draws_switch_between_tokens();
    send(cmd_draw_ctrl(0, 1));
    send(cmd_so_base(SO_BUFFER + 64'd8000000));
    send(cmd_so_size(SO_LARGE));
    send(cmd_so_offset(0));
    set_shape(3, 32, 3, 5, 0, 2);
    for (int round = 0; round < 3; round++) begin
      traffic_tokens(4);
      send(cmd_draw_ctrl(1, 0));
      traffic_tokens(round + 1);
      send(cmd_draw_ctrl(0, 1));
    end
    traffic_tokens(2);
    drain("draw settings between order tokens");
    model.check_so_memory();
  endtask

  // grants that end with a spilled strip, followed by the same slice and by another, and tokens of one empty
  // invocation between tokens of one slice
  task automatic draws_spilled_grant_ends();
    int lengths[$];
    int empty[$];
    int spilled_before;
    bit emitted;
    longint unsigned start;
    spilled_before = model.spilled_pieces[0];
    rast_hold = 1;
    lengths = {32};
    repeat (RING_BEATS / 32)
      void'(fixed_invocation(0, lengths));
    send(cmd_order(0, RING_BEATS / 32));
    void'(fixed_invocation(0, lengths));
    send(cmd_order(0, 1));
    lengths = {20};
    void'(fixed_invocation(0, lengths));
    send(cmd_order(0, 1));
    lengths = {5};
    void'(fixed_invocation(1, lengths));
    send(cmd_order(1, 1));
    lengths = {32};
    void'(fixed_invocation(0, lengths));
    send(cmd_order(0, 1));
    lengths = {4};
    void'(fixed_invocation(2, lengths));
    send(cmd_order(2, 1));
    void'(fixed_invocation(0, empty));
    send(cmd_order(0, 1));
    lengths = {12};
    void'(fixed_invocation(0, lengths));
    send(cmd_order(0, 1));
    lengths = {6};
    void'(fixed_invocation(3, lengths));
    send(cmd_order(3, 1));
    void'(fixed_invocation(3, empty));
    send(cmd_order(3, 1));
    void'(fixed_invocation(3, lengths));
    send(cmd_order(3, 1));
    void'(fixed_invocation(1, lengths));
    send(cmd_order(1, 1));
    void'(fixed_invocation(2, empty));
    send(cmd_order(2, 1));
    void'(fixed_invocation(1, lengths));
    send(cmd_order(1, 1));
    start = cycle;
    emitted = 0;
    while (!emitted && cycle - start < 2500) begin
      @(posedge clk);
      emitted = model.ended_invocations[0] == model.invocations[0].size();
    end
    rast_hold = 0;
    drain("grants that end with a spilled strip");
    if (model.spilled_pieces[0] - spilled_before < 3)
      bench_error($sformatf("%0d strips of slice 0 spilled behind its full ring, expected at least 3",
                            model.spilled_pieces[0] - spilled_before));
  endtask

  // order tokens of 256 to 4095 invocations, and decoded counts that pass 256 and 4096 in one slice
  task automatic draws_large_counts();
    int counts[SLICES];
    int empty_percent[SLICES];
    counts = '{300, 4095, 511, 256};
    empty_percent = '{10, 85, 30, 10};
    foreach (counts[s]) begin
      set_shape(1, 6, 3, empty_percent[s], 0, 1);
      repeat (counts[s])
        void'(new_invocation(s));
    end
    send(cmd_order(0, counts[0]));
    send(cmd_order(3, counts[3]));
    send(cmd_order(2, counts[2]));
    send(cmd_order(1, counts[1]));
    set_shape(1, 8, 3, 10, 0, 2);
    traffic_tokens(16);
    drain("large order tokens");
    for (int s = 0; s < SLICES; s++)
      bench_note($sformatf("slice %0d: %0d invocations dispatched", s, model.dispatched[s]));
  endtask

  // tokens of one or two invocations with cut strips and empty invocations, half of them back to back for slice 0,
  // whose shader group emits slowly, so that its strips are read as they arrive under standing allowances
  task automatic draws_grant_edges();
    set_shape(1, 6, 4, 50, 0, 2);
    emit_mode[0] = EMIT_RANDOM;
    emit_percent[0] = 30;
    for (int t = 0; t < 600; t++) begin
      int s;
      int count;
      s = rand_percent(50) ? 0 : rand_range(1, SLICES - 1);
      count = rand_range(1, 2);
      repeat (count)
        void'(new_invocation(s));
      send(cmd_order(s, count));
    end
    drain("tokens read as their strips arrive");
    emit_mode[0] = EMIT_FULL;
    emit_percent[0] = 100;
  endtask

  // a strip limit that arrives while every slice emits a long strip slowly, with one more invocation dispatched
  // before the limit, applies only from the invocation dispatched after it
  task automatic draws_limit_during_strip();
    int lengths[$];
    for (int s = 0; s < SLICES; s++) begin
      emit_slow_vertex[s] = 8;
      lengths = {30};
      void'(fixed_invocation(s, lengths));
      lengths = {12, 9};
      void'(fixed_invocation(s, lengths));
      send(cmd_order(s, 2));
    end
    for (int s = 0; s < SLICES; s++)
      send(cmd_slice_limit(s, 4));
    lengths = {10};
    for (int s = 0; s < SLICES; s++) begin
      void'(fixed_invocation(s, lengths));
      send(cmd_order(s, 1));
    end
    drain("strip limit behind an emitting strip");
    for (int s = 0; s < SLICES; s++) begin
      emit_slow_vertex[s] = 0;
      send(cmd_slice_limit(s, 32));
    end
  endtask

  // a strip of 30 dispatched before a limit of 4 waits at a ring with fewer than 32 beats free, since the limit in
  // force for it stays 32 while the new one waits
  task automatic draws_limit_at_full_ring();
    int lengths[$];
    rast_hold = 1;
    lengths = {30};
    for (int s = 0; s < SLICES; s++) begin
      repeat (RING_BEATS / 30 + 1)
        void'(fixed_invocation(s, lengths));
      send(cmd_order(s, RING_BEATS / 30 + 1));
    end
    wait_cycles(RING_BEATS + 100);
    for (int s = 0; s < SLICES; s++) begin
      emit_mode[s] = EMIT_HOLD;
      void'(fixed_invocation(s, lengths));
      send(cmd_order(s, 1));
      send(cmd_slice_limit(s, 4));
    end
    wait_cycles(100);
    set_emit(EMIT_FULL, 100);
    wait_cycles(100);
    lengths = {10};
    for (int s = 0; s < SLICES; s++) begin
      void'(fixed_invocation(s, lengths));
      send(cmd_order(s, 1));
    end
    rast_hold = 0;
    drain("strip limit at a full ring");
    for (int s = 0; s < SLICES; s++)
      send(cmd_slice_limit(s, 32));
  endtask

  // a state token that no order token follows must not hold the merger busy
  task automatic draws_lone_state_tokens();
    int addresses[$];
    logic [31:0] values[$];
    send(cmd_draw_ctrl(1, 1));
    send(cmd_spill_size(3, 64));
    addresses = {REG_IDLE};
    read_registers(addresses, values);
    if (values.size() == 1 && values[0] != 32'hFF)
      bench_error($sformatf("idle reads %h after a lone DRAW_CTRL and a spill region word, expected 000000ff",
                            values[0]));
    send(cmd_so_offset(77));
    while (cmd_queue.size() > 0)
      @(posedge clk);
    wait_cycles(32);
    addresses = {REG_SO_OFFSET, REG_IDLE};
    read_registers(addresses, values);
    if (values.size() == 2 && values[0] != 77)
      bench_error($sformatf("so_offset reads %0d after a lone SO_OFFSET of 77", values[0]));
    if (values.size() == 2 && values[1] != 32'hFF)
      bench_error($sformatf("idle reads %h after a lone SO_OFFSET, expected 000000ff", values[1]));
  endtask

  // a raised strip limit waits behind a full order queue while slice 1 already offers the invocation after it
  task automatic draws_limit_behind_full_queue();
    int lengths[$];
    int target;
    longint unsigned start;
    bit stuck;
    for (int s = 0; s < SLICES; s++)
      send(cmd_slice_limit(s, 32));
    send(cmd_spill_size(1, 0));
    send(cmd_draw_ctrl(0, 1));
    send(cmd_slice_limit(1, 16));
    emit_mode[0] = EMIT_HOLD;
    lengths = {5};
    void'(fixed_invocation(0, lengths));
    send(cmd_order(0, 1));
    lengths = {16};
    repeat (63)
      void'(fixed_invocation(1, lengths));
    send(cmd_order(1, 63));
    lengths = {3};
    for (int i = 0; i < 300; i++) begin
      void'(fixed_invocation(2 + i % 2, lengths));
      send(cmd_order(2 + i % 2, 1));
    end
    send(cmd_slice_limit(1, 32));
    target = model.invocations[1].size();
    lengths = {32, 20};
    void'(fixed_invocation(1, lengths));
    send(cmd_order(1, 1));
    lengths = {4};
    void'(fixed_invocation(2, lengths));
    send(cmd_order(2, 1));
    start = cycle;
    while (!(emit_position[1] == target && emit_offering[1]) && cycle - start < 3000)
      @(posedge clk);
    wait_cycles(200);
    stuck = 0;
    foreach (cmd_queue[i])
      if (cmd_queue[i] == cmd_slice_limit(1, 32))
        stuck = 1;
    if (emit_position[1] != target || !emit_offering[1] || !stuck)
      bench_error("strip limit behind a full order queue not reached");
    else
      bench_note("strip limit 32 waits behind a full order queue while slice 1 offers the next invocation");
    emit_mode[0] = EMIT_FULL;
    drain("strip limit behind a full order queue");
  endtask

  // a spill region change waits for idle while slice 2 already offers the invocation after it
  task automatic draws_region_behind_emitting();
    int long_strips[$];
    int short_strip[$];
    int lengths[$];
    int target;
    bit reached;
    longint unsigned start;
    long_strips = {32, 32, 32, 32};
    short_strip = {20};
    send(cmd_spill_size(1, 96));
    send(cmd_draw_ctrl(1, 1));
    send(cmd_so_base(SO_BUFFER + 64'd200000));
    send(cmd_so_size(SO_LARGE));
    send(cmd_so_offset(0));
    for (int i = 0; i < 8; i++) begin
      void'(fixed_invocation(2, long_strips));
      send(cmd_order(2, 1));
      void'(fixed_invocation(3, short_strip));
      send(cmd_order(3, 1));
    end
    send(cmd_spill_base(2, region_line(2) + 4096));
    send(cmd_spill_size(2, 32));
    target = model.invocations[2].size();
    lengths = {32, 32, 32};
    void'(fixed_invocation(2, lengths));
    send(cmd_order(2, 1));
    void'(fixed_invocation(0, short_strip));
    send(cmd_order(0, 1));
    void'(fixed_invocation(1, short_strip));
    send(cmd_order(1, 1));
    rast_stall_percent = 10;
    rast_stall_cycles = 30;
    reached = 0;
    start = cycle;
    while (!quiet() && cycle - start < longint'(drain_limit)) begin
      @(posedge clk);
      if (emit_position[2] == target && emit_offering[2] && cmd_queue.size() > 0 &&
          cmd_queue[0][63:60] == OP_SPILL_BASE)
        reached = 1;
    end
    rast_stall_percent = 0;
    drain("spill region behind an emitting invocation");
    if (!reached)
      bench_error("spill region change behind an emitting invocation not reached");
    else
      bench_note("spill region change waited for idle while slice 2 offered the next invocation");
  endtask

  // rasterizer credit starvation and W stalls in mid-strip, on every slice and on readback
  task automatic run_stalls();
    int lines[SLICES];
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 8000;
    lines = '{128, 128, 128, 128};
    start_run();
    spill_regions(lines);
    streamout_setup(1, SO_BUFFER, SO_LARGE, 0);
    set_shape(3, 32, 3, 5, 0, 2);
    rast_stall_percent = 2;
    rast_stall_cycles = 40;
    axi_w_stall_percent = 10;
    axi_aw_stall_percent = 10;
    axi_ar_stall_percent = 10;
    stall_directed = 1;
    stall_directed_cycles = 60;
    feeding = 1;
    wait_cycles(cycles);
    feeding = 0;
    drain("stalls");
    stall_directed = 0;
    rast_stall_percent = 0;
    axi_w_stall_percent = 0;
    axi_aw_stall_percent = 0;
    axi_ar_stall_percent = 0;
    for (int c = 0; c <= SLICES; c++) begin
      string source;
      source = c == SLICES ? "readback" : $sformatf("slice %0d", c);
      if (stall_fired[c] == 0 || w_hold_fired[c] == 0)
        bench_error($sformatf("mid-strip stalls on %s not reached (%0d credit, %0d W)", source, stall_fired[c],
                              w_hold_fired[c]));
      else
        bench_note($sformatf("mid-strip stalls on %s: %0d credit, %0d W", source, stall_fired[c], w_hold_fired[c]));
    end
    send(cmd_draw_ctrl(0, 1));
    stalls_descriptor_window(1);
    stalls_descriptor_window(2);
    stalls_w_held();
    stalls_late_b();
    stalls_even_streamout_end();
    if (model.so_pairs_due == 0)
      bench_error("no streamout line was held whole in the buffer behind a stalled W channel");
    else
      bench_note($sformatf("%0d streamout lines held whole in the buffer, each sent as one burst", model.so_pairs_due));
    model.check_so_memory();
    check_registers();
  endtask

  // 64 strips of slice 0 outstanding, then read under standing allowances while new strips start behind each read
  task automatic stalls_descriptor_window(int length);
    int lengths[$];
    longint emitted;
    longint delivered;
    longint held;
    repeat (200)
      lengths.push_back(length);
    rast_hold = 1;
    emitted = emit_beats[0];
    delivered = rast_total;
    void'(fixed_invocation(0, lengths));
    send(cmd_order(0, 1));
    wait_cycles(300);
    emitted = emit_beats[0] - emitted;
    delivered = rast_total - delivered;
    held = emitted - delivered - 64 * length;
    if (held < 0 || held > 4)
      bench_error($sformatf("slice 0 took %0d beats of strips of %0d with %0d delivered, expected 64 strips held",
                            emitted, length, delivered));
    rast_stall_percent = 20;
    rast_stall_cycles = 6;
    rast_hold = 0;
    drain("64 strips outstanding");
    rast_stall_percent = 0;
  endtask

  // W channel held for 2000 cycles while slice 0 spills strips of 32 behind its full ring
  task automatic stalls_w_held();
    int lengths[$];
    longint ring_end;
    longint spilled;
    rast_hold = 1;
    lengths = {32};
    repeat (RING_BEATS / 32 + 8)
      void'(fixed_invocation(0, lengths));
    ring_end = emit_beats[0] + RING_BEATS;
    send(cmd_order(0, RING_BEATS / 32 + 8));
    axi_w_hold_cycles = 2000;
    wait_cycles(1950);
    spilled = emit_beats[0] - ring_end;
    if (spilled < 32 || spilled > 40)
      bench_error($sformatf("slice 0 spilled %0d beats behind a held W channel, expected the 16 buffer lines",
                            spilled));
    wait_cycles(100);
    rast_hold = 0;
    drain("W channel held while spilling");
  endtask

  // a draw that ends at an even streamout offset, then a spilled strip of the next draw and a spill region setting
  task automatic stalls_even_streamout_end();
    int lengths[$];
    int draw;
    int spilled;
    vertex_id_t id;
    longint unsigned key;
    longint unsigned start;
    bit single;
    rast_hold = 1;
    lengths = {32};
    repeat (RING_BEATS / 32)
      void'(fixed_invocation(0, lengths));
    send(cmd_order(0, RING_BEATS / 32));
    send(cmd_so_base(SO_BUFFER + 64'd6000000));
    send(cmd_so_size(1000));
    send(cmd_so_offset(0));
    send(cmd_draw_ctrl(1, 1));
    lengths = {5};
    draw = model.invocations[1].size();
    void'(fixed_invocation(1, lengths));
    send(cmd_order(1, 1));
    send(cmd_draw_ctrl(1, 1));
    lengths = {32};
    spilled = model.invocations[0].size();
    void'(fixed_invocation(0, lengths));
    send(cmd_order(0, 1));
    send(cmd_spill_size(3, 128));
    axi_ar_stall_percent = 100;
    start = cycle;
    while (!model.invocations[0][spilled].ended && cycle - start < 3000)
      @(posedge clk);
    wait_cycles(100);
    rast_hold = 0;
    id.epoch = 8'(model.epoch);
    id.slice = 2'd1;
    id.invocation = 24'(draw);
    id.strip = 8'd0;
    id.vertex = 8'd4;
    key = SO_BUFFER + 64'd6000000 + 4;
    start = cycle;
    single = 0;
    while (!single && cycle - start < 2500) begin
      @(posedge clk);
      single = l2_memory.exists(key) && l2_memory[key] == vertex_data(id);
    end
    axi_ar_stall_percent = 0;
    if (!single)
      bench_error("streamout vertex at an even offset not written while the next vertex waited for its spill line");
    drain("even streamout end before a spilled strip");
    send(cmd_draw_ctrl(0, 1));
  endtask

  // the B response of a spill line delayed by 1000 cycles while the merger waits for that line
  task automatic stalls_late_b();
    int lengths[$];
    longint ring_end;
    longint line_beat;
    longint at_response;
    longint unsigned start;
    rast_hold = 1;
    lengths = {32};
    repeat (RING_BEATS / 32 + 1)
      void'(fixed_invocation(0, lengths));
    ring_end = emit_beats[0] + RING_BEATS;
    line_beat = rast_total + RING_BEATS + 2;
    l2_b_delay_id = 0;
    l2_b_delay_skip = 1;
    l2_b_delay_cycles = 1000;
    l2_reads_past_b = 0;
    send(cmd_order(0, RING_BEATS / 32 + 1));
    start = cycle;
    while (emit_beats[0] < ring_end && cycle - start < 2000)
      @(posedge clk);
    rast_hold = 0;
    at_response = -1;
    while ((l2_b_delay_cycles > 0 || l2_b_delay_pending) && cycle - start < 4000)
      @(posedge clk);
    at_response = rast_total;
    drain("late B response");
    l2_b_delay_id = -1;
    if (l2_reads_past_b == 0)
      bench_error("no read of ID 0 answered while a B response of ID 0 was delayed");
    if (at_response != line_beat)
      bench_error($sformatf("delayed B response came with %0d beats at the rasterizer, expected the merger waiting at %0d",
                            at_response, line_beat));
  endtask

  // streamout buffer overflow, a strip that fits exactly, and a cut-through strip that does not fit
  task automatic run_so_overflow();
    int lengths[$];
    gsr_invocation open_strip;
    longint beats_before;
    bit early;
    start_run();
    streamout_setup(1, SO_BUFFER, 100, 0);
    set_shape(3, 12, 2, 0, 0, 1);
    traffic_tokens(16);
    send(cmd_simple(OP_SO_REPORT));
    drain("overflowing draw");
    if (model.so_dropped_after_draw == 0)
      bench_error("overflowing draw did not overflow");

    send(cmd_so_base(SO_BUFFER + 1000));
    send(cmd_so_size(24));
    send(cmd_so_offset(4));
    lengths = {20};
    void'(fixed_invocation(1, lengths));
    send(cmd_order(1, 1));
    lengths = {1};
    void'(fixed_invocation(2, lengths));
    send(cmd_order(2, 1));
    send(cmd_simple(OP_SO_REPORT));
    drain("exactly fitting strip");

    send(cmd_so_base(SO_BUFFER + 2000));
    send(cmd_so_size(40));
    send(cmd_so_offset(30));
    emit_mode[2] = EMIT_HOLD;
    lengths = {25};
    open_strip = fixed_invocation(2, lengths);
    lengths = {5};
    void'(fixed_invocation(2, lengths));
    send(cmd_order(2, 2));
    wait_cycles(60);
    beats_before = rast_total;
    emit_slow_vertex[2] = 12;
    emit_mode[2] = EMIT_FULL;
    early = 0;
    while (!open_strip.ended) begin
      @(posedge clk);
      if (rast_total > beats_before)
        early = 1;
    end
    emit_slow_vertex[2] = 0;
    if (!early)
      bench_error("cut-through strip was not forwarded before its last vertex");
    else
      bench_note("cut-through strip forwarded before its length was known");
    send(cmd_simple(OP_SO_REPORT));
    send(cmd_draw_ctrl(1, 1));
    lengths = {6};
    void'(fixed_invocation(3, lengths));
    send(cmd_order(3, 1));
    lengths = {4};
    void'(fixed_invocation(0, lengths));
    send(cmd_order(0, 1));
    lengths = {1};
    void'(fixed_invocation(1, lengths));
    send(cmd_order(1, 1));
    send(cmd_simple(OP_SO_REPORT));
    drain("cut-through strip");
    if (model.so_offset != 40)
      bench_error($sformatf("model offset %0d after the cut-through case, bench expected 40", model.so_offset));

    set_shape(3, 32, 3, 5, 0, 2);
    send(cmd_draw_ctrl(0, 1));
    traffic_tokens(4);
    send(cmd_draw_ctrl(1, 0));
    send(cmd_so_base(SO_BUFFER + 3000));
    send(cmd_so_size(4000));
    send(cmd_so_offset(0));
    traffic_tokens(6);
    send(cmd_simple(OP_SO_REPORT));
    send(cmd_draw_ctrl(1, 1));
    traffic_tokens(4);
    send(cmd_simple(OP_SO_REPORT));
    drain("streamout and raster switched");
    model.check_so_memory();
    check_registers();
  endtask

  // rings filled while the rasterizer is held, so that the strips behind them fill each region and wrap it
  task automatic fill_regions(bit every);
    int lengths[$];
    bit wanted;
    longint mark;
    longint unsigned still;
    wanted = 0;
    lengths = {30};
    rast_hold = 1;
    for (int s = 0; s < SLICES; s++)
      if (model.spill_size[s] > 0 && (every || model.spill_lines_slice[s] <= model.spill_size[s])) begin
        int strips;
        strips = RING_BEATS / 30 + model.spill_size[s] / 15 + 2;
        repeat (strips)
          void'(fixed_invocation(s, lengths));
        send(cmd_order(s, strips));
        wanted = 1;
      end
    mark = -1;
    still = cycle;
    while (wanted && cycle - still < 100) begin
      longint progress;
      @(posedge clk);
      progress = model.spill_lines_written;
      for (int s = 0; s < SLICES; s++)
        progress += emit_beats[s];
      if (progress != mark) begin
        mark = progress;
        still = cycle;
      end
    end
    rast_hold = 0;
    drain("regions filled behind full rings");
  endtask

  // a spilled strip of 32 fills a region of 16 lines while the merger waits for another slice
  task automatic spill_full_exact_region();
    int lengths[$];
    int target;
    int lines_before;
    longint unsigned start;
    send(cmd_spill_size(0, 16));
    emit_mode[1] = EMIT_HOLD;
    lengths = {4};
    void'(fixed_invocation(1, lengths));
    send(cmd_order(1, 1));
    lengths = {32};
    repeat (RING_BEATS / 32)
      void'(fixed_invocation(0, lengths));
    send(cmd_order(0, RING_BEATS / 32));
    target = model.invocations[0].size();
    void'(fixed_invocation(0, lengths));
    send(cmd_order(0, 1));
    lines_before = model.spill_lines_slice[0];
    start = cycle;
    while (!(model.invocations[0][target].ended && model.spill_lines_slice[0] - lines_before >= 16) &&
           cycle - start < 2500)
      @(posedge clk);
    if (!model.invocations[0][target].ended || model.spill_lines_slice[0] - lines_before != 16)
      bench_error($sformatf("strip of 32 in a region of 16 lines: ended %0b, %0d lines written while the merger waited",
                            model.invocations[0][target].ended, model.spill_lines_slice[0] - lines_before));
    emit_mode[1] = EMIT_FULL;
    drain("strip that fills its region");
  endtask

  // spilling turned off while slice 0 holds the credit of its last spilled strips, then strips of 32 behind its full
  // ring, which must wait for ring space and never spill
  task automatic spill_full_disable_with_credit();
    int lengths[$];
    int spilled_before;
    int lines_before;
    longint beats_before;
    bit emitted;
    longint unsigned start;
    send(cmd_spill_size(0, 0));
    spilled_before = model.spilled_pieces[0];
    lines_before = model.spill_lines_slice[0];
    beats_before = emit_beats[0];
    rast_hold = 1;
    lengths = {32};
    repeat (RING_BEATS / 32 + 3)
      void'(fixed_invocation(0, lengths));
    send(cmd_order(0, RING_BEATS / 32 + 3));
    start = cycle;
    emitted = 0;
    while (!emitted && cycle - start < 2500) begin
      @(posedge clk);
      emitted = emit_beats[0] - beats_before >= RING_BEATS + 8;
    end
    wait_cycles(200);
    rast_hold = 0;
    drain("strips of 32 behind a full ring with spilling turned off");
    if (model.spilled_pieces[0] != spilled_before || model.spill_lines_slice[0] != lines_before)
      bench_error($sformatf("slice 0 spilled %0d strips in %0d lines after its region size was set to 0",
                            model.spilled_pieces[0] - spilled_before, model.spill_lines_slice[0] - lines_before));
  endtask

  // small regions that fill and wrap, one asked for 8 lines and given 16, one slice without a region
  task automatic run_spill_full();
    int lines[SLICES];
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 6000;
    lines = '{8, 16, 40, 0};
    start_run();
    spill_regions(lines);
    set_shape(3, 32, 3, 5, 0, 2);
    rast_stall_percent = 3;
    rast_stall_cycles = 60;
    feeding = 1;
    wait_cycles(cycles);
    feeding = 0;
    rast_stall_percent = 0;
    drain("full regions");
    for (int round = 0; round < 3; round++)
      fill_regions(round == 0);
    spill_full_exact_region();
    spill_full_disable_with_credit();
    for (int s = 0; s < SLICES - 1; s++)
      if (model.spill_lines_slice[s] <= model.spill_size[s])
        bench_error($sformatf("region of slice %0d (%0d lines) took only %0d line writes", s, model.spill_size[s],
                              model.spill_lines_slice[s]));
      else
        bench_note($sformatf("region of slice %0d (%0d lines) took %0d line writes", s, model.spill_size[s],
                             model.spill_lines_slice[s]));
    check_registers();
  endtask

  // status link held off while reports, register reads and readings queue up
  task automatic run_status();
    int lines[SLICES];
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 24;
    lines = '{64, 64, 64, 64};
    start_run();
    spill_regions(lines);
    streamout_setup(1, SO_BUFFER, SO_LARGE, 0);
    axi_error_every = 7;
    thermal_sensor_pkg::temperature_code = 1500;
    sensor_expect = {1500};
    send(cmd_sensor(1, 0, 1));
    set_shape(3, 32, 2, 5, 0, 1);
    rast_stall_percent = 2;
    rast_stall_cycles = 40;
    for (int round = 0; round < rounds; round++) begin
      traffic_tokens(5);
      send(cmd_simple(OP_SO_REPORT));
      send(cmd_reg_read(REG_RAST_BEATS));
      send(cmd_reg_read(4 * (round % SLICES) + REG_INVOCATIONS));
      if (round % 3 == 0)
        send(cmd_simple(OP_SENSOR_READ));
      sts_hold = (round % 4) != 3;
      wait_cycles(rand_range(100, 400));
      sts_hold = 0;
      wait_cycles(rand_range(10, 60));
    end
    drain("status held off");
    rast_stall_percent = 0;
    if (readings_seen == 0)
      bench_error("no sensor reading arrived");
    check_registers();
    axi_error_every = 0;
  endtask

  // readings, trim, clamping, reporting, dropped readings, and resets across the reading's crossing
  task automatic wait_readings(int count);
    int target;
    longint unsigned start;
    target = reading_words_since_reset + count;
    start = cycle;
    while (reading_words_since_reset < target) begin
      @(posedge clk);
      if (cycle - start > longint'(count) * 1600 + 400) begin
        bench_error($sformatf("%0d sensor readings did not arrive", count));
        return;
      end
    end
  endtask

  task automatic sensor_read(output int reading, output int count);
    int addresses[$];
    logic [31:0] values[$];
    addresses = {REG_SENSOR_READING};
    read_registers(addresses, values);
    reading = values.size() > 0 ? int'(values[0][11:0]) : -1;
    count = values.size() > 0 ? int'(values[0][31:16]) : -1;
  endtask

  task automatic run_sensor();
    int reading;
    int count;
    int count_before;
    int words;
    int steps;
    int conversion;
    int arrival;
    if (!$value$plusargs("steps=%d", steps))
      steps = 24;
    start_run();
    thermal_sensor_pkg::temperature_code = 1600;
    sensor_expect = {1605};
    send(cmd_sensor(1, 5, 1));
    wait_readings(2);
    send(cmd_simple(OP_SENSOR_READ));
    sensor_read(reading, count);
    if (count < 2)
      bench_error($sformatf("sensor_reading counts %0d readings after two were reported", count));

    thermal_sensor_pkg::temperature_code = 2100;
    sensor_expect = {1605, 2105};
    wait_readings(1);
    sensor_expect = {2105};
    wait_readings(1);

    send(cmd_sensor(1, 8'hEC, 1));
    sensor_expect = {2105, 2080};
    wait_readings(1);
    sensor_expect = {2080};
    wait_readings(1);

    thermal_sensor_pkg::temperature_code = 4090;
    send(cmd_sensor(1, 20, 1));
    sensor_expect = {2080, 4070, 2120, 4095};
    wait_readings(1);
    sensor_expect = {4095};
    wait_readings(1);

    send(cmd_sensor(1, 20, 0));
    wait_cycles(100);
    words = reading_words_since_reset;
    sensor_read(reading, count_before);
    wait_cycles(1400);
    if (reading_words_since_reset != words)
      bench_error("READING words sent with reporting off");
    sensor_read(reading, count);
    if (count <= count_before)
      bench_error("no reading captured in 1400 cycles with the sensor enabled");

    send(cmd_sensor(1, 20, 1));
    wait_readings(1);
    reading_gap = 0;
    sts_hold = 1;
    for (int i = 0; i < 4; i++)
      send(cmd_reg_read(REG_RAST_BEATS));
    wait_cycles(2700);
    sts_hold = 0;
    wait_cycles(50);
    reg_values.delete();
    wait_readings(1);
    if (!reading_gap)
      bench_error("no reading was dropped while the status link was held with its queue full");

    send(cmd_sensor(0, 20, 0));
    wait_cycles(60);
    sensor_read(reading, count_before);
    wait_cycles(2700);
    sensor_read(reading, count);
    if (count != count_before)
      bench_error($sformatf("readings counted %0d to %0d with the sensor disabled", count_before, count));

    // resets placed cycle by cycle before the arrival of a reading
    conversion = int'(20.0 / period_ns + 0.5);
    arrival = 0;
    for (int step = 0; step <= steps; step++) begin
      longint unsigned aligned;
      wait_cycles(1);
      while ((cycle + 1) % conversion != 0)
        @(posedge clk);
      quarter();
      reset_assert();
      thermal_sensor_pkg::temperature_code = 1000 + step;
      sensor_expect = {1000 + step};
      send(cmd_sensor(1, 0, 1));
      reset_release(RESET_MIN_CYCLES);
      aligned = release_cycle;
      if (step == 0) begin
        wait_readings(1);
        arrival = int'(cycle - aligned);
        bench_note($sformatf("first reading %0d cycles after release", arrival));
      end
      else begin
        while (cycle < aligned + longint'(arrival - step))
          @(posedge clk);
        quarter();
        reset_assert();
        thermal_sensor_pkg::temperature_code = 1000 + step;
        sensor_expect = {1000 + step};
        send(cmd_simple(OP_SENSOR_READ));
        reset_release(RESET_MIN_CYCLES + step % 3);
        wait_cycles(40);
        if (last_reading_count > 1)
          bench_error($sformatf("%0d readings counted right after a reset", last_reading_count));

        // the reset disables the sensor, so a reading still crossing is either stopped or its strobe is high when
        // the reset ends, and none may be counted
        sensor_read(reading, count);
        if (count != 0)
          bench_error($sformatf("reset %0d cycles before a reading arrived: %0d readings counted after it", step,
                                count));

        // the next reading crosses whole
        send(cmd_sensor(1, 0, 1));
        wait_readings(1);
        if (last_reading_count != 1)
          bench_error($sformatf("first reading after a reset %0d cycles before arrival counts %0d", step,
                                last_reading_count));
        send(cmd_sensor(0, 0, 0));
        wait_cycles(3 * conversion);
      end
    end
    sensor_read(reading, count);
    check_registers();
  endtask

  // temperature alert
  task automatic wait_alerts(int count);
    int target;
    longint unsigned start;
    target = model.alert_words + count;
    start = cycle;
    while (model.alert_words < target) begin
      @(posedge clk);
      if (cycle - start > longint'(count) * 1600 + 400) begin
        bench_error($sformatf("%0d ALERT words did not arrive", count));
        return;
      end
    end
  endtask

  task automatic wait_until(longint unsigned target);
    while (cycle < target)
      @(posedge clk);
  endtask

  function automatic logic [31:0] alert_value(int threshold, bit enable, bit set);
    return {14'd0, set, enable, 4'd0, 12'(threshold)};
  endfunction

  task automatic expect_alert_register(logic [31:0] expected, string what);
    int addresses[$];
    logic [31:0] values[$];
    addresses = {REG_SENSOR_ALERT};
    read_registers(addresses, values);
    if (values.size() == 1 && values[0] != expected)
      bench_error($sformatf("sensor_alert reads %h %s, expected %h", values[0], what, expected));
  endtask

  task automatic check_alert_word(int reading, string what);
    if (model.alert_last_reading != reading)
      bench_error($sformatf("ALERT word %s shows reading %0d, expected %0d", what, model.alert_last_reading, reading));
  endtask

  task automatic check_no_alert(int alerts, string what);
    if (model.alert_words != alerts)
      bench_error($sformatf("%0d ALERT words %s, expected none", model.alert_words - alerts, what));
  endtask

  // Called right after a reading has arrived, so that the conversion that follows takes the new temperature. Until
  // the next reading, register reads may still show the old one.
  function automatic void set_temperature(int code);
    sensor_expect = {thermal_sensor_pkg::temperature_code, code};
    thermal_sensor_pkg::temperature_code = code;
  endfunction

  function automatic void check_deferred_flag(int index, bit deferred);
    if (index < status_log.size() && status_log[index].word[12] != deferred)
      bench_error($sformatf("status word %0d is %h, expected bit 12 %0d", index, status_log[index].word, deferred));
  endfunction

  function automatic void check_status_entry(int index, int kind, int reading, int count);
    logic [63:0] word;
    if (index >= status_log.size()) begin
      bench_error($sformatf("status word %0d of kind %0d missing", index, kind));
      return;
    end
    word = status_log[index].word;
    if (status_log[index].kind != kind || (reading >= 0 && int'(word[11:0]) != reading) ||
        (count >= 0 && int'(word[31:16]) != count))
      bench_error($sformatf("status word %0d is %h, expected kind %0d with reading %0d, count %0d", index, word,
                            kind, reading, count));
  endfunction

  // The ALERT word of a crossing, whole: its count is one above the last READING word before it, and the crossing's
  // own READING word follows it.
  function automatic void check_crossing_word(int from, int reading);
    int index;
    int previous;
    int count;
    logic [63:0] expected;
    index = from;
    while (index < status_log.size() && status_log[index].kind != KIND_ALERT)
      index++;
    previous = index - 1;
    while (previous >= 0 && status_log[previous].kind != KIND_READING)
      previous--;
    if (index >= status_log.size() || previous < 0) begin
      bench_error("no ALERT word after a READING word at the crossing");
      return;
    end
    count = int'(status_log[previous].word[31:16]) + 1;
    expected = {KIND_ALERT, 28'd0, 16'(count), 3'd0, 1'b0, 12'(reading)};
    if (status_log[index].word != expected)
      bench_error($sformatf("ALERT word of the crossing is %h, expected %h", status_log[index].word, expected));
    check_status_entry(index + 1, KIND_READING, reading, count);
  endfunction

  // the other three places hold a reported reading and two answers while sts_ready is low
  task automatic alert_full_queue(int period);
    longint unsigned start;
    int first;
    int watchdog;
    watchdog = watchdog_cycles;
    watchdog_cycles = 10 * period;
    send(cmd_sensor_limit(3000, 1));
    set_temperature(2000);
    wait_readings(2);
    start = last_reading_word_cycle;
    status_log.delete();
    wait_cycles(100);
    sts_hold = 1;
    wait_until(start + longint'(period) + 100);
    send(cmd_reg_read(REG_RAST_BEATS));
    send(cmd_reg_read(REG_RAST_BEATS));
    wait_until(start + longint'(period) + 600);
    set_temperature(3500);

    // the crossing at 2 periods; its word takes the fourth place and its reported reading is dropped
    wait_until(start + 2 * longint'(period) + 140);
    send(cmd_simple(OP_SENSOR_READ));
    wait_until(start + 3 * longint'(period) + 600);
    set_temperature(2000);

    // a reading below clears the alert while its word waits, and the next one above sets it again, which sends a
    // deferred word as soon as the held one has left
    wait_until(start + 4 * longint'(period) + 600);
    set_temperature(3500);
    wait_until(start + 5 * longint'(period) + 640);
    sts_hold = 0;

    // the reading after the transfer finds the alert set
    wait_until(start + 6 * longint'(period) + 200);
    watchdog_cycles = watchdog;
    if (status_log.size() != 7)
      bench_error($sformatf("%0d status words after the link was held, expected 7", status_log.size()));
    first = status_log.size() > 0 ? int'(status_log[0].word[31:16]) : 0;
    check_status_entry(0, KIND_READING, 2000, first);
    check_status_entry(1, KIND_REG, -1, -1);
    check_status_entry(2, KIND_REG, -1, -1);
    check_status_entry(3, KIND_ALERT, 3500, first + 1);
    check_deferred_flag(3, 0);
    check_status_entry(4, KIND_ALERT, 3500, first + 4);
    check_deferred_flag(4, 1);
    check_status_entry(5, KIND_READING, 3500, first + 4);
    check_status_entry(6, KIND_READING, 3500, first + 5);
    reg_values.delete();
  endtask

  // the ALERT word alone at the head of the queue while sts_ready is low, and with fall set a reading below after
  // the crossing that the deferred word reports
  task automatic alert_at_head(int period, bit fall);
    longint unsigned start;
    int first;
    int watchdog;
    watchdog = watchdog_cycles;
    watchdog_cycles = 10 * period;
    send(cmd_sensor_limit(3000, 1));
    set_temperature(2000);
    wait_readings(2);
    start = last_reading_word_cycle;
    first = last_reading_word_count;
    status_log.delete();
    wait_cycles(100);
    sts_hold = 1;
    set_temperature(3500);

    // a crossing, a reading below and one above, while the word waits at the head
    wait_until(start + longint'(period) + 600);
    set_temperature(2000);
    wait_until(start + 2 * longint'(period) + 600);
    set_temperature(3500);
    if (fall) begin
      wait_until(start + 3 * longint'(period) + 600);
      set_temperature(2000);
    end
    wait_until(start + (3 + fall) * longint'(period) + 640);
    sts_hold = 0;
    wait_until(start + (4 + fall) * longint'(period) + 200);
    watchdog_cycles = watchdog;
    if (status_log.size() != 5)
      bench_error($sformatf("%0d status words after the link was held, expected 5", status_log.size()));
    check_status_entry(0, KIND_ALERT, 3500, first + 1);
    check_deferred_flag(0, 0);
    check_status_entry(1, KIND_READING, 3500, first + 1);
    check_status_entry(2, KIND_READING, 2000, first + 2);
    check_status_entry(3, KIND_ALERT, fall ? 2000 : 3500, first + 3 + fall);
    check_deferred_flag(3, 1);
    check_status_entry(4, KIND_READING, fall ? 2000 : 3500, first + 4 + fall);
  endtask

  // a SENSOR_LIMIT word that disables the alert while its ALERT word is held; the word is still sent
  task automatic alert_disabled_while_held(int period);
    longint unsigned start;
    int first;
    int watchdog;
    watchdog = watchdog_cycles;
    watchdog_cycles = 10 * period;
    send(cmd_sensor_limit(3000, 1));
    set_temperature(2000);
    wait_readings(2);
    start = last_reading_word_cycle;
    first = last_reading_word_count;
    status_log.delete();
    wait_cycles(100);
    sts_hold = 1;
    set_temperature(3500);
    wait_until(start + longint'(period) + 600);
    send(cmd_sensor_limit(3000, 0));
    wait_until(start + longint'(period) + 700);
    sts_hold = 0;
    wait_until(start + longint'(period) + 800);
    watchdog_cycles = watchdog;
    check_status_entry(0, KIND_ALERT, 3500, first + 1);
    check_deferred_flag(0, 0);
    expect_alert_register(alert_value(3000, 0, 0), "after a disable while the ALERT word was held");
  endtask

  // a SENSOR_LIMIT word behind a REG_READ that waits for a status place is taken only after it, and readings
  // captured in the meantime are compared with the old settings
  task automatic alert_limit_behind_read(int period);
    longint unsigned start;
    int first;
    int limits;
    int alerts;
    int watchdog;
    watchdog = watchdog_cycles;
    watchdog_cycles = 10 * period;
    send(cmd_sensor_limit(3000, 0));
    set_temperature(3500);
    wait_readings(2);
    start = last_reading_word_cycle;
    first = last_reading_word_count;
    limits = model.alert_limits;
    alerts = model.alert_words;
    sts_hold = 1;
    repeat (4)
      send(cmd_reg_read(REG_RAST_BEATS));
    send(cmd_sensor_limit(3000, 1));
    wait_until(start + 2 * longint'(period) + 300);
    if (model.alert_limits != limits)
      bench_error("SENSOR_LIMIT word taken while a REG_READ before it waited for a place");
    sts_hold = 0;
    wait_until(start + 3 * longint'(period) + 300);
    watchdog_cycles = watchdog;
    if (model.alert_words != alerts + 1)
      bench_error($sformatf("%0d ALERT words after the SENSOR_LIMIT word was taken, expected 1",
                            model.alert_words - alerts));
    else if (model.alert_last_count != first + 3)
      bench_error($sformatf("ALERT word for reading %0d, expected the first after the SENSOR_LIMIT word, %0d",
                            model.alert_last_count, first + 3));
    reg_values.delete();
  endtask

  // an SO_STATUS word while REG_READ words are offered back to back must still find a place
  task automatic alert_register_polling();
    int reads;
    longint unsigned start;
    reads = 300;
    send(cmd_simple(OP_SO_REPORT));
    repeat (reads)
      send(cmd_reg_read(REG_IDLE));
    start = cycle;
    while (model.so_status_expect.size() == 0 && cycle - start < 100)
      @(posedge clk);
    while (model.so_status_expect.size() != 0 && cmd_queue.size() > 0)
      @(posedge clk);
    if (model.so_status_expect.size() != 0)
      bench_error($sformatf("SO_STATUS word still waiting after %0d back-to-back register reads", reads));
    else if (cycle - start > 100)
      bench_error($sformatf("SO_STATUS word arrived %0d cycles after its SO_REPORT", cycle - start));
    while (cmd_queue.size() > 0 || model.decoder_status_expect.size() != 0)
      @(posedge clk);
    reg_values.delete();
  endtask

  // SENSOR_LIMIT words transferred in the cycles around a capture, with the alert set: the first reading captured
  // after the transfer cycle sends. An ALERT word that finds the queue empty and sts_ready high is on the link three
  // cycles after its capture, two to enter the queue and one from the queue register
  localparam int ALERT_PORT_CYCLES = 3;

  task automatic alert_limit_edges(int period);
    longint unsigned capture;
    longint unsigned transfer;
    longint unsigned alert_capture;
    int advance;
    bit seen[int];
    string covered;
    send(cmd_sensor_limit(3000, 1));
    set_temperature(3500);
    wait_alerts(1);
    capture = model.alert_word_cycle - ALERT_PORT_CYCLES;
    for (advance = -3; advance <= 3; advance++) begin
      wait_until(capture + longint'(period - advance - 4));
      send(cmd_sensor_limit(3000, 1));
      wait_alerts(1);
      transfer = model.alert_limit_cycle;
      alert_capture = model.alert_word_cycle - ALERT_PORT_CYCLES;
      seen[int'(capture + longint'(period) - transfer)] = 1;
      if (alert_capture <= transfer || alert_capture > transfer + longint'(period))
        bench_error($sformatf("SENSOR_LIMIT at cycle %0d, next ALERT word for a reading captured at %0d", transfer,
                              alert_capture));
      capture = alert_capture;
    end
    foreach (seen[difference])
      covered = {covered, $sformatf(" %0d", difference)};
    bench_note($sformatf("captures this many cycles after a SENSOR_LIMIT transfer:%s", covered));
    if (!seen.exists(0) || !seen.exists(1))
      bench_error("no SENSOR_LIMIT transferred in the cycle of a capture and in the cycle before it");
  endtask

  // The held ALERT word is transferred in the cycles around the comparison of a reading that crosses again. A
  // comparison up to the transfer cycle counts as one during the hold and gives a word with bit 12 set, and a later
  // one raises a word of its own with bit 12 clear. Either way exactly one ALERT word follows for that reading.
  task automatic alert_held_leaves_at_compare(int period);
    longint unsigned capture;
    longint unsigned compare;
    int offset;
    int index;
    int count;
    int watchdog;
    bit seen[int];
    string covered;
    watchdog = watchdog_cycles;
    watchdog_cycles = 10 * period;
    send(cmd_sensor_limit(3000, 1));
    set_temperature(3500);
    wait_alerts(1);
    capture = model.alert_word_cycle - ALERT_PORT_CYCLES;
    for (int shift = -5; shift <= 1; shift++) begin

      // below, then a crossing held at the head, below again, and the crossing under test
      wait_until(capture + longint'(period / 2));
      set_temperature(2000);
      wait_until(capture + longint'(period + period / 2));
      status_log.delete();
      sts_hold = 1;
      set_temperature(3500);
      wait_until(capture + longint'(2 * period + period / 2));
      set_temperature(2000);
      wait_until(capture + longint'(3 * period + period / 2));
      set_temperature(3500);
      capture += longint'(4 * period);
      compare = capture + 1;
      wait_until(longint'(compare) + shift);
      quarter();
      sts_hold = 0;
      wait_until(capture + longint'(period / 2));

      // the held word, then one ALERT word for the crossing under test
      if (status_log.size() == 0 || status_log[0].kind != KIND_ALERT) begin
        bench_error("the held ALERT word is not the first status word after the link was held");
        continue;
      end
      offset = int'(longint'(status_log[0].cycle) - longint'(compare));
      seen[offset] = 1;
      count = int'(status_log[0].word[31:16]) + 2;
      index = 1;
      while (index < status_log.size() && status_log[index].kind != KIND_ALERT)
        index++;
      check_status_entry(index, KIND_ALERT, 3500, count);
      check_deferred_flag(index, offset >= 0);
      for (int i = index + 1; i < status_log.size(); i++)
        if (status_log[i].kind == KIND_ALERT)
          bench_error($sformatf("ALERT word %h after the one for reading %0d", status_log[i].word, count));
    end
    watchdog_cycles = watchdog;
    foreach (seen[difference])
      covered = {covered, $sformatf(" %0d", difference)};
    bench_note($sformatf("held ALERT word transferred this many cycles after a comparison:%s", covered));
    if (!seen.exists(-1) || !seen.exists(0) || !seen.exists(1))
      bench_error("the held ALERT word was not transferred in the cycle before, of and after a comparison");
  endtask

  // resets in mid-alert, a SENSOR_LIMIT word first after reset, and resets placed cycle by cycle before an
  // ALERT word arrives
  task automatic alert_resets(int period, int steps);
    int conversion;
    int arrival;
    longint unsigned aligned;
    longint unsigned start;
    logic [31:0] values[$];

    // The alert is set, its word waits behind a low sts_ready, and a later crossing is remembered. The first
    // ALERT word after the reset must have bit 12 clear.
    send(cmd_sensor_limit(3000, 1));
    set_temperature(2000);
    wait_readings(2);
    start = last_reading_word_cycle;
    set_temperature(3500);
    sts_hold = 1;
    wait_until(start + longint'(period) + 600);
    set_temperature(2000);
    wait_until(start + longint'(2 * period) + 600);
    set_temperature(3500);
    wait_until(start + longint'(3 * period) + 200);
    quarter();
    reset_assert();
    sts_hold = 0;
    send(cmd_reg_read(REG_SENSOR_ALERT));
    reset_release(RESET_MIN_CYCLES);
    wait_registers(1, values);
    if (values.size() == 1 && values[0] != alert_value(12'hFFF, 0, 0))
      bench_error($sformatf("sensor_alert reads %h after a reset with an ALERT word queued", values[0]));
    wait_cycles(2 * period);

    quarter();
    reset_assert();
    thermal_sensor_pkg::temperature_code = 2400;
    sensor_expect = {2400};
    send(cmd_sensor_limit(2400, 1));
    send(cmd_sensor(1, 0, 1));
    reset_release(RESET_MIN_CYCLES);
    wait_alerts(1);
    if (model.alert_last_count != 1)
      bench_error($sformatf("ALERT word for reading %0d, the first after reset", model.alert_last_count));
    expect_alert_register(alert_value(2400, 1, 1), "after a SENSOR_LIMIT first after reset");

    // Step 0 measures the arrival for every later step, so it starts from a stopped sensor as they do. A reset
    // shorter than a conversion clock period can leave a running conversion counting.
    conversion = int'(20.0 / period_ns + 0.5);
    arrival = 0;
    send(cmd_sensor(0, 0, 0));
    wait_cycles(3 * conversion);
    for (int step = 0; step <= steps; step++) begin
      wait_cycles(1);
      while ((cycle + 1) % conversion != 0)
        @(posedge clk);
      quarter();
      reset_assert();
      thermal_sensor_pkg::temperature_code = 1000 + step;
      sensor_expect = {1000 + step};
      send(cmd_sensor_limit(0, 1));
      send(cmd_sensor(1, 0, 0));
      reset_release(RESET_MIN_CYCLES);
      aligned = release_cycle;
      if (step == 0) begin
        wait_alerts(1);
        arrival = int'(cycle - aligned);
        bench_note($sformatf("first ALERT word %0d cycles after release", arrival));
      end
      else begin
        wait_until(aligned + longint'(arrival - step));
        quarter();
        reset_assert();
        sensor_expect = {1000 + step};
        send(cmd_reg_read(REG_SENSOR_ALERT));
        reset_release(RESET_MIN_CYCLES + step % 3);
        wait_registers(1, values);
        if (values.size() == 1 && values[0] != alert_value(12'hFFF, 0, 0))
          bench_error($sformatf("sensor_alert reads %h after a reset %0d cycles before an ALERT word", values[0],
                                step));
        wait_cycles(40);
        if (model.alert_words != 0)
          bench_error($sformatf("ALERT word after a reset %0d cycles before its arrival", step));

        // the next reading raises the alert whole
        send(cmd_sensor_limit(0, 1));
        send(cmd_sensor(1, 0, 0));
        wait_alerts(1);
        if (model.alert_last_count != 1)
          bench_error($sformatf("first ALERT word after a reset %0d cycles before arrival for reading %0d", step,
                                model.alert_last_count));
        send(cmd_sensor(0, 0, 0));
        wait_cycles(3 * conversion);
      end
    end
  endtask

  // Resets placed cycle by cycle before the arrival of a crossing's ALERT word, from a capture measured in the same
  // run of the sensor, so that one of them lands on the word's raise or queue write. No ALERT word may arrive after
  // any of them.
  task automatic alert_reset_at_write(int period);
    longint unsigned capture;
    int arrived;
    int lost;
    int words;
    logic [31:0] values[$];
    arrived = 0;
    lost = 0;
    for (int early = -2; early <= 12; early++) begin
      quarter();
      reset_assert();
      thermal_sensor_pkg::temperature_code = 3500;
      sensor_expect = {3500};
      send(cmd_sensor_limit(3000, 1));
      send(cmd_sensor(1, 0, 1));
      reset_release(RESET_MIN_CYCLES);
      wait_alerts(1);
      capture = model.alert_word_cycle - ALERT_PORT_CYCLES;
      wait_until(capture + longint'(period / 2));
      send(cmd_sensor_limit(3000, 1));
      wait_until(capture + longint'(period + ALERT_PORT_CYCLES - early));
      quarter();
      words = model.alert_words;
      reset_assert();
      if (words > 1)
        arrived++;
      else
        lost++;
      sensor_expect = {3500};
      send(cmd_reg_read(REG_SENSOR_ALERT));
      reset_release(RESET_MIN_CYCLES);
      wait_registers(1, values);
      if (values.size() == 1 && values[0] != alert_value(12'hFFF, 0, 0))
        bench_error($sformatf("sensor_alert reads %h after a reset %0d cycles before an ALERT word", values[0],
                              early));
      wait_cycles(40);
      if (model.alert_words != 0)
        bench_error($sformatf("ALERT word after a reset %0d cycles before its arrival", early));
    end
    bench_note($sformatf("resets at a crossing: %0d after its ALERT word arrived, %0d before", arrived, lost));
    if (arrived == 0 || lost < 10)
      bench_error("the resets at a crossing did not span its arrival and the ten cycles before it");
  endtask

  task automatic run_alert();
    int alerts;
    int steps;
    int period;
    longint unsigned arrival;
    logic [31:0] values[$];
    logic [31:0] errors_before;
    logic [31:0] errors_expected;
    int operations[$];
    int logged;
    int addresses[$];
    if (!$value$plusargs("steps=%d", steps))
      steps = 12;
    cycle_limit = cycle + 250000;
    operations = {13, 0, 14, 15};
    start_run();
    expect_alert_register(alert_value(12'hFFF, 0, 0), "after reset");

    // reported readings below the threshold send nothing
    thermal_sensor_pkg::temperature_code = 1500;
    sensor_expect = {1500};
    send(cmd_sensor(1, 0, 1));
    send(cmd_sensor_limit(2000, 1));
    wait_readings(1);
    arrival = last_reading_word_cycle;
    wait_readings(1);
    period = int'(last_reading_word_cycle - arrival);
    bench_note($sformatf("a reading every %0d cycles", period));
    check_no_alert(0, "below the threshold");
    expect_alert_register(alert_value(2000, 1, 0), "below the threshold");

    // a reading at the threshold sends one word, and the readings after it none
    logged = status_log.size();
    set_temperature(2000);
    wait_alerts(1);
    check_alert_word(2000, "at the threshold");
    alerts = model.alert_words;
    wait_readings(3);
    check_no_alert(alerts, "while the alert was set");
    check_crossing_word(logged, 2000);
    expect_alert_register(alert_value(2000, 1, 1), "at the threshold");

    // a reading below clears the alert, and the next crossing sends again
    set_temperature(1999);
    wait_readings(1);
    expect_alert_register(alert_value(2000, 1, 0), "after a reading below");
    set_temperature(2500);
    wait_alerts(1);
    check_alert_word(2500, "after a reading below");

    // a SENSOR_LIMIT word clears it as well
    wait_readings(1);
    send(cmd_sensor_limit(2000, 1));
    expect_alert_register(alert_value(2000, 1, 0), "after SENSOR_LIMIT");
    wait_alerts(1);
    check_alert_word(2500, "after SENSOR_LIMIT");

    // disabled, nothing is sent
    wait_readings(1);
    send(cmd_sensor_limit(2000, 0));
    alerts = model.alert_words;
    wait_readings(3);
    check_no_alert(alerts, "with the alert disabled");
    expect_alert_register(alert_value(2000, 0, 0), "disabled");

    // threshold 0, which every reading reaches
    set_temperature(0);
    wait_readings(2);
    send(cmd_sensor_limit(0, 1));
    wait_alerts(1);
    check_alert_word(0, "at threshold 0");
    alerts = model.alert_words;
    wait_readings(3);
    check_no_alert(alerts, "at threshold 0 with the alert set");
    expect_alert_register(alert_value(0, 1, 1), "at threshold 0");

    // threshold 0xFFF, which only the highest reading reaches
    send(cmd_sensor_limit(12'hFFF, 1));
    set_temperature(4094);
    alerts = model.alert_words;
    wait_readings(3);
    check_no_alert(alerts, "at 4094 with threshold 4095");
    expect_alert_register(alert_value(12'hFFF, 1, 0), "at 4094");
    set_temperature(4095);
    wait_alerts(1);
    check_alert_word(4095, "at threshold 4095");
    expect_alert_register(alert_value(12'hFFF, 1, 1), "at 4095");

    // operation 13 is SENSOR_LIMIT and no longer an error, while 0, 14 and 15 still are, each read after its word
    addresses = {REG_CMD_ERRORS};
    read_registers(addresses, values);
    errors_before = values.size() == 1 ? values[0] : 0;
    foreach (operations[i]) begin
      send(cmd_simple(4'(operations[i])));
      if (operations[i] == 13)
        expect_alert_register(alert_value(0, 0, 0), "after operation 13 with no fields");
      read_registers(addresses, values);
      errors_expected = errors_before + (operations[i] == 13 ? 0 : 1);
      if (values.size() == 1 && values[0] != errors_expected)
        bench_error($sformatf("cmd_errors reads %0d after operation %0d, expected %0d", values[0], operations[i],
                              errors_expected));
      errors_before = errors_expected;
    end

    wait_readings(1);
    alert_full_queue(period);
    alert_at_head(period, 0);
    alert_at_head(period, 1);
    alert_register_polling();
    alert_disabled_while_held(period);
    alert_limit_behind_read(period);
    alert_limit_edges(period);
    alert_held_leaves_at_compare(period);
    wait_readings(1);
    alert_resets(period, steps);
    alert_reset_at_write(period);
    check_registers();
  endtask

  // reset alone at each beat of AXI bursts, emit strips and command words
  task automatic reset_setup(trigger_t kind);
    int lines[SLICES];
    lines = '{32, 32, 32, 32};
    set_shape(3, 32, 3, kind == TRIGGER_EMIT_EMPTY ? 40 : 5, 0, 2);
    spill_regions(lines);
    streamout_setup(1, SO_BUFFER, SO_LARGE, 0);
    send(cmd_slice_limit(rand_range(0, 3), rand_range(8, 32)));
    rast_hold = kind inside {TRIGGER_AW_SPILL, TRIGGER_W_SPILL_FIRST, TRIGGER_AR, TRIGGER_R_FIRST, TRIGGER_R_LAST};
    traffic_tokens(8);
    if (kind == TRIGGER_SPILL_WAITING)
      send(cmd_spill_size(rand_range(0, 3), 48));
  endtask

  // emit dispatch in quiet operation, at four phases of the order word, the reference for the first beat after
  // each reset
  task automatic measure_dispatch();
    int fastest;
    fastest = 1000;
    for (int gap = 20; gap < 24; gap++) begin
      void'(fixed_invocation(0, '{3}));
      wait_cycles(gap);
      dispatch_cycles = -1;
      first_order_pending = 1;
      send(cmd_order(0, 1));
      drain("dispatch reference");
      first_order_pending = 0;
      if (dispatch_cycles < 0)
        bench_error("no beat taken after its ORDER word in quiet operation");
      if (dispatch_cycles > dispatch_reference)
        dispatch_reference = dispatch_cycles;
      if (dispatch_cycles < fastest)
        fastest = dispatch_cycles;
    end
    bench_note($sformatf("first beat taken %0d to %0d cycles after its ORDER word", fastest, dispatch_reference));
  endtask

  task automatic traffic_after_resets(string what);
    rast_hold = 0;
    feeding = 1;
    wait_cycles(1000);
    feeding = 0;
    drain(what);
    model.check_so_memory();
    check_registers();
  endtask

  // reset in mid-traffic at each given point, released with test_mode as given
  task automatic reset_cases(bit mode, trigger_t kinds[$]);
    int length;
    reset_setup(kinds[0]);
    foreach (kinds[i]) begin
      longint unsigned deadline;
      trigger_kind = kinds[i];
      trigger_hit = 0;
      feeding = 1;
      if (kinds[i] == TRIGGER_W_STALLED)
        axi_w_stall_percent = 30;
      deadline = cycle + 4000;
      wait (trigger_hit || cycle >= deadline);
      if (!trigger_hit)
        bench_error($sformatf("reset case %s not reached", kinds[i].name()));
      quarter();
      reset_assert();
      bench_test_mode = mode;
      trigger_kind = TRIGGER_NONE;
      axi_w_stall_percent = 0;
      length = (i % 2) == 0 ? RESET_MIN_CYCLES : rand_range(RESET_MIN_CYCLES + 1, 40);
      bench_note($sformatf("reset at %s for %0d cycles, test_mode %0d", kinds[i].name(), length, mode));
      reset_setup(i + 1 < kinds.size() ? kinds[i + 1] : TRIGGER_NONE);
      reset_release(length);
    end
  endtask

  // a minimum-length reset in mid-traffic, asserted again for the minimum length after each edge of its release
  task automatic resets_in_release(bit mode);
    int edges;
    edges = mode ? PORT_ENABLE_CYCLES_TEST : PORT_ENABLE_CYCLES;
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      feeding = 1;
      wait_cycles(rand_range(150, 400));
      quarter();
      reset_assert();
      bench_test_mode = mode;
      reset_setup(TRIGGER_NONE);
      reset_release(RESET_MIN_CYCLES);
      wait_cycles(edge_count);
      quarter();
      reset_assert();
      bench_note($sformatf("reset again %0d edges after a release, test_mode %0d", edge_count, mode));
      reset_setup(TRIGGER_NONE);
      reset_release(RESET_MIN_CYCLES);
    end
  endtask

  task automatic run_reset();
    trigger_t kinds[$];
    trigger_t test_kinds[$];
    trigger_t command_kinds[$];
    int resets;
    kinds = {TRIGGER_CMD_ORDER, TRIGGER_AW_STREAMOUT, TRIGGER_W_FIRST, TRIGGER_W_LAST, TRIGGER_B, TRIGGER_EMIT_FIRST,
             TRIGGER_EMIT_SECOND, TRIGGER_EMIT_CUT, TRIGGER_EMIT_END, TRIGGER_EMIT_EMPTY, TRIGGER_CMD_LIMIT,
             TRIGGER_CMD_STATE, TRIGGER_CMD_OFFERED, TRIGGER_W_STALLED, TRIGGER_SPILL_WAITING, TRIGGER_AW_SPILL,
             TRIGGER_W_SPILL_FIRST, TRIGGER_AR, TRIGGER_R_FIRST, TRIGGER_R_LAST};
    test_kinds = {TRIGGER_CMD_ORDER, TRIGGER_W_FIRST, TRIGGER_B, TRIGGER_EMIT_SECOND, TRIGGER_EMIT_END,
                  TRIGGER_CMD_LIMIT, TRIGGER_SPILL_WAITING, TRIGGER_AW_SPILL, TRIGGER_R_FIRST};
    start_run();
    measure_dispatch();

    // synchronized release, then the synchronizer bypassed
    reset_cases(0, kinds);
    traffic_after_resets("traffic after the resets");
    reset_cases(1, test_kinds);
    traffic_after_resets("traffic after the resets in test mode");

    // two minimum-length resets in one release
    resets_in_release(0);
    traffic_after_resets("traffic after resets in a release");
    resets_in_release(1);
    traffic_after_resets("traffic after resets in a release in test mode");

    // a reset placed at a command word comes before the first ORDER's beat
    command_kinds = {TRIGGER_CMD_ORDER, TRIGGER_CMD_LIMIT, TRIGGER_CMD_STATE, TRIGGER_CMD_OFFERED,
                     TRIGGER_SPILL_WAITING};
    resets = PORT_ENABLE_CYCLES + PORT_ENABLE_CYCLES_TEST;
    foreach (kinds[i])
      if (!(kinds[i] inside {command_kinds}))
        resets++;
    foreach (test_kinds[i])
      if (!(test_kinds[i] inside {command_kinds}))
        resets++;
    bench_note($sformatf("first beat timed after %0d resets", dispatch_checked));
    if (dispatch_checked < resets)
      bench_error($sformatf("first beat timed after %0d resets, expected at least %0d", dispatch_checked, resets));
  endtask

  // random settings, rates and stalls
  task automatic run_mixed();
    int lines[SLICES];
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 8;
    start_run();
    for (int s = 0; s < SLICES; s++)
      lines[s] = rand_percent(15) ? 0 : rand_range(8, 160);
    spill_regions(lines);
    streamout_setup(1, SO_BUFFER, SO_LARGE, 0);
    rast_stall_percent = 2;
    rast_stall_cycles = 30;
    axi_w_stall_percent = 5;
    axi_aw_stall_percent = 5;
    axi_ar_stall_percent = 5;
    sts_stall_percent = 20;
    axi_error_every = 11;
    for (int round = 0; round < rounds; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        emit_mode[s] = emit_mode_t'(rand_range(0, 2));
        emit_percent[s] = rand_range(20, 100);
        if (rand_percent(40))
          send(cmd_slice_limit(s, rand_range(1, 32)));
      end
      set_shape(1, rand_range(3, 60), rand_range(1, 5), rand_range(0, 20), 5, rand_range(1, 4));
      case (rand_range(0, 3))
        0: send(cmd_draw_ctrl(rand_percent(70), rand_percent(85)));
        1: begin
          send(cmd_so_base(SO_BUFFER + 64'(round) * 16384));
          send(cmd_so_size(rand_percent(30) ? 64'(rand_range(0, 600)) : 64'd16000));
        end
        2: send(cmd_so_offset(64'(rand_range(0, 100))));
        default: ;
      endcase
      traffic_tokens(rand_range(10, 25));
      send(cmd_simple(OP_SO_REPORT));
      if (rand_percent(50))
        send(cmd_reg_read(rand_range(0, 8'h16)));
      wait_cycles(rand_range(200, 1200));
    end
    drain("mixed traffic");
    rast_stall_percent = 0;
    axi_w_stall_percent = 0;
    axi_aw_stall_percent = 0;
    axi_ar_stall_percent = 0;
    sts_stall_percent = 0;
    reg_values.delete();
    model.check_so_memory();
    check_registers();
  endtask

  // phases that start from a reset of eight edges, each with its own error limit, so that one run shows every phase
  // that fails
  string phase_name = "";
  int phase_errors = 0;
  longint unsigned phase_base = 0;
  longint phase_drops = 0;
  string phases_failed[$];

  task automatic phase_begin(string what);
    phase_name = what;
    phase_errors = errors;
    error_limit = errors + 20;
    phase_drops = untracked_drops;
    untracked_drops_shown = 0;
    bench_note($sformatf("phase %s", what));
    quarter();
    reset_assert();
    set_emit(EMIT_FULL, 100);
    rast_hold = 0;
    record_emit_cycles = 0;
    for (int s = 0; s < SLICES; s++) begin
      emit_gap_invocation[s] = -1;
      emit_gap_cycles[s] = 0;
      latency_worst[s] = 0;
    end
  endtask

  // the first edge after phase_begin is edge 1 of the phase, and rst_n rises just after edge 8
  task automatic phase_release();
    @(posedge clk);
    phase_base = cycle;
    reset_release(RESET_MIN_CYCLES - 1);
  endtask

  // beats and words on their ports from the given edges of the phase, each driven after the edge before
  function automatic void schedule_beats(int s, int first, int last);
    for (int n = first; n <= last; n++)
      emit_offer_cycle[s].push_back(phase_base + longint'(n) - 2);
  endfunction

  function automatic void schedule_words(int edges[$]);
    foreach (edges[i])
      cmd_offer_cycle.push_back(phase_base + longint'(edges[i]) - 2);
  endfunction

  task automatic phase_end();
    int addresses[$];
    logic [31:0] values[$];
    addresses = {REG_IDLE};
    read_registers(addresses, values);
    if (values.size() == 1 && values[0] != 32'hFF)
      bench_error($sformatf("%s: idle reads %h after the drain, expected 000000ff", phase_name, values[0]));
    if (untracked_drops > phase_drops)
      bench_note($sformatf("%s: %0d untracked allowances dropped", phase_name, untracked_drops - phase_drops));
    if (errors > phase_errors)
      phases_failed.push_back(phase_name);
  endtask

  function automatic void phase_summary();
    if (phases_failed.size() == 0)
      return;
    bench_note($sformatf("%0d phases failed:", phases_failed.size()));
    foreach (phases_failed[i])
      bench_note($sformatf("  %s", phases_failed[i]));
    phases_failed.delete();
  endfunction

  // edges as runs, for example "21-25 28-43"
  function automatic string edge_runs(int edges[$]);
    string text;
    int i;
    int j;
    text = "";
    i = 0;
    while (i < edges.size()) begin
      j = i;
      while (j + 1 < edges.size() && edges[j + 1] == edges[j] + 1)
        j++;
      if (text != "")
        text = {text, " "};
      text = {text, j > i ? $sformatf("%0d-%0d", edges[i], edges[j]) : $sformatf("%0d", edges[i])};
      i = j + 1;
    end
    return text == "" ? "none" : text;
  endfunction

  function automatic void expect_edges(string what, int edges[$], string expected);
    if (edge_runs(edges) != expected)
      bench_error($sformatf("%s: %s at edges %s, expected %s, so the phase misses its timing", phase_name, what,
                            edge_runs(edges), expected));
  endfunction

  // slice s reads a strip of 16 as it is written, then two strips without vertices and a strip of 16 that ends its
  // token, with slice other's token next. Variant 0 has two empty invocations in one token, variant 1 the same over
  // two tokens, and variant 2 a cut and an end-and-empty beat followed by one empty invocation. The gap holds back
  // the last strip.
  task automatic empty_run_phase(int variant, int s, int other, int gap, bit timed);
    string names[3];
    int lengths[$];
    int empty[$];
    int commands[$];
    int vertex_edges[SLICES][$];
    int end_edges[SLICES][$];
    longint words;
    longint beats[SLICES];
    int ended[SLICES];
    names = '{"two empty invocations", "two empty invocations over two tokens", "cut, end-and-empty beat and empty invocation"};
    phase_begin($sformatf("%s, slice %0d then slice %0d, %s", names[variant], s, other,
                          timed ? "on set cycles" : $sformatf("at full rate, last strip %0d cycles late", gap)));
    lengths = {5};
    void'(fixed_invocation(s, lengths));
    send(cmd_order(s, 1));
    lengths = {16};
    case (variant)
      0: begin
        void'(fixed_invocation(s, lengths));
        void'(fixed_invocation(s, empty));
        void'(fixed_invocation(s, empty));
        void'(fixed_invocation(s, lengths));
        send(cmd_order(s, 4));
      end
      1: begin
        void'(fixed_invocation(s, lengths));
        void'(fixed_invocation(s, empty));
        send(cmd_order(s, 2));
        void'(fixed_invocation(s, empty));
        void'(fixed_invocation(s, lengths));
        send(cmd_order(s, 2));
      end
      default: begin
        void'(model.add_invocation(s, lengths, 3));
        void'(fixed_invocation(s, empty));
        void'(fixed_invocation(s, lengths));
        send(cmd_order(s, 3));
      end
    endcase
    emit_gap_invocation[s] = model.invocations[s].size() - 1;
    emit_gap_cycles[s] = gap;
    lengths = {5};
    void'(fixed_invocation(other, lengths));
    send(cmd_order(other, 1));
    phase_release();
    // the decoder takes a word three edges after it first sees it, so the second word comes one edge late. The
    // other slice's strip is offered from edge 27 and taken as its dispatch allows
    if (timed) begin
      schedule_words('{10, 18, 21});
      schedule_beats(s, 21, 25);
      schedule_beats(s, 28, 61);
      schedule_beats(other, 27, 31);
    end

    // transfers by edge until the stimulus is taken
    words = cmd_words;
    for (int k = 0; k < SLICES; k++) begin
      beats[k] = emit_beats[k];
      ended[k] = model.ended_invocations[k];
    end
    for (int edge_number = RESET_MIN_CYCLES + 1; edge_number <= 64 + gap; edge_number++) begin
      @(posedge clk);
      quarter();
      if (cmd_words != words)
        commands.push_back(edge_number);
      words = cmd_words;
      for (int k = 0; k < SLICES; k++) begin
        if (emit_beats[k] != beats[k])
          vertex_edges[k].push_back(edge_number);
        if (model.ended_invocations[k] != ended[k])
          end_edges[k].push_back(edge_number);
        beats[k] = emit_beats[k];
        ended[k] = model.ended_invocations[k];
      end
    end
    bench_note($sformatf("commands at edges %s, slice %0d vertices %s and ends %s, slice %0d vertices %s and ends %s",
                         edge_runs(commands), s, edge_runs(vertex_edges[s]), edge_runs(end_edges[s]), other,
                         edge_runs(vertex_edges[other]), edge_runs(end_edges[other])));
    if (timed) begin
      expect_edges("command words taken", commands, "16 20 23");
      expect_edges($sformatf("slice %0d vertices taken", s), vertex_edges[s], "21-25 28-43 46-61");
      expect_edges($sformatf("slice %0d invocations ended", s), end_edges[s], "25 43-45 61");
    end

    // a strip left unread holds its slice busy, so the wait is bounded
    drain_limit = 500;
    drain(phase_name);
    drain_limit = 20000;
    phase_end();
  endtask

  // a spilled strip of 16 behind a full ring, an empty invocation and a ring strip of 16 that ends the token, with
  // slice other's token next. The ring strip waits at the port until the rasterizer has the given number of beats
  // beyond the full ring, so it goes to the ring, and its worst latency shows whether it waited there
  task automatic empty_run_spilled(int s, int other, int release_beat, output int latency);
    int lengths[$];
    int empty[$];
    int spilled;
    longint base;
    longint unsigned start;
    phase_begin($sformatf("skipped spilled strip and empty invocation, slice %0d then slice %0d, last strip at beat %0d",
                          s, other, release_beat));
    rast_hold = 1;
    send(cmd_spill_base(s, region_line(s)));
    send(cmd_spill_size(s, 64));
    lengths = {32};
    repeat (RING_BEATS / 32)
      void'(fixed_invocation(s, lengths));
    send(cmd_order(s, RING_BEATS / 32));
    spilled = model.invocations[s].size();
    lengths = {16};
    void'(fixed_invocation(s, lengths));
    void'(fixed_invocation(s, empty));
    void'(fixed_invocation(s, lengths));
    send(cmd_order(s, 3));
    lengths = {5};
    void'(fixed_invocation(other, lengths));
    send(cmd_order(other, 1));
    phase_release();
    base = rast_total;

    // the last strip is held once the spilled one has ended, while the empty invocation's beat is already offered
    start = cycle;
    while (model.ended_invocations[s] <= spilled && cycle - start < 3000) begin
      @(posedge clk);
      quarter();
    end
    emit_mode[s] = EMIT_HOLD;
    while (model.ended_invocations[s] <= spilled + 1 && cycle - start < 3000) begin
      @(posedge clk);
      quarter();
    end
    if (model.ended_invocations[s] != spilled + 2)
      bench_error($sformatf("%s: the spilled strip and the empty invocation were not taken", phase_name));
    rast_hold = 0;
    while (rast_total - base < RING_BEATS + release_beat && cycle - start < 5000) begin
      @(posedge clk);
      quarter();
    end
    record_emit_cycles = 1;
    emit_mode[s] = EMIT_FULL;
    drain_limit = 500;
    drain(phase_name);
    drain_limit = 20000;
    if (!model.piece_spilled[s].exists(RING_BEATS / 32) || model.piece_spilled[s].exists(RING_BEATS / 32 + 1))
      bench_error($sformatf("%s: the strip behind the full ring must spill and the last strip must not", phase_name));
    latency = latency_worst[s];
    bench_note($sformatf("worst latency %0d cycles on the last strip", latency));
    phase_end();
  endtask

  // tokens of short strips each followed by an empty invocation, taken as fast as the ports allow. The strips are
  // read as they arrive, so a run's allowances find the strip's next beat not yet written while the slice passes
  // over the empty strips; every vertex must still arrive, in token order
  task automatic strip_empty_phase(int length, int tokens, int pairs, int first, int second);
    int lengths[$];
    int empty[$];
    phase_begin($sformatf("%0d tokens of %0d strips of %0d, each followed by an empty invocation, slices %0d and %0d in turn",
                          tokens, pairs, length, first, second));
    lengths.push_back(length);
    for (int t = 0; t < tokens; t++) begin
      int s;
      s = (t % 2 == 0) ? first : second;
      repeat (pairs) begin
        void'(fixed_invocation(s, lengths));
        void'(fixed_invocation(s, empty));
      end
      send(cmd_order(s, 2 * pairs));
    end
    phase_release();
    drain_limit = 500;
    drain(phase_name);
    drain_limit = 20000;
    phase_end();
  endtask

  // a backlog of strips read while the same slice takes a stream of empty invocations or strips of one, whose
  // closes compete with the window refill for the descriptor SRAM; the next token is on another slice
  task automatic strip_backlog_writes(int length, int strips, int written, bit ones, int delay);
    int lengths[$];
    int empty[$];
    int one[$];
    int backlog;
    longint unsigned start;
    phase_begin($sformatf("backlog of %0d strips of %0d read while %0d %s arrive, the port reopened %0d cycles after the rasterizer",
                          strips, length, written, ones ? "strips of one" : "empty invocations", delay));
    rast_hold = 1;
    lengths.push_back(length);
    one.push_back(1);
    repeat (strips)
      void'(fixed_invocation(1, lengths));
    send(cmd_order(1, strips));
    repeat (written)
      void'(fixed_invocation(1, ones ? one : empty));
    send(cmd_order(1, written));
    lengths = {5};
    void'(fixed_invocation(2, lengths));
    send(cmd_order(2, 1));
    backlog = model.ended_invocations[1] + strips;
    phase_release();

    // the port stops after the backlog, and reopens as the rasterizer starts to take it
    start = cycle;
    while (model.ended_invocations[1] < backlog && cycle - start < 3000) begin
      @(posedge clk);
      quarter();
    end
    emit_mode[1] = EMIT_HOLD;
    repeat (20) @(posedge clk);
    quarter();
    rast_hold = 0;
    repeat (delay) @(posedge clk);
    quarter();
    emit_mode[1] = EMIT_FULL;
    drain_limit = 1000;
    drain(phase_name);
    drain_limit = 20000;

    // the slice passes the empty strips one a cycle after the last is taken
    wait_cycles(written);
    phase_end();
  endtask

  // random tokens of one to three invocations of one to five strips of two, most followed by an empty invocation,
  // on the slices in turn, all on slice 1, or on random slices with strips of two or three
  typedef enum int {SLICES_IN_TURN, ONE_SLICE, RANDOM_SLICES} token_slices_t;

  task automatic strip_empty_random(int tokens, token_slices_t where);
    int empty[$];
    phase_begin($sformatf("%0d random tokens of strips of %s and empty invocations, %s", tokens,
                          where == RANDOM_SLICES ? "two or three" : "two",
                          where == ONE_SLICE ? "all on slice 1" : (where == SLICES_IN_TURN ? "slices in turn" : "random slices")));
    for (int t = 0; t < tokens; t++) begin
      int s;
      int count;
      s = where == ONE_SLICE ? 1 : (where == SLICES_IN_TURN ? t % SLICES : rand_range(0, SLICES - 1));
      count = 0;
      repeat (rand_range(1, 3)) begin
        int lengths[$];
        repeat (rand_range(1, 5))
          lengths.push_back(where == RANDOM_SLICES ? rand_range(2, 3) : 2);
        void'(fixed_invocation(s, lengths));
        count++;
        if (rand_percent(75)) begin
          void'(fixed_invocation(s, empty));
          count++;
        end
      end
      send(cmd_order(s, count));
    end
    phase_release();
    drain_limit = 2000;
    drain(phase_name);
    drain_limit = 20000;
    phase_end();
  endtask

  // Slice 2's token waits behind four strips of 32 of slice 0 while the credits are held: a strip of 8, empty
  // invocations that leave three or four entries of their own, and a strip of two. Its first item waits second in
  // the issuer's queue while the planner walks the empty invocations, and the strips of 4 on slice 3 in front move
  // it to another place. The slice drops the allowances that reach the strip of two while it passes the entries, so
  // the run must track them.
  task automatic queued_strip_phase(int lead, int empties);
    int lengths[$];
    int empty[$];
    phase_begin($sformatf("a strip of 8, %0d empty invocations and a strip of two on slice 2 behind strips of 32 on slice 0, %s of 4 on slice 3 in front",
                          empties, lead == 0 ? "no strip" : (lead == 1 ? "one strip" : $sformatf("%0d strips", lead))));
    rast_hold = 1;
    lengths = {4};
    repeat (lead)
      void'(fixed_invocation(3, lengths));
    if (lead > 0)
      send(cmd_order(3, lead));
    lengths = {32};
    repeat (4)
      void'(fixed_invocation(0, lengths));
    send(cmd_order(0, 4));
    lengths = {8};
    void'(fixed_invocation(2, lengths));
    repeat (empties)
      void'(fixed_invocation(2, empty));
    lengths = {2};
    void'(fixed_invocation(2, lengths));
    send(cmd_order(2, empties + 2));
    lengths = {4};
    void'(fixed_invocation(1, lengths));
    send(cmd_order(1, 1));
    lengths = {3};
    void'(fixed_invocation(2, lengths));
    send(cmd_order(2, 1));
    phase_release();
    hold_until_taken();
    drain_limit = 500;
    drain(phase_name);
    drain_limit = 20000;
    phase_end();
  endtask

  localparam int UNCONTENDED_LATENCY = 6;

  task automatic run_empty_runs();
    int backlog_lengths[$] = '{2, 3, 6};
    int backlog_first;
    int backlog_step;
    int release_first;
    int release_last;
    int latency;
    int read_late;
    int read_at_once;
    if (!$value$plusargs("backlog_first=%d", backlog_first))
      backlog_first = 0;
    if (!$value$plusargs("backlog_step=%d", backlog_step))
      backlog_step = 16;
    if (!$value$plusargs("release_first=%d", release_first))
      release_first = 4;
    if (!$value$plusargs("release_last=%d", release_last))
      release_last = 16;

    // short strips next to empty invocations, read as they arrive
    strip_empty_phase(2, 7, 3, 2, 1);
    strip_empty_phase(3, 9, 4, 2, 1);
    strip_empty_phase(2, 8, 3, 0, 3);
    strip_empty_phase(2, 6, 3, 1, 1);
    foreach (backlog_lengths[i])
      for (int delay = backlog_first; delay <= 2 * backlog_lengths[i] * 40; delay += backlog_step * backlog_lengths[i]) begin
        strip_backlog_writes(backlog_lengths[i], 40, 40, 0, delay);
        strip_backlog_writes(backlog_lengths[i], 40, 40, 1, delay);
      end
    for (int k = 0; k < 4; k++) begin
      strip_empty_random(24, SLICES_IN_TURN);
      strip_empty_random(24, ONE_SLICE);
      strip_empty_random(24, RANDOM_SLICES);
    end

    // slice 2 on set cycles, then the other slices
    empty_run_phase(0, 2, 0, 0, 1);
    empty_run_phase(0, 0, 2, 0, 1);
    empty_run_phase(0, 1, 3, 0, 1);
    empty_run_phase(0, 3, 1, 0, 1);

    // the variants on every slice, with the last strip up to three cycles late
    for (int variant = 0; variant < 3; variant++)
      for (int s = 0; s < SLICES; s++)
        for (int gap = 0; gap < 4; gap++)
          empty_run_phase(variant, s, (s + 2) % SLICES, gap, 0);

    // the last strip released from before to after the merger passes the spilled and empty strips
    read_late = 0;
    read_at_once = 0;
    for (int release_beat = release_first; release_beat <= release_last; release_beat++) begin
      empty_run_spilled(2, 0, release_beat, latency);
      if (latency > UNCONTENDED_LATENCY)
        read_late++;
      else
        read_at_once++;
    end
    if (read_late == 0 || read_at_once == 0)
      bench_error($sformatf("last strip behind a spilled strip read as written in %0d phases and later in %0d, %s",
                            read_at_once, read_late, "expected both"));

    // a strip behind three and four entries of empty invocations, its token queued behind another slice's run at
    // each place of the issuer's queue
    queued_strip_phase(0, 12);
    queued_strip_phase(1, 15);
    queued_strip_phase(2, 12);
    queued_strip_phase(4, 15);
    phase_summary();
  endtask

  // strips followed by runs of empty invocations, on one slice and on several in turn
  typedef enum int {CREDITS_FREE, CREDITS_HELD, CREDITS_STALLED} credit_mode_t;
  typedef enum int {MIX_ONE_SLICE, MIX_TWO_IN_TURN, MIX_FOUR_IN_TURN, MIX_RANDOM_SLICES} mix_slices_t;

  // a slice holds 64 strips, so a phase whose credits are held keeps every slice's strips and empty invocations
  // below that, even where none joins the strip before it
  localparam int MIX_SLICE_ENTRIES = 60;
  localparam int MIX_TOKENS = 64;

  // phase limits, below the watchdog's 3000 cycles so that a hang ends the phase and not the run
  localparam int MIX_ERRORS = 8;
  localparam int MIX_STILL_CYCLES = 400;
  localparam int MIX_WAIT_CYCLES = 2000;

  // rasterizer stalls
  localparam int MIX_STALL_PERCENT = 10;
  localparam int MIX_STALL_CYCLES = 12;

  // 32 strips of 32 fill the ring, so the strips behind them spill until the merger has read it down. Both together
  // stay within MIX_SLICE_ENTRIES while the credits are held
  localparam int MIX_RING_STRIPS = 32;
  localparam int MIX_SPILL_ENTRIES = 28;
  localparam int MIX_REGION_LINES = 256;

  function automatic string credit_text(credit_mode_t credits);
    case (credits)
      CREDITS_HELD: return "credits held";
      CREDITS_STALLED: return "credits stalled";
      default: return "credits free";
    endcase
  endfunction

  // every command word and emit beat taken
  function automatic bit all_taken();
    if (cmd_queue.size() != 0)
      return 0;
    for (int s = 0; s < SLICES; s++)
      if (model.ended_invocations[s] != model.invocations[s].size())
        return 0;
    return 1;
  endfunction

  task automatic hold_until_taken();
    longint unsigned start;
    start = cycle;
    while (!all_taken() && cycle - start < MIX_WAIT_CYCLES) begin
      @(posedge clk);
      quarter();
    end
    if (!all_taken())
      bench_error($sformatf("%s: not every word and beat taken while the rasterizer held its credits", phase_name));
    rast_hold = 0;
  endtask

  // A lost vertex shifts every later beat against the model, so the phase stops after a few errors and the run goes
  // on with the next phase. A phase in which nothing moves for MIX_STILL_CYCLES hangs.
  task automatic mix_finish(bit spill);
    longint mark;
    longint last_mark;
    longint unsigned still_since;
    int spilled;
    last_mark = -1;
    still_since = cycle;
    while (!quiet() && errors - phase_errors < MIX_ERRORS && cycle - still_since < MIX_STILL_CYCLES) begin
      @(posedge clk);
      quarter();
      mark = rast_total + cmd_words + l2_w_beats + l2_reads;
      for (int s = 0; s < SLICES; s++)
        mark += emit_beats[s];
      if (mark != last_mark)
        still_since = cycle;
      last_mark = mark;
    end
    rast_stall_percent = 0;
    if (errors - phase_errors >= MIX_ERRORS) begin
      bench_note($sformatf("%s: stopped after %0d errors", phase_name, errors - phase_errors));
      phases_failed.push_back(phase_name);
      reset_assert();
      return;
    end
    if (!quiet()) begin
      report_pending();
      bench_error($sformatf("%s: no transfer for %0d cycles with beats outstanding", phase_name, MIX_STILL_CYCLES));
    end
    if (spill) begin
      spilled = 0;
      for (int s = 0; s < SLICES; s++)
        spilled += model.piece_spilled[s].size();
      bench_note($sformatf("%0d strips spilled", spilled));
      if (spilled == 0)
        bench_error($sformatf("%s: no strip spilled behind the full ring", phase_name));
    end
    wait_cycles(16);
    phase_end();
  endtask

  // tokens of slices a and b in turn, slice a's each a strip of n vertices and k empty invocations, slice b's each a
  // strip of m vertices
  task automatic strip_empties_pair(int a, int n, int k, int b, int m, int pairs, credit_mode_t credits);
    int lengths[$];
    int empty[$];
    phase_begin($sformatf("%0d tokens, slice %0d a strip of %0d and %0d empty invocations, slice %0d a strip of %0d, %s",
                          2 * pairs, a, n, k, b, m, credit_text(credits)));
    rast_hold = credits == CREDITS_HELD;
    repeat (pairs) begin
      lengths = {n};
      void'(fixed_invocation(a, lengths));
      repeat (k)
        void'(fixed_invocation(a, empty));
      send(cmd_order(a, k + 1));
      lengths = {m};
      void'(fixed_invocation(b, lengths));
      send(cmd_order(b, 1));
    end
    phase_release();
    if (credits == CREDITS_HELD)
      hold_until_taken();
    mix_finish(0);
  endtask

  // two slices in turn, with min(12, 60 / (k + 1)) tokens each, on the next pair of slices at every shape
  task automatic strip_empties_sweep();
    int a;
    a = 0;
    for (int k = 2; k <= 7; k++) begin
      int pairs;
      pairs = 60 / (k + 1) < 12 ? 60 / (k + 1) : 12;
      for (int n = 2; n <= 6; n++)
        for (int m = 1; m <= 5; m++) begin
          strip_empties_pair(a, n, k, (a + 1) % SLICES, m, pairs, CREDITS_FREE);
          strip_empties_pair(a, n, k, (a + 1) % SLICES, m, pairs, CREDITS_HELD);
          a = (a + 1) % SLICES;
        end
    end
  endtask

  // Random tokens, each an invocation of one strip of one to eight vertices followed by none to seven empty
  // invocations. With spill set, slice first fills its ring while the rasterizer holds its credits, and the credits
  // stay held until part of its mix has spilled behind the full ring.
  task automatic strip_empties_random(int draw, mix_slices_t where, credit_mode_t credits, bit spill);
    string where_text[4];
    string ring_text;
    int entries[SLICES];
    int lengths[$];
    int empty[$];
    int first;
    int second;
    int budget;
    int release_after;
    bit counting;
    int tokens;
    where_text = '{"one slice", "two slices in turn", "four slices in turn", "random slices"};
    ring_text = spill ? ", ring filled first" : "";
    phase_begin($sformatf("random mix at seed %0d, %s, %s%s", draw, where_text[where], credit_text(credits),
                          ring_text));
    rng_seed(draw);
    first = rand_range(0, SLICES - 1);
    second = (first + rand_range(1, SLICES - 1)) % SLICES;
    entries = '{default: 0};
    rast_hold = credits == CREDITS_HELD || spill;
    if (credits == CREDITS_STALLED) begin
      rast_stall_percent = MIX_STALL_PERCENT;
      rast_stall_cycles = MIX_STALL_CYCLES;
    end

    // a full ring ahead of the mix
    release_after = 0;
    counting = spill;
    if (spill) begin
      int lines[SLICES];
      lines = '{default: MIX_REGION_LINES};
      spill_regions(lines);
      lengths = {32};
      repeat (MIX_RING_STRIPS)
        void'(fixed_invocation(first, lengths));
      send(cmd_order(first, MIX_RING_STRIPS));
      entries[first] = MIX_RING_STRIPS;
      release_after = MIX_RING_STRIPS;
    end

    // with credits held, tokens until a slice would hold more than MIX_SLICE_ENTRIES
    budget = credits == CREDITS_HELD ? MIX_SLICE_ENTRIES : MIX_SLICE_ENTRIES * MIX_TOKENS;
    tokens = 0;
    for (int t = 0; t < MIX_TOKENS; t++) begin
      int s;
      int empties;
      case (where)
        MIX_ONE_SLICE: s = first;
        MIX_TWO_IN_TURN: s = t % 2 == 0 ? first : second;
        MIX_FOUR_IN_TURN: s = (first + t) % SLICES;
        default: s = rand_range(0, SLICES - 1);
      endcase
      lengths = {rand_range(1, 8)};
      empties = rand_range(0, 7);
      if (entries[s] + 1 + empties > budget)
        break;
      void'(fixed_invocation(s, lengths));
      repeat (empties)
        void'(fixed_invocation(s, empty));
      send(cmd_order(s, 1 + empties));

      // the credits return once up to MIX_SPILL_ENTRIES strips and empty invocations stand behind the full ring
      if (counting && s == first) begin
        if (entries[first] + 1 + empties <= MIX_RING_STRIPS + MIX_SPILL_ENTRIES)
          release_after = model.invocations[first].size();
        else
          counting = 0;
      end
      entries[s] += 1 + empties;
      tokens++;
    end
    bench_note($sformatf("%0d tokens, slices 0 to 3 with %0d, %0d, %0d and %0d strips and empty invocations", tokens,
                         entries[0], entries[1], entries[2], entries[3]));
    phase_release();

    if (spill && credits != CREDITS_HELD) begin
      longint unsigned start;
      start = cycle;
      while (model.ended_invocations[first] < release_after && cycle - start < MIX_WAIT_CYCLES) begin
        @(posedge clk);
        quarter();
      end
      if (model.ended_invocations[first] < release_after)
        bench_error($sformatf("%s: slice %0d took %0d of its first %0d invocations while the rasterizer held its credits",
                              phase_name, first, model.ended_invocations[first], release_after));
      rast_hold = 0;
    end
    if (credits == CREDITS_HELD)
      hold_until_taken();
    mix_finish(spill);
  endtask

  // Each random mix reseeds the bench from its own seed, counted up from mix_seed, so +test=empty_mixes with the
  // same mix_seed repeats a failing mix without the phases before it.
  task automatic run_empty_mixes();
    int draws;
    int draw;
    if (!$value$plusargs("mix_draws=%d", draws))
      draws = 1;
    if (!$value$plusargs("mix_seed=%d", draw))
      draw = 1000 * seed;
    cycle_limit = cycle + 400000;
    repeat (draws)
      for (int where = 0; where < 4; where++)
        for (int credits = 0; credits < 3; credits++)
          for (int spill = 0; spill < 2; spill++) begin
            strip_empties_random(draw, mix_slices_t'(where), credit_mode_t'(credits), spill);
            draw++;
          end
    phase_summary();
  endtask

  // the example of six tokens, then the sweep over two slices
  task automatic run_empty_sweep();
    cycle_limit = cycle + 400000;
    strip_empties_pair(1, 4, 5, 2, 3, 3, CREDITS_FREE);
    strip_empties_sweep();
    phase_summary();
  endtask

  // every command word taken and every emit port stopped while the rasterizer returns no credit
  task automatic backlog_settle(longint emit_base[SLICES]);
    longint emitted;
    longint last_emitted;
    int last_queued;
    longint unsigned quiet_since;
    longint unsigned start;
    start = cycle;
    last_emitted = -1;
    last_queued = -1;
    quiet_since = cycle;
    while (cycle - start < 3000 && cycle - quiet_since < 100) begin
      @(posedge clk);
      emitted = 0;
      for (int s = 0; s < SLICES; s++)
        emitted += emit_beats[s] - emit_base[s];
      if (emitted != last_emitted || cmd_queue.size() != last_queued)
        quiet_since = cycle;
      last_emitted = emitted;
      last_queued = cmd_queue.size();
    end
  endtask

  // rate from the given beat of the phase to its last, with every beat arrived
  task automatic span_rate(string what, longint base, int first, int total, output real rate);
    longint unsigned first_cycle;
    longint unsigned start;
    start = cycle;
    while (rast_total - base < first && cycle - start < 4 * total + 4000) begin
      @(posedge clk);
      quarter();
    end
    first_cycle = cycle;
    while (rast_total - base < total && cycle - start < 4 * total + 4000) begin
      @(posedge clk);
      quarter();
    end
    if (rast_total - base != total)
      bench_error($sformatf("%s: %0d of %0d beats arrived", what, rast_total - base, total));
    rate = real'(total - first + 1) * 1000.0 / real'(cycle - first_cycle + 1);
    bench_note($sformatf("%s: %0d beats in %0d cycles after the first %0d, %0.1f per 1000 cycles", what,
                         total - first + 1, cycle - first_cycle + 1, first - 1, rate));
  endtask

  function automatic void check_first_credits(string what, longint base);
    if (rast_total - base != RAST_CREDITS)
      bench_error($sformatf("%s: %0d beats sent on the first credits, expected %0d", what, rast_total - base,
                            RAST_CREDITS));
  endfunction

  // the rasterizer returns every credit in the cycle after its beat from now on; the rate runs from the first beat
  // after the first credits to the last
  task automatic backlog_rate(string what, longint base, int total, output real rate);
    check_first_credits(what, base);
    rast_hold = 0;
    span_rate(what, base, RAST_CREDITS + 1, total, rate);
    drain(what);
    phase_end();
  endtask

  // tokens for invocations of 16 strips each, held in the slices while the rasterizer returns no credit, then read.
  // Invocations that the slices can't hold wait in the emit ports and the command link
  task automatic token_rate_phase(string what, int invocations, int length, bit dealt, bit single, output real rate);
    int lengths[$];
    int total;
    longint base;
    longint emit_base[SLICES];
    phase_begin(what);
    rast_hold = 1;
    repeat (16)
      lengths.push_back(length);
    for (int t = 0; t < invocations; t++) begin
      int s;
      s = dealt ? t % SLICES : 1;
      void'(fixed_invocation(s, lengths));
      if (!single)
        send(cmd_order(s, 1));
    end
    if (single)
      send(cmd_order(1, invocations));
    total = invocations * 16 * length;
    phase_release();
    base = rast_total;
    for (int s = 0; s < SLICES; s++)
      emit_base[s] = emit_beats[s];
    backlog_settle(emit_base);

    // each slice that has invocations holds 64 strips, so the merger reads a backlog
    for (int s = 0; s < SLICES; s++) begin
      longint held;
      if (model.invocations[s].size() == 0)
        continue;
      held = emit_beats[s] - emit_base[s] - (s == (dealt ? 0 : 1) ? RAST_CREDITS : 0);
      if (held < 64 * length || held > 64 * length + 4)
        bench_error($sformatf("%s: slice %0d holds %0d beats, expected 64 strips of %0d", what, s, held, length));
      else if (s == (dealt ? 0 : 1))
        bench_note($sformatf("%s: slice %0d holds %0d beats at the release", what, s, held));
    end
    backlog_rate(what, base, total, rate);
  endtask

  // tokens of a strip and its empty invocations, repeated groups times, dealt to the listed slices in turn
  function automatic int strip_empty_tokens(int tokens, int groups, int length, int empties, int slices[$]);
    int lengths[$];
    int empty[$];
    lengths.push_back(length);
    for (int t = 0; t < tokens; t++) begin
      int s;
      s = slices[t % slices.size()];
      repeat (groups) begin
        void'(fixed_invocation(s, lengths));
        repeat (empties)
          void'(fixed_invocation(s, empty));
      end
      send(cmd_order(s, groups * (1 + empties)));
    end
    return tokens * groups * length;
  endfunction

  // tokens of a strip and empty invocations each, dealt to the first slices in turn and all held in the slices
  // before the rasterizer takes them. Every strip is closed long before its allowances go out, so no switch between
  // the slices costs a cycle
  task automatic strip_empty_rate_phase(string what, int tokens, int length, int empties, int ways, output real rate);
    int slices[$];
    for (int s = 0; s < ways; s++)
      slices.push_back(s);
    strip_empty_order_phase(what, tokens, length, empties, slices, rate);
  endtask

  // the same with the tokens on the listed slices in that order, repeated
  task automatic strip_empty_order_phase(string what, int tokens, int length, int empties, int slices[$],
                                         output real rate);
    int total;
    phase_begin(what);
    rast_hold = 1;
    total = strip_empty_tokens(tokens, 1, length, empties, slices);
    held_tokens_rate(what, total, rate);
  endtask

  // tokens of strips and a run of empty invocations, an invocation each, dealt to the slices in turn
  function automatic int strips_empties_tokens(int tokens, int lengths[$], int empties);
    int strip[$];
    int empty[$];
    int total;
    total = 0;
    for (int t = 0; t < tokens; t++) begin
      foreach (lengths[i]) begin
        strip = '{lengths[i]};
        void'(fixed_invocation(t % SLICES, strip));
        total += lengths[i];
      end
      repeat (empties)
        void'(fixed_invocation(t % SLICES, empty));
      send(cmd_order(t % SLICES, lengths.size() + empties));
    end
    return total;
  endfunction

  // The first strip of each token is read behind entries of empty invocations that the token before on its slice
  // left: three join the strip before them, so four leave one entry of their own and eight leave two. The strip of
  // 16 behind it gives the planner, which takes one record a cycle, a beat for each record.
  task automatic passed_entry_rate_phase(string what, int tokens, int first, int empties, output real rate);
    int total;
    int lengths[$];
    phase_begin(what);
    rast_hold = 1;
    lengths = '{first, 16};
    total = strips_empties_tokens(tokens, lengths, empties);
    held_tokens_rate(what, total, rate);
  endtask

  // every token of the phase held in the slices, then read at the rasterizer's full rate
  task automatic held_tokens_rate(string what, int total, output real rate);
    longint base;
    longint emit_base[SLICES];
    longint emitted;
    phase_release();
    base = rast_total;
    for (int s = 0; s < SLICES; s++)
      emit_base[s] = emit_beats[s];
    backlog_settle(emit_base);
    emitted = 0;
    for (int s = 0; s < SLICES; s++)
      emitted += emit_beats[s] - emit_base[s];
    if (emitted != total || cmd_queue.size() != 0)
      bench_error($sformatf("%s: %0d of %0d beats written and %0d words left at the release, expected all held", what,
                            emitted, total, cmd_queue.size()));
    backlog_rate(what, base, total, rate);
  endtask

  // the same tokens read as they arrive, from a rasterizer that takes beats at once or, with a pause, returns no
  // credit until that many cycles into the phase. The rate runs from beat 17 to the last, or over the second half
  // of the beats
  task automatic strip_empty_stream_phase(string what, int tokens, int groups, int length, int empties, int slices[$],
                                          int pause, bit second_half, output real rate);
    int total;
    int first;
    longint base;
    phase_begin(what);
    rast_hold = pause > 0;
    total = strip_empty_tokens(tokens, groups, length, empties, slices);
    first = second_half ? total / 2 + 1 : RAST_CREDITS + 1;
    phase_release();
    base = rast_total;
    if (pause > 0) begin
      wait_until(phase_base + longint'(pause));
      check_first_credits(what, base);
      rast_hold = 0;
    end
    span_rate(what, base, first, total, rate);
    drain(what);
    phase_end();
  endtask

  // random tokens of one to three invocations, each on another slice than the token before: one to four strips of 2
  // to 32 vertices an invocation, and the given share of empty invocations. A backlog is held and then read, while
  // the invocations that the slices could not hold arrive
  task automatic random_rate_phase(string what, int tokens, int empty_percent, output real rate);
    int total;
    longint base;
    longint emit_base[SLICES];
    phase_begin(what);
    rast_hold = 1;
    set_shape(2, 32, 4, empty_percent, 0, 3);
    total = 0;
    repeat (tokens) begin
      int s;
      int count;
      s = next_slice();
      count = rand_range(1, 3);
      repeat (count) begin
        gsr_invocation record;
        record = new_invocation(s);
        total += record.vertices;
      end
      send(cmd_order(s, count));
    end
    set_shape(3, 32, 3, 5, 0, 1);
    phase_release();
    base = rast_total;
    for (int s = 0; s < SLICES; s++)
      emit_base[s] = emit_beats[s];
    backlog_settle(emit_base);
    backlog_rate(what, base, total, rate);
  endtask

  // one lost cycle at each of the 62 token switches gives 970 with strips of two, and the margin for strips of one
  // is about 18 cycles of the run, a third of a cycle at each switch
  localparam int TOKEN_RATE_GOAL = 990;
  localparam real SHORT_RATE_MARGIN = 5.0;

  // two cycles a beat in the slice, and at most one lost cycle at each switch between tokens of 16 beats
  localparam real SHORT_RATE_FLOOR = 1000.0 * 16.0 / 33.0;
  localparam int SUSTAINED_INVOCATIONS = 2000;
  // a random workload may lose about six cycles once, at the release, when the run waiting there began before its
  // strip closed and so tracks its allowances
  localparam int RANDOM_RATE_TOKENS = 160;
  localparam int RANDOM_RATE_GOAL = 998;

  // one slice's emit port bounds it to two vertex beats in three port beats with strips of two, and one in two with
  // strips of one. The floors sit 1% lower, about 24 cycles of the measured half with strips of two, so that the
  // window's edges and a stray lost cycle do not fail a sustained figure
  localparam real PORT_RATE_MARGIN = 0.01;
  localparam real PAIR_PORT_FLOOR = 1000.0 * 2.0 / 3.0 * (1.0 - PORT_RATE_MARGIN);
  localparam real SINGLE_PORT_FLOOR = 500.0 * (1.0 - PORT_RATE_MARGIN);
  localparam int RAST_PAUSE_CYCLES = 1000;

  // the phase just ended against its floor, listed with the failed phases when below it
  function automatic void rate_floor(real rate, real floor);
    if (rate >= floor)
      return;
    bench_error($sformatf("%s: %0.1f beats per 1000 cycles, below %0.1f", phase_name, rate, floor));
    if (phases_failed.size() == 0 || phases_failed[$] != phase_name)
      phases_failed.push_back(phase_name);
  endfunction

  task automatic run_token_rate();
    real per_invocation;
    real dealt;
    real single;
    real short_per_invocation;
    real short_single;
    real sustained;
    real sustained_dealt;
    real four_empty;
    real two_empty;
    real two_empty_pair;
    real three_empty;
    real five_empty;
    real random_empty;
    real random_few_empty;
    real rate;
    int all_slices[$];
    int one_slice[$];
    int two_slices[$];
    int two_in_a_row[$];
    int pair_lengths[$];
    string numbers[5];
    all_slices = '{0, 1, 2, 3};
    one_slice = '{2};
    two_slices = '{0, 1};
    two_in_a_row = '{0, 0, 1, 1, 2, 2, 3, 3};
    pair_lengths = '{2, 3, 4};
    numbers = '{"zero", "one", "two", "three", "four"};
    cycle_limit = cycle + 400000;

    // strips of two at one beat per cycle
    token_rate_phase("strips of two, a token per invocation", 63, 2, 0, 0, per_invocation);
    token_rate_phase("strips of two, tokens dealt to the slices in turn", 63, 2, 1, 0, dealt);
    token_rate_phase("strips of two, one token", 63, 2, 0, 1, single);
    if (per_invocation < TOKEN_RATE_GOAL)
      bench_error($sformatf("strips of two with a token per invocation run at %0.1f, below %0d", per_invocation,
                            TOKEN_RATE_GOAL));
    if (dealt < TOKEN_RATE_GOAL)
      bench_error($sformatf("strips of two with tokens dealt in turn run at %0.1f, below %0d", dealt,
                            TOKEN_RATE_GOAL));
    if (single < TOKEN_RATE_GOAL)
      bench_error($sformatf("strips of two under one token run at %0.1f, below %0d", single, TOKEN_RATE_GOAL));

    // strips of two to five with an empty invocation, and random workloads with empty invocations, at one beat per
    // cycle across the switches between slices
    strip_empty_rate_phase("a strip of four and an empty invocation per token, slices in turn", 128, 4, 1, SLICES,
                           four_empty);
    strip_empty_rate_phase("a strip of two and an empty invocation per token, slices in turn", 128, 2, 1, SLICES,
                           two_empty);
    strip_empty_rate_phase("a strip of two and an empty invocation per token, slices 0 and 1 in turn", 64, 2, 1, 2,
                           two_empty_pair);
    strip_empty_rate_phase("a strip of three and an empty invocation per token, slices in turn", 128, 3, 1, SLICES,
                           three_empty);
    strip_empty_rate_phase("a strip of five and an empty invocation per token, slices in turn", 128, 5, 1, SLICES,
                           five_empty);
    random_rate_phase("random tokens on random slices, 8% empty invocations", RANDOM_RATE_TOKENS, 8, random_empty);
    random_rate_phase("random tokens on random slices, 5% empty invocations", RANDOM_RATE_TOKENS, 5,
                      random_few_empty);
    if (four_empty < TOKEN_RATE_GOAL)
      bench_error($sformatf("a strip of four and an empty invocation per token run at %0.1f, below %0d", four_empty,
                            TOKEN_RATE_GOAL));
    if (two_empty < TOKEN_RATE_GOAL)
      bench_error($sformatf("a strip of two and an empty invocation per token run at %0.1f, below %0d", two_empty,
                            TOKEN_RATE_GOAL));
    if (two_empty_pair < TOKEN_RATE_GOAL)
      bench_error($sformatf("a strip of two and an empty invocation per token on two slices run at %0.1f, below %0d",
                            two_empty_pair, TOKEN_RATE_GOAL));
    if (three_empty < TOKEN_RATE_GOAL)
      bench_error($sformatf("a strip of three and an empty invocation per token run at %0.1f, below %0d", three_empty,
                            TOKEN_RATE_GOAL));
    if (five_empty < TOKEN_RATE_GOAL)
      bench_error($sformatf("a strip of five and an empty invocation per token run at %0.1f, below %0d", five_empty,
                            TOKEN_RATE_GOAL));
    if (random_few_empty < RANDOM_RATE_GOAL)
      bench_error($sformatf("random tokens with 5%% empty invocations run at %0.1f, below %0d", random_few_empty,
                            RANDOM_RATE_GOAL));
    if (random_empty < RANDOM_RATE_GOAL)
      bench_error($sformatf("random tokens with 8%% empty invocations run at %0.1f, below %0d", random_empty,
                            RANDOM_RATE_GOAL));

    // several empty invocations behind each strip, held and then read, and read as they arrive
    strip_empty_rate_phase("a strip of four and three empty invocations per token, slices in turn, 16 tokens", 16, 4,
                           3, SLICES, rate);
    rate_floor(rate, TOKEN_RATE_GOAL);
    strip_empty_rate_phase("a strip of four and three empty invocations per token, slices in turn, 60 tokens", 60, 4,
                           3, SLICES, rate);
    rate_floor(rate, TOKEN_RATE_GOAL);
    strip_empty_rate_phase("a strip of three and two empty invocations per token, slices in turn, 80 tokens", 80, 3,
                           2, SLICES, rate);
    rate_floor(rate, TOKEN_RATE_GOAL);
    strip_empty_stream_phase("a stream of a strip of nine and three empty invocations per token, slices in turn",
                             1200, 1, 9, 3, all_slices, 0, 0, rate);
    rate_floor(rate, TOKEN_RATE_GOAL);

    // one slice at its emit port's rate, over the second half of the beats
    strip_empty_stream_phase("a strip of two and an empty invocation four times per token, slice 2, rasterizer paused",
                             400, 4, 2, 1, one_slice, RAST_PAUSE_CYCLES, 1, rate);
    rate_floor(rate, PAIR_PORT_FLOOR);
    strip_empty_stream_phase("a strip of two and an empty invocation four times per token, slice 2, rasterizer free",
                             400, 4, 2, 1, one_slice, 0, 1, rate);
    rate_floor(rate, PAIR_PORT_FLOOR);
    strip_empty_stream_phase("a strip of one and an empty invocation four times per token, slice 2, rasterizer paused",
                             400, 4, 1, 1, one_slice, RAST_PAUSE_CYCLES, 1, rate);
    rate_floor(rate, SINGLE_PORT_FLOOR);
    strip_empty_stream_phase("a strip of one and an empty invocation four times per token, slice 2, rasterizer free",
                             400, 4, 1, 1, one_slice, 0, 1, rate);
    rate_floor(rate, SINGLE_PORT_FLOOR);

    // strips of one at the slice's own read rate, whatever the tokens
    token_rate_phase("strips of one, one token", 63, 1, 0, 1, short_single);
    token_rate_phase("strips of one, a token per invocation", 63, 1, 0, 0, short_per_invocation);
    if (short_per_invocation < short_single - SHORT_RATE_MARGIN)
      bench_error($sformatf("strips of one with a token per invocation run at %0.1f, more than %0.1f below %0.1f %s",
                            short_per_invocation, SHORT_RATE_MARGIN, short_single, "under one token"));

    // strips of one in a sustained stream
    token_rate_phase("strips of one, a token per invocation, sustained", SUSTAINED_INVOCATIONS, 1, 0, 0, sustained);
    token_rate_phase("strips of one, tokens dealt to the slices in turn, sustained", SUSTAINED_INVOCATIONS, 1, 1, 0,
                     sustained_dealt);
    if (sustained < SHORT_RATE_FLOOR)
      bench_error($sformatf("sustained strips of one with a token per invocation run at %0.1f, below %0.1f", sustained,
                            SHORT_RATE_FLOOR));
    if (sustained_dealt < SHORT_RATE_FLOOR)
      bench_error($sformatf("sustained strips of one with tokens dealt in turn run at %0.1f, below %0.1f",
                            sustained_dealt, SHORT_RATE_FLOOR));

    // a strip of two, three or four and one empty invocation fewer per token, with each slice's tokens two in a row
    // and on random slices, and 60 / (k + 1) tokens a slice for k empty invocations, held and then read
    foreach (pair_lengths[i]) begin
      int length;
      int empties;
      int per_slice;
      int order[$];
      string shape;
      length = pair_lengths[i];
      empties = length - 1;
      per_slice = 60 / (empties + 1);
      if (empties == 1)
        shape = $sformatf("a strip of %s and an empty invocation per token", numbers[length]);
      else
        shape = $sformatf("a strip of %s and %s empty invocations per token", numbers[length], numbers[empties]);
      strip_empty_order_phase({shape, ", two in a row on each slice"}, SLICES * per_slice, length, empties,
                              two_in_a_row, rate);
      rate_floor(rate, TOKEN_RATE_GOAL);
      order.delete();
      for (int s = 0; s < SLICES; s++)
        repeat (per_slice)
          order.push_back(s);
      for (int j = order.size() - 1; j > 0; j--) begin
        int k;
        int slice_at;
        k = rand_range(0, j);
        slice_at = order[j];
        order[j] = order[k];
        order[k] = slice_at;
      end
      strip_empty_order_phase({shape, ", random slices"}, order.size(), length, empties, order, rate);
      rate_floor(rate, TOKEN_RATE_GOAL);
    end
    strip_empty_order_phase("a strip of three and two empty invocations per token, slices 0 and 1 in turn", 30, 3, 2,
                            two_slices, rate);
    rate_floor(rate, TOKEN_RATE_GOAL);

    // strips read first behind one or two entries of empty invocations, after the other slices' strips
    passed_entry_rate_phase("a strip of three, one of 16 and four empty invocations per token, slices in turn", 40, 3,
                            4, rate);
    rate_floor(rate, TOKEN_RATE_GOAL);
    passed_entry_rate_phase("a strip of four, one of 16 and eight empty invocations per token, slices in turn", 20, 4,
                            8, rate);
    rate_floor(rate, TOKEN_RATE_GOAL);
    phase_summary();
  endtask

  // Invocation indices past half their range and across their wrap. The slice keeps each strip's invocation index
  // modulo 2^22 as a distance from its granted total, and a strip is granted while that distance is negative, so
  // every stored index must follow the invocation's own count in all 22 bits. Slice WRAP_SLICE takes 2^22 - 1024
  // invocations, in tokens of 4095 that each begin with an invocation of two strips, a cut strip of two vertices and
  // a strip of one, and go on with empty invocations, which take the fewest cycles. Random tokens then
  // carry its count across 2^22: invocations of up to three strips of one to eight vertices with cuts, splits at a
  // maximum length of 4 and empty invocations, alternating with tokens of the other slices, all read against the
  // model. A stored index that lags the count by 2^21 or more leaves a strip waiting for a grant that never comes.
  localparam int WRAP_SLICE = 2;
  localparam int WRAP_TOKENS = 1024;
  localparam int WRAP_TOKEN_COUNT = 4095;
  localparam int WRAP_AFTER = 2048;

  task automatic run_index_wrap();
    int two_strips[$];
    longint bulk;
    longint wrap_start;
    int watchdog;
    int limit;
    int other;
    two_strips = '{2, 1};
    watchdog = watchdog_cycles;
    limit = drain_limit;
    phase_begin("invocation index across its wrap");
    send(cmd_slice_limit(WRAP_SLICE, 4));
    for (int t = 0; t < WRAP_TOKENS; t++) begin
      void'(fixed_invocation(WRAP_SLICE, two_strips));
      model.add_empty_invocations(WRAP_SLICE, WRAP_TOKEN_COUNT - 1);
      send(cmd_order(WRAP_SLICE, WRAP_TOKEN_COUNT));
    end
    bulk = longint'(WRAP_TOKENS) * WRAP_TOKEN_COUNT;
    set_shape(1, 8, 3, 10, 0, 2);
    other = 0;
    for (int n = 0; n < WRAP_AFTER;) begin
      int count;
      count = rand_range(1, 2);
      repeat (count)
        void'(new_invocation(WRAP_SLICE));
      send(cmd_order(WRAP_SLICE, count));
      n += count;
      other = (other + 1) % SLICES == WRAP_SLICE ? (other + 2) % SLICES : (other + 1) % SLICES;
      count = rand_range(1, 2);
      repeat (count)
        void'(new_invocation(other));
      send(cmd_order(other, count));
    end
    set_shape(3, 32, 3, 5, 0, 1);
    bench_note($sformatf("slice %0d: %0d invocations before the random tokens, %0d in all, wrap of the index at %0d",
                         WRAP_SLICE, bulk, model.invocations[WRAP_SLICE].size(), 1 << 22));
    if (model.invocations[WRAP_SLICE].size() <= (1 << 22) + 256)
      bench_error("the random tokens do not carry the index far across its wrap");

    // an empty invocation is no transfer on the watched ports, and the slice takes a cycle for each here, so a token
    // of them takes about 4100 quiet cycles
    watchdog_cycles = 20000;
    drain_limit = 10000000;
    cycle_limit = cycle + 10000000;
    wrap_start = cycle;
    phase_release();
    drain("invocation index across its wrap");
    bench_note($sformatf("slice %0d ended %0d invocations in %0d cycles", WRAP_SLICE,
                         model.ended_invocations[WRAP_SLICE], cycle - wrap_start));
    watchdog_cycles = watchdog;
    drain_limit = limit;
    check_registers();
    phase_end();
    phase_summary();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("model_case=%d", model_case))
      model_case = 0;
    if (model_case != 0 && test_name != "draws")
      bench_error($sformatf("model case %0d is not a phase of %s", model_case, test_name));
    rng_seed(seed);
    verbose = $test$plusargs("verbose");
    model = new();
    cycle_limit = 200000;
    if (!$value$plusargs("backlog=%d", feed_backlog))
      feed_backlog = 6000;
    watchdog_cycles = 3000;
    drain_limit = 20000;
    last_slice = 0;
    set_shape(3, 32, 3, 5, 0, 1);
    set_emit(EMIT_FULL, 100);
    bench_note($sformatf("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "workload": run_workload(0);
      "workload_so": run_workload(1);
      "latency": begin
        run_latency();
        run_token_rate();
      end
      "pattern": run_pattern();
      "draws": run_draws();
      "stalls": begin
        run_stalls();
        run_empty_sweep();
      end
      "so_overflow": run_so_overflow();
      "spill_full": run_spill_full();
      "status": run_status();
      // the sensor run goes on with the alert, so that the alert adds no run of its own
      "sensor": begin
        run_sensor();
        run_alert();
      end
      "alert": run_alert();
      "reset": run_reset();
      "mixed": begin
        run_mixed();
        run_empty_runs();
        run_empty_mixes();
      end
      "empty_runs": run_empty_runs();
      "empty_sweep": run_empty_sweep();
      "empty_mixes": run_empty_mixes();
      "token_rate": run_token_rate();
      "index_wrap": run_index_wrap();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
