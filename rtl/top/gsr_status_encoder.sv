module gsr_status_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [63:0]  sts_data,

  input  logic         reg_rd_valid,
  input  logic [7:0]   reg_rd_addr,
  input  logic         reading_rd_valid,
  output logic         sts_room,

  input  logic         so_rep_valid,
  output logic         so_rep_ready,
  input  logic [31:0]  so_rep_offset,
  input  logic [23:0]  so_rep_dropped,

  output logic [1:0]   stat_sel,
  input  logic [127:0] stat_value,

  input  logic         queue_empty,
  input  logic         merger_idle,
  input  logic [3:0]   stat_idle,
  input  logic         spill_idle,
  input  logic         axi_idle,

  input  logic [31:0]  rast_beats,
  input  logic [31:0]  so_dropped,
  input  logic [31:0]  so_offset,
  input  logic [31:0]  axi_errors,
  input  logic [31:0]  cmd_errors,
  input  logic [11:0]  reading,
  input  logic [15:0]  reading_count,
  input  logic         reading_new,
  input  logic         sensor_report,

  input  logic [11:0]  alert_threshold,
  input  logic         alert_enable,
  input  logic         alert_update
);

  localparam logic [3:0] KIND_REG = 4'd1;
  localparam logic [3:0] KIND_READING = 4'd2;
  localparam logic [3:0] KIND_SO_STATUS = 4'd3;
  localparam logic [3:0] KIND_ALERT = 4'd4;

  logic        request;
  logic [3:0]  stage_valid;
  logic [2:0]  stage_register;
  logic [7:0]  stage_address [3];
  logic [1:0]  select;
  logic [63:0] result;

  logic [31:0] slice_value;
  logic [31:0] register_value;
  logic [31:0] reading_value;
  logic [63:0] reading_word;

  logic        so_held;
  logic        so_ready;
  logic [63:0] so_word;
  logic        reading_pending;
  logic        so_wait;

  logic        hit;
  logic        qualify;
  logic        raise;
  logic        defer;
  logic        alert_sent;
  logic        resend;
  logic        alert;
  logic        alert_pending;
  logic        alert_held;
  logic        alert_deferred;
  logic        head_alert;
  logic [63:0] alert_word;

  logic [63:0] entry [4];
  logic        head_valid;
  logic [2:0]  count;
  logic [2:0]  reserved;
  logic        room;
  logic        dequeue;
  logic        space_ok;
  logic        write_result;
  logic        write_so;
  logic        write_reading;
  logic        write_alert;
  logic        write;
  logic [63:0] write_word;
  logic [2:0]  count_next;
  logic [2:0]  reserved_next;
  logic [3:0]  entry_load;
  logic        result_clk;
  logic        so_clk;

  // read pipeline: stat_sel in the cycle after the request, stat_value two cycles later
  assign request = reg_rd_valid | reading_rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], request};
    end
  end

  always_ff @(posedge clk) begin
    stage_register <= {stage_register[1:0], reg_rd_valid};
    stage_address[0] <= reg_rd_addr;
    stage_address[1] <= stage_address[0];
    stage_address[2] <= stage_address[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 2'd0;
    end else if (reg_rd_valid) begin
      select <= reg_rd_addr[1:0];
    end
  end

  // register multiplexer
  assign slice_value = stat_value[stage_address[2][3:2] * 32 +: 32];
  assign reading_value = {reading_count, 4'd0, reading};
  assign reading_word = {KIND_READING, 28'd0, reading_value};
  assign alert_word = {KIND_ALERT, 28'd0, reading_count, 3'd0, alert_deferred, reading};

  always_comb begin
    case (stage_address[2])
      8'h10: register_value = rast_beats;
      8'h11: register_value = so_dropped;
      8'h12: register_value = so_offset;
      8'h13: register_value = axi_errors;
      8'h14: register_value = cmd_errors;
      8'h15: register_value = reading_value;
      8'h16: register_value = {24'd0, axi_idle, spill_idle, stat_idle, merger_idle, queue_empty};
      8'h17: register_value = {14'd0, alert, alert_enable, 4'd0, alert_threshold};
      default: register_value = 32'd0;
    endcase
    if (stage_address[2][7:4] == 4'd0) begin
      register_value = slice_value;
    end
  end

  gsr_clock_gate u_result_gate (
    .clk          (clk),
    .enable       (stage_valid[2]),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (stage_register[2]) begin
      result <= {KIND_REG, 12'd0, stage_address[2], 8'd0, register_value};
    end else begin
      result <= reading_word;
    end
  end

  // streamout report holding register
  gsr_clock_gate u_so_gate (
    .clk          (clk),
    .enable       (so_rep_valid & so_ready),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (so_clk)
  );

  always_ff @(posedge so_clk) begin
    so_word <= {KIND_SO_STATUS, 4'd0, so_rep_dropped, so_rep_offset};
  end

  // temperature alert: one alert word at a time, so that its own place in the queue is always free
  assign hit = alert_enable & (reading >= alert_threshold);
  assign qualify = reading_new & hit & (~alert | alert_update);
  assign raise = qualify & ~alert_held;
  assign defer = qualify & alert_held;
  assign alert_sent = dequeue & head_alert;
  assign resend = alert_sent & (alert_deferred | defer);

  // A crossing while a word is held is remembered and sent as one more word once the held one has left. The flag
  // stays set until that word is written, so that the word carries it in bit 12.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert <= 1'b0;
      alert_pending <= 1'b0;
      alert_held <= 1'b0;
      alert_deferred <= 1'b0;
    end else begin
      alert <= qualify | (alert & ~alert_update & ~(reading_new & ~hit));
      alert_pending <= raise | resend | (alert_pending & ~write_alert);
      alert_held <= raise | resend | (alert_held & ~alert_sent);
      alert_deferred <= defer | (alert_deferred & ~write_alert);
    end
  end

  // queue writes: results were reserved by sts_room, an alert word has the fourth place, and the others need a
  // free place beyond the reservations among the other three
  assign dequeue = head_valid & sts_ready;

  // While an SO_STATUS word waits, sts_room is held low, so that register reads passed on back to back cannot keep
  // every shared place reserved and the word finds one once the answers have left.
  assign so_wait = (so_held & ~write_so) | (so_rep_valid & so_ready);
  assign head_alert = entry[0][63:60] == KIND_ALERT;
  assign space_ok = ({1'b0, reserved} + {3'd0, request} + {3'd0, room}) <= 4'd2;
  assign write_result = stage_valid[3];
  assign write_alert = alert_pending & ~write_result;
  assign write_so = so_held & space_ok & ~write_result & ~write_alert;
  assign write_reading = reading_pending & space_ok & ~write_result & ~write_alert & ~write_so;
  assign write = write_result | write_alert | write_so | write_reading;

  // The alert word takes the reading register when it is written, one or two cycles after the raise. The next
  // capture is at least 39 cycles away, since the strobe must fall and rise again on the conversion clock.
  always_comb begin
    if (write_result) begin
      write_word = result;
    end else if (write_alert) begin
      write_word = alert_word;
    end else if (write_so) begin
      write_word = so_word;
    end else begin
      write_word = reading_word;
    end
  end

  assign count_next = count - {2'd0, dequeue} + {2'd0, write};
  assign reserved_next = reserved + {2'd0, request} - {2'd0, dequeue & ~head_alert} + {2'd0, write_so | write_reading};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      reserved <= 3'd0;
      room <= 1'b1;
      head_valid <= 1'b0;
      so_held <= 1'b0;
      so_ready <= 1'b1;
      reading_pending <= 1'b0;
    end else begin
      count <= count_next;
      reserved <= reserved_next;
      room <= (reserved_next <= 3'd2) & ~so_wait;
      head_valid <= count_next != 3'd0;
      so_held <= so_wait;
      so_ready <= ~so_wait;
      // the word takes the newest reading, and a reading that finds no free place is not sent
      if (write_reading) begin
        reading_pending <= 1'b0;
      end else if (reading_new && sensor_report) begin
        reading_pending <= 1'b1;
      end else if (!space_ok) begin
        reading_pending <= 1'b0;
      end
    end
  end

  // status queue, head in entry 0
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_clk;
    logic        write_here;
    logic [63:0] stored;

    if (index < 3) begin : g_shift
      assign write_here = write & (count_next == 3'(index + 1));
      assign entry_load[index] = dequeue | write_here;
    end else begin : g_last
      assign write_here = write & (count_next == 3'd4);
      assign entry_load[index] = write_here;
    end

    gsr_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (entry_load[index]),
      .reset_active (~rst_n),
      .scan_en      (scan_en),
      .gclk         (entry_clk)
    );

    if (index < 3) begin : g_shift_data
      always_ff @(posedge entry_clk) begin
        if (write_here) begin
          stored <= write_word;
        end else begin
          stored <= entry[index + 1];
        end
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clk) begin
        stored <= write_word;
      end
    end

    assign entry[index] = stored;
  end

  assign sts_valid = head_valid;
  assign sts_data = entry[0];
  assign sts_room = room;
  assign so_rep_ready = so_ready;
  assign stat_sel = select;

endmodule
