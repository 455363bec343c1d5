module gsr_axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         spw_valid,
  output logic         spw_ready,
  input  logic [1:0]   spw_slice,
  input  logic [34:0]  spw_addr,
  input  logic         spw_len,
  input  logic [255:0] spw_data,
  input  logic [31:0]  spw_strb,
  input  logic         spw_last,

  input  logic         sob_valid,
  output logic         sob_ready,
  input  logic [34:0]  sob_addr,
  input  logic         sob_len,
  input  logic [255:0] sob_data,
  input  logic         sob_last,

  output logic [3:0]   spill_done,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [1:0]   rd_slice,
  input  logic [33:0]  rd_addr,

  output logic         rdat_valid,
  output logic [1:0]   rdat_slice,
  output logic [255:0] rdat_data,
  output logic         rdat_last,

  output logic [31:0]  axi_errors,
  output logic         axi_idle,

  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  localparam int AW_DEPTH = 4;
  localparam logic [3:0] STREAM_ID = 4'd4;

  // write arbitration
  logic        burst_open;
  logic        burst_spill;
  logic        prefer_stream;
  logic        start_ok;
  logic        pick_spill;
  logic        pick_stream;
  logic        start;
  logic        take_spill;
  logic        take_stream;
  logic        push;
  logic [288:0] push_beat;
  logic        push_last;
  logic [39:0] start_command;
  logic [7:0]  writes_open;
  logic [7:0]  writes_open_next;
  logic        write_limit;

  // write address queue
  logic [39:0] aw_entry [AW_DEPTH];
  logic [1:0]  aw_head;
  logic [1:0]  aw_tail;
  logic [2:0]  aw_count;
  logic        aw_room;
  logic        aw_load;
  logic        aw_from_queue;

  // write data stage
  logic         w_valid;
  logic [288:0] w_beat;
  logic         w_skid_valid;
  logic [288:0] w_skid_beat;
  logic         w_room;
  logic         w_load;
  logic         w_skid_load;
  logic         w_clk;
  logic         w_skid_clk;

  // read address stage
  logic         ar_valid;
  logic [35:0]  ar_command;
  logic         ar_skid_valid;
  logic [35:0]  ar_skid_command;
  logic         ar_load;
  logic         rd_accept;
  logic [7:0]   reads_open;
  logic [7:0]   reads_open_next;

  // response registers
  logic         port_ready;
  logic         b_valid;
  logic [3:0]   b_id;
  logic [1:0]   b_resp;
  logic         r_valid;
  logic [3:0]   r_id;
  logic [1:0]   r_resp;
  logic         r_last;
  logic [255:0] r_data;
  logic         r_clk;
  logic [1:0]   error_count;
  logic [1:0]   error_step;

  // burst selection
  assign write_limit = (writes_open == 8'hff);
  assign start_ok = w_room & aw_room & ~write_limit;
  assign pick_spill = spw_valid & (~sob_valid | ~prefer_stream);
  assign pick_stream = sob_valid & (~spw_valid | prefer_stream);
  assign start = ~burst_open & start_ok & (spw_valid | sob_valid);

  assign take_spill = burst_open ? (w_room & burst_spill) : (start_ok & pick_spill);
  assign take_stream = burst_open ? (w_room & ~burst_spill) : (start_ok & pick_stream);
  assign spw_ready = take_spill;
  assign sob_ready = take_stream;

  assign push = (take_spill & spw_valid) | (take_stream & sob_valid);
  assign push_last = take_spill ? spw_last : sob_last;
  assign push_beat = take_spill ? {spw_last, spw_strb, spw_data} : {sob_last, 32'hffff_ffff, sob_data};
  assign start_command = pick_spill ? {2'b00, spw_slice, spw_len, spw_addr} : {STREAM_ID, sob_len, sob_addr};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      burst_spill <= 1'b0;
      prefer_stream <= 1'b0;
    end else begin
      if (push) begin
        burst_open <= ~push_last;
      end
      if (start) begin
        burst_spill <= pick_spill;
        prefer_stream <= pick_spill;
      end
    end
  end

  // write address queue in front of the output register; awready only loads the output register
  assign aw_load = ~axi_awvalid | axi_awready;
  assign aw_from_queue = aw_load & (aw_count != 3'd0);
  assign aw_room = (aw_count < 3'(AW_DEPTH));

  always_ff @(posedge clk) begin
    if (start) begin
      aw_entry[aw_tail] <= start_command;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_head <= 2'd0;
      aw_tail <= 2'd0;
      aw_count <= 3'd0;
      axi_awvalid <= 1'b0;
    end else begin
      if (start) begin
        aw_tail <= aw_tail + 2'd1;
      end
      if (aw_from_queue) begin
        aw_head <= aw_head + 2'd1;
      end
      aw_count <= aw_count + {2'd0, start} - {2'd0, aw_from_queue};
      if (aw_load) begin
        axi_awvalid <= (aw_count != 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      axi_awid <= aw_entry[aw_head][39:36];
      axi_awlen <= {7'd0, aw_entry[aw_head][35]};
      axi_awaddr <= {aw_entry[aw_head][34:0], 5'd0};
    end
  end

  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;

  // write data register with a skid register, so that the sources see a registered ready
  assign w_room = ~w_skid_valid;
  assign w_load = ~w_valid | axi_wready;
  assign w_skid_load = push & ~w_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      if (w_load) begin
        w_valid <= w_skid_valid | push;
        w_skid_valid <= 1'b0;
      end else begin
        w_skid_valid <= w_skid_valid | push;
      end
    end
  end

  gsr_clock_gate u_w_gate (
    .clk          (clk),
    .enable       (w_load),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (w_clk)
  );

  gsr_clock_gate u_w_skid_gate (
    .clk          (clk),
    .enable       (w_skid_load),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (w_skid_clk)
  );

  always_ff @(posedge w_clk) begin
    w_beat <= w_skid_valid ? w_skid_beat : push_beat;
  end

  always_ff @(posedge w_skid_clk) begin
    w_skid_beat <= push_beat;
  end

  assign axi_wvalid = w_valid;
  assign axi_wdata = w_beat[255:0];
  assign axi_wstrb = w_beat[287:256];
  assign axi_wlast = w_beat[288];

  // read address register with a skid register
  assign rd_ready = ~ar_skid_valid;
  assign rd_accept = rd_valid & rd_ready;
  assign ar_load = ~ar_valid | axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else begin
      if (ar_load) begin
        ar_valid <= ar_skid_valid | rd_accept;
        ar_skid_valid <= 1'b0;
      end else begin
        ar_skid_valid <= ar_skid_valid | rd_accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_command <= ar_skid_valid ? ar_skid_command : {rd_slice, rd_addr};
    end
    if (rd_accept & ~ar_load) begin
      ar_skid_command <= {rd_slice, rd_addr};
    end
  end

  assign axi_arvalid = ar_valid;
  assign axi_arid = {2'b00, ar_command[35:34]};
  assign axi_araddr = {ar_command[33:0], 6'd0};
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // responses are taken in every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      b_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      port_ready <= 1'b1;
      b_valid <= axi_bvalid & port_ready;
      r_valid <= axi_rvalid & port_ready;
    end
  end

  assign axi_bready = port_ready;
  assign axi_rready = port_ready;

  always_ff @(posedge clk) begin
    b_id <= axi_bid;
    b_resp <= axi_bresp;
    r_id <= axi_rid;
    r_resp <= axi_rresp;
    r_last <= axi_rlast;
  end

  gsr_clock_gate u_r_gate (
    .clk          (clk),
    .enable       (axi_rvalid),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data <= axi_rdata;
  end

  // response routing by ID
  for (genvar n = 0; n < 4; n++) begin : g_done
    assign spill_done[n] = b_valid & (b_id == 4'(n));
  end

  assign rdat_valid = r_valid & (r_id[3:2] == 2'b00);
  assign rdat_slice = r_id[1:0];
  assign rdat_data = r_data;
  assign rdat_last = r_last;

  // error count, a cycle after the response, and outstanding transactions
  assign error_count = {1'b0, b_valid & (b_resp != 2'b00)} + {1'b0, r_valid & (r_resp != 2'b00)};
  assign writes_open_next = writes_open + {7'd0, start} - {7'd0, b_valid};
  assign reads_open_next = reads_open + {7'd0, rd_accept} - {7'd0, r_valid & r_last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_errors <= 32'd0;
      error_step <= 2'd0;
      writes_open <= 8'd0;
      reads_open <= 8'd0;
      axi_idle <= 1'b1;
    end else begin
      error_step <= error_count;
      axi_errors <= axi_errors + {30'd0, error_step};
      writes_open <= writes_open_next;
      reads_open <= reads_open_next;
      axi_idle <= (writes_open_next == 8'd0) & (reads_open_next == 8'd0);
    end
  end

endmodule
