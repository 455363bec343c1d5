module gsr_slice #(
  parameter int RING_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         emit_valid,
  output logic         emit_ready,
  input  logic [255:0] emit_data,
  input  logic         emit_cut,
  input  logic         emit_end,
  input  logic         emit_empty,
  output logic         out_valid,
  output logic         out_spill,
  output logic         out_last,
  output logic [255:0] out_data,
  input  logic         mrg_grant,
  input  logic [11:0]  mrg_count,
  input  logic         mrg_read,
  input  logic         mrg_skip,
  output logic         desc_start,
  output logic         desc_spill,
  output logic         desc_close,
  output logic [5:0]   desc_count,
  output logic         desc_cut,
  input  logic         spl_credit,
  input  logic         spl_clear,
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_kind,
  input  logic [11:0]  cfg_data,
  input  logic [1:0]   stat_sel,
  output logic [31:0]  stat_value,
  output logic         stat_idle
);

  // last stage of the reset distribution, inside the slice
  logic         rst_n_stage;

  // merger and combiner inputs
  logic         grant_request;
  logic [11:0]  grant_count;
  logic         read_request;
  logic         skip_request;
  logic         credit_pulse;
  logic         credit_clear;

  // emit input
  logic         pop;
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_cut;
  logic         head_end;
  logic         head_empty;
  logic         input_drained;

  // configuration
  logic         invocation_ready;
  logic [5:0]   max_length;
  logic [5:0]   limit_minus_one;
  logic [21:0]  started_index;

  // ring write control
  logic         ring_write;
  logic [9:0]   write_address;
  logic         spill_beat;
  logic         beat_close;
  logic         entry_start;
  logic [21:0]  start_index;
  logic         start_spill;
  logic         entry_close;
  logic         close_needs_stage;
  logic [5:0]   close_count;
  logic         strip_open;
  logic         open_spill;
  logic [21:0]  open_index;
  logic [5:0]   open_count;
  logic         invocation_start;
  logic         invocation_open;
  logic         ring_empty;
  logic         event_ring_strip;
  logic         event_spill_strip;
  logic         event_overlong;
  logic         event_invocation;

  // descriptor queue and read control
  logic [1:0]   window_valid;
  logic [1:0]   window_spill;
  logic [1:0]   window_closed;
  logic [1:0]   window_granted;
  logic [1:0]   window_readable;
  logic [1:0]   window_one_left;
  logic [1:0]   window_whole;
  logic         start_direct;
  logic         empty_joins;
  logic         outside_stays;
  logic         descriptor_room;
  logic         queue_empty;
  logic         read_fire;
  logic         read_next;
  logic         read_last;
  logic         retire_head;
  logic         retire_next;
  logic [9:0]   read_address;

  // ring and output
  logic [255:0] ring_data;
  logic         hold_valid;
  logic         ring_beat_next;

  // chains are stitched after placement
  assign scan_out = 2'b00;

  always_ff @(posedge clk) begin
    rst_n_stage <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_stage) begin
      grant_request <= 1'b0;
      grant_count <= '0;
      read_request <= 1'b0;
      skip_request <= 1'b0;
      credit_pulse <= 1'b0;
      credit_clear <= 1'b0;
    end else begin
      grant_request <= mrg_grant;
      grant_count <= mrg_count;
      read_request <= mrg_read;
      skip_request <= mrg_skip;
      credit_pulse <= spl_credit;
      credit_clear <= spl_clear;
    end
  end

  gsr_slice_input u_input (
    .clk        (clk),
    .rst_n      (rst_n_stage),
    .scan_en    (scan_en),
    .emit_valid (emit_valid),
    .emit_data  (emit_data),
    .emit_cut   (emit_cut),
    .emit_end   (emit_end),
    .emit_empty (emit_empty),
    .emit_ready (emit_ready),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_cut   (head_cut),
    .head_end   (head_end),
    .head_empty (head_empty),
    .drained    (input_drained)
  );

  gsr_slice_config u_config (
    .clk              (clk),
    .rst_n            (rst_n_stage),
    .cfg_valid        (cfg_valid),
    .cfg_kind         (cfg_kind),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready),
    .invocation_start (invocation_start),
    .invocation_open  (invocation_open),
    .invocation_ready (invocation_ready),
    .started_index    (started_index),
    .max_length       (max_length),
    .limit_minus_one  (limit_minus_one)
  );

  gsr_slice_write u_write (
    .clk               (clk),
    .rst_n             (rst_n_stage),
    .head_valid        (head_valid),
    .head_cut          (head_cut),
    .head_end          (head_end),
    .head_empty        (head_empty),
    .invocation_ready  (invocation_ready),
    .max_length        (max_length),
    .limit_minus_one   (limit_minus_one),
    .descriptor_room   (descriptor_room),
    .ring_beat_next    (ring_beat_next),
    .read_fire         (read_fire),
    .credit_pulse      (credit_pulse),
    .credit_clear      (credit_clear),
    .started_index     (started_index),
    .start_direct      (start_direct),
    .outside_stays     (outside_stays),
    .empty_joins       (empty_joins),
    .pop               (pop),
    .ring_write        (ring_write),
    .write_address     (write_address),
    .spill_beat        (spill_beat),
    .beat_close        (beat_close),
    .entry_start       (entry_start),
    .start_index       (start_index),
    .start_spill       (start_spill),
    .entry_close       (entry_close),
    .close_needs_stage (close_needs_stage),
    .close_count       (close_count),
    .strip_open        (strip_open),
    .open_spill        (open_spill),
    .open_index        (open_index),
    .open_count        (open_count),
    .invocation_start  (invocation_start),
    .invocation_open   (invocation_open),
    .ring_empty        (ring_empty),
    .desc_start        (desc_start),
    .desc_spill        (desc_spill),
    .desc_close        (desc_close),
    .desc_count        (desc_count),
    .desc_cut          (desc_cut),
    .event_ring_strip  (event_ring_strip),
    .event_spill_strip (event_spill_strip),
    .event_overlong    (event_overlong),
    .event_invocation  (event_invocation)
  );


  gsr_slice_desc_queue u_desc_queue (
    .clk             (clk),
    .rst_n           (rst_n_stage),
    .entry_start     (entry_start),
    .start_spill     (start_spill),
    .start_index     (start_index),
    .entry_close       (entry_close),
    .invocation_start  (invocation_start),
    .close_needs_stage (close_needs_stage),
    .close_count     (close_count),
    .ring_write      (ring_write),
    .open_spill      (open_spill),
    .open_index      (open_index),
    .open_count      (open_count),
    .grant_request   (grant_request),
    .grant_count     (grant_count),
    .read_fire       (read_fire),
    .read_next       (read_next),
    .retire_head     (retire_head),
    .retire_next     (retire_next),
    .head_valid      (window_valid),
    .head_spill      (window_spill),
    .head_closed     (window_closed),
    .head_granted    (window_granted),
    .head_readable   (window_readable),
    .head_one_left   (window_one_left),
    .head_whole      (window_whole),
    .start_direct    (start_direct),
    .empty_joins     (empty_joins),
    .outside_stays   (outside_stays),
    .descriptor_room (descriptor_room),
    .queue_empty     (queue_empty)
  );


  gsr_slice_read u_read (
    .clk           (clk),
    .rst_n         (rst_n_stage),
    .read_request  (read_request),
    .skip_request  (skip_request),
    .head_valid    (window_valid),
    .head_spill    (window_spill),
    .head_closed   (window_closed),
    .head_granted  (window_granted),
    .head_readable (window_readable),
    .head_one_left (window_one_left),
    .head_whole    (window_whole),
    .read_fire     (read_fire),
    .read_next     (read_next),
    .read_last     (read_last),
    .retire_head   (retire_head),
    .retire_next   (retire_next),
    .read_address  (read_address)
  );


  gsr_slice_ring #(
    .RING_BANKS (RING_BANKS)
  ) u_ring (
    .clk           (clk),
    .rst_n         (rst_n_stage),
    .scan_en       (scan_en),
    .write_valid   (ring_write),
    .write_address (write_address),
    .write_data    (head_data),
    .read_valid    (read_fire),
    .read_address  (read_address),
    .read_data     (ring_data),
    .hold_valid    (hold_valid)
  );

  gsr_slice_output u_output (
    .clk            (clk),
    .rst_n          (rst_n_stage),
    .scan_en        (scan_en),
    .read_fire      (read_fire),
    .read_last      (read_last),
    .ring_data      (ring_data),
    .spill_beat     (spill_beat),
    .spill_last     (beat_close),
    .spill_data     (head_data),
    .ring_beat_next (ring_beat_next),
    .out_valid      (out_valid),
    .out_spill      (out_spill),
    .out_last       (out_last),
    .out_data       (out_data)
  );

  gsr_slice_stats u_stats (
    .clk               (clk),
    .rst_n             (rst_n_stage),
    .event_ring_strip  (event_ring_strip),
    .event_spill_strip (event_spill_strip),
    .event_overlong    (event_overlong),
    .event_invocation  (event_invocation),
    .stat_sel          (stat_sel),
    .stat_value        (stat_value)
  );

  // idle for spill region settings
  always_ff @(posedge clk) begin
    if (!rst_n_stage) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= input_drained & ~strip_open & queue_empty & ring_empty & ~hold_valid & ~ring_beat_next & ~read_fire;
    end
  end

endmodule
