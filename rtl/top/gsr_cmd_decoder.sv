module gsr_cmd_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  output logic         tok_valid,
  input  logic         tok_ready,
  output logic [63:0]  tok_data,

  output logic [3:0]   cfg_valid,
  input  logic [3:0]   cfg_ready,
  output logic [3:0]   cfg_kind,
  output logic [47:0]  cfg_data,

  output logic [135:0] spill_base,
  output logic [63:0]  spill_size,
  output logic         spill_update,

  output logic         sensor_enable,
  output logic [7:0]   sensor_trim,
  output logic         sensor_report,

  output logic [11:0]  alert_threshold,
  output logic         alert_enable,
  output logic         alert_update,

  output logic         reg_rd_valid,
  output logic [7:0]   reg_rd_addr,
  output logic         reading_rd_valid,
  input  logic         sts_room,

  input  logic         queue_empty,
  input  logic         merger_idle,
  input  logic [3:0]   stat_idle,
  input  logic         spill_idle,
  input  logic         axi_idle,

  output logic [31:0]  cmd_errors
);

  localparam logic [3:0] OP_ORDER = 4'd1;
  localparam logic [3:0] OP_SLICE_LIMIT = 4'd2;
  localparam logic [3:0] OP_SPILL_BASE = 4'd3;
  localparam logic [3:0] OP_SPILL_SIZE = 4'd4;
  localparam logic [3:0] OP_SO_BASE = 4'd5;
  localparam logic [3:0] OP_SO_REPORT = 4'd9;
  localparam logic [3:0] OP_SENSOR = 4'd10;
  localparam logic [3:0] OP_SENSOR_READ = 4'd11;
  localparam logic [3:0] OP_REG_READ = 4'd12;
  localparam logic [3:0] OP_SENSOR_LIMIT = 4'd13;

  // spill region settings wait for this many cycles of idle flags, to cover their differing delays
  localparam logic [2:0] IDLE_CYCLES = 3'd4;

  logic        held;
  logic        ready;
  logic        ready_next;
  logic        held_next;
  logic        port_valid;
  logic [3:0]  port_op;
  logic [1:0]  port_slice;
  logic        port_free;
  logic        port_ok;
  logic [63:0] word;
  logic        word_clk;
  logic        accept;
  logic        consume;

  logic [3:0]  op;
  logic [1:0]  slice;
  logic        is_order;
  logic        is_limit;
  logic        is_spill_base;
  logic        is_spill_size;
  logic        is_state;
  logic        is_sensor;
  logic        is_sensor_read;
  logic        is_reg_read;
  logic        is_sensor_limit;
  logic        is_unknown;
  logic        need_token;
  logic        need_message;
  logic        need_idle;
  logic        need_room;

  logic        token_free;
  logic        idle_ok;
  logic        dispatch_ok;

  logic        token_valid;
  logic [63:0] token_word;
  logic        token_load;
  logic        token_clk;

  logic        message_valid [4];
  logic        message_kind [4];
  logic [3:0]  message_busy;
  logic [11:0] message_data [4];
  logic [3:0]  message_load;
  logic [11:0] message_value;

  logic [33:0] base [4];
  logic [15:0] size [4];
  logic        size_small;
  logic [15:0] size_value;
  logic        spill_load;
  logic        spill_clk;
  logic        update;

  logic        flags_idle;
  logic        quiet;
  logic [2:0]  idle_run;

  logic        enable;
  logic [7:0]  trim;
  logic        report;
  logic        register_request;
  logic [7:0]  register_address;
  logic        reading_request;
  logic [31:0] errors;
  logic [11:0] threshold;
  logic        limit_enable;
  logic        limit_update;

  // decode of the held word
  assign op = word[63:60];
  assign slice = word[57:56];
  assign is_order = op == OP_ORDER;
  assign is_limit = op == OP_SLICE_LIMIT;
  assign is_spill_base = op == OP_SPILL_BASE;
  assign is_spill_size = op == OP_SPILL_SIZE;
  assign is_state = (op >= OP_SO_BASE) && (op <= OP_SO_REPORT);
  assign is_sensor = op == OP_SENSOR;
  assign is_sensor_read = op == OP_SENSOR_READ;
  assign is_reg_read = op == OP_REG_READ;
  assign is_sensor_limit = op == OP_SENSOR_LIMIT;
  assign is_unknown = (op == 4'd0) || (op > OP_SENSOR_LIMIT);

  assign need_token = is_order | is_state;
  assign need_message = is_order | is_limit;
  assign need_idle = is_spill_base | is_spill_size;
  assign need_room = is_sensor_read | is_reg_read;

  // the token and message registers were free when the word was taken, and nothing else loads them
  assign token_free = ~token_valid | tok_ready;
  assign idle_ok = idle_run == IDLE_CYCLES;
  assign dispatch_ok = (~need_idle | idle_ok) & (~need_room | sts_room);

  assign accept = cmd_valid & ready;
  assign consume = held & dispatch_ok;
  assign held_next = accept | (held & ~consume);

  // the operation waiting at the port, captured without taking the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_op <= cmd_data[63:60];
    port_slice <= cmd_data[57:56];
  end

  // A word stays at the port until what it needs is free, so a spill region word waits there for idle. Since
  // cmd_ready comes from a register, a word is taken only after its operation has been seen at the port. Only
  // the first word after reset is taken at once, when everything is free.
  always_comb begin
    case (port_op)
      OP_ORDER: port_free = token_free & (~message_busy[port_slice] | cfg_ready[port_slice]);
      OP_SLICE_LIMIT: port_free = ~message_busy[port_slice] | cfg_ready[port_slice];
      OP_SPILL_BASE, OP_SPILL_SIZE: port_free = quiet & idle_ok;
      OP_SENSOR_READ, OP_REG_READ: port_free = sts_room;
      default: port_free = ~((port_op >= OP_SO_BASE) & (port_op <= OP_SO_REPORT)) | token_free;
    endcase
  end

  assign port_ok = port_valid & ~held & port_free;
  assign ready_next = ~held_next & (ready | port_ok);

  // command word register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      ready <= 1'b1;
    end else begin
      held <= held_next;
      ready <= ready_next;
    end
  end

  gsr_clock_gate u_word_gate (
    .clk          (clk),
    .enable       (accept),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= cmd_data;
  end

  // order and state tokens
  assign token_load = consume & need_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else if (token_load) begin
      token_valid <= 1'b1;
    end else if (tok_ready) begin
      token_valid <= 1'b0;
    end
  end

  gsr_clock_gate u_token_gate (
    .clk          (clk),
    .enable       (token_load),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_word <= word;
  end

  // slice messages
  assign message_value = is_limit ? {6'd0, word[5:0]} : word[11:0];

  for (genvar n = 0; n < 4; n++) begin : g_message
    assign message_load[n] = consume & need_message & (slice == 2'(n));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        message_valid[n] <= 1'b0;
      end else if (message_load[n]) begin
        message_valid[n] <= 1'b1;
      end else if (cfg_ready[n]) begin
        message_valid[n] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (message_load[n]) begin
        message_kind[n] <= is_limit;
        message_data[n] <= message_value;
      end
    end

    assign message_busy[n] = message_valid[n];
    assign cfg_valid[n] = message_valid[n];
    assign cfg_kind[n] = message_kind[n];
    assign cfg_data[n * 12 +: 12] = message_data[n];
  end

  // idle detection for spill region settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_idle <= 1'b0;
      idle_run <= 3'd0;
    end else begin
      flags_idle <= queue_empty & merger_idle & (&stat_idle) & spill_idle & axi_idle;
      if (!quiet) begin
        idle_run <= 3'd0;
      end else if (!idle_ok) begin
        idle_run <= idle_run + 3'd1;
      end
    end
  end

  assign quiet = flags_idle & ~token_valid & ~(|message_busy);

  // spill region settings, at least 16 lines a region
  assign spill_load = consume & need_idle;
  assign size_small = (word[15:4] == 12'd0) & (word[3:0] != 4'd0);
  assign size_value = {word[15:5], word[4] | size_small, word[3:0] & ~{4{size_small}}};

  gsr_clock_gate u_spill_gate (
    .clk          (clk),
    .enable       (spill_load),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (spill_clk)
  );

  for (genvar n = 0; n < 4; n++) begin : g_spill
    always_ff @(posedge spill_clk) begin
      if (!rst_n) begin
        base[n] <= 34'd0;
        size[n] <= 16'd0;
      end else if (spill_load && slice == 2'(n)) begin
        if (is_spill_base) begin
          base[n] <= word[39:6];
        end
        if (is_spill_size) begin
          size[n] <= size_value;
        end
      end
    end

    assign spill_base[n * 34 +: 34] = base[n];
    assign spill_size[n * 16 +: 16] = size[n];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else begin
      update <= spill_load;
    end
  end

  // sensor settings, status requests and errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      trim <= 8'd0;
      report <= 1'b0;
      register_request <= 1'b0;
      reading_request <= 1'b0;
      errors <= 32'd0;
    end else begin
      if (consume && is_sensor) begin
        enable <= word[0];
        trim <= word[15:8];
        report <= word[16];
      end
      register_request <= consume & is_reg_read;
      reading_request <= consume & is_sensor_read;
      if (consume && is_unknown) begin
        errors <= errors + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume && is_reg_read) begin
      register_address <= word[7:0];
    end
  end

  // temperature alert settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= 12'hFFF;
      limit_enable <= 1'b0;
      limit_update <= 1'b0;
    end else begin
      if (consume && is_sensor_limit) begin
        threshold <= word[11:0];
        limit_enable <= word[16];
      end
      limit_update <= consume & is_sensor_limit;
    end
  end

  assign cmd_ready = ready;
  assign tok_valid = token_valid;
  assign tok_data = token_word;
  assign spill_update = update;
  assign sensor_enable = enable;
  assign sensor_trim = trim;
  assign sensor_report = report;
  assign alert_threshold = threshold;
  assign alert_enable = limit_enable;
  assign alert_update = limit_update;
  assign reg_rd_valid = register_request;
  assign reg_rd_addr = register_address;
  assign reading_rd_valid = reading_request;
  assign cmd_errors = errors;

endmodule
