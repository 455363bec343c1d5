module gsr_merger_output
  import gsr_merger_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  slot_tag_t     tag,
  input  logic [3:0]    out_valid,
  input  logic [3:0]    out_spill,
  input  logic [3:0]    out_last,
  input  logic [1023:0] out_data,
  input  logic          rb_valid,
  input  logic [255:0]  rb_data,

  input  settings_t     settings,
  input  logic          settings_flush,
  output logic          settings_applied,

  output logic          drop,
  output logic          tracked_done,
  output logic          surprise,
  output logic          astray,
  output logic          credit_release,
  output logic          slot_release,

  output logic          rast_valid,
  output logic [255:0]  rast_data,
  output logic          rast_last,

  output logic          so_valid,
  output logic [34:0]   so_addr,
  output logic [255:0]  so_data,

  output logic          so_rep_valid,
  input  logic          so_rep_ready,
  output logic [31:0]   so_rep_offset,
  output logic [23:0]   so_rep_dropped,
  output logic          report_done,

  output logic [31:0]   rast_beats,
  output logic [31:0]   so_dropped,
  output logic [31:0]   so_offset,
  output logic          output_idle
);

  slot_tag_t    stage [2:4];

  logic         slice_hit;
  logic         used;
  logic         last;
  logic [255:0] beat;

  logic         apply;

  logic         so_enable;
  logic         rast_enable;
  logic         overflow;
  logic [34:0]  base;
  logic [26:0]  size;
  logic [26:0]  offset;
  logic [27:0]  position;
  logic [31:0]  dropped;
  logic         fits;
  logic         write;
  logic         copy;
  logic [26:0]  offset_next;
  logic [31:0]  dropped_next;

  logic         select_load;
  logic         select_clk;
  logic         select_rast;
  logic         select_last;
  logic [255:0] select_data;
  logic         output_clk;
  logic         report_valid;
  logic [26:0]  report_offset;
  logic [23:0]  report_dropped;
  logic [31:0]  beats_sent;

  // allowance pipeline, aligned with the slices' read latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage[2] <= '0;
      stage[3] <= '0;
      stage[4] <= '0;
    end else begin
      stage[2] <= tag;
      stage[3] <= stage[2];
      stage[4] <= stage[3];
    end
  end

  // beat stage, the allowance's use and its source
  assign slice_hit = |(stage[4].source[3:0] & out_valid & ~out_spill);
  assign used = stage[4].valid && (stage[4].source[4] ? rb_valid : slice_hit);
  assign last = stage[4].source[4] ? stage[4].spill_last : |(stage[4].source[3:0] & out_last);

  always_comb begin
    beat = stage[4].source[4] ? rb_data : '0;
    for (int n = 0; n < 4; n++) begin
      beat = beat | (stage[4].source[n] ? out_data[n * 256 +: 256] : '0);
    end
  end

  // streamout copy, written within the buffer and kept when the strip closes and fits
  assign fits = !overflow && (position < {1'b0, size});
  assign write = so_enable && fits;
  assign copy = used && so_enable;

  always_comb begin
    offset_next = offset;
    dropped_next = dropped;
    if (copy && last) begin
      if (fits) begin
        offset_next = 27'(position + 28'd1);
      end else begin
        dropped_next = dropped + 32'd1;
      end
    end
    if (apply && settings.offset_set) begin
      offset_next = settings.offset;
    end
    if (apply && settings.clear) begin
      dropped_next = 32'd0;
    end
  end

  assign apply = stage[4].marker || settings_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      so_enable <= 1'b0;
      rast_enable <= 1'b1;
      overflow <= 1'b0;
      base <= 35'd0;
      size <= 27'd0;
      offset <= 27'd0;
      position <= 28'd0;
      dropped <= 32'd0;
    end else begin
      offset <= offset_next;
      dropped <= dropped_next;
      if (copy) begin
        if (!last) begin
          position <= position + 28'd1;
        end else if (fits) begin
          position <= position + 28'd1;
        end else begin
          position <= {1'b0, offset};
          overflow <= 1'b1;
        end
      end
      if (apply) begin
        if (settings.base_set) begin
          base <= settings.base;
        end
        if (settings.size_set) begin
          size <= settings.size;
        end
        if (settings.offset_set) begin
          position <= {1'b0, settings.offset};
        end
        if (settings.control) begin
          so_enable <= settings.so_enable;
          rast_enable <= settings.rast_enable;
        end
        if (settings.base_set || settings.size_set || settings.offset_set || settings.control) begin
          overflow <= 1'b0;
        end
      end
    end
  end

  // status report, taken by the status encoder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else if (apply && settings.report) begin
      report_valid <= 1'b1;
    end else if (so_rep_ready) begin
      report_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (apply && settings.report) begin
      report_offset <= offset_next;
      report_dropped <= dropped_next[23:0];
    end
  end

  // select register, one of five sources, and the streamout write
  assign select_load = used;

  gsr_clock_gate u_select_gate (
    .clk          (clk),
    .enable       (select_load),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data <= beat;
    select_last <= last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_rast <= 1'b0;
      so_valid <= 1'b0;
      drop <= 1'b0;
      tracked_done <= 1'b0;
      surprise <= 1'b0;
      astray <= 1'b0;
      credit_release <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      select_rast <= used && rast_enable;
      so_valid <= used && write;
      drop <= stage[4].valid && !used;
      tracked_done <= stage[4].valid && stage[4].tracked;
      surprise <= stage[4].expected && !used;
      astray <= stage[4].expected && !stage[4].tracked && !used;
      credit_release <= stage[4].credit && !(used && rast_enable);
      slot_release <= stage[4].slot && !(used && write);
    end
  end

  always_ff @(posedge clk) begin
    if (used && write) begin
      so_addr <= base + {7'd0, position};
    end
  end

  // rasterizer output register
  gsr_clock_gate u_output_gate (
    .clk          (clk),
    .enable       (select_rast),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rast_data <= select_data;
    rast_last <= select_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rast_valid <= 1'b0;
      beats_sent <= 32'd0;
    end else begin
      rast_valid <= select_rast;
      if (rast_valid) begin
        beats_sent <= beats_sent + 32'd1;
      end
    end
  end

  assign settings_applied = apply;
  assign so_data = select_data;
  assign so_rep_valid = report_valid;
  assign so_rep_offset = {5'd0, report_offset};
  assign so_rep_dropped = report_dropped;
  assign report_done = report_valid && so_rep_ready;
  assign rast_beats = beats_sent;
  assign so_dropped = dropped;
  assign so_offset = {5'd0, offset};
  assign output_idle = !tag.valid && !stage[2].valid && !stage[3].valid && !stage[4].valid
                     && !tag.marker && !stage[2].marker && !stage[3].marker && !stage[4].marker
                     && !select_rast && !rast_valid && !so_valid && !report_valid;

endmodule
