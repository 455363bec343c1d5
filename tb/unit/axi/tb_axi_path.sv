`timescale 1ns / 1ps

module tb_axi_path;

  typedef struct {
    logic [255:0] data;
    bit           last;
    longint       due;
  } spill_beat_t;

  typedef struct {
    logic [34:0]  addr;
    bit           two;
    logic [255:0] low;
    logic [255:0] high;
  } line_t;

  typedef struct {
    logic [34:0]  addr;
    logic [255:0] data;
  } so_beat_t;

  typedef struct {
    logic [3:0]   id;
    logic [34:0]  addr;
    bit           two;
  } aw_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    bit           last;
  } w_t;

  typedef struct {
    logic [3:0]   id;
    logic [1:0]   resp;
    longint       due;
    logic [33:0]  line;
  } b_t;

  typedef struct {
    logic [255:0] data;
    bit           last;
    logic [1:0]   resp;
    longint       due;
  } r_t;

  localparam int CREDIT_TO_BEAT_DEFAULT = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // combiner
  logic [3:0]    out_valid = '0;
  logic [3:0]    out_spill = '0;
  logic [3:0]    out_last = '0;
  logic [1023:0] out_data = '0;
  logic [3:0]    spl_credit;
  logic [135:0]  spill_base = '0;
  logic [63:0]   spill_size = '0;
  logic          spill_update = 1'b0;
  logic [3:0]    line_free = '0;
  logic          spw_valid;
  logic          spw_ready;
  logic [1:0]    spw_slice;
  logic [34:0]   spw_addr;
  logic          spw_len;
  logic [255:0]  spw_data;
  logic [31:0]   spw_strb;
  logic          spw_last;
  logic          spill_idle;

  // streamout buffer
  logic          so_valid = 1'b0;
  logic [34:0]   so_addr = '0;
  logic [255:0]  so_data = '0;
  logic          so_free;
  logic          sob_valid;
  logic          sob_ready;
  logic [34:0]   sob_addr;
  logic          sob_len;
  logic [255:0]  sob_data;
  logic          sob_last;

  // master
  logic [3:0]    spill_done;
  logic          rd_valid = 1'b0;
  logic          rd_ready;
  logic [1:0]    rd_slice = '0;
  logic [33:0]   rd_addr = '0;
  logic          rdat_valid;
  logic [1:0]    rdat_slice;
  logic [255:0]  rdat_data;
  logic          rdat_last;
  logic [31:0]   axi_errors;
  logic          axi_idle;
  logic [3:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_awvalid;
  logic          axi_awready = 1'b0;
  logic [255:0]  axi_wdata;
  logic [31:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_wvalid;
  logic          axi_wready = 1'b0;
  logic [3:0]    axi_bid = '0;
  logic [1:0]    axi_bresp = '0;
  logic          axi_bvalid = 1'b0;
  logic          axi_bready;
  logic [3:0]    axi_arid;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_arvalid;
  logic          axi_arready = 1'b0;
  logic [3:0]    axi_rid = '0;
  logic [255:0]  axi_rdata = '0;
  logic [1:0]    axi_rresp = '0;
  logic          axi_rlast = 1'b0;
  logic          axi_rvalid = 1'b0;
  logic          axi_rready;

  gsr_spill_combiner u_combiner (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .out_valid    (out_valid),
    .out_spill    (out_spill),
    .out_last     (out_last),
    .out_data     (out_data),
    .spl_credit   (spl_credit),
    .spill_base   (spill_base),
    .spill_size   (spill_size),
    .spill_update (spill_update),
    .line_free    (line_free),
    .spw_valid    (spw_valid),
    .spw_ready    (spw_ready),
    .spw_slice    (spw_slice),
    .spw_addr     (spw_addr),
    .spw_len      (spw_len),
    .spw_data     (spw_data),
    .spw_strb     (spw_strb),
    .spw_last     (spw_last),
    .spill_idle   (spill_idle)
  );

  gsr_streamout_buffer u_streamout (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .so_valid  (so_valid),
    .so_addr   (so_addr),
    .so_data   (so_data),
    .so_free   (so_free),
    .sob_valid (sob_valid),
    .sob_ready (sob_ready),
    .sob_addr  (sob_addr),
    .sob_len   (sob_len),
    .sob_data  (sob_data),
    .sob_last  (sob_last)
  );

  gsr_axi_master u_master (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .spw_valid   (spw_valid),
    .spw_ready   (spw_ready),
    .spw_slice   (spw_slice),
    .spw_addr    (spw_addr),
    .spw_len     (spw_len),
    .spw_data    (spw_data),
    .spw_strb    (spw_strb),
    .spw_last    (spw_last),
    .sob_valid   (sob_valid),
    .sob_ready   (sob_ready),
    .sob_addr    (sob_addr),
    .sob_len     (sob_len),
    .sob_data    (sob_data),
    .sob_last    (sob_last),
    .spill_done  (spill_done),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_slice    (rd_slice),
    .rd_addr     (rd_addr),
    .rdat_valid  (rdat_valid),
    .rdat_slice  (rdat_slice),
    .rdat_data   (rdat_data),
    .rdat_last   (rdat_last),
    .axi_errors  (axi_errors),
    .axi_idle    (axi_idle),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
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
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  always #0.5 clk = ~clk;

  // bench settings, changed by the test sequence
  int           credit_to_beat = CREDIT_TO_BEAT_DEFAULT;
  int           accept_pct [4] = '{100, 100, 100, 100};
  int           ring_pct [4] = '{0, 0, 0, 0};
  int           strip_min = 1;
  int           strip_max = 32;
  int           short_pct = 20;
  bit           spill_on [4] = '{0, 0, 0, 0};
  int           so_pct = 0;
  int           so_jump_pct = 5;
  int           aw_ready_pct = 100;
  int           w_ready_pct = 100;
  int           ar_ready_pct = 100;
  int           b_extra = 0;
  int           r_extra = 0;
  int           error_pct = 0;
  int           free_delay_min = 1;
  int           free_delay_max = 4;
  int           read_pct = 100;
  int           warmup = 0;
  int           read_ahead = 64;
  bit           free_after_close = 1'b0;

  // results
  int unsigned  passed = 0;
  int unsigned  failed = 0;
  longint       cycle = 0;
  longint       last_progress = 0;
  int unsigned  w_beats = 0;
  int unsigned  w_spill_beats = 0;
  int unsigned  w_stream_beats = 0;
  int unsigned  spill_lines = 0;
  int unsigned  one_beat_lines = 0;
  int unsigned  read_lines = 0;
  int unsigned  wraps = 0;
  int unsigned  region_full_cycles = 0;
  int unsigned  errors_sent = 0;
  int unsigned  interleaved = 0;
  int unsigned  absorbed = 0;
  int unsigned  lead_pairs = 0;
  int unsigned  idle_w_checked = 0;
  int unsigned  so_pairs = 0;
  int unsigned  strips_closed [4] = '{0, 0, 0, 0};
  int unsigned  completing_credits = 0;

  // slice models
  int           credit [4];
  bit           credit_q [4];
  spill_beat_t  pipe [4][$];
  spill_beat_t  todo [4][$];
  longint       strip_serial [4];

  // reference line assembly
  logic [33:0]  region_base [4];
  int           region_size [4];
  bit           line_open [4];
  line_t        line_cur [4];
  longint       line_count [4];
  longint       closed_lines [4];
  longint       freed_lines [4];
  int           allocated [4];
  line_t        expect_w [4][$];
  line_t        expect_read [4][$];

  // readback model
  int           spill_b [4];
  int           reads_issued [4];
  int           rx_beat [4];
  longint       free_due [4][$];
  bit           rd_hold = 1'b0;
  int           rd_rr = 0;

  // streamout source model
  int           so_credit = 8;
  logic [34:0]  so_next = 35'h100;
  so_beat_t     expect_so [$];

  // slave model
  aw_t          aw_queue [$];
  w_t           w_queue [$];
  b_t           b_queue [$];
  r_t           r_queue [4][$];
  longint       b_last [16];
  longint       r_last_due [4];
  logic [255:0] memory [logic [34:0]];
  int           writes_open [logic [33:0]];
  bit           b_busy = 1'b0;
  b_t           b_now;
  int           r_owner = -1;
  int           r_previous = -1;

  // protocol stability
  bit           aw_wait = 1'b0;
  bit           w_wait = 1'b0;
  bit           ar_wait = 1'b0;
  logic [51:0]  aw_held;
  logic [288:0] w_held;
  logic [43:0]  ar_held;
  bit           source_ready_before = 1'b0;
  bit           update_request = 1'b0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 40) begin
        $display("error at cycle %0d: %s", cycle, message);
      end
    end
  endtask

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[i*32 +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + $urandom_range(high - low);
  endfunction

  // spill regions
  task automatic set_region(input int n, input logic [33:0] base, input int size);
    spill_base[n*34 +: 34] = base;
    spill_size[n*16 +: 16] = 16'(size);
  endtask

  task automatic region_update();
    for (int n = 0; n < 4; n++) begin
      region_base[n] = spill_base[n*34 +: 34];
      region_size[n] = int'(spill_size[n*16 +: 16]);
      line_count[n] = 0;
      closed_lines[n] = 0;
      freed_lines[n] = 0;
      line_open[n] = 1'b0;
      spill_b[n] = 0;
      reads_issued[n] = 0;
      check(allocated[n] == 0, $sformatf("slice %0d region update with %0d lines held", n, allocated[n]));
      check(expect_w[n].size() == 0 && expect_read[n].size() == 0, "region update with lines pending");
    end
  endtask

  // new strip for a spilling slice
  task automatic new_strip(input int n);
    if ($urandom_range(99) < short_pct) begin
      push_strip(n, pick(1, 3));
    end else begin
      push_strip(n, pick(strip_min, strip_max));
    end
  endtask

  task automatic push_strip(input int n, input int length);
    for (int i = 0; i < length; i++) begin
      spill_beat_t b;
      b.data = random_beat();
      b.data[15:0] = 16'(i);
      b.data[23:16] = 8'(n);
      b.data[63:32] = 32'(strip_serial[n]);
      b.last = (i == length - 1);
      b.due = 0;
      todo[n].push_back(b);
    end
    strip_serial[n]++;
  endtask

  // a spilled beat leaves the slice
  task automatic reference_beat(input int n, input spill_beat_t b);
    if (!line_open[n]) begin
      longint index;
      index = (region_size[n] == 0) ? line_count[n] : line_count[n] % region_size[n];
      if (region_size[n] > 0 && line_count[n] >= region_size[n]) begin
        wraps++;
      end
      line_cur[n].addr = {region_base[n] + 34'(index), 1'b0};
      line_cur[n].low = b.data;
      line_cur[n].high = '0;
      line_cur[n].two = 1'b0;
      line_count[n]++;
      allocated[n]++;
      if (b.last) begin
        expect_w[n].push_back(line_cur[n]);
        expect_read[n].push_back(line_cur[n]);
        one_beat_lines++;
      end else begin
        line_open[n] = 1'b1;
      end
    end else begin
      line_cur[n].high = b.data;
      line_cur[n].two = 1'b1;
      expect_w[n].push_back(line_cur[n]);
      expect_read[n].push_back(line_cur[n]);
      line_open[n] = 1'b0;
    end
    if (b.last) begin
      closed_lines[n] = line_count[n];
      strips_closed[n]++;
    end
  endtask

  // new lines that the credited beats may open; a beat beyond the known strips counts as a new line
  function automatic int lines_needed(input int n);
    bit open;
    int count;
    int beats;
    open = line_open[n];
    count = 0;
    beats = credit[n] + int'(credit_q[n]);
    for (int i = 0; i < pipe[n].size() + beats; i++) begin
      bit known;
      bit last;
      known = 1'b1;
      last = 1'b1;
      if (i < pipe[n].size()) begin
        last = pipe[n][i].last;
      end else if (i - pipe[n].size() < todo[n].size()) begin
        last = todo[n][i - pipe[n].size()].last;
      end else begin
        known = 1'b0;
      end
      if (open && known) begin
        open = 1'b0;
      end else begin
        count++;
        open = ~last;
      end
    end
    return count;
  endfunction

  task automatic slice_models();
    for (int n = 0; n < 4; n++) begin
      int needed;
      // credit input register; credit is kept over a region setting
      credit[n] += int'(credit_q[n]);
      credit_q[n] = spl_credit[n];

      // the credited beats never need more lines than the region has free
      needed = lines_needed(n);
      if (rst_n && !spill_update && region_size[n] > 0) begin
        check(allocated[n] + needed <= region_size[n],
              $sformatf("slice %0d credit may take %0d lines with %0d of %0d lines in use", n, needed, allocated[n],
              region_size[n]));
        if (allocated[n] + needed == region_size[n] && todo[n].size() > 0) begin
          region_full_cycles++;
        end
      end

      // emit side
      if (spill_on[n] && todo[n].size() == 0) begin
        new_strip(n);
      end
      if (credit[n] > 0 && todo[n].size() > 0 && $urandom_range(99) < accept_pct[n]) begin
        spill_beat_t b;
        b = todo[n].pop_front();
        b.due = cycle + credit_to_beat - 1;
        pipe[n].push_back(b);
        credit[n]--;
      end

      // output bus, ring beats first
      out_valid[n] = 1'b0;
      out_spill[n] = 1'b0;
      out_last[n] = 1'b0;
      if ($urandom_range(99) < ring_pct[n]) begin
        out_valid[n] = 1'b1;
        out_data[n*256 +: 256] = random_beat();
      end else if (pipe[n].size() > 0 && pipe[n][0].due <= cycle) begin
        spill_beat_t b;
        b = pipe[n].pop_front();
        out_valid[n] = 1'b1;
        out_spill[n] = 1'b1;
        out_last[n] = b.last;
        out_data[n*256 +: 256] = b.data;
        reference_beat(n, b);
      end else if ($urandom_range(1) == 0) begin
        out_data[n*256 +: 256] = random_beat();
        out_last[n] = 1'($urandom_range(1));
      end
    end
  endtask

  // streamout source with eight reserved slots
  task automatic streamout_model();
    if (so_free) begin
      so_credit++;
    end
    check(so_credit <= 8, "more streamout slots freed than used");
    so_valid = 1'b0;
    if (so_credit > 0 && $urandom_range(99) < so_pct) begin
      so_beat_t b;
      if ($urandom_range(99) < so_jump_pct) begin
        so_next = 35'h4000 + 35'($urandom_range(65535));
      end
      b.addr = so_next;
      b.data = random_beat();
      so_valid = 1'b1;
      so_addr = b.addr;
      so_data = b.data;
      expect_so.push_back(b);
      so_next = so_next + 35'd1;
      so_credit--;
    end else begin
      so_addr = 35'($urandom());
      so_data = random_beat();
    end
  endtask

  // readback buffer: reads after the B response, frees lines after a delay
  task automatic readback_model();
    for (int n = 0; n < 4; n++) begin
      if (spill_done[n]) begin
        spill_b[n]++;
      end
    end

    // read data by slice
    if (rdat_valid) begin
      int s;
      s = int'(rdat_slice);
      check(expect_read[s].size() > 0, $sformatf("read data for slice %0d without a read", s));
      if (expect_read[s].size() > 0) begin
        if (rx_beat[s] == 0) begin
          check(rdat_data == expect_read[s][0].low, $sformatf("slice %0d read data beat 0 wrong", s));
          check(!rdat_last, "first read beat marked last");
          rx_beat[s] = 1;
        end else begin
          if (expect_read[s][0].two) begin
            check(rdat_data == expect_read[s][0].high, $sformatf("slice %0d read data beat 1 wrong", s));
          end
          check(rdat_last, "second read beat not marked last");
          rx_beat[s] = 0;
          void'(expect_read[s].pop_front());
          reads_issued[s]--;
          spill_b[s]--;
          read_lines++;
          if (free_due[s].size() > 0) begin
            free_due[s].push_back(free_due[s][free_due[s].size() - 1] + longint'(pick(free_delay_min, free_delay_max)));
          end else begin
            free_due[s].push_back(cycle + longint'(pick(free_delay_min, free_delay_max)));
          end
        end
      end
      if (r_previous >= 0 && r_previous != s && rx_beat[r_previous] == 1) begin
        interleaved++;
      end
      r_previous = s;
    end

    // line free pulses
    for (int n = 0; n < 4; n++) begin
      line_free[n] = 1'b0;
      if (free_due[n].size() > 0 && free_due[n][0] <= cycle &&
          (!free_after_close || freed_lines[n] < closed_lines[n])) begin
        line_free[n] = 1'b1;
        void'(free_due[n].pop_front());
        allocated[n]--;
        freed_lines[n]++;
      end
    end

    // read requests, held until taken
    if (!rd_hold) begin
      rd_valid = 1'b0;
      for (int k = 0; k < 4; k++) begin
        int n;
        n = (rd_rr + k) % 4;
        if (!rd_valid && reads_issued[n] < spill_b[n] && reads_issued[n] < read_ahead &&
            $urandom_range(99) < read_pct) begin
          rd_valid = 1'b1;
          rd_hold = 1'b1;
          rd_slice = 2'(n);
          rd_addr = expect_read[n][reads_issued[n]].addr[34:1];
          rd_rr = n + 1;
        end
      end
    end
    if (rd_valid && rd_ready) begin
      reads_issued[rd_slice]++;
      rd_hold = 1'b0;
    end
  endtask

  // AXI slave: writes answered after 50 cycles, reads after 100
  task automatic process_burst(input aw_t aw, input w_t first, input w_t second);
    b_t b;
    check(first.strb == 32'hffff_ffff && (!aw.two || second.strb == 32'hffff_ffff), "write strobe not full");
    check(first.last == !aw.two, "wlast wrong on the first beat");
    if (aw.two) begin
      check(second.last, "wlast missing on the second beat");
      check(aw.addr[0] == 1'b0, "two-beat burst crosses a line");
    end
    if (aw.id < 4) begin
      int n;
      n = int'(aw.id);
      check(expect_w[n].size() > 0, $sformatf("spill write for slice %0d not expected", n));
      if (expect_w[n].size() > 0) begin
        line_t e;
        e = expect_w[n].pop_front();
        check(aw.addr == e.addr, $sformatf("slice %0d spill address %h, expected %h", n, aw.addr, e.addr));
        check(aw.two == e.two, $sformatf("slice %0d spill burst length wrong", n));
        check(first.data == e.low, $sformatf("slice %0d spill low beat wrong", n));
        if (aw.two) begin
          check(second.data == e.high, $sformatf("slice %0d spill high beat wrong", n));
        end
      end
      spill_lines++;
    end else begin
      check(aw.id == 4'd4, "unknown write ID");
      check(expect_so.size() > 0, "streamout write not expected");
      if (expect_so.size() > 0) begin
        so_beat_t e;
        e = expect_so.pop_front();
        check(aw.addr == e.addr, $sformatf("streamout address %h, expected %h", aw.addr, e.addr));
        check(first.data == e.data, "streamout beat wrong");
        if (aw.two) begin
          check(expect_so.size() > 0, "streamout second beat not expected");
          so_pairs++;
          if (expect_so.size() > 0) begin
            e = expect_so.pop_front();
            check(e.addr == aw.addr + 35'd1, "streamout pair not consecutive");
            check(second.data == e.data, "streamout second beat wrong");
          end
        end
      end
    end
    memory[aw.addr] = first.data;
    if (aw.two) begin
      memory[aw.addr + 35'd1] = second.data;
    end
    b.id = aw.id;
    b.line = aw.addr[34:1];
    b.resp = ($urandom_range(999) < error_pct * 10) ? 2'b10 : 2'b00;
    b.due = cycle + 50 + longint'($urandom_range(b_extra));
    if (b.due <= b_last[aw.id]) begin
      b.due = b_last[aw.id] + 1;
    end
    b_last[aw.id] = b.due;
    if (writes_open.exists(b.line)) begin
      writes_open[b.line]++;
    end else begin
      writes_open[b.line] = 1;
    end
    b_queue.push_back(b);
  endtask

  task automatic slave_model();
    bit aw_take;
    bit w_take;
    bit ar_take;

    // ready choices and transfers in this cycle
    axi_awready = $urandom_range(99) < aw_ready_pct;
    axi_wready = $urandom_range(99) < w_ready_pct;
    axi_arready = $urandom_range(99) < ar_ready_pct;
    aw_take = axi_awvalid && axi_awready;
    w_take = axi_wvalid && axi_wready;
    ar_take = axi_arvalid && axi_arready;

    // stability while waiting
    if (aw_wait) begin
      check(axi_awvalid && aw_held == {axi_awid, axi_awaddr, axi_awlen}, "write address changed while waiting");
    end
    if (w_wait) begin
      check(axi_wvalid && w_held == {axi_wlast, axi_wstrb, axi_wdata}, "write data changed while waiting");
    end
    if (ar_wait) begin
      check(axi_arvalid && ar_held == {axi_arid, axi_araddr}, "read address changed while waiting");
    end

    if (aw_take) begin
      aw_t a;
      check(axi_awsize == 3'd5 && axi_awburst == 2'd1, "write size or burst type wrong");
      check(axi_awlen <= 8'd1 && axi_awaddr[4:0] == 5'd0, "write length or alignment wrong");
      a.id = axi_awid;
      a.addr = axi_awaddr[39:5];
      a.two = axi_awlen[0];
      aw_queue.push_back(a);
      last_progress = cycle;
    end
    if (w_take) begin
      w_t w;
      w.data = axi_wdata;
      w.strb = axi_wstrb;
      w.last = axi_wlast;
      w_queue.push_back(w);
      w_beats++;
      last_progress = cycle;
    end

    // bursts whose address and data are both in
    while (aw_queue.size() > 0 && w_queue.size() >= (aw_queue[0].two ? 2 : 1)) begin
      aw_t a;
      w_t first;
      w_t second;
      a = aw_queue.pop_front();
      first = w_queue.pop_front();
      second = first;
      if (a.two) begin
        second = w_queue.pop_front();
      end
      if (a.id < 4) begin
        w_spill_beats += a.two ? 2 : 1;
      end else begin
        w_stream_beats += a.two ? 2 : 1;
      end
      process_burst(a, first, second);
    end

    if (ar_take) begin
      logic [33:0] line;
      int id;
      longint due;
      check(axi_arsize == 3'd5 && axi_arburst == 2'd1 && axi_arlen == 8'd1, "read size, burst or length wrong");
      check(axi_araddr[5:0] == 6'd0, "read not line aligned");
      check(axi_arid < 4'd4, "read ID out of range");
      line = axi_araddr[39:6];
      check(!writes_open.exists(line) || writes_open[line] == 0, "line read before its write response");
      check(memory.exists({line, 1'b0}), "line read before it was written");
      id = int'(axi_arid[1:0]);
      due = cycle + 100 + longint'($urandom_range(r_extra));
      if (due <= r_last_due[id]) begin
        due = r_last_due[id] + 1;
      end
      r_last_due[id] = due;
      for (int k = 0; k < 2; k++) begin
        r_t r;
        logic [34:0] beat_addr;
        beat_addr = {line, 1'(k)};
        r.data = memory.exists(beat_addr) ? memory[beat_addr] : '0;
        r.last = (k == 1);
        r.resp = ($urandom_range(999) < error_pct * 10) ? 2'b10 : 2'b00;
        r.due = due;
        r_queue[id].push_back(r);
      end
      last_progress = cycle;
    end

    // write responses
    if (!b_busy) begin
      int best;
      best = -1;
      for (int i = 0; i < b_queue.size(); i++) begin
        if (b_queue[i].due <= cycle && (best < 0 || b_queue[i].due < b_queue[best].due)) begin
          best = i;
        end
      end
      if (best >= 0) begin
        b_now = b_queue[best];
        b_queue.delete(best);
        b_busy = 1'b1;
      end
    end
    axi_bvalid = b_busy;
    axi_bid = b_busy ? b_now.id : 4'($urandom_range(15));
    axi_bresp = b_busy ? b_now.resp : 2'($urandom_range(3));
    if (b_busy && axi_bready) begin
      b_busy = 1'b0;
      writes_open[b_now.line]--;
      if (b_now.resp != 2'b00) begin
        errors_sent++;
      end
    end

    // read data, beats of different IDs interleaved at random
    begin
      int choice [$];
      for (int i = 0; i < 4; i++) begin
        if (r_queue[i].size() > 0 && r_queue[i][0].due <= cycle) begin
          choice.push_back(i);
        end
      end
      if (choice.size() > 0) begin
        r_owner = choice[$urandom_range(choice.size() - 1)];
        axi_rvalid = 1'b1;
        axi_rid = 4'(r_owner);
        axi_rdata = r_queue[r_owner][0].data;
        axi_rlast = r_queue[r_owner][0].last;
        axi_rresp = r_queue[r_owner][0].resp;
        if (axi_rready) begin
          r_t r;
          r = r_queue[r_owner].pop_front();
          if (r.resp != 2'b00) begin
            errors_sent++;
          end
        end
      end else begin
        axi_rvalid = 1'b0;
        axi_rid = 4'($urandom_range(15));
        axi_rdata = random_beat();
        axi_rlast = 1'($urandom_range(1));
      end
    end

    aw_wait = axi_awvalid && !axi_awready;
    w_wait = axi_wvalid && !axi_wready;
    ar_wait = axi_arvalid && !axi_arready;
    aw_held = {axi_awid, axi_awaddr, axi_awlen};
    w_held = {axi_wlast, axi_wstrb, axi_wdata};
    ar_held = {axi_arid, axi_araddr};
  endtask

  // design invariants seen from the bench
  task automatic internal_checks();
    int leads;
    int absorbing;
    leads = 0;
    absorbing = 0;
    for (int n = 0; n < 4; n++) begin
      leads += int'(u_combiner.lead[n]);
      absorbing += int'(u_combiner.absorb[n]);
      check(!(out_valid[n] && out_spill[n] && u_combiner.in_valid[n] && !u_combiner.written[n] &&
              !u_combiner.absorb[n]), $sformatf("slice %0d beat overwrites a waiting beat", n));
      check(u_combiner.held[n] <= 5'd16, "combiner holds more than sixteen lines");
      check(!(u_combiner.lead[n] && u_combiner.in_valid[n] && !u_combiner.written[n] && !u_combiner.absorb[n]),
            "lead beat neither written nor moved");
    end
    check(leads <= 2, "more than two lead slices");
    check(absorbing <= 1, "more than one beat moved to the overflow register");
    if (absorbing == 1) begin
      absorbed++;
    end
    if ((u_combiner.lead_beat & (u_combiner.lead_beat - 4'd1)) != 4'd0) begin
      lead_pairs++;
    end
    if ((u_combiner.credit_next & u_combiner.completing & ~u_combiner.free_ok) != 4'd0) begin
      completing_credits++;
    end
    check(u_streamout.count <= 4'd8, "streamout buffer overrun");

    // a write data beat in every cycle after one in which a burst was ready
    if (rst_n && cycle > warmup && source_ready_before && !axi_wvalid) begin
      check(1'b0, "idle write data cycle while a burst was ready");
    end
    source_ready_before = (spw_valid || sob_valid) && u_master.aw_room && !u_master.write_limit && rst_n;
    if (source_ready_before) begin
      idle_w_checked++;
    end
  endtask

  always @(negedge clk) begin
    spill_update = update_request;
    if (update_request) begin
      region_update();
      update_request = 1'b0;
    end
    if (!rst_n) begin
      out_valid = '0;
      so_valid = 1'b0;
      rd_valid = 1'b0;
      rd_hold = 1'b0;
      line_free = '0;
    end else begin
      slave_model();
      slice_models();
      streamout_model();
      readback_model();
      internal_checks();
    end
    cycle++;
  end

  initial begin
    #50000000;
    $display("error: watchdog expired");
    $fatal(1);
  end

  // no write data for long while work waits
  always @(negedge clk) begin
    if (rst_n && cycle - last_progress > 5000) begin
      int waiting;
      waiting = expect_so.size();
      for (int n = 0; n < 4; n++) begin
        waiting += expect_w[n].size() + todo[n].size() + pipe[n].size() + expect_read[n].size();
      end
      if (waiting > 0) begin
        $display("error at cycle %0d: no progress for 5000 cycles", cycle);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
      end
    end
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // stop every source and wait until everything has drained
  task automatic drain();
    int waited;
    for (int n = 0; n < 4; n++) begin
      spill_on[n] = 1'b0;
    end
    so_pct = 0;
    waited = 0;
    forever begin
      int pending;
      @(posedge clk);
      pending = expect_so.size() + b_queue.size();
      for (int n = 0; n < 4; n++) begin
        pending += todo[n].size() + pipe[n].size() + expect_w[n].size() + expect_read[n].size() +
                   free_due[n].size() + int'(line_open[n]) + allocated[n] + r_queue[n].size();
      end
      if (pending == 0 && spill_idle && axi_idle && !b_busy) begin
        break;
      end
      waited++;
      if (waited > 200000) begin
        check(1'b0, $sformatf("drain did not finish, %0d items pending", pending));
        break;
      end
    end
    run(4);
    check(spill_idle, "spill path not idle after drain");
    check(axi_idle, "master not idle after drain");
  endtask

  task automatic update_regions();
    update_request = 1'b1;
    run(3);
  endtask

  task automatic measure(input string name, input int cycles, output real spill_rate, output real total_rate);
    int unsigned spill_start;
    int unsigned total_start;
    spill_start = w_spill_beats;
    total_start = w_beats;
    run(cycles);
    spill_rate = real'(w_spill_beats - spill_start) / real'(cycles);
    total_rate = real'(w_beats - total_start) / real'(cycles);
    $display("%s: %0.3f spill beats and %0.3f write beats per cycle", name, spill_rate, total_rate);
  endtask

  initial begin
    real spill_rate;
    real total_rate;
    string test;

    for (int i = 0; i < 16; i++) begin
      b_last[i] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      credit[n] = 0;
      credit_q[n] = 0;
      allocated[n] = 0;
      closed_lines[n] = 0;
      freed_lines[n] = 0;
      strip_serial[n] = 0;
      r_last_due[n] = 0;
      rx_beat[n] = 0;
    end
    if (!$value$plusargs("credit_to_beat=%d", credit_to_beat)) begin
      credit_to_beat = CREDIT_TO_BEAT_DEFAULT;
    end

    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    run(4);

    // one slice alone at full rate
    for (int n = 0; n < 4; n++) begin
      set_region(n, 34'h100000 + 34'(n) * 34'h10000, 1024);
    end
    update_regions();
    strip_min = 32;
    strip_max = 32;
    short_pct = 0;
    spill_on[0] = 1'b1;
    run(400);
    measure("one slice", 2000, spill_rate, total_rate);
    check(spill_rate >= 0.97, $sformatf("one slice spills %0.3f beats per cycle", spill_rate));
    drain();

    // a region of size zero gets no new credit. The lead slice spends the credit it kept in one strip, written from
    // the base, and the lines of that strip give it none when they are freed
    set_region(0, 34'h400000, 0);
    update_regions();
    begin
      int kept;
      int seen;
      kept = credit[0] + int'(credit_q[0]);
      $display("credit kept over a region of size zero: %0d", kept);
      check(kept >= 2, "slice 0 kept too little credit for the size zero case");
      push_strip(0, kept);
      seen = 0;
      for (int i = 0; i < 1000; i++) begin
        @(posedge clk);
        seen += int'(spl_credit[0]);
      end
      check(seen == 0, $sformatf("%0d credits for a slice without a spill region", seen));
      check(todo[0].size() == 0 && pipe[0].size() == 0, "slice 0 did not spend its credit");
    end
    drain();
    set_region(0, 34'h100000, 1024);
    update_regions();

    // spill and streamout together fill the write channel
    spill_on[0] = 1'b1;
    so_pct = 100;
    so_jump_pct = 3;
    run(400);
    measure("spill and streamout", 2000, spill_rate, total_rate);
    check(total_rate >= 0.999, $sformatf("write channel carries %0.3f beats per cycle", total_rate));
    check(spill_rate >= 0.2, "spill starved by streamout");
    drain();

    // streamout alone
    so_pct = 100;
    run(300);
    measure("streamout", 1000, spill_rate, total_rate);
    check(total_rate >= 0.999, $sformatf("streamout alone carries %0.3f beats per cycle", total_rate));
    drain();

    // four slices at full rate, short strips mixed in
    strip_min = 1;
    strip_max = 32;
    short_pct = 30;
    for (int n = 0; n < 4; n++) begin
      spill_on[n] = 1'b1;
    end
    run(300);
    measure("four slices", 3000, spill_rate, total_rate);
    check(spill_rate >= 0.8, $sformatf("four slices spill %0.3f beats per cycle", spill_rate));
    drain();

    // regions of sixteen lines whose lines are freed only once their strip has closed, as the merger does; a
    // strip of 32 vertices fills such a region, so the beat that completes its last line must get credit
    for (int n = 0; n < 4; n++) begin
      set_region(n, 34'h180000 + 34'(n) * 34'h100, 16);
    end
    update_regions();
    free_after_close = 1'b1;
    strip_min = 32;
    strip_max = 32;
    short_pct = 0;
    spill_on[0] = 1'b1;
    begin
      int unsigned closed_before [4];
      int unsigned closed [4];
      closed_before = strips_closed;
      run(3000);
      closed[0] = strips_closed[0] - closed_before[0];
      $display("full strips in a full region: %0d", closed[0]);
      check(closed[0] >= 4, $sformatf("slice 0 closed %0d full strips in a full region", closed[0]));
      strip_min = 24;
      short_pct = 20;
      for (int n = 0; n < 4; n++) begin
        spill_on[n] = 1'b1;
      end
      closed_before = strips_closed;
      run(4000);
      for (int n = 0; n < 4; n++) begin
        closed[n] = strips_closed[n] - closed_before[n];
      end
      $display("long strips in full regions: %0d %0d %0d %0d", closed[0], closed[1], closed[2], closed[3]);
      for (int n = 0; n < 4; n++) begin
        check(closed[n] >= 4, $sformatf("slice %0d closed %0d strips in a full region", n, closed[n]));
      end
    end
    drain();
    free_after_close = 1'b0;

    // small regions that wrap and fill, with stalls everywhere
    for (int n = 0; n < 4; n++) begin
      set_region(n, 34'h200000 + 34'(n) * 34'h100 + 34'($urandom_range(200)), pick(8, 24));
    end
    update_regions();
    aw_ready_pct = 70;
    w_ready_pct = 75;
    ar_ready_pct = 60;
    b_extra = 20;
    r_extra = 30;
    error_pct = 2;
    free_delay_min = 1;
    free_delay_max = 60;
    read_pct = 70;
    read_ahead = 4;
    for (int phase = 0; phase < 12; phase++) begin
      for (int n = 0; n < 4; n++) begin
        spill_on[n] = $urandom_range(99) < 70;
        accept_pct[n] = pick(30, 100);
        ring_pct[n] = pick(0, 40);
      end
      so_pct = pick(0, 90);
      short_pct = pick(0, 60);
      credit_to_beat = pick(2, 7);
      free_delay_max = pick(2, 200);
      run(4000);
      if (phase % 4 == 3) begin
        drain();
        for (int n = 0; n < 4; n++) begin
          set_region(n, 34'h300000 + 34'(phase) * 34'h1000 + 34'(n) * 34'h200 + 34'($urandom_range(100)),
                     pick(8, 40));
        end
        update_regions();
      end
    end
    drain();
    check(axi_errors == 32'(errors_sent), $sformatf("%0d error responses counted, %0d sent", axi_errors, errors_sent));

    // a region of size zero receives no new credit; the slice keeps what it held, so it does not spill here
    error_pct = 0;
    set_region(2, 34'h400000, 0);
    update_regions();
    for (int n = 0; n < 4; n++) begin
      spill_on[n] = (n != 2);
      ring_pct[n] = 0;
      accept_pct[n] = 100;
    end
    begin
      int seen;
      seen = 0;
      for (int i = 0; i < 3000; i++) begin
        @(posedge clk);
        seen += int'(spl_credit[2]);
      end
      check(seen == 0, "credit for a slice without a spill region");
    end
    drain();

    // coverage of the cases the checks rely on
    $display("spill lines %0d, one-beat lines %0d, read lines %0d, wraps %0d, region full cycles %0d",
             spill_lines, one_beat_lines, read_lines, wraps, region_full_cycles);
    $display("streamout pairs %0d, overflow moves %0d, lead pairs %0d, interleaved read beats %0d, errors %0d",
             so_pairs, absorbed, lead_pairs, interleaved, errors_sent);
    $display("cycles with a burst ready checked for idle write data %0d", idle_w_checked);
    $display("credits for the high half of a line in a full region %0d", completing_credits);
    check(wraps > 0 && region_full_cycles > 0 && one_beat_lines > 0 && so_pairs > 0, "a case was not reached");
    check(absorbed > 0 && interleaved > 0 && errors_sent > 0, "a case was not reached");
    check(completing_credits > 0, "a case was not reached");
    $display("axi_path: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
