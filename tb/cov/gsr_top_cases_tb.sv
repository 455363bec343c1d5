`timescale 1ns / 1ps

module gsr_top_cases_tb;

  localparam int SLICES = 4;
  localparam int CYCLE_LIMIT = 60000;
  localparam int STALL_LIMIT = 4000;
  localparam int B_DELAY = 50;
  localparam int R_DELAY = 100;
  localparam longint unsigned SPILL_BASE = 64'h20_0000_0000;

  logic         clk;
  logic         rst_n;
  logic [11:0]  scan_out;

  logic         emit_valid [SLICES];
  logic         emit_ready [SLICES];
  logic [255:0] emit_data [SLICES];
  logic         emit_cut [SLICES];
  logic         emit_end [SLICES];
  logic         emit_empty [SLICES];

  logic         rast_valid;
  logic [255:0] rast_data;
  logic         rast_last;
  logic         rast_credit;

  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         sts_valid;
  logic [63:0]  sts_data;

  gsr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (12'd0),
    .scan_out    (scan_out),
    .emit0_valid (emit_valid[0]),
    .emit0_ready (emit_ready[0]),
    .emit0_data  (emit_data[0]),
    .emit0_cut   (emit_cut[0]),
    .emit0_end   (emit_end[0]),
    .emit0_empty (emit_empty[0]),
    .emit1_valid (emit_valid[1]),
    .emit1_ready (emit_ready[1]),
    .emit1_data  (emit_data[1]),
    .emit1_cut   (emit_cut[1]),
    .emit1_end   (emit_end[1]),
    .emit1_empty (emit_empty[1]),
    .emit2_valid (emit_valid[2]),
    .emit2_ready (emit_ready[2]),
    .emit2_data  (emit_data[2]),
    .emit2_cut   (emit_cut[2]),
    .emit2_end   (emit_end[2]),
    .emit2_empty (emit_empty[2]),
    .emit3_valid (emit_valid[3]),
    .emit3_ready (emit_ready[3]),
    .emit3_data  (emit_data[3]),
    .emit3_cut   (emit_cut[3]),
    .emit3_end   (emit_end[3]),
    .emit3_empty (emit_empty[3]),
    .rast_valid  (rast_valid),
    .rast_data   (rast_data),
    .rast_last   (rast_last),
    .rast_credit (rast_credit),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b1),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b1),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .sts_valid   (sts_valid),
    .sts_ready   (1'b1),
    .sts_data    (sts_data)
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

  // inputs change at the falling edge, and a handshake took place at the rising edge before it when the valid
  // then offered met the ready shown at the falling edge before that
  int cycle;
  int errors;
  int last_progress;
  bit running;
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

  function automatic logic [255:0] vertex_value(int slice, int invocation, int vertex);
    return {8'(slice), 24'(invocation), 32'(vertex), 64'h0123_4567_89ab_cdef ^ 64'(invocation * 131 + vertex),
            64'(slice * 7919 + invocation), 32'(vertex * 17), 32'hc0ffee00 | 32'(slice)};
  endfunction

  // stimulus queues
  typedef struct {
    logic [255:0] data;
    bit           cut;
    bit           last;
    bit           empty;
  } beat_t;

  typedef struct {
    logic [255:0] data;
    bit           last;
  } expected_t;

  beat_t       emit_queue [SLICES][$];
  logic [63:0] cmd_queue [$];
  expected_t   rast_expected [$];
  int          invocations [SLICES];
  int          rast_received;
  int          credit_allowance;
  bit          emit_ready_before [SLICES];
  bit          cmd_ready_before;

  // one invocation of strips of the given lengths on a slice, and its rasterizer beats
  task automatic add_invocation(int slice, int lengths[$], output expected_t beats[$]);
    beat_t beat;
    int vertex;
    beats.delete();
    vertex = 0;
    for (int strip = 0; strip < lengths.size(); strip++) begin
      for (int position = 0; position < lengths[strip]; position++) begin
        beat.data = vertex_value(slice, invocations[slice], vertex);
        beat.last = (strip == lengths.size() - 1) && (position == lengths[strip] - 1);
        beat.cut = (strip < lengths.size() - 1) && (position == lengths[strip] - 1);
        beat.empty = 1'b0;
        emit_queue[slice].push_back(beat);
        beats.push_back('{data: beat.data, last: position == lengths[strip] - 1});
        vertex++;
      end
    end
    invocations[slice]++;
  endtask

  // an ORDER token of one invocation per call, in API order
  task automatic order(int slice, int lengths[$]);
    expected_t beats[$];
    add_invocation(slice, lengths, beats);
    foreach (beats[index]) begin
      rast_expected.push_back(beats[index]);
    end
    cmd_queue.push_back({4'd1, 2'd0, 2'(slice), 44'd0, 12'd1});
  endtask

  // one ORDER token of count invocations of equal strips
  task automatic order_many(int slice, int count, int lengths[$]);
    expected_t beats[$];
    for (int index = 0; index < count; index++) begin
      add_invocation(slice, lengths, beats);
      foreach (beats[position]) begin
        rast_expected.push_back(beats[position]);
      end
    end
    cmd_queue.push_back({4'd1, 2'd0, 2'(slice), 44'd0, 12'(count)});
  endtask

  task automatic spill_region(int slice, longint unsigned base, int lines);
    cmd_queue.push_back({4'd3, 2'd0, 2'(slice), 16'd0, base[39:6], 6'd0});
    cmd_queue.push_back({4'd4, 2'd0, 2'(slice), 40'd0, 16'(lines)});
  endtask

  // L2 memory by beat address, B 50 cycles after a burst's last W beat unless delayed, R 100 cycles after AR
  typedef struct {
    logic [3:0]      id;
    longint unsigned address;
    int              beats;
    int              due;
  } burst_t;

  logic [255:0] memory [longint unsigned];
  burst_t       aw_queue [$];
  logic [255:0] w_queue [$];
  bit           w_last_queue [$];
  burst_t       b_queue [$];
  burst_t       r_queue [$];
  int           r_beat;
  int           ar_count [16];
  int           ar_cycles [16][$];
  int           aw_count [16];
  int           b_count [16];
  int           b_cycles [16][$];
  int           b_delay [16];

  always @(negedge clk) begin
    burst_t burst;
    if (running) begin
      if (axi_awvalid) begin
        aw_queue.push_back('{id: axi_awid, address: longint'(axi_awaddr) >> 5, beats: int'(axi_awlen) + 1, due: 0});
        aw_count[axi_awid]++;
        if (axi_awsize != 3'd5 || axi_awburst != 2'd1 || axi_awlen > 8'd1) begin
          fail("write burst is not INCR of one or two 32-byte beats");
        end
      end
      if (axi_wvalid) begin
        w_queue.push_back(axi_wdata);
        w_last_queue.push_back(axi_wlast);
        if (axi_wstrb != '1) begin
          fail("write strobe not all set");
        end
      end
      while (aw_queue.size() > 0 && w_queue.size() >= aw_queue[0].beats) begin
        burst = aw_queue.pop_front();
        for (int beat = 0; beat < burst.beats; beat++) begin
          memory[burst.address + longint'(beat)] = w_queue.pop_front();
          if (w_last_queue.pop_front() != (beat == burst.beats - 1)) begin
            fail("wlast not on the burst's last beat");
          end
        end
        burst.due = cycle + b_delay[burst.id];
        b_queue.push_back(burst);
      end
      if (axi_arvalid) begin
        r_queue.push_back('{id: axi_arid, address: longint'(axi_araddr) >> 5, beats: int'(axi_arlen) + 1,
                            due: cycle + R_DELAY});
        ar_count[axi_arid]++;
        ar_cycles[axi_arid].push_back(cycle);
      end

      // responses, one beat a cycle on each channel
      // the first due response goes, so a slow ID does not hold the others; an ID keeps its order
      axi_bvalid <= 1'b0;
      foreach (b_queue[index]) begin
        if (b_queue[index].due <= cycle) begin
          axi_bvalid <= 1'b1;
          axi_bid <= b_queue[index].id;
          b_count[b_queue[index].id]++;
          b_cycles[b_queue[index].id].push_back(cycle);
          b_queue.delete(index);
          break;
        end
      end
      if (r_queue.size() > 0 && r_queue[0].due <= cycle) begin
        axi_rvalid <= 1'b1;
        axi_rid <= r_queue[0].id;
        axi_rdata <= memory.exists(r_queue[0].address + longint'(r_beat)) ? memory[r_queue[0].address + longint'(r_beat)]
                                                                         : {8{32'hbad0bad0}};
        axi_rlast <= (r_beat == r_queue[0].beats - 1);
        if (r_beat == r_queue[0].beats - 1) begin
          void'(r_queue.pop_front());
          r_beat = 0;
        end else begin
          r_beat++;
        end
      end else begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // rasterizer: each beat checked in API order, a credit returned for it while the allowance lasts
  int credits_owed;

  always @(negedge clk) begin
    expected_t expected;
    if (running) begin
      if (rast_valid) begin
        if (rast_expected.size() == 0) begin
          fail("rasterizer beat beyond the expected stream");
        end else begin
          expected = rast_expected.pop_front();
          if (rast_data !== expected.data || rast_last !== expected.last) begin
            fail($sformatf("rasterizer beat %0d differs from the expected vertex (slice %0d, invocation %0d, vertex %0d)",
                           rast_received, expected.data[255:248], expected.data[247:224], expected.data[223:192]));
          end
        end
        rast_received++;
        credits_owed++;
        last_progress = cycle;
      end
      if (credits_owed > 0 && credit_allowance > 0) begin
        rast_credit <= 1'b1;
        credits_owed--;
        credit_allowance--;
      end else begin
        rast_credit <= 1'b0;
      end
    end
  end

  // command and emit ports

  always @(negedge clk) begin
    if (running) begin
      if (cmd_valid && cmd_ready_before) begin
        void'(cmd_queue.pop_front());
        last_progress = cycle;
      end
      if (cmd_queue.size() > 0) begin
        cmd_valid <= 1'b1;
        cmd_data <= cmd_queue[0];
      end else begin
        cmd_valid <= 1'b0;
      end
      cmd_ready_before = cmd_ready;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (emit_valid[slice] && emit_ready_before[slice]) begin
          void'(emit_queue[slice].pop_front());
          last_progress = cycle;
        end
        if (emit_queue[slice].size() > 0) begin
          emit_valid[slice] <= 1'b1;
          emit_data[slice] <= emit_queue[slice][0].data;
          emit_cut[slice] <= emit_queue[slice][0].cut;
          emit_end[slice] <= emit_queue[slice][0].last;
          emit_empty[slice] <= emit_queue[slice][0].empty;
        end else begin
          emit_valid[slice] <= 1'b0;
        end
        emit_ready_before[slice] = emit_ready[slice];
      end
      if (axi_awvalid || axi_wvalid || axi_arvalid || axi_rvalid || axi_bvalid) begin
        last_progress = cycle;
      end
      if (cycle > last_progress + STALL_LIMIT && credit_allowance > 0) begin
        fail($sformatf("no transfer for %0d cycles with %0d rasterizer beats expected", STALL_LIMIT,
                       rast_expected.size()));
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

  task automatic reset_top();
    running = 1'b0;
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    rast_credit = 1'b0;
    axi_bvalid = 1'b0;
    axi_rvalid = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      emit_valid[slice] = 1'b0;
      emit_ready_before[slice] = 1'b0;
      invocations[slice] = 0;
    end
    for (int id = 0; id < 16; id++) begin
      b_delay[id] = B_DELAY;
    end
    cmd_ready_before = 1'b0;
    aw_queue.delete();
    w_queue.delete();
    w_last_queue.delete();
    b_queue.delete();
    r_queue.delete();
    r_beat = 0;
    memory.delete();
    for (int id = 0; id < 16; id++) begin
      ar_count[id] = 0;
      ar_cycles[id].delete();
      aw_count[id] = 0;
      b_count[id] = 0;
      b_cycles[id].delete();
    end
    rast_received = 0;
    wait_cycles(10);
    rst_n = 1'b1;
    credits_owed = 0;
    credit_allowance = 1 << 30;
    last_progress = cycle;
    running = 1'b1;
  endtask

  // waits for the rasterizer beats (0), or the spill bursts (1) or B responses (2) of a slice
  task automatic wait_for(string what, int limit, int target, int counter, int slice = 0);
    int start;
    int value;
    start = cycle;
    forever begin
      case (counter)
        0: value = rast_received;
        1: value = aw_count[slice];
        default: value = b_count[slice];
      endcase
      if (value >= target || cycle >= start + limit) begin
        break;
      end
      @(negedge clk);
    end
    if (value < target) begin
      fail($sformatf("%s: %0d of %0d after %0d cycles", what, value, target, limit));
    end
  endtask

  task automatic drain(string what, int limit);
    int start;
    start = cycle;
    while ((rast_expected.size() > 0 || cmd_queue.size() > 0) && cycle < start + limit) begin
      @(negedge clk);
    end
    if (rast_expected.size() > 0 || cmd_queue.size() > 0) begin
      fail($sformatf("%s: %0d rasterizer beats and %0d command words left", what, rast_expected.size(),
                     cmd_queue.size()));
    end
  endtask

  // A spilled strip stands behind many short tokens while the merger is held a few tokens ahead of it. Only the
  // lookahead, walking the order queue past the planner, gives its slice the shared lines beyond the eight
  // reserved ones, so all its lines must be read while the merger waits, each as soon as its B response is in.
  // With late_close the strip's last vertex is held back until the merger waits, so the strip closes when its token
  // is the last in the order queue, and the walk must still hand out its lines with no token behind it.
  task automatic run_lookahead(bit late_close);
    int lengths[$];
    int gap;
    int held_at;
    int last_response;
    int slice;
    int long_slice;
    int short_slice;
    beat_t last_vertex;
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 13;
    end
    if (!$value$plusargs("slice=%d", slice)) begin
      slice = 3;
    end
    long_slice = (slice == 0) ? 1 : 0;
    short_slice = (slice <= 1) ? 2 : 1;
    reset_top();
    spill_region(slice, SPILL_BASE, 256);
    b_delay[slice] = 3000;

    // the slice fills its ring, so its strip after that spills; the rasterizer takes only its 16 credits
    credit_allowance = 0;
    lengths = {32};
    order_many(slice, 32, lengths);
    lengths = {30};
    order(long_slice, lengths);
    for (int index = 0; index < gap; index++) begin
      lengths = {4};
      order(short_slice, lengths);
    end
    lengths = {32};
    order(slice, lengths);
    if (late_close) begin
      last_vertex = emit_queue[slice].pop_back();
    end
    wait_for("spill bursts", 3000, late_close ? 15 : 16, 1, slice);

    // the merger reads the full ring and stops inside the long strip on its credits
    credit_allowance = 32 * 32 + 4;
    wait_for("beats of the full ring", 4000, 32 * 32 + 4 + 16, 0);
    held_at = cycle;
    if (b_count[slice] != 0 || ar_count[slice] != 0) begin
      fail($sformatf("%0d B responses and %0d reads of slice %0d before the merger waits", b_count[slice],
                     ar_count[slice], slice));
    end
    if (late_close) begin
      emit_queue[slice].push_back(last_vertex);
      wait_for("last spill burst", 200, 16, 1, slice);
    end

    // the B responses arrive while the merger waits
    wait_for("B responses", 4000, 16, 2, slice);
    last_response = b_cycles[slice][$];
    wait_cycles(200);
    $display("NOTE cycle %0d: merger held from cycle %0d, B responses of slice %0d from %0d to %0d, %0d lines read by %0d",
             cycle, held_at, slice, b_cycles[slice][0], last_response, ar_count[slice],
             (ar_count[slice] > 0) ? ar_cycles[slice][$] : -1);
    if (ar_count[slice] != 16) begin
      fail($sformatf("%0d of the 16 lines of the spilled strip read while the merger waits %0d tokens ahead of it%s",
                     ar_count[slice], gap + 1, late_close ? ", the strip closed with no token behind it" : ""));
    end else if (ar_cycles[slice][$] > last_response + 20) begin
      fail($sformatf("last line read at cycle %0d, %0d cycles after its B response, with the slice's quota standing",
                     ar_cycles[slice][$], ar_cycles[slice][$] - last_response));
    end
    for (int index = 0; index < ar_cycles[slice].size(); index++) begin
      if (ar_cycles[slice][index] < b_cycles[slice][index]) begin
        fail($sformatf("line %0d read at cycle %0d before its B response at %0d", index, ar_cycles[slice][index],
                       b_cycles[slice][index]));
      end
    end
    credit_allowance = 1 << 30;
    drain("lookahead", 5000);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    running = 1'b0;
    rst_n = 1'b0;
    cmd_data = '0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    r_beat = 0;
    rast_received = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      emit_data[slice] = '0;
      emit_cut[slice] = 1'b0;
      emit_end[slice] = 1'b0;
      emit_empty[slice] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "lookahead";
    end
    case (test_name)
      "lookahead": begin
        run_lookahead(1'b0);
        run_lookahead(1'b1);
      end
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
