module gsr_l2_model
  import gsr_bench_pkg::*;
  import gsr_ref_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct {
    logic [3:0] id;
    longint unsigned address;
    int length;
  } burst_t;

  typedef struct {
    beat_t data;
    logic [31:0] strobe;
    logic last;
    longint unsigned two_before;
  } write_beat_t;

  typedef struct {
    logic [3:0] id;
    longint unsigned address;
    longint unsigned due;
    logic [1:0] response;
    bit delayed;
  } response_t;

  burst_t aw_queue[$];
  write_beat_t w_queue[$];
  response_t b_queue[$];
  response_t r_queue[$];
  int r_beat;
  int burst_beats;
  beat_t burst_data[2];
  logic [31:0] burst_strobe[2];
  int response_serial = 0;
  int w_hold_left;
  longint unsigned w_cycle_last;
  longint unsigned w_cycle_before;
  longint unsigned burst_two_before;

  // handshake stability
  logic aw_waiting;
  logic [56:0] aw_waiting_payload;
  logic w_waiting;
  logic [288:0] w_waiting_payload;
  logic ar_waiting;
  logic [56:0] ar_waiting_payload;

  function automatic logic [1:0] next_response();
    response_serial++;
    if (axi_error_every > 0 && response_serial % axi_error_every == 0)
      return 2'b10;
    return 2'b00;
  endfunction

  function automatic void memory_write(longint unsigned beat_address, beat_t data, logic [31:0] strobe);
    beat_t old;
    if (l2_memory.exists(beat_address))
      old = l2_memory[beat_address];
    else
      old = '0;
    for (int b = 0; b < 32; b++)
      if (strobe[b])
        old[8*b +: 8] = data[8*b +: 8];
    l2_memory[beat_address] = old;
  endfunction

  function automatic void accept_aw();
    burst_t burst;
    if (awsize != 3'd5 || awburst != 2'd1)
      bench_error($sformatf("AW at %h with size %0d burst %0d", awaddr, awsize, awburst));
    if (awlen > 8'd1)
      bench_error($sformatf("AW at %h with length %0d beats", awaddr, int'(awlen) + 1));
    if (awaddr[4:0] != 0 || (awlen == 8'd1 && awaddr[5] != 1'b0))
      bench_error($sformatf("AW at %h of %0d beats is not aligned within a 64-byte line", awaddr, int'(awlen) + 1));
    if (awid > 4'd4)
      bench_error($sformatf("AW at %h with ID %0d", awaddr, awid));
    trigger(awid == 4'd4 ? TRIGGER_AW_STREAMOUT : TRIGGER_AW_SPILL);
    burst.id = awid;
    burst.address = 64'(awaddr);
    burst.length = awlen > 8'd1 ? 1 : int'(awlen);
    aw_queue.push_back(burst);
  endfunction

  function automatic void accept_ar();
    response_t read;
    if (arsize != 3'd5 || arburst != 2'd1 || arlen != 8'd1)
      bench_error($sformatf("AR at %h with size %0d burst %0d length %0d beats", araddr, arsize, arburst,
                            int'(arlen) + 1));
    if (araddr[5:0] != 0)
      bench_error($sformatf("AR at %h not on a line", araddr));
    if (arid > 4'd3)
      bench_error($sformatf("AR at %h with ID %0d", araddr, arid));
    else
      model.on_readback(int'(arid), 64'(araddr));
    trigger(TRIGGER_AR);
    read.id = arid;
    read.address = 64'(araddr);
    read.due = cycle + L2_READ_CYCLES;
    read.response = 2'b00;
    read.delayed = 0;
    r_queue.push_back(read);
    l2_reads++;
  endfunction

  function automatic void complete_burst();
    burst_t burst;
    response_t response;
    burst = aw_queue.pop_front();
    if (burst.id < 4'd4)
      model.on_spill_burst(int'(burst.id), burst.address, burst.length, burst_data, burst_strobe);
    else if (burst.id == 4'd4)
      model.on_so_burst(burst.address, burst.length, burst_data, burst_strobe, burst_two_before);
    response.id = burst.id;
    response.address = burst.address;
    response.due = cycle + L2_WRITE_CYCLES;
    response.response = next_response();
    response.delayed = 0;
    if (l2_b_delay_cycles > 0 && int'(burst.id) == l2_b_delay_id) begin
      if (l2_b_delay_skip > 0)
        l2_b_delay_skip--;
      else begin
        response.due += longint'(l2_b_delay_cycles);
        response.delayed = 1;
        l2_b_delay_cycles = 0;
        l2_b_delay_pending = 1;
      end
    end
    b_queue.push_back(response);
    l2_writes++;
  endfunction

  function automatic void pair_write_beats();
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      write_beat_t beat;
      burst_t burst;
      beat = w_queue.pop_front();
      burst = aw_queue[0];
      memory_write((burst.address >> 5) + longint'(burst_beats), beat.data, beat.strobe);
      if (burst.id < 4'd4 && burst.length == 1 && burst_beats == 0)
        trigger(TRIGGER_W_SPILL_FIRST);
      if (burst_beats == 0)
        burst_two_before = beat.two_before;
      if (burst_beats < 2) begin
        burst_data[burst_beats] = beat.data;
        burst_strobe[burst_beats] = beat.strobe;
      end
      if (beat.last != (burst_beats == burst.length))
        bench_error($sformatf("W beat %0d of the burst at %h has wlast %0b", burst_beats, burst.address, beat.last));
      burst_beats++;
      if (beat.last || burst_beats > burst.length) begin
        complete_burst();
        burst_beats = 0;
      end
    end
  endfunction

  function automatic void clear_port();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    r_queue.delete();
    r_beat = 0;
    burst_beats = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
    w_hold_left = 0;
    w_cycle_last = 0;
    w_cycle_before = 0;
    l2_b_delay_pending = 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n || !ports_live) begin
      clear_port();
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
    end
    else begin

      // stability of offered transfers
      if (aw_waiting && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_waiting_payload))
        bench_error("AW changed or withdrawn before awready");
      if (w_waiting && (!wvalid || {wdata, wstrb, wlast} != w_waiting_payload))
        bench_error("W changed or withdrawn before wready");
      if (ar_waiting && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_waiting_payload))
        bench_error("AR changed or withdrawn before arready");
      aw_waiting <= awvalid && !awready;
      aw_waiting_payload <= {awid, awaddr, awlen, awsize, awburst};
      w_waiting <= wvalid && !wready;
      w_waiting_payload <= {wdata, wstrb, wlast};
      ar_waiting <= arvalid && !arready;
      ar_waiting_payload <= {arid, araddr, arlen, arsize, arburst};

      // transfers of this edge
      if (awvalid && awready)
        accept_aw();
      if (wvalid && !wready)
        trigger(TRIGGER_W_STALLED);
      if (wvalid && wready) begin
        write_beat_t beat;
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        beat.two_before = w_cycle_before;
        w_cycle_before = w_cycle_last;
        w_cycle_last = cycle;
        w_queue.push_back(beat);
        l2_w_beats++;
        trigger(wlast ? TRIGGER_W_LAST : TRIGGER_W_FIRST);
      end
      if (bvalid) begin
        if (!bready)
          bench_error("B response offered and not taken");
        else begin
          response_t response;
          response = b_queue.pop_front();
          trigger(TRIGGER_B);
          if (bresp != 2'b00)
            axi_errors_injected++;
          if (response.id < 4'd4)
            model.on_spill_response(int'(response.id), response.address);
          if (response.delayed)
            l2_b_delay_pending = 0;
        end
      end
      if (arvalid && arready)
        accept_ar();
      if (rvalid && !rready)
        bench_error("R beat offered and not taken");
      if (rvalid && rready) begin
        if (rresp != 2'b00)
          axi_errors_injected++;
        if (r_beat == 1) begin
          response_t read;
          trigger(TRIGGER_R_LAST);
          read = r_queue.pop_front();
          model.on_readback_done(int'(read.id), read.address);
          if (l2_b_delay_pending && int'(read.id) == l2_b_delay_id)
            l2_reads_past_b++;
          r_beat = 0;
        end
        else begin
          trigger(TRIGGER_R_FIRST);
          r_beat = 1;
        end
      end
      pair_write_beats();

      // ready signals
      awready <= !rand_percent(axi_aw_stall_percent);
      arready <= !rand_percent(axi_ar_stall_percent);
      if (w_hold_left > 0)
        w_hold_left--;
      else if (axi_w_hold_cycles > 0) begin
        w_hold_left = axi_w_hold_cycles;
        axi_w_hold_cycles = 0;
      end
      wready <= w_hold_left == 0 && !rand_percent(axi_w_stall_percent);

      // responses
      if (b_queue.size() > 0 && b_queue[0].due <= cycle) begin
        bvalid <= 1;
        bid <= b_queue[0].id;
        bresp <= b_queue[0].response;
      end
      else begin
        bvalid <= 0;
        bid <= 'x;
        bresp <= 'x;
      end
      if (r_queue.size() > 0 && r_queue[0].due <= cycle) begin
        longint unsigned beat_address;
        beat_address = (r_queue[0].address >> 5) + longint'(r_beat);
        if (r_beat == 0)
          r_queue[0].response = next_response();
        rvalid <= 1;
        rid <= r_queue[0].id;
        rlast <= r_beat == 1;
        rresp <= r_beat == 0 ? r_queue[0].response : 2'b00;
        rdata <= l2_memory.exists(beat_address) ? l2_memory[beat_address] : '0;
      end
      else begin
        rvalid <= 0;
        rlast <= 0;
        rid <= 'x;
        rdata <= 'x;
        rresp <= 'x;
      end
    end
    l2_outstanding = aw_queue.size() + w_queue.size() + b_queue.size() + r_queue.size() + burst_beats;
    l2_state = $sformatf("AW %0d, W %0d, B %0d, R %0d, burst beat %0d", aw_queue.size(), w_queue.size(), b_queue.size(),
                         r_queue.size(), burst_beats);
  end

endmodule
