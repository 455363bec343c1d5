module gsr_merger
  import gsr_merger_pkg::*;
#(
  parameter int RAST_CREDITS = 16,
  parameter int SO_SLOTS = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          head_valid,
  input  logic [63:0]   head_data,
  output logic          pop,
  output logic [7:0]    grant_index,

  output logic [3:0]    mrg_grant,
  output logic [47:0]   mrg_count,
  output logic [3:0]    mrg_read,
  output logic [3:0]    mrg_skip,
  input  logic [3:0]    desc_start,
  input  logic [3:0]    desc_spill,
  input  logic [3:0]    desc_close,
  input  logic [23:0]   desc_count,
  input  logic [3:0]    desc_cut,
  input  logic [3:0]    out_valid,
  input  logic [3:0]    out_spill,
  input  logic [3:0]    out_last,
  input  logic [1023:0] out_data,

  output logic          rb_req,
  output logic [1:0]    rb_slice,
  output logic          rb_last,
  input  logic [3:0]    rb_ready,
  input  logic [3:0]    rb_ready_two,
  input  logic [3:0]    rb_half,
  input  logic [1:0]    rb_busy,
  input  logic          rb_valid,
  input  logic [255:0]  rb_data,

  input  logic [1:0]    record_slice,
  input  logic [3:0]    record_index,
  output logic [8:0]    record_entry,
  output logic [27:0]   record_fill,
  output logic [27:0]   record_first,
  output logic          plan_active,
  output logic [1:0]    plan_slice,
  output logic [11:0]   plan_left,
  output logic          plan_spill,
  output logic [1:0]    plan_spill_slice,
  output logic [4:0]    plan_spill_lines,

  output logic          rast_valid,
  output logic [255:0]  rast_data,
  output logic          rast_last,
  input  logic          rast_credit,

  output logic          so_valid,
  output logic [34:0]   so_addr,
  output logic [255:0]  so_data,
  input  logic          so_free,

  output logic          so_rep_valid,
  input  logic          so_rep_ready,
  output logic [31:0]   so_rep_offset,
  output logic [23:0]   so_rep_dropped,

  output logic [31:0]   rast_beats,
  output logic [31:0]   so_dropped,
  output logic [31:0]   so_offset,
  output logic          merger_idle
);

  logic [3:0]  start;
  logic [3:0]  spill;
  logic [3:0]  close;
  logic [23:0] count;
  logic [3:0]  cut;
  logic        credit_return;
  logic [3:0]  short_recent;
  logic [4:0]  short_timer [4];
  logic [3:0]  pressure [4];
  logic [3:0]  pressure_next [4];
  logic [3:0]  joined;
  logic [3:0]  ending;

  logic [3:0]  record_present;
  logic [3:0]  record_closed;
  logic [3:0]  record_spill;
  logic [3:0]  record_cut;
  logic [23:0] record_count;
  logic [3:0]  record_take;
  logic [3:0]  record_take_open;
  logic [3:0]  record_open_ring;
  logic [8:0]  entry [4];

  logic        item_room;
  logic        item_push;
  item_t       item;
  logic        settings_applied;
  settings_t   settings;
  logic        settings_flush;
  logic        group_waiting;
  logic        planner_idle;
  logic        switch_ready;
  logic        switch_behind;
  logic [3:0]  settled;
  logic [1:0]  switch_slice;
  item_t       switch_item;
  logic        switch_taken;

  logic [11:0] grant_count;
  slot_tag_t   tag;
  logic        issuer_idle;

  logic        drop;
  logic        tracked_done;
  logic        surprise;
  logic        astray;
  logic        credit_release;
  logic        slot_release;
  logic        report_done;
  logic        output_idle;
  logic        idle;

  // slice strip messages and the rasterizer credit, captured before use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 4'd0;
      close <= 4'd0;
      credit_return <= 1'b0;
    end else begin
      start <= desc_start;
      close <= desc_close;
      credit_return <= rast_credit;
    end
  end

  // recent strips of one beat, and closes coming faster than one in two cycles. Each close that the slice
  // stages takes a descriptor SRAM cycle from the window refill, so a burst of them can leave the window empty
  // behind the strip being read. The pressure count rises by two at each close and falls by one a cycle.
  // An empty invocation that joined the descriptor entry before it in the slice, which its cut flag shows, takes
  // no SRAM cycle, so it does not count.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      joined[n] = close[n] && start[n] && (count[n * 6 +: 6] == 6'd0) && cut[n];
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      pressure_next[n] = pressure[n];
      if (close[n] && !joined[n] && (pressure[n] < 4'd14)) begin
        pressure_next[n] = pressure[n] + 4'd2;
      end
      if (pressure_next[n] != 4'd0) begin
        pressure_next[n] = pressure_next[n] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        short_timer[n] <= 5'd0;
        pressure[n] <= 4'd0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        pressure[n] <= pressure_next[n];
        if ((close[n] && (count[n * 6 +: 6] == 6'd1)) || (pressure_next[n] >= 4'd4)) begin
          short_timer[n] <= 5'd31;
        end else if (short_timer[n] != 5'd0) begin
          short_timer[n] <= short_timer[n] - 5'd1;
        end
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_short
    assign short_recent[n] = short_timer[n] != 5'd0;
  end

  // captured closes of strips of three beats or more that end their invocation
  for (genvar n = 0; n < 4; n++) begin : g_ending
    assign ending[n] = close[n] && !cut[n] && (count[n * 6 +: 6] > 6'd2);
  end

  always_ff @(posedge clk) begin
    spill <= desc_spill;
    count <= desc_count;
    cut <= desc_cut;
  end

  // strips started and not yet planned, one record store for each slice
  for (genvar n = 0; n < 4; n++) begin : g_records
    gsr_merger_records u_records (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .start        (start[n]),
      .spill        (spill[n]),
      .close        (close[n]),
      .count        (count[n * 6 +: 6]),
      .cut          (cut[n]),
      .take         (record_take[n]),
      .take_open    (record_take_open[n]),
      .head_present (record_present[n]),
      .head_closed  (record_closed[n]),
      .head_spill   (record_spill[n]),
      .head_cut     (record_cut[n]),
      .head_count   (record_count[n * 6 +: 6]),
      .head_open_ring (record_open_ring[n]),
      .read_index   (record_index),
      .read_entry   (entry[n]),
      .fill         (record_fill[n * 7 +: 7]),
      .first        (record_first[n * 7 +: 7])
    );
  end

  assign record_entry = entry[record_slice];

  // tokens and records to work items
  gsr_merger_planner u_planner (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .pop              (pop),
    .grant_index      (grant_index),
    .record_present   (record_present),
    .record_closed    (record_closed),
    .record_spill     (record_spill),
    .record_cut       (record_cut),
    .record_count     (record_count),
    .record_take      (record_take),
    .record_take_open (record_take_open),
    .record_open_ring (record_open_ring),
    .item_room        (item_room),
    .item_push        (item_push),
    .item             (item),
    .ending           (ending),
    .switch_ready     (switch_ready),
    .switch_behind    (switch_behind),
    .settled          (settled),
    .switch_slice     (switch_slice),
    .switch_item      (switch_item),
    .switch_taken     (switch_taken),
    .settings_applied (settings_applied),
    .drained          (idle),
    .settings         (settings),
    .settings_flush   (settings_flush),
    .group_waiting    (group_waiting),
    .plan_active      (plan_active),
    .plan_slice       (plan_slice),
    .plan_left        (plan_left),
    .plan_spill       (plan_spill),
    .plan_spill_slice (plan_spill_slice),
    .plan_spill_lines (plan_spill_lines),
    .planner_idle     (planner_idle)
  );

  // grants, read allowances and readback requests
  gsr_merger_issuer #(
    .RAST_CREDITS (RAST_CREDITS),
    .SO_SLOTS     (SO_SLOTS)
  ) u_issuer (
    .clk              (clk),
    .rst_n            (rst_n),
    .item_push        (item_push),
    .item             (item),
    .item_room        (item_room),
    .switch_ready     (switch_ready),
    .switch_behind    (switch_behind),
    .settled          (settled),
    .switch_slice     (switch_slice),
    .switch_item      (switch_item),
    .switch_taken     (switch_taken),
    .settings         (settings),
    .settings_flush   (settings_flush),
    .rb_ready         (rb_ready),
    .rb_ready_two     (rb_ready_two),
    .rb_half          (rb_half),
    .rb_busy          (rb_busy),
    .credit_return    (credit_return),
    .so_free          (so_free),
    .short_recent     (short_recent),
    .drop             (drop),
    .tracked_done     (tracked_done),
    .surprise         (surprise),
    .astray           (astray),
    .credit_release   (credit_release),
    .slot_release     (slot_release),
    .report_ready     (so_rep_ready),
    .report_done      (report_done),
    .mrg_grant        (mrg_grant),
    .mrg_count        (grant_count),
    .mrg_read         (mrg_read),
    .mrg_skip         (mrg_skip),
    .rb_req           (rb_req),
    .rb_slice         (rb_slice),
    .rb_last          (rb_last),
    .tag              (tag),
    .issuer_idle      (issuer_idle)
  );

  assign mrg_count = {4{grant_count}};

  // beat stage, select register, streamout copy and rasterizer output
  gsr_merger_output u_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tag              (tag),
    .out_valid        (out_valid),
    .out_spill        (out_spill),
    .out_last         (out_last),
    .out_data         (out_data),
    .rb_valid         (rb_valid),
    .rb_data          (rb_data),
    .settings         (settings),
    .settings_flush   (settings_flush),
    .settings_applied (settings_applied),
    .drop             (drop),
    .tracked_done     (tracked_done),
    .surprise         (surprise),
    .astray           (astray),
    .credit_release   (credit_release),
    .slot_release     (slot_release),
    .rast_valid       (rast_valid),
    .rast_data        (rast_data),
    .rast_last        (rast_last),
    .so_valid         (so_valid),
    .so_addr          (so_addr),
    .so_data          (so_data),
    .so_rep_valid     (so_rep_valid),
    .so_rep_ready     (so_rep_ready),
    .so_rep_offset    (so_rep_offset),
    .so_rep_dropped   (so_rep_dropped),
    .report_done      (report_done),
    .rast_beats       (rast_beats),
    .so_dropped       (so_dropped),
    .so_offset        (so_offset),
    .output_idle      (output_idle)
  );

  // every beat has left, and no token waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= planner_idle && issuer_idle && output_idle && !head_valid;
    end
  end

  assign merger_idle = idle && !group_waiting;

endmodule
