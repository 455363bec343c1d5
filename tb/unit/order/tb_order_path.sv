`timescale 1ns / 1ps

module tb_order_path;

  import tb_order_pkg::*;

  localparam int SO_SLOTS = 8;
  localparam int CREDITS = 16;
  localparam int L2_READ = 100;
  localparam int L2_WRITE = 50;
  localparam int REGION_LINES = 4096;

  // region size in lines, as the decoder passes it
  int unsigned   region_lines = REGION_LINES;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;

  // decoder side
  logic          tok_valid = 1'b0;
  logic          tok_ready;
  logic [63:0]   tok_data = '0;
  logic          head_valid;
  logic [63:0]   head_data;
  logic          pop;
  logic          queue_empty;
  logic [8:0]    queue_count;
  logic          look_req;
  logic [7:0]    look_index;
  logic          look_valid;
  logic [63:0]   look_data;
  logic [7:0]    grant_index;

  // slices
  logic [3:0]    mrg_grant;
  logic [47:0]   mrg_count;
  logic [3:0]    mrg_read;
  logic [3:0]    mrg_skip;
  logic [3:0]    desc_start;
  logic [3:0]    desc_spill;
  logic [3:0]    desc_close;
  logic [23:0]   desc_count;
  logic [3:0]    desc_cut;
  logic [3:0]    out_valid;
  logic [3:0]    out_spill;
  logic [3:0]    out_last;
  logic [1023:0] out_data;

  // readback
  logic          rb_req;
  logic [1:0]    rb_slice;
  logic          rb_last;
  logic [3:0]    rb_ready;
  logic [3:0]    rb_ready_two;
  logic [3:0]    rb_half;
  logic [1:0]    rb_busy;
  logic [3:0]    dut_rb_ready_two;
  logic [3:0]    dut_rb_half;
  logic [1:0]    dut_rb_busy;
  logic [3:0]    stub_rb_ready_two = '0;
  logic [3:0]    stub_rb_half = '0;
  logic          rb_valid;
  logic [255:0]  rb_data;
  logic [3:0]    dut_rb_ready;
  logic          dut_rb_valid;
  logic [255:0]  dut_rb_data;
  logic [3:0]    stub_rb_ready = '0;
  logic          stub_rb_valid;
  logic [255:0]  stub_rb_data;
  logic [1:0]    record_slice;
  logic [3:0]    record_index;
  logic [8:0]    record_entry;
  logic [27:0]   record_fill;
  logic [27:0]   record_first;
  logic          plan_active;
  logic [1:0]    plan_slice;
  logic [11:0]   plan_left;
  logic          plan_spill;
  logic [1:0]    plan_spill_slice;
  logic [4:0]    plan_spill_lines;
  logic [135:0]  spill_base = '0;
  logic [63:0]   spill_size = '0;
  logic          spill_update = 1'b0;
  logic [3:0]    spill_done = '0;
  logic          rd_valid;
  logic          rd_ready = 1'b0;
  logic [1:0]    rd_slice;
  logic [33:0]   rd_addr;
  logic          rdat_valid = 1'b0;
  logic [1:0]    rdat_slice = '0;
  logic [255:0]  rdat_data = '0;
  logic          rdat_last = 1'b0;
  logic [3:0]    line_free;
  logic          readback_idle;

  // rasterizer, streamout and status
  logic          rast_valid;
  logic [255:0]  rast_data;
  logic          rast_last;
  logic          rast_credit = 1'b0;
  logic          so_valid;
  logic [34:0]   so_addr;
  logic [255:0]  so_data;
  logic          so_free = 1'b0;
  logic          so_rep_valid;
  logic          so_rep_ready = 1'b0;
  logic [31:0]   so_rep_offset;
  logic [23:0]   so_rep_dropped;
  logic [31:0]   rast_beats;
  logic [31:0]   so_dropped;
  logic [31:0]   so_offset;
  logic          merger_idle;

  // run settings
  string         test = "basic";
  bit            use_stub = 1'b0;
  bit            interleave = 1'b0;
  int unsigned   credit_percent = 100;
  int unsigned   credit_stall = 0;
  int unsigned   so_percent = 100;
  int unsigned   rb_percent = 100;
  int unsigned   ar_percent = 100;
  int unsigned   report_percent = 100;
  int unsigned   measure_from = 0;
  int unsigned   measure_to = 0;
  int unsigned   minimum_rate = 0;

  int unsigned   passed = 0;
  int unsigned   failed = 0;
  int unsigned   cycle = 0;

  // expected results
  logic [256:0]  expected_rast [$];
  logic [255:0]  expected_memory [logic [34:0]];
  logic [255:0]  so_memory [logic [34:0]];
  logic [58:0]   expected_report [$];
  logic [34:0]   buffer_low [$];
  logic [34:0]   buffer_high [$];
  logic [63:0]   tokens [$];
  int unsigned   expected_offset;
  int unsigned   expected_dropped;
  int unsigned   token_next = 0;

  // tokens are sent up to the limit, and each phase ends at a token index
  int unsigned   token_limit = 32'hffffffff;
  int unsigned   phase_end [$];
  int unsigned   offset_after [$];
  int unsigned   dropped_after [$];
  int unsigned   rast_after [$];

  // order queue, merger and readback
  gsr_order_queue u_order_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .tok_valid   (tok_valid),
    .tok_ready   (tok_ready),
    .tok_data    (tok_data),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .pop         (pop),
    .queue_empty (queue_empty),
    .queue_count (queue_count),
    .look_req    (look_req),
    .look_index  (look_index),
    .look_valid  (look_valid),
    .look_data   (look_data)
  );

  gsr_merger #(
    .RAST_CREDITS (CREDITS),
    .SO_SLOTS     (SO_SLOTS)
  ) u_merger (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .pop              (pop),
    .grant_index      (grant_index),
    .mrg_grant        (mrg_grant),
    .mrg_count        (mrg_count),
    .mrg_read         (mrg_read),
    .mrg_skip         (mrg_skip),
    .desc_start       (desc_start),
    .desc_spill       (desc_spill),
    .desc_close       (desc_close),
    .desc_count       (desc_count),
    .desc_cut         (desc_cut),
    .out_valid        (out_valid),
    .out_spill        (out_spill),
    .out_last         (out_last),
    .out_data         (out_data),
    .rb_req           (rb_req),
    .rb_slice         (rb_slice),
    .rb_last          (rb_last),
    .rb_ready         (rb_ready),
    .rb_ready_two     (rb_ready_two),
    .rb_half          (rb_half),
    .rb_busy          (rb_busy),
    .rb_valid         (rb_valid),
    .rb_data          (rb_data),
    .record_slice     (record_slice),
    .record_index     (record_index),
    .record_entry     (record_entry),
    .record_fill      (record_fill),
    .record_first     (record_first),
    .plan_active      (plan_active),
    .plan_slice       (plan_slice),
    .plan_left        (plan_left),
    .plan_spill       (plan_spill),
    .plan_spill_slice (plan_spill_slice),
    .plan_spill_lines (plan_spill_lines),
    .rast_valid       (rast_valid),
    .rast_data        (rast_data),
    .rast_last        (rast_last),
    .rast_credit      (rast_credit),
    .so_valid         (so_valid),
    .so_addr          (so_addr),
    .so_data          (so_data),
    .so_free          (so_free),
    .so_rep_valid     (so_rep_valid),
    .so_rep_ready     (so_rep_ready),
    .so_rep_offset    (so_rep_offset),
    .so_rep_dropped   (so_rep_dropped),
    .rast_beats       (rast_beats),
    .so_dropped       (so_dropped),
    .so_offset        (so_offset),
    .merger_idle      (merger_idle)
  );

  gsr_readback u_readback (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .spill_base       (spill_base),
    .spill_size       (spill_size),
    .spill_update     (spill_update),
    .spill_done       (spill_done),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_slice         (rd_slice),
    .rd_addr          (rd_addr),
    .rdat_valid       (rdat_valid),
    .rdat_slice       (rdat_slice),
    .rdat_data        (rdat_data),
    .rdat_last        (rdat_last),
    .rb_req           (rb_req && !use_stub),
    .rb_slice         (rb_slice),
    .rb_last          (rb_last),
    .rb_ready         (dut_rb_ready),
    .rb_ready_two     (dut_rb_ready_two),
    .rb_half          (dut_rb_half),
    .rb_busy          (dut_rb_busy),
    .rb_valid         (dut_rb_valid),
    .rb_data          (dut_rb_data),
    .line_free        (line_free),
    .look_req         (look_req),
    .look_index       (look_index),
    .look_valid       (look_valid),
    .look_data        (look_data),
    .queue_count      (queue_count),
    .grant_index      (grant_index),
    .record_slice     (record_slice),
    .record_index     (record_index),
    .record_entry     (record_entry),
    .record_fill      (record_fill),
    .record_first     (record_first),
    .plan_active      (plan_active),
    .plan_slice       (plan_slice),
    .plan_left        (plan_left),
    .plan_spill       (plan_spill),
    .plan_spill_slice (plan_spill_slice),
    .plan_spill_lines (plan_spill_lines),
    .readback_idle    (readback_idle)
  );

  assign rb_ready = use_stub ? stub_rb_ready : dut_rb_ready;
  assign rb_ready_two = use_stub ? stub_rb_ready_two : dut_rb_ready_two;
  assign rb_half = use_stub ? stub_rb_half : dut_rb_half;
  assign rb_busy = use_stub ? 2'b00 : dut_rb_busy;
  assign rb_valid = use_stub ? stub_rb_valid : dut_rb_valid;
  assign rb_data = use_stub ? stub_rb_data : dut_rb_data;

  // behavioural slices
  for (genvar n = 0; n < 4; n++) begin : g_slice
    tb_order_slice #(
      .SLICE (n)
    ) u_slice (
      .clk        (clk),
      .rst_n      (rst_n),
      .desc_start (desc_start[n]),
      .desc_spill (desc_spill[n]),
      .desc_close (desc_close[n]),
      .desc_count (desc_count[n * 6 +: 6]),
      .desc_cut   (desc_cut[n]),
      .out_valid  (out_valid[n]),
      .out_spill  (out_spill[n]),
      .out_last   (out_last[n]),
      .out_data   (out_data[n * 256 +: 256]),
      .mrg_grant  (mrg_grant[n]),
      .mrg_count  (mrg_count[n * 12 +: 12]),
      .mrg_read   (mrg_read[n]),
      .mrg_skip   (mrg_skip[n])
    );
  end

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 40) begin
        $display("FAIL cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // workload: strips of each slice and the order of invocations across slices
  function automatic void add_invocation(int slice, int strips, int low, int high, int empty_percent);
    if ($urandom_range(99) < empty_percent) begin
      strip_count[slice].push_back(0);
      strip_ends[slice].push_back(1'b1);
      return;
    end
    for (int s = 0; s < strips; s++) begin
      strip_count[slice].push_back($urandom_range(high, low));
      strip_ends[slice].push_back(s == strips - 1);
    end
  endfunction

  function automatic logic [63:0] word(logic [3:0] op, int slice, logic [55:0] value);
    logic [63:0] result;
    result = {op, 2'b00, 2'(slice), value[55:0]};
    result[57:56] = 2'(slice);
    return result;
  endfunction

  // builds tokens for a number of invocations, each token one to three invocations of a slice that differs from
  // the previous token's slice
  int unsigned same_percent = 0;

  function automatic void add_orders(int invocations, int max_per_token, int max_strips, int low, int high,
                                     int empty_percent);
    int last_slice;
    int slice;
    int count;
    last_slice = -1;
    while (invocations > 0) begin
      if (last_slice >= 0 && $urandom_range(99) < same_percent) begin
        slice = last_slice;
      end else begin
        do begin
          slice = $urandom_range(3);
        end while (slice == last_slice);
      end
      count = $urandom_range(max_per_token, 1);
      if (count > invocations) begin
        count = invocations;
      end
      for (int i = 0; i < count; i++) begin
        add_invocation(slice, $urandom_range(max_strips, 1), low, high, empty_percent);
      end
      tokens.push_back(word(4'd1, slice, 56'(count)));
      invocations -= count;
      last_slice = slice;
    end
  endfunction

  function automatic void add_draw(bit so_on, bit rast_on, int buffer_beats, int offset, int invocations,
                                   int max_per_token, int max_strips, int low, int high, int empty_percent,
                                   bit report);
    logic [34:0] base;
    base = 35'(buffer_low.size() + 1) << 16;
    tokens.push_back({4'd5, 20'd0, base, 5'd0});
    tokens.push_back({4'd6, 28'd0, 27'(buffer_beats), 5'd0});
    tokens.push_back({4'd7, 28'd0, 27'(offset), 5'd0});
    tokens.push_back({4'd8, 58'd0, rast_on, so_on});
    buffer_low.push_back(base);
    buffer_high.push_back(base + 35'(buffer_beats));
    add_orders(invocations, max_per_token, max_strips, low, high, empty_percent);
    if (report) begin
      tokens.push_back({4'd9, 60'd0});
    end
  endfunction

  // API order model: rasterizer beats, streamout memory, reports
  function automatic void build_expected();
    int          next_strip [4];
    bit          so_on;
    bit          rast_on;
    logic [34:0] base;
    int unsigned size;
    int unsigned offset;
    bit          overflow;
    int unsigned dropped;
    so_on = 1'b0;
    rast_on = 1'b1;
    base = '0;
    size = 0;
    offset = 0;
    overflow = 1'b0;
    dropped = 0;
    for (int n = 0; n < 4; n++) begin
      next_strip[n] = 0;
    end
    foreach (tokens[t]) begin
      logic [63:0] token;
      token = tokens[t];
      case (token[63:60])
        4'd1: begin
          int slice;
          int left;
          slice = int'(token[57:56]);
          left = int'(token[11:0]);
          while (left > 0) begin
            int index;
            int count;
            index = next_strip[slice];
            count = strip_count[slice][index];
            for (int v = 0; v < count; v++) begin
              if (rast_on) begin
                expected_rast.push_back({v == count - 1, vertex(slice, index, v)});
              end
            end
            if (so_on && count > 0) begin
              if (!overflow && offset + count <= size) begin
                for (int v = 0; v < count; v++) begin
                  expected_memory[base + 35'(offset + v)] = vertex(slice, index, v);
                end
                offset += count;
              end else begin
                dropped++;
                overflow = 1'b1;
              end
            end
            if (strip_ends[slice][index]) begin
              left--;
            end
            next_strip[slice]++;
          end
        end
        4'd5: begin
          base = token[39:5];
          overflow = 1'b0;
          dropped = 0;
        end
        4'd6: begin
          size = int'(token[31:5]);
          overflow = 1'b0;
          dropped = 0;
        end
        4'd7: begin
          offset = int'(token[31:5]);
          overflow = 1'b0;
          dropped = 0;
        end
        4'd8: begin
          so_on = token[0];
          rast_on = token[1];
          overflow = 1'b0;
        end
        4'd9: begin
          expected_report.push_back({27'(offset), 32'(dropped)});
        end
        default: begin
        end
      endcase
      offset_after.push_back(offset);
      dropped_after.push_back(dropped);
      rast_after.push_back(expected_rast.size());
    end
    expected_offset = offset;
    expected_dropped = dropped;
  endfunction

  // token push, in command order
  always @(posedge clk) begin
    if (rst_n && tok_valid && tok_ready) begin
      token_next++;
    end
  end

  always @(negedge clk) begin
    #0.2;
    tok_valid = rst_n && (token_next < tokens.size()) && (token_next < token_limit);
    if (token_next < tokens.size()) begin
      tok_data = tokens[token_next];
    end
  end

  // rasterizer: credits, stalls and the order check
  int            rast_credits = CREDITS;
  int            credit_owed = 0;
  int unsigned   credit_latency = 0;
  int unsigned   credit_due [$];
  int            stall_left = 0;
  int unsigned   rast_seen = 0;

  always @(posedge clk) begin
    if (rst_n && rast_valid) begin
      logic [256:0] expected;
      check(rast_credits > 0, "rasterizer beat without a credit");
      rast_credits--;
      credit_owed++;
      credit_due.push_back(cycle + credit_latency);
      rast_seen++;
      if (expected_rast.size() == 0) begin
        check(1'b0, "rasterizer beat beyond the expected stream");
      end else begin
        expected = expected_rast.pop_front();
        check(rast_data == expected[255:0] && rast_last == expected[256],
              $sformatf("rasterizer beat %0d: got %h last %0d, expected %h last %0d", rast_seen, rast_data[31:0],
                        rast_last, expected[31:0], expected[256]));
      end
    end
  end

  always @(negedge clk) begin
    rast_credit = 1'b0;
    if (stall_left > 0) begin
      stall_left--;
    end else if (credit_stall > 0 && $urandom_range(999) < 3) begin
      stall_left = $urandom_range(credit_stall, 1);
    end else if (credit_owed > 0 && credit_due[0] <= cycle && $urandom_range(99) < credit_percent) begin
      rast_credit = 1'b1;
      void'(credit_due.pop_front());
      credit_owed--;
      rast_credits++;
    end
  end

  // streamout buffer: slots, writes and frees
  int            so_held = 0;
  int unsigned   so_written = 0;
  int unsigned   so_release [$];
  int unsigned   so_latency = 2;

  always @(posedge clk) begin
    if (rst_n && so_valid) begin
      bit in_buffer;
      in_buffer = 1'b0;
      foreach (buffer_low[b]) begin
        if (so_addr >= buffer_low[b] && so_addr < buffer_high[b]) begin
          in_buffer = 1'b1;
        end
      end
      check(so_held < SO_SLOTS, "streamout write without a slot");
      check(in_buffer, $sformatf("streamout write at %h outside every buffer", so_addr));
      so_held++;
      so_written++;
      so_memory[so_addr] = so_data;
      so_release.push_back(cycle + so_latency);
    end
  end

  always @(negedge clk) begin
    so_free = 1'b0;
    if (so_release.size() > 0 && so_release[0] <= cycle && $urandom_range(99) < so_percent) begin
      void'(so_release.pop_front());
      so_free = 1'b1;
      so_held--;
    end
  end

  // status encoder
  always @(posedge clk) begin
    if (rst_n && so_rep_valid && so_rep_ready) begin
      if (expected_report.size() == 0) begin
        check(1'b0, "unexpected streamout report");
      end else begin
        logic [58:0] report;
        report = expected_report.pop_front();
        check(so_rep_offset == 32'(report[58:32]) && so_rep_dropped == report[23:0],
              $sformatf("report offset %0d dropped %0d, expected %0d and %0d", so_rep_offset, so_rep_dropped,
                        report[58:32], report[31:0]));
      end
    end
  end

  always @(negedge clk) begin
    so_rep_ready = $urandom_range(99) < report_percent;
  end

  // readback stub: each slice's spill stream, answered in the third cycle after a request
  int            stub_position [4];
  logic [256:0]  stub_pipe [3];
  logic [2:0]    stub_pipe_valid = '0;

  always @(posedge clk) begin
    stub_pipe_valid <= {stub_pipe_valid[1:0], 1'b0};
    stub_pipe[2] <= stub_pipe[1];
    stub_pipe[1] <= stub_pipe[0];
    if (rst_n && use_stub && rb_req) begin
      int n;
      logic [257:0] entry;
      n = int'(rb_slice);
      if (spill_stream[n].size() == 0) begin
        check(1'b0, "readback request with no spilled beat");
      end else begin
        entry = spill_stream[n].pop_front();
        check(entry[257] == 1'b0, "readback request lands on a pad");
        check(entry[256] == rb_last, "rb_last against the strip end");
        stub_pipe[0] <= entry[256:0];
        stub_pipe_valid[0] <= 1'b1;
        if (rb_last && spill_stream[n].size() > 0 && spill_stream[n][0][257]) begin
          void'(spill_stream[n].pop_front());
        end
      end
    end
  end

  assign stub_rb_valid = stub_pipe_valid[2];
  assign stub_rb_data = stub_pipe[2][255:0];

  // stub line status as of the requests of earlier cycles: the stream is whole lines, a pad ends an odd strip
  int            stub_taken [4];

  always @(posedge clk) begin
    if (rst_n && use_stub && rb_req) begin
      stub_taken[rb_slice] = stub_taken[rb_slice] + ((rb_last && stub_taken[rb_slice] % 2 == 0) ? 2 : 1);
    end
  end

  always @(negedge clk) begin
    for (int n = 0; n < 4; n++) begin
      bit open;
      int line_left;
      open = $urandom_range(99) < rb_percent;
      line_left = (stub_taken[n] % 2 == 0) ? 2 : 1;
      stub_rb_half[n] = stub_taken[n] % 2 == 1;
      stub_rb_ready[n] = use_stub && open && spill_stream[n].size() >= line_left;
      stub_rb_ready_two[n] = use_stub && open && spill_stream[n].size() >= line_left + 2;
    end
  end

  // memory model for the real readback: spill lines written at close, B after L2_WRITE, reads after L2_READ
  logic [255:0]  l2_low [logic [33:0]];
  logic [255:0]  l2_high [logic [33:0]];
  int unsigned   line_written [4];
  int unsigned   line_done [4];
  int unsigned   line_read [4];
  int unsigned   line_freed [4];
  int unsigned   done_due [4][$];
  logic [33:0]   response_line [$];
  logic [1:0]    response_slice [$];
  int unsigned   response_due [$];
  int unsigned   response_beat [$];
  logic [33:0]   region_base [4];

  always @(posedge clk) begin
    if (rst_n && !use_stub) begin
      for (int n = 0; n < 4; n++) begin
        while (spill_stream[n].size() >= 2) begin
          logic [257:0] low;
          logic [257:0] high;
          logic [33:0]  line;
          low = spill_stream[n].pop_front();
          high = spill_stream[n].pop_front();
          line = region_base[n] + 34'(line_written[n] % region_lines);
          l2_low[line] = low[255:0];
          l2_high[line] = high[255:0];
          line_written[n]++;
          done_due[n].push_back(cycle + L2_WRITE);
        end
        if (line_free[n]) begin
          void'(ar_time[n].pop_front());
          void'(ar_done[n].pop_front());
          line_freed[n]++;
          region_room[n]++;
          check(line_freed[n] <= line_read[n], "line freed before it was read");
        end
      end
      if (rd_valid && rd_ready) begin
        int n;
        n = int'(rd_slice);
        check(line_read[n] < line_done[n], $sformatf("slice %0d line read before its write response", n));
        check(rd_addr == region_base[n] + 34'(line_read[n] % region_lines),
              $sformatf("slice %0d line read out of region order", n));
        line_read[n]++;
        ar_time[n].push_back(cycle);
        ar_done[n].push_back(done_time[n].pop_front());
        response_line.push_back(rd_addr);
        response_slice.push_back(rd_slice);
        response_due.push_back(cycle + L2_READ);
        response_beat.push_back(0);
      end
    end
  end

  always @(negedge clk) begin
    int pick;
    spill_done = '0;
    for (int n = 0; n < 4; n++) begin
      if (done_due[n].size() > 0 && done_due[n][0] <= cycle) begin
        void'(done_due[n].pop_front());
        spill_done[n] = 1'b1;
        line_done[n]++;
        done_time[n].push_back(cycle);
      end
    end
    rd_ready = $urandom_range(99) < ar_percent;

    // read data, oldest line first or, when interleaving, the oldest line of a random slice
    rdat_valid = 1'b0;
    pick = -1;
    if (response_due.size() > 0 && response_due[0] <= cycle) begin
      pick = 0;
      if (interleave && $urandom_range(1) == 1) begin
        for (int i = 1; i < response_due.size() && i < 8; i++) begin
          bit older;
          older = 1'b0;
          for (int j = 0; j < i; j++) begin
            if (response_slice[j] == response_slice[i]) begin
              older = 1'b1;
            end
          end
          if (!older && response_due[i] <= cycle && response_beat[0] == 0) begin
            pick = i;
            break;
          end
        end
      end
    end
    if (pick >= 0) begin
      rdat_valid = 1'b1;
      rdat_slice = response_slice[pick];
      rdat_last = response_beat[pick] == 1;
      rdat_data = response_beat[pick] == 0 ? l2_low[response_line[pick]] : l2_high[response_line[pick]];
      if (response_beat[pick] == 1) begin
        response_line.delete(pick);
        response_slice.delete(pick);
        response_due.delete(pick);
        response_beat.delete(pick);
      end else begin
        response_beat[pick] = 1;
      end
    end
  end

  // read and write of one readback memory never meet
  always @(posedge clk) begin
    if (rst_n) begin
      check(!(u_readback.low_write && u_readback.low_read), "low readback memory read and written together");
      check(!(u_readback.high_write && u_readback.high_read), "high readback memory read and written together");
    end
  end

  // record stores never overflow
  always @(posedge clk) begin
    if (rst_n) begin
      for (int n = 0; n < 4; n++) begin
        check(record_fill[n * 7 +: 7] <= 7'd64, "record store overflow");
      end
    end
  end

  // coverage of the merger's less common cases
  int unsigned   seen_tracked = 0;
  int unsigned   seen_drop = 0;
  int unsigned   seen_overrun = 0;
  int unsigned   seen_extend = 0;
  int unsigned   seen_state = 0;
  int unsigned   seen_grant_passed = 0;
  int unsigned   seen_skip_item = 0;
  int unsigned   seen_grant_item = 0;
  int unsigned   seen_close_item = 0;
  int unsigned   seen_blocked = 0;
  int unsigned   seen_credit_empty = 0;
  int unsigned   seen_overflow_close = 0;
  int unsigned   seen_provisional = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      seen_tracked += int'(u_merger.u_issuer.tracked);
      seen_drop += int'(u_merger.u_issuer.drop);
      seen_overrun += int'(u_merger.u_issuer.ring && u_merger.u_issuer.budget < 0);
      seen_extend += int'(u_merger.u_issuer.extend);
      seen_state += int'(u_merger.u_issuer.take_state);
      seen_grant_passed += int'(u_merger.u_issuer.pass);
      seen_credit_empty += int'(u_merger.u_issuer.ring && u_merger.u_issuer.credits == 0);
      seen_overflow_close += int'(u_merger.u_output.copy && u_merger.u_output.last && !u_merger.u_output.overflow
                                  && !u_merger.u_output.fits);
      seen_provisional += int'(u_merger.u_output.copy && !u_merger.u_output.overflow && u_merger.u_output.write
                               && u_merger.u_issuer.open);
      if (u_merger.u_planner.item_push) begin
        seen_skip_item += int'(u_merger.u_planner.item.kind == gsr_merger_pkg::ITEM_SKIP);
        seen_grant_item += int'(u_merger.u_planner.item.kind == gsr_merger_pkg::ITEM_GRANT);
        seen_close_item += int'(u_merger.u_planner.item.kind == gsr_merger_pkg::ITEM_CLOSE);
      end
      seen_blocked += int'(u_merger.u_issuer.spill_item && !u_merger.u_issuer.spill_ready
                           && (u_merger.u_issuer.spill_consumed ? rb_ready_two[u_merger.u_issuer.slice]
                                                                : rb_ready[u_merger.u_issuer.slice]));
    end
  end

  int unsigned   lost_nothing = 0;
  int unsigned   lost_spill_data = 0;
  int unsigned   lost_spill_blocked = 0;
  int unsigned   lost_ring = 0;
  int unsigned   lost_place = 0;
  int unsigned   lost_other = 0;
  int unsigned   lost_requested = 0;
  int unsigned   ar_time [4][$];
  int unsigned   ar_done [4][$];
  int unsigned   done_time [4][$];
  int unsigned   lost_not_requested = 0;
  int unsigned   lost_write = 0;
  int unsigned   lost_not_spilled = 0;

  always @(posedge clk) begin
    if (cycle >= measure_from && cycle < measure_to && !u_merger.u_issuer.issue) begin
      if (!u_merger.u_issuer.current) begin
        lost_nothing++;
      end else if (!u_merger.u_issuer.place) begin
        lost_place++;
      end else if (u_merger.u_issuer.spill_item) begin
        if (u_readback.complete[u_merger.u_issuer.slice] == 0) begin
          int n;
          n = int'(u_merger.u_issuer.slice);
          lost_spill_data++;
          if (u_readback.allocated[n] != 0) begin
            lost_requested++;
          end
          else if (u_readback.written[n] != 0) lost_not_requested++;
          else if (line_written[n] > line_done[n]) lost_write++;
          else lost_not_spilled++;
        end else begin
          lost_spill_blocked++;
        end
      end else if (u_merger.u_issuer.ring) begin
        lost_ring++;
      end else begin
        lost_other++;
      end
    end
  end

  int unsigned   walks = 0;
  int unsigned   walk_cycles = 0;
  int unsigned   walk_beats = 0;
  int unsigned   walk_by_window = 0;
  int unsigned   walk_by_queue = 0;
  int unsigned   walk_by_record = 0;

  always @(posedge clk) begin
    if (cycle >= measure_from && cycle < measure_to) begin
      walk_cycles++;
      if (u_readback.u_lookahead.state == u_readback.u_lookahead.WALK_PUBLISH) begin
        walks++;
        walk_beats += u_readback.u_lookahead.beats;
      end
      if (u_readback.u_lookahead.state == u_readback.u_lookahead.WALK_TOKEN && !u_readback.u_lookahead.waiting && u_readback.u_lookahead.exhausted) walk_by_queue++;
      if (u_readback.u_lookahead.state == u_readback.u_lookahead.WALK_READ && u_readback.u_lookahead.beyond) walk_by_record++;
    end
  end

  int unsigned   open_items [4];
  always @(posedge clk) begin
    if (rst_n && u_merger.u_planner.item_push && u_merger.u_planner.item.open) begin
      open_items[u_merger.u_planner.item.slice]++;
    end
  end

  // rate over steady windows of 1000 cycles
  int unsigned   window_start = 0;
  int unsigned   window_beats = 0;
  int unsigned   window_lowest = 1000;
  int unsigned   windows = 0;

  always @(posedge clk) begin
    if (measure_to > 0 && cycle >= measure_from && cycle < measure_to) begin
      if (u_merger.u_output.used) begin
        window_beats++;
      end
      if (cycle - window_start == 999) begin
        windows++;
        if (window_beats < window_lowest) begin
          window_lowest = window_beats;
        end
        window_start = cycle + 1;
        window_beats = 0;
      end
    end else begin
      window_start = cycle + 1;
      window_beats = 0;
    end
  end

  // test selection
  task automatic setup();
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("so_latency=%d", so_latency));
    for (int n = 0; n < 4; n++) begin
      region_room[n] = region_lines;
      region_base[n] = 34'(n + 1) << 20;
    end

    case (test)
      "stub": begin
        use_stub = 1'b1;
        rb_percent = 70;
        credit_percent = 60;
        so_percent = 70;
        report_percent = 50;
        for (int n = 0; n < 4; n++) begin
          g_slice_knobs(n, 60, 25, 1, 1);
          region_room[n] = 1 << 30;
        end
        add_draw(1'b1, 1'b1, 4000, 10, 200, 3, 3, 1, 32, 5, 1'b1);
        add_draw(1'b0, 1'b1, 100, 0, 100, 3, 3, 1, 32, 5, 1'b1);
      end
      "basic": begin
        credit_percent = 70;
        so_percent = 80;
        report_percent = 50;
        interleave = 1'b1;
        ar_percent = 80;
        for (int n = 0; n < 4; n++) begin
          g_slice_knobs(n, 70, 25, 1, 1);
        end
        add_draw(1'b1, 1'b1, 6000, 7, 300, 3, 3, 1, 32, 5, 1'b1);
        add_draw(1'b1, 1'b0, 800, 0, 80, 2, 3, 1, 32, 5, 1'b1);
        add_draw(1'b0, 1'b1, 100, 0, 150, 3, 2, 1, 32, 5, 1'b1);
      end
      "unspilled", "unspilled_so": begin
        for (int n = 0; n < 4; n++) begin
          g_slice_knobs(n, 100, 0, 0, 0);
        end
        add_draw(test == "unspilled_so", 1'b1, 1 << 20, 0, 1200, 1, 3, 3, 32, 0, 1'b1);
        measure_from = 3000;
        measure_to = 11000;
        minimum_rate = 1000;
      end
      "empties": begin
        for (int n = 0; n < 4; n++) begin
          g_slice_knobs(n, 100, 0, 0, 0);
        end
        g_slice_pass_one();
        add_draw(1'b1, 1'b1, 1 << 20, 0, 1200, 1, 3, 3, 32, 8, 1'b1);
        measure_from = 3000;
        measure_to = 11000;
        minimum_rate = 1000;
      end
      "short_strips": begin
        credit_percent = 90;
        for (int n = 0; n < 4; n++) begin
          g_slice_knobs(n, 90, 20, 1, 0);
        end
        g_slice_pass_one();
        g_slice_short_drop(40);
        add_draw(1'b1, 1'b1, 1 << 20, 0, 300, 3, 4, 1, 4, 10, 1'b1);
        add_draw(1'b0, 1'b1, 100, 0, 100, 2, 3, 1, 32, 10, 1'b1);
      end
      "small_region": begin
        interleave = 1'b1;
        region_lines = 16;
        for (int n = 0; n < 4; n++) begin
          g_slice_knobs(n, 80, 40, 1, 0);
          region_room[n] = region_lines;
        end
        add_draw(1'b0, 1'b1, 100, 0, 200, 2, 3, 1, 32, 5, 1'b1);
      end
      "spilled", "spilled_so": begin
        interleave = 1'b1;
        for (int n = 0; n < 4; n++) begin
          g_slice_knobs(n, 100, 25, 1, 0);
        end
        add_draw(test == "spilled_so", 1'b1, 1 << 20, 0, 1200, 1, 3, 3, 32, 0, 1'b1);
        measure_from = 3000;
        measure_to = 11000;
        minimum_rate = 750;
      end
      "stalls": begin
        credit_percent = 90;
        credit_stall = 60;
        so_percent = 40;
        interleave = 1'b1;
        for (int n = 0; n < 4; n++) begin
          g_slice_knobs(n, 100, 25, 1, 0);
        end
        add_draw(1'b1, 1'b1, 1 << 20, 0, 300, 2, 3, 20, 32, 0, 1'b1);
      end
      "so_overflow": begin
        credit_percent = 90;
        for (int n = 0; n < 4; n++) begin
          g_slice_knobs(n, 15, 10, 1, 1);
        end
        add_draw(1'b1, 1'b1, 150, 3, 40, 1, 2, 1, 32, 0, 1'b1);
        add_draw(1'b1, 1'b1, 64, 0, 20, 1, 3, 1, 32, 0, 1'b1);
        add_draw(1'b1, 1'b0, 40, 0, 20, 1, 3, 1, 32, 0, 1'b1);
        add_draw(1'b1, 1'b1, 300, 100, 30, 1, 2, 1, 32, 0, 1'b1);
      end
      "same_slice": begin
        same_percent = 40;
        credit_percent = 80;
        interleave = 1'b1;
        for (int n = 0; n < 4; n++) begin
          g_slice_knobs(n, 50, 30, 1, n % 2);
        end
        g_slice[0].u_slice.empty_spill = 1'b1;
        g_slice[2].u_slice.empty_spill = 1'b1;
        g_slice_pass_one();
        add_draw(1'b1, 1'b1, 3000, 0, 300, 3, 3, 1, 32, 15, 1'b1);
        add_draw(1'b0, 1'b1, 100, 0, 100, 2, 2, 1, 4, 15, 1'b1);
      end
      "reset": begin
        interleave = 1'b1;
        for (int n = 0; n < 4; n++) begin
          g_slice_knobs(n, 70, 25, 1, 1);
        end
        add_draw(1'b1, 1'b1, 6000, 0, 300, 3, 3, 1, 32, 5, 1'b1);
      end
      "lone_state": begin
        credit_percent = 80;
        so_percent = 70;
        for (int n = 0; n < 4; n++) begin
          g_slice_knobs(n, 70, 25, 1, 1);
        end
        add_draw(1'b1, 1'b1, 2000, 3, 40, 3, 3, 1, 32, 5, 1'b0);
        tokens.push_back({4'd8, 58'd0, 1'b0, 1'b1});
        phase_end.push_back(tokens.size());
        tokens.push_back({4'd7, 28'd0, 27'(17 + $urandom_range(40)), 5'd0});
        phase_end.push_back(tokens.size());
        add_orders(30, 3, 3, 1, 32, 5);
        tokens.push_back({4'd7, 28'd0, 27'(300 + $urandom_range(40)), 5'd0});
        tokens.push_back({4'd8, 58'd0, 1'b1, 1'b0});
        phase_end.push_back(tokens.size());
        add_draw(1'b1, 1'b1, 100, 0, 30, 2, 3, 1, 32, 5, 1'b0);
        phase_end.push_back(tokens.size());
        tokens.push_back({4'd8, 58'd0, 1'b1, 1'b1});
        phase_end.push_back(tokens.size());
        add_orders(20, 2, 3, 1, 32, 5);
        tokens.push_back({4'd9, 60'd0});
      end
      "look_short": begin
        // short ring strips between spilled strips of 32
        for (int n = 0; n < 4; n++) begin
          g_slice_knobs(n, 100, n >= 2 ? 100 : 0, n >= 2, 0);
        end
        add_draw(1'b0, 1'b1, 100, 0, 0, 1, 1, 1, 1, 0, 1'b0);
        for (int k = 0; k < 120; k++) begin
          for (int r = $urandom_range(20, 14); r > 0; r--) begin
            add_invocation(r % 2, 1, 3, 8, 0);
            tokens.push_back(word(4'd1, r % 2, 56'd1));
          end
          add_invocation(2 + k % 2, 1, 32, 32, 0);
          tokens.push_back(word(4'd1, 2 + k % 2, 56'd1));
        end
        measure_from = 3000;
        measure_to = 11000;
        minimum_rate = 750;
      end
      "cut_through", "cut_stalls": begin
        if (test == "cut_stalls") begin
          credit_latency = 40;
          so_percent = 60;
        end
        for (int n = 0; n < 4; n++) begin
          g_slice_knobs(n, test == "cut_stalls" ? 6 : 20, 10, 1, n % 2);
        end
        g_slice[0].u_slice.read_delay = 5;
        g_slice[0].u_slice.emit_percent = test == "cut_stalls" ? 3 : 10;
        g_slice[3].u_slice.read_delay = 2;
        add_draw(1'b1, 1'b1, 400, 0, 120, 2, 3, 1, 32, 5, 1'b1);
      end
      default: begin
        $fatal(1, "unknown test %s", test);
      end
    endcase
    build_expected();
  endtask

  task automatic g_slice_knobs(int n, int emit, int spill, bit spill_on, int delay);
    case (n)
      0: begin
        g_slice[0].u_slice.emit_percent = emit;
        g_slice[0].u_slice.spill_percent = spill;
        g_slice[0].u_slice.spill_enable = spill_on;
        g_slice[0].u_slice.desc_delay = delay;
      end
      1: begin
        g_slice[1].u_slice.emit_percent = emit;
        g_slice[1].u_slice.spill_percent = spill;
        g_slice[1].u_slice.spill_enable = spill_on;
        g_slice[1].u_slice.desc_delay = delay;
      end
      2: begin
        g_slice[2].u_slice.emit_percent = emit;
        g_slice[2].u_slice.spill_percent = spill;
        g_slice[2].u_slice.spill_enable = spill_on;
        g_slice[2].u_slice.desc_delay = delay;
      end
      default: begin
        g_slice[3].u_slice.emit_percent = emit;
        g_slice[3].u_slice.spill_percent = spill;
        g_slice[3].u_slice.spill_enable = spill_on;
        g_slice[3].u_slice.desc_delay = delay;
      end
    endcase
  endtask

  // slices that pass one finished strip a cycle
  task automatic g_slice_pass_one();
    g_slice[0].u_slice.pass_one = 1'b1;
    g_slice[1].u_slice.pass_one = 1'b1;
    g_slice[2].u_slice.pass_one = 1'b1;
    g_slice[3].u_slice.pass_one = 1'b1;
  endtask

  // slices that may drop the first read of a strip that follows a strip of one or two beats
  task automatic g_slice_short_drop(int percent);
    g_slice[0].u_slice.short_drop = percent;
    g_slice[1].u_slice.short_drop = percent;
    g_slice[2].u_slice.short_drop = percent;
    g_slice[3].u_slice.short_drop = percent;
  endtask

  int unsigned spilled_total;
  int unsigned beats_total;

  initial begin
    setup();
    for (int n = 0; n < 4; n++) begin
      spill_base[n * 34 +: 34] = region_base[n];
      spill_size[n * 16 +: 16] = 16'(region_lines);
    end
    repeat (8) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    @(posedge clk);
    #0.2;
    spill_update = 1'b1;
    @(posedge clk);
    #0.2;
    spill_update = 1'b0;

    // reset in mid-traffic: every control output idle from the second cycle of reset, and still after it
    if (test == "reset") begin
      repeat (3000) @(posedge clk);
      #0.2;
      rst_n = 1'b0;
      for (int n = 0; n < 4; n++) begin
        done_due[n].delete();
        g_slice_knobs(n, 0, 0, 0, 0);
      end
      response_line.delete();
      response_slice.delete();
      response_due.delete();
      response_beat.delete();
      @(posedge clk);
      for (int i = 0; i < 12; i++) begin
        @(negedge clk);
        check(mrg_grant == '0 && mrg_read == '0 && mrg_skip == '0 && !rb_req, "merger requests idle in reset");
        check(!rast_valid && !so_valid && !so_rep_valid, "merger outputs idle in reset");
        check(!rd_valid && line_free == '0 && !look_req, $sformatf("readback outputs idle in reset: %0d %b %0d", rd_valid, line_free, look_req));
        check(!head_valid && queue_empty && tok_ready, "order queue empty in reset");
        if (i == 7) begin
          rst_n = 1'b1;
        end
      end
      check(rast_beats == 0 && so_dropped == 0 && so_offset == 0, "counters cleared by reset");
      repeat (20) @(negedge clk);
      check(merger_idle && readback_idle, "idle after reset");
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0) begin
        $fatal(1, "order path bench failed");
      end
      $finish;
    end

    // phases that end without an order token: idle once the beats before the last token have left, with the
    // token's settings shown in the registers
    foreach (phase_end[p]) begin
      int unsigned last;
      int unsigned waited;
      last = phase_end[p] - 1;
      token_limit = phase_end[p];
      waited = 0;
      while (token_next < token_limit || rast_seen < rast_after[last] || so_held > 0 || credit_owed > 0
             || !queue_empty) begin
        @(posedge clk);
        waited++;
        if (waited > 100000) begin
          break;
        end
      end
      waited = 0;
      while (!merger_idle && waited < 64) begin
        @(posedge clk);
        waited++;
      end
      check(merger_idle, $sformatf("phase %0d: merger not idle %0d cycles after its beats left", p, waited));
      if (!merger_idle) begin
        break;
      end
      #0.2;
      check(so_offset == offset_after[last] && so_dropped == dropped_after[last],
            $sformatf("phase %0d: so_offset %0d so_dropped %0d, expected %0d and %0d", p, so_offset, so_dropped,
                      offset_after[last], dropped_after[last]));
      repeat ($urandom_range(30)) @(posedge clk);
    end
    token_limit = 32'hffffffff;

    // run until every beat has left and the path is idle
    while (expected_rast.size() > 0 || token_next < tokens.size() || !merger_idle || !queue_empty
           || (!use_stub && !readback_idle) || so_held > 0 || expected_report.size() > 0 || credit_owed > 0) begin
      @(posedge clk);
      if (cycle > 400000) begin
        $display("stopped: %0d beats and %0d reports outstanding, %0d tokens unsent", expected_rast.size(),
                 expected_report.size(), tokens.size() - token_next);
        break;
      end
    end
    repeat (20) @(posedge clk);

    // end of run checks
    check(expected_rast.size() == 0, $sformatf("%0d rasterizer beats missing", expected_rast.size()));
    check(expected_report.size() == 0, "streamout reports missing");
    check(protocol_errors == 0, $sformatf("%0d slice protocol errors", protocol_errors));
    check(so_offset == expected_offset, $sformatf("so_offset %0d, expected %0d", so_offset, expected_offset));
    check(so_dropped == expected_dropped, $sformatf("so_dropped %0d, expected %0d", so_dropped, expected_dropped));
    check(rast_beats == rast_seen, "rast_beats counter");
    check(rast_credits == CREDITS, "all credits returned");
    foreach (expected_memory[a]) begin
      check(so_memory.exists(a) && so_memory[a] == expected_memory[a],
            $sformatf("streamout memory at %h", a));
    end

    spilled_total = g_slice[0].u_slice.spill_beats + g_slice[1].u_slice.spill_beats
                  + g_slice[2].u_slice.spill_beats + g_slice[3].u_slice.spill_beats;
    beats_total = spilled_total + g_slice[0].u_slice.ring_beats + g_slice[1].u_slice.ring_beats
                + g_slice[2].u_slice.ring_beats + g_slice[3].u_slice.ring_beats;
    $display("test %s: %0d cycles, %0d beats, %0d spilled (%0d%%), %0d streamout writes", test, cycle, beats_total,
             spilled_total, beats_total == 0 ? 0 : spilled_total * 100 / beats_total, so_written);
    $display("lost cycles: no item %0d, no place %0d, spill data %0d, spill blocked %0d, ring %0d, other %0d",
             lost_nothing, lost_place, lost_spill_data, lost_spill_blocked, lost_ring, lost_other);
    $display("spill data: requested %0d, not requested %0d, write pending %0d, not spilled %0d", lost_requested,
             lost_not_requested, lost_write, lost_not_spilled);
    $display("walks %0d, %0d cycles and %0d beats each, stopped by queue end %0d, by record %0d", walks,
             walks == 0 ? 0 : walk_cycles / walks, walks == 0 ? 0 : walk_beats / walks, walk_by_queue, walk_by_record);
    $display("open items %0d %0d %0d %0d", open_items[0], open_items[1], open_items[2], open_items[3]);
    $display("slice drops %0d %0d %0d %0d, ring beats %0d %0d %0d %0d", g_slice[0].u_slice.drops, g_slice[1].u_slice.drops, g_slice[2].u_slice.drops, g_slice[3].u_slice.drops, g_slice[0].u_slice.ring_beats, g_slice[1].u_slice.ring_beats, g_slice[2].u_slice.ring_beats, g_slice[3].u_slice.ring_beats);
    $display("cases: tracked %0d, unused %0d, overrun %0d, extend %0d, state %0d, grant passed %0d, skip %0d, grant %0d, close %0d, readback blocked %0d, no credit %0d, strips closed beyond the buffer %0d, beats copied while a strip is open %0d",
             seen_tracked, seen_drop, seen_overrun, seen_extend, seen_state, seen_grant_passed, seen_skip_item,
             seen_grant_item, seen_close_item, seen_blocked, seen_credit_empty, seen_overflow_close, seen_provisional);
    if (measure_to > 0) begin
      $display("RATE %s %0d beats per 1000 cycles, lowest of %0d windows", test, window_lowest, windows);
      check(windows > 0 && window_lowest >= minimum_rate,
            $sformatf("rate %0d below %0d", window_lowest, minimum_rate));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "order path bench failed");
    end
    $finish;
  end

endmodule
