module gsr_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  input  logic         emit0_valid,
  output logic         emit0_ready,
  input  logic [255:0] emit0_data,
  input  logic         emit0_cut,
  input  logic         emit0_end,
  input  logic         emit0_empty,

  input  logic         emit1_valid,
  output logic         emit1_ready,
  input  logic [255:0] emit1_data,
  input  logic         emit1_cut,
  input  logic         emit1_end,
  input  logic         emit1_empty,

  input  logic         emit2_valid,
  output logic         emit2_ready,
  input  logic [255:0] emit2_data,
  input  logic         emit2_cut,
  input  logic         emit2_end,
  input  logic         emit2_empty,

  input  logic         emit3_valid,
  output logic         emit3_ready,
  input  logic [255:0] emit3_data,
  input  logic         emit3_cut,
  input  logic         emit3_end,
  input  logic         emit3_empty,

  output logic         rast_valid,
  output logic [255:0] rast_data,
  output logic         rast_last,
  input  logic         rast_credit,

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
  output logic         axi_rready,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [63:0]  sts_data
);

  // reset of each unit
  localparam int UNIT_DECODER = 0;
  localparam int UNIT_STATUS = 1;
  localparam int UNIT_ORDER = 2;
  localparam int UNIT_MERGER = 3;
  localparam int UNIT_READBACK = 4;
  localparam int UNIT_COMBINER = 5;
  localparam int UNIT_STREAMOUT = 6;
  localparam int UNIT_AXI = 7;
  localparam int UNIT_SENSOR = 8;
  localparam int UNIT_EMIT = 9;
  localparam int UNITS = 13;

  // enable of each port
  localparam int PORT_EMIT = 0;
  localparam int PORT_RAST = 4;
  localparam int PORT_AXI = 5;
  localparam int PORT_CMD = 6;
  localparam int PORT_STS = 7;
  localparam int PORTS = 8;

  logic [3:0]       slice_rst_n;
  logic [UNITS-1:0] unit_rst_n;
  logic [PORTS-1:0] port_enable;

  // emit ports
  logic [3:0]       emit_valid;
  logic [3:0]       emit_ready;
  logic [1023:0]    emit_data;
  logic [3:0]       emit_cut;
  logic [3:0]       emit_end;
  logic [3:0]       emit_empty;
  logic [3:0]       stage_ready;
  logic [3:0]       stage_valid;
  logic [1023:0]    stage_data;
  logic [3:0]       stage_cut;
  logic [3:0]       stage_end;
  logic [3:0]       stage_empty;
  logic [3:0]       slice_emit_ready;
  logic [3:0]       dispatch_valid;

  // slices
  logic [3:0]       out_valid;
  logic [3:0]       out_spill;
  logic [3:0]       out_last;
  logic [1023:0]    out_data;
  logic [3:0]       mrg_grant;
  logic [47:0]      mrg_count;
  logic [3:0]       mrg_read;
  logic [3:0]       mrg_skip;
  logic [3:0]       desc_start;
  logic [3:0]       desc_spill;
  logic [3:0]       desc_close;
  logic [23:0]      desc_count;
  logic [3:0]       desc_cut;
  logic [3:0]       spl_credit;
  logic             spl_clear;
  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_ready;
  logic [3:0]       cfg_kind;
  logic [47:0]      cfg_data;
  logic [1:0]       stat_sel;
  logic [127:0]     stat_value;
  logic [3:0]       stat_idle;

  // command decoder
  logic             decoder_cmd_ready;
  logic             tok_valid;
  logic             tok_ready;
  logic [63:0]      tok_data;
  logic [135:0]     spill_base;
  logic [63:0]      spill_size;
  logic             spill_update;
  logic             sensor_enable;
  logic [7:0]       sensor_trim;
  logic             sensor_report;
  logic [11:0]      alert_threshold;
  logic             alert_enable;
  logic             alert_update;
  logic             reg_rd_valid;
  logic [7:0]       reg_rd_addr;
  logic             reading_rd_valid;
  logic [31:0]      cmd_errors;

  // status encoder
  logic             encoder_sts_valid;
  logic             sts_room;

  // order queue
  logic             head_valid;
  logic [63:0]      head_data;
  logic             pop;
  logic             queue_empty;
  logic [8:0]       queue_count;
  logic             look_req;
  logic [7:0]       look_index;
  logic             look_valid;
  logic [63:0]      look_data;

  // merger
  logic [7:0]       grant_index;
  logic             rb_req;
  logic [1:0]       rb_slice;
  logic             rb_last;
  logic [3:0]       rb_ready;
  logic [3:0]       rb_ready_two;
  logic [3:0]       rb_half;
  logic [1:0]       rb_busy;
  logic             rb_valid;
  logic [255:0]     rb_data;
  logic [1:0]       record_slice;
  logic [3:0]       record_index;
  logic [8:0]       record_entry;
  logic [27:0]      record_fill;
  logic [27:0]      record_first;
  logic             plan_active;
  logic [1:0]       plan_slice;
  logic [11:0]      plan_left;
  logic             plan_spill;
  logic [1:0]       plan_spill_slice;
  logic [4:0]       plan_spill_lines;
  logic             merger_rast_valid;
  logic             so_valid;
  logic [34:0]      so_addr;
  logic [255:0]     so_data;
  logic             so_free;
  logic             so_rep_valid;
  logic             so_rep_ready;
  logic [31:0]      so_rep_offset;
  logic [23:0]      so_rep_dropped;
  logic [31:0]      rast_beats;
  logic [31:0]      so_dropped;
  logic [31:0]      so_offset;
  logic             merger_idle;

  // spill path and AXI master
  logic             spw_valid;
  logic             spw_ready;
  logic [1:0]       spw_slice;
  logic [34:0]      spw_addr;
  logic             spw_len;
  logic [255:0]     spw_data;
  logic [31:0]      spw_strb;
  logic             spw_last;
  logic             combiner_idle;
  logic             sob_valid;
  logic             sob_ready;
  logic [34:0]      sob_addr;
  logic             sob_len;
  logic [255:0]     sob_data;
  logic             sob_last;
  logic [3:0]       spill_done;
  logic             rd_valid;
  logic             rd_ready;
  logic [1:0]       rd_slice;
  logic [33:0]      rd_addr;
  logic             rdat_valid;
  logic [1:0]       rdat_slice;
  logic [255:0]     rdat_data;
  logic             rdat_last;
  logic [3:0]       line_free;
  logic             readback_idle;
  logic             spill_idle;
  logic [31:0]      axi_errors;
  logic             axi_idle;
  logic             master_awvalid;
  logic             master_wvalid;
  logic             master_bready;
  logic             master_arvalid;
  logic             master_rready;

  // sensor
  logic             ts_enable;
  logic [7:0]       ts_trim;
  logic [11:0]      ts_reading;
  logic             ts_valid;
  logic             ts_conv_clk;
  logic [11:0]      reading;
  logic [15:0]      reading_count;
  logic             reading_new;
  logic             unused_pins;

  // the top's own chains are stitched after placement, and the conversion clock serves only the constraints
  assign scan_out[11:8] = 4'd0;
  assign unused_pins = ^{scan_in[11:8], ts_conv_clk};

  // reset and port enables
  gsr_reset_ctrl #(
    .UNITS              (UNITS),
    .PORTS              (PORTS),
    .SLICE_INNER_STAGES (1)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .slice_rst_n (slice_rst_n),
    .unit_rst_n  (unit_rst_n),
    .port_enable (port_enable)
  );

  // emit ports, handshakes gated by each port's enable
  assign emit_valid = {emit3_valid, emit2_valid, emit1_valid, emit0_valid} & port_enable[PORT_EMIT +: 4];
  assign emit_data = {emit3_data, emit2_data, emit1_data, emit0_data};
  assign emit_cut = {emit3_cut, emit2_cut, emit1_cut, emit0_cut};
  assign emit_end = {emit3_end, emit2_end, emit1_end, emit0_end};
  assign emit_empty = {emit3_empty, emit2_empty, emit1_empty, emit0_empty};
  assign emit_ready = stage_ready & port_enable[PORT_EMIT +: 4];
  assign emit0_ready = emit_ready[0];
  assign emit1_ready = emit_ready[1];
  assign emit2_ready = emit_ready[2];
  assign emit3_ready = emit_ready[3];

  // invocation counts taken by each slice also open its emit port
  assign dispatch_valid = cfg_valid & cfg_ready & ~cfg_kind;

  gsr_emit_stage u_emit0 (
    .clk            (clk),
    .rst_n          (unit_rst_n[UNIT_EMIT + 0]),
    .scan_en        (scan_en),
    .in_valid       (emit_valid[0]),
    .in_ready       (stage_ready[0]),
    .in_data        (emit_data[0 +: 256]),
    .in_cut         (emit_cut[0]),
    .in_end         (emit_end[0]),
    .in_empty       (emit_empty[0]),
    .dispatch_valid (dispatch_valid[0]),
    .dispatch_count (cfg_data[0 +: 12]),
    .out_valid      (stage_valid[0]),
    .out_ready      (slice_emit_ready[0]),
    .out_data       (stage_data[0 +: 256]),
    .out_cut        (stage_cut[0]),
    .out_end        (stage_end[0]),
    .out_empty      (stage_empty[0])
  );

  gsr_emit_stage u_emit1 (
    .clk            (clk),
    .rst_n          (unit_rst_n[UNIT_EMIT + 1]),
    .scan_en        (scan_en),
    .in_valid       (emit_valid[1]),
    .in_ready       (stage_ready[1]),
    .in_data        (emit_data[256 +: 256]),
    .in_cut         (emit_cut[1]),
    .in_end         (emit_end[1]),
    .in_empty       (emit_empty[1]),
    .dispatch_valid (dispatch_valid[1]),
    .dispatch_count (cfg_data[12 +: 12]),
    .out_valid      (stage_valid[1]),
    .out_ready      (slice_emit_ready[1]),
    .out_data       (stage_data[256 +: 256]),
    .out_cut        (stage_cut[1]),
    .out_end        (stage_end[1]),
    .out_empty      (stage_empty[1])
  );

  gsr_emit_stage u_emit2 (
    .clk            (clk),
    .rst_n          (unit_rst_n[UNIT_EMIT + 2]),
    .scan_en        (scan_en),
    .in_valid       (emit_valid[2]),
    .in_ready       (stage_ready[2]),
    .in_data        (emit_data[512 +: 256]),
    .in_cut         (emit_cut[2]),
    .in_end         (emit_end[2]),
    .in_empty       (emit_empty[2]),
    .dispatch_valid (dispatch_valid[2]),
    .dispatch_count (cfg_data[24 +: 12]),
    .out_valid      (stage_valid[2]),
    .out_ready      (slice_emit_ready[2]),
    .out_data       (stage_data[512 +: 256]),
    .out_cut        (stage_cut[2]),
    .out_end        (stage_end[2]),
    .out_empty      (stage_empty[2])
  );

  gsr_emit_stage u_emit3 (
    .clk            (clk),
    .rst_n          (unit_rst_n[UNIT_EMIT + 3]),
    .scan_en        (scan_en),
    .in_valid       (emit_valid[3]),
    .in_ready       (stage_ready[3]),
    .in_data        (emit_data[768 +: 256]),
    .in_cut         (emit_cut[3]),
    .in_end         (emit_end[3]),
    .in_empty       (emit_empty[3]),
    .dispatch_valid (dispatch_valid[3]),
    .dispatch_count (cfg_data[36 +: 12]),
    .out_valid      (stage_valid[3]),
    .out_ready      (slice_emit_ready[3]),
    .out_data       (stage_data[768 +: 256]),
    .out_cut        (stage_cut[3]),
    .out_end        (stage_end[3]),
    .out_empty      (stage_empty[3])
  );

  // slices
  gsr_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .emit_valid (stage_valid[0]),
    .emit_ready (slice_emit_ready[0]),
    .emit_data  (stage_data[0 +: 256]),
    .emit_cut   (stage_cut[0]),
    .emit_end   (stage_end[0]),
    .emit_empty (stage_empty[0]),
    .out_valid  (out_valid[0]),
    .out_spill  (out_spill[0]),
    .out_last   (out_last[0]),
    .out_data   (out_data[0 +: 256]),
    .mrg_grant  (mrg_grant[0]),
    .mrg_count  (mrg_count[0 +: 12]),
    .mrg_read   (mrg_read[0]),
    .mrg_skip   (mrg_skip[0]),
    .desc_start (desc_start[0]),
    .desc_spill (desc_spill[0]),
    .desc_close (desc_close[0]),
    .desc_count (desc_count[0 +: 6]),
    .desc_cut   (desc_cut[0]),
    .spl_credit (spl_credit[0]),
    .spl_clear  (spl_clear),
    .cfg_valid  (cfg_valid[0]),
    .cfg_ready  (cfg_ready[0]),
    .cfg_kind   (cfg_kind[0]),
    .cfg_data   (cfg_data[0 +: 12]),
    .stat_sel   (stat_sel),
    .stat_value (stat_value[0 +: 32]),
    .stat_idle  (stat_idle[0])
  );

  gsr_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .emit_valid (stage_valid[1]),
    .emit_ready (slice_emit_ready[1]),
    .emit_data  (stage_data[256 +: 256]),
    .emit_cut   (stage_cut[1]),
    .emit_end   (stage_end[1]),
    .emit_empty (stage_empty[1]),
    .out_valid  (out_valid[1]),
    .out_spill  (out_spill[1]),
    .out_last   (out_last[1]),
    .out_data   (out_data[256 +: 256]),
    .mrg_grant  (mrg_grant[1]),
    .mrg_count  (mrg_count[12 +: 12]),
    .mrg_read   (mrg_read[1]),
    .mrg_skip   (mrg_skip[1]),
    .desc_start (desc_start[1]),
    .desc_spill (desc_spill[1]),
    .desc_close (desc_close[1]),
    .desc_count (desc_count[6 +: 6]),
    .desc_cut   (desc_cut[1]),
    .spl_credit (spl_credit[1]),
    .spl_clear  (spl_clear),
    .cfg_valid  (cfg_valid[1]),
    .cfg_ready  (cfg_ready[1]),
    .cfg_kind   (cfg_kind[1]),
    .cfg_data   (cfg_data[12 +: 12]),
    .stat_sel   (stat_sel),
    .stat_value (stat_value[32 +: 32]),
    .stat_idle  (stat_idle[1])
  );

  gsr_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .emit_valid (stage_valid[2]),
    .emit_ready (slice_emit_ready[2]),
    .emit_data  (stage_data[512 +: 256]),
    .emit_cut   (stage_cut[2]),
    .emit_end   (stage_end[2]),
    .emit_empty (stage_empty[2]),
    .out_valid  (out_valid[2]),
    .out_spill  (out_spill[2]),
    .out_last   (out_last[2]),
    .out_data   (out_data[512 +: 256]),
    .mrg_grant  (mrg_grant[2]),
    .mrg_count  (mrg_count[24 +: 12]),
    .mrg_read   (mrg_read[2]),
    .mrg_skip   (mrg_skip[2]),
    .desc_start (desc_start[2]),
    .desc_spill (desc_spill[2]),
    .desc_close (desc_close[2]),
    .desc_count (desc_count[12 +: 6]),
    .desc_cut   (desc_cut[2]),
    .spl_credit (spl_credit[2]),
    .spl_clear  (spl_clear),
    .cfg_valid  (cfg_valid[2]),
    .cfg_ready  (cfg_ready[2]),
    .cfg_kind   (cfg_kind[2]),
    .cfg_data   (cfg_data[24 +: 12]),
    .stat_sel   (stat_sel),
    .stat_value (stat_value[64 +: 32]),
    .stat_idle  (stat_idle[2])
  );

  gsr_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .emit_valid (stage_valid[3]),
    .emit_ready (slice_emit_ready[3]),
    .emit_data  (stage_data[768 +: 256]),
    .emit_cut   (stage_cut[3]),
    .emit_end   (stage_end[3]),
    .emit_empty (stage_empty[3]),
    .out_valid  (out_valid[3]),
    .out_spill  (out_spill[3]),
    .out_last   (out_last[3]),
    .out_data   (out_data[768 +: 256]),
    .mrg_grant  (mrg_grant[3]),
    .mrg_count  (mrg_count[36 +: 12]),
    .mrg_read   (mrg_read[3]),
    .mrg_skip   (mrg_skip[3]),
    .desc_start (desc_start[3]),
    .desc_spill (desc_spill[3]),
    .desc_close (desc_close[3]),
    .desc_count (desc_count[18 +: 6]),
    .desc_cut   (desc_cut[3]),
    .spl_credit (spl_credit[3]),
    .spl_clear  (spl_clear),
    .cfg_valid  (cfg_valid[3]),
    .cfg_ready  (cfg_ready[3]),
    .cfg_kind   (cfg_kind[3]),
    .cfg_data   (cfg_data[36 +: 12]),
    .stat_sel   (stat_sel),
    .stat_value (stat_value[96 +: 32]),
    .stat_idle  (stat_idle[3])
  );

  // command link
  assign cmd_ready = decoder_cmd_ready & port_enable[PORT_CMD];

  gsr_cmd_decoder u_decoder (
    .clk              (clk),
    .rst_n            (unit_rst_n[UNIT_DECODER]),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid & port_enable[PORT_CMD]),
    .cmd_ready        (decoder_cmd_ready),
    .cmd_data         (cmd_data),
    .tok_valid        (tok_valid),
    .tok_ready        (tok_ready),
    .tok_data         (tok_data),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_kind         (cfg_kind),
    .cfg_data         (cfg_data),
    .spill_base       (spill_base),
    .spill_size       (spill_size),
    .spill_update     (spill_update),
    .sensor_enable    (sensor_enable),
    .sensor_trim      (sensor_trim),
    .sensor_report    (sensor_report),
    .alert_threshold  (alert_threshold),
    .alert_enable     (alert_enable),
    .alert_update     (alert_update),
    .reg_rd_valid     (reg_rd_valid),
    .reg_rd_addr      (reg_rd_addr),
    .reading_rd_valid (reading_rd_valid),
    .sts_room         (sts_room),
    .queue_empty      (queue_empty),
    .merger_idle      (merger_idle),
    .stat_idle        (stat_idle),
    .spill_idle       (spill_idle),
    .axi_idle         (axi_idle),
    .cmd_errors       (cmd_errors)
  );

  // status link
  assign sts_valid = encoder_sts_valid & port_enable[PORT_STS];

  gsr_status_encoder u_status (
    .clk              (clk),
    .rst_n            (unit_rst_n[UNIT_STATUS]),
    .scan_en          (scan_en),
    .sts_valid        (encoder_sts_valid),
    .sts_ready        (sts_ready & port_enable[PORT_STS]),
    .sts_data         (sts_data),
    .reg_rd_valid     (reg_rd_valid),
    .reg_rd_addr      (reg_rd_addr),
    .reading_rd_valid (reading_rd_valid),
    .sts_room         (sts_room),
    .so_rep_valid     (so_rep_valid),
    .so_rep_ready     (so_rep_ready),
    .so_rep_offset    (so_rep_offset),
    .so_rep_dropped   (so_rep_dropped),
    .stat_sel         (stat_sel),
    .stat_value       (stat_value),
    .queue_empty      (queue_empty),
    .merger_idle      (merger_idle),
    .stat_idle        (stat_idle),
    .spill_idle       (spill_idle),
    .axi_idle         (axi_idle),
    .rast_beats       (rast_beats),
    .so_dropped       (so_dropped),
    .so_offset        (so_offset),
    .axi_errors       (axi_errors),
    .cmd_errors       (cmd_errors),
    .reading          (reading),
    .reading_count    (reading_count),
    .reading_new      (reading_new),
    .sensor_report    (sensor_report),
    .alert_threshold  (alert_threshold),
    .alert_enable     (alert_enable),
    .alert_update     (alert_update)
  );

  // primitive-order queue
  gsr_order_queue u_order (
    .clk         (clk),
    .rst_n       (unit_rst_n[UNIT_ORDER]),
    .scan_en     (scan_en),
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

  // order merger and rasterizer port
  assign rast_valid = merger_rast_valid & port_enable[PORT_RAST];

  gsr_merger u_merger (
    .clk              (clk),
    .rst_n            (unit_rst_n[UNIT_MERGER]),
    .scan_en          (scan_en),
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
    .rast_valid       (merger_rast_valid),
    .rast_data        (rast_data),
    .rast_last        (rast_last),
    .rast_credit      (rast_credit & port_enable[PORT_RAST]),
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

  // spill readback buffer
  gsr_readback u_readback (
    .clk              (clk),
    .rst_n            (unit_rst_n[UNIT_READBACK]),
    .scan_en          (scan_en),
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
    .line_free        (line_free),
    .rb_req           (rb_req),
    .rb_slice         (rb_slice),
    .rb_last          (rb_last),
    .rb_ready         (rb_ready),
    .rb_ready_two     (rb_ready_two),
    .rb_half          (rb_half),
    .rb_busy          (rb_busy),
    .rb_valid         (rb_valid),
    .rb_data          (rb_data),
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

  // spill write combiner
  gsr_spill_combiner u_combiner (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_COMBINER]),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_spill    (out_spill),
    .out_last     (out_last),
    .out_data     (out_data),
    .spl_credit   (spl_credit),
    .spl_clear    (spl_clear),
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
    .spill_idle   (combiner_idle)
  );

  assign spill_idle = combiner_idle & readback_idle;

  // streamout buffer
  gsr_streamout_buffer u_streamout (
    .clk       (clk),
    .rst_n     (unit_rst_n[UNIT_STREAMOUT]),
    .scan_en   (scan_en),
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

  // AXI4 master, handshakes gated by the port's enable
  assign axi_awvalid = master_awvalid & port_enable[PORT_AXI];
  assign axi_wvalid = master_wvalid & port_enable[PORT_AXI];
  assign axi_bready = master_bready & port_enable[PORT_AXI];
  assign axi_arvalid = master_arvalid & port_enable[PORT_AXI];
  assign axi_rready = master_rready & port_enable[PORT_AXI];

  gsr_axi_master u_axi (
    .clk         (clk),
    .rst_n       (unit_rst_n[UNIT_AXI]),
    .scan_en     (scan_en),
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
    .axi_awvalid (master_awvalid),
    .axi_awready (axi_awready & port_enable[PORT_AXI]),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (master_wvalid),
    .axi_wready  (axi_wready & port_enable[PORT_AXI]),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid & port_enable[PORT_AXI]),
    .axi_bready  (master_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (master_arvalid),
    .axi_arready (axi_arready & port_enable[PORT_AXI]),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid & port_enable[PORT_AXI]),
    .axi_rready  (master_rready)
  );

  // sensor
  gsr_sensor_if u_sensor_if (
    .clk           (clk),
    .rst_n         (unit_rst_n[UNIT_SENSOR]),
    .sensor_enable (sensor_enable),
    .sensor_trim   (sensor_trim),
    .ts_enable     (ts_enable),
    .ts_trim       (ts_trim),
    .ts_reading    (ts_reading),
    .ts_valid      (ts_valid),
    .reading       (reading),
    .reading_count (reading_count),
    .reading_new   (reading_new)
  );

  thermal_sensor u_sensor (
    .clk      (clk),
    .enable   (ts_enable),
    .trim     (ts_trim),
    .reading  (ts_reading),
    .valid    (ts_valid),
    .conv_clk (ts_conv_clk)
  );

endmodule
