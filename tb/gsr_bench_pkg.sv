package gsr_bench_pkg;

  localparam int SLICES = 4;
  localparam int RAST_CREDITS = 16;
  localparam int ORDER_QUEUE_TOKENS = 256;
  localparam int RING_BEATS = 1024;
  localparam int L2_READ_CYCLES = 100;
  localparam int L2_WRITE_CYCLES = 50;
  localparam int RESET_MIN_CYCLES = 8;
  localparam int PORT_ENABLE_CYCLES = 7;
  localparam int PORT_ENABLE_CYCLES_TEST = 5;
  localparam int SPILLED_RATE_GOAL = 750;

  typedef logic [255:0] beat_t;

  // command operations
  localparam logic [3:0] OP_ORDER = 4'd1;
  localparam logic [3:0] OP_SLICE_LIMIT = 4'd2;
  localparam logic [3:0] OP_SPILL_BASE = 4'd3;
  localparam logic [3:0] OP_SPILL_SIZE = 4'd4;
  localparam logic [3:0] OP_SO_BASE = 4'd5;
  localparam logic [3:0] OP_SO_SIZE = 4'd6;
  localparam logic [3:0] OP_SO_OFFSET = 4'd7;
  localparam logic [3:0] OP_DRAW_CTRL = 4'd8;
  localparam logic [3:0] OP_SO_REPORT = 4'd9;
  localparam logic [3:0] OP_SENSOR = 4'd10;
  localparam logic [3:0] OP_SENSOR_READ = 4'd11;
  localparam logic [3:0] OP_REG_READ = 4'd12;
  localparam logic [3:0] OP_SENSOR_LIMIT = 4'd13;

  // status kinds
  localparam logic [3:0] KIND_REG = 4'd1;
  localparam logic [3:0] KIND_READING = 4'd2;
  localparam logic [3:0] KIND_SO_STATUS = 4'd3;
  localparam logic [3:0] KIND_ALERT = 4'd4;

  // register addresses
  localparam int REG_RING_STRIPS = 0;
  localparam int REG_SPILL_STRIPS = 1;
  localparam int REG_OVERLONG = 2;
  localparam int REG_INVOCATIONS = 3;
  localparam int REG_RAST_BEATS = 8'h10;
  localparam int REG_SO_DROPPED = 8'h11;
  localparam int REG_SO_OFFSET = 8'h12;
  localparam int REG_AXI_ERRORS = 8'h13;
  localparam int REG_CMD_ERRORS = 8'h14;
  localparam int REG_SENSOR_READING = 8'h15;
  localparam int REG_IDLE = 8'h16;
  localparam int REG_SENSOR_ALERT = 8'h17;

  // command words
  function automatic logic [63:0] cmd_order(int slice, int count);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_ORDER;
    word[57:56] = 2'(slice);
    word[11:0] = 12'(count);
    return word;
  endfunction

  function automatic logic [63:0] cmd_slice_limit(int slice, int limit);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_SLICE_LIMIT;
    word[57:56] = 2'(slice);
    word[5:0] = 6'(limit);
    return word;
  endfunction

  function automatic logic [63:0] cmd_spill_base(int slice, longint unsigned line);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_SPILL_BASE;
    word[57:56] = 2'(slice);
    word[39:6] = 34'(line);
    return word;
  endfunction

  function automatic logic [63:0] cmd_spill_size(int slice, int lines);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_SPILL_SIZE;
    word[57:56] = 2'(slice);
    word[15:0] = 16'(lines);
    return word;
  endfunction

  function automatic logic [63:0] cmd_so_base(longint unsigned beat);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_SO_BASE;
    word[39:5] = 35'(beat);
    return word;
  endfunction

  function automatic logic [63:0] cmd_so_size(longint unsigned beats);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_SO_SIZE;
    word[31:5] = 27'(beats);
    return word;
  endfunction

  function automatic logic [63:0] cmd_so_offset(longint unsigned beats);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_SO_OFFSET;
    word[31:5] = 27'(beats);
    return word;
  endfunction

  function automatic logic [63:0] cmd_draw_ctrl(bit streamout, bit raster);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_DRAW_CTRL;
    word[0] = streamout;
    word[1] = raster;
    return word;
  endfunction

  function automatic logic [63:0] cmd_simple(logic [3:0] op);
    logic [63:0] word;
    word = '0;
    word[63:60] = op;
    return word;
  endfunction

  function automatic logic [63:0] cmd_sensor(bit enable, int trim, bit report);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_SENSOR;
    word[0] = enable;
    word[15:8] = 8'(trim);
    word[16] = report;
    return word;
  endfunction

  function automatic logic [63:0] cmd_sensor_limit(int threshold, bit enable);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_SENSOR_LIMIT;
    word[11:0] = 12'(threshold);
    word[16] = enable;
    return word;
  endfunction

  function automatic logic [63:0] cmd_reg_read(int address);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_REG_READ;
    word[7:0] = 8'(address);
    return word;
  endfunction

  // random numbers
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned rand32();
    longint unsigned x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state = x;
    return x[47:16];
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit rand_percent(int percent);
    return (rand32() % 100) < percent;
  endfunction

  // vertex identity and data
  typedef struct packed {
    logic [7:0] epoch;
    logic [1:0] slice;
    logic [23:0] invocation;
    logic [7:0] strip;
    logic [7:0] vertex;
  } vertex_id_t;

  localparam logic [13:0] VERTEX_TAG = 14'h2C5A;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic beat_t vertex_data(vertex_id_t id);
    beat_t data;
    logic [63:0] key;
    key = 64'(id);
    data[49:0] = id;
    data[63:50] = VERTEX_TAG;
    data[127:64] = mix64(key ^ 64'h0123_4567_89AB_CDEF);
    data[191:128] = mix64(key ^ 64'hFEDC_BA98_7654_3210);
    data[255:192] = mix64(key ^ 64'h5A5A_A5A5_3C3C_C3C3);
    return data;
  endfunction

  function automatic bit vertex_decode(beat_t data, output vertex_id_t id);
    id = data[49:0];
    return data[63:50] == VERTEX_TAG && data == vertex_data(id);
  endfunction

  function automatic string vertex_name(vertex_id_t id);
    return $sformatf("e%0d.s%0d.i%0d.p%0d.v%0d", id.epoch, id.slice, id.invocation, id.strip, id.vertex);
  endfunction

  function automatic string beat_name(beat_t data);
    vertex_id_t id;
    if (vertex_decode(data, id))
      return vertex_name(id);
    return $sformatf("unknown beat %h", data[63:0]);
  endfunction

  // the L2's memory, kept across resets
  beat_t l2_memory[longint unsigned];

  // run state
  bit verbose = 0;
  longint unsigned cycle = 0;
  int errors = 0;
  int error_limit = 20;
  bit finished = 0;

  function automatic void bench_error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= error_limit && !finished) begin
      finished = 1;
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic void bench_note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // bench controls
  typedef enum int {
    EMIT_FULL,
    EMIT_RANDOM,
    EMIT_ONE_IN_FOUR,
    EMIT_HOLD
  } emit_mode_t;

  emit_mode_t emit_mode[SLICES] = '{EMIT_FULL, EMIT_FULL, EMIT_FULL, EMIT_FULL};
  int emit_percent[SLICES] = '{100, 100, 100, 100};
  int emit_slow_vertex[SLICES] = '{0, 0, 0, 0};
  int emit_gap_invocation[SLICES] = '{-1, -1, -1, -1};
  int emit_gap_cycles[SLICES] = '{0, 0, 0, 0};

  // cycles from which each next beat or command word may be offered, for runs that place transfers on given edges
  longint unsigned emit_offer_cycle[SLICES][$];
  longint unsigned cmd_offer_cycle[$];

  longint emit_beats[SLICES] = '{default: 0};
  int emit_position[SLICES] = '{default: 0};
  bit emit_offering[SLICES] = '{default: 0};
  bit record_emit_cycles = 0;
  longint unsigned emit_cycle[longint unsigned];

  int rast_stall_percent = 0;
  int rast_stall_cycles = 0;
  bit rast_hold = 0;

  int axi_aw_stall_percent = 0;
  int axi_w_stall_percent = 0;
  int axi_ar_stall_percent = 0;
  int axi_w_hold_cycles = 0;
  int axi_error_every = 0;
  int axi_errors_injected = 0;
  int l2_b_delay_id = -1;
  int l2_b_delay_skip = 0;
  int l2_b_delay_cycles = 0;
  bit l2_b_delay_pending = 0;
  int l2_reads_past_b = 0;
  int l2_outstanding = 0;
  string l2_state = "";
  longint l2_reads = 0;
  longint l2_writes = 0;
  longint l2_w_beats = 0;
  bit ports_live = 0;

  int sts_stall_percent = 0;
  bit sts_hold = 0;

  // front end queues
  logic [63:0] cmd_queue[$];
  longint cmd_words = 0;
  typedef struct {
    int address;
    logic [31:0] value;
  } reg_value_t;
  reg_value_t reg_values[$];
  int readings_seen = 0;
  int reading_words_since_reset = 0;
  int last_reading_count = 0;
  int last_reading_word_count = 0;
  bit reading_gap = 0;
  int sensor_expect[$];
  longint status_words = 0;

  // every status word in arrival order, for runs that check the order across kinds
  typedef struct {
    int kind;
    logic [63:0] word;
    longint unsigned cycle;
  } status_entry_t;
  status_entry_t status_log[$];
  longint unsigned last_reading_word_cycle = 0;

  // rasterizer side
  longint rast_total = 0;
  longint rast_spilled = 0;
  int latency_worst[SLICES] = '{default: 0};
  int latency_beats = 0;
  bit stall_directed = 0;
  int stall_directed_cycles = 0;
  int stall_fired[SLICES + 1] = '{default: 0};
  int w_hold_fired[SLICES + 1] = '{default: 0};

  // reset triggers
  typedef enum int {
    TRIGGER_NONE,
    TRIGGER_AW_STREAMOUT,
    TRIGGER_W_FIRST,
    TRIGGER_W_LAST,
    TRIGGER_B,
    TRIGGER_AW_SPILL,
    TRIGGER_W_SPILL_FIRST,
    TRIGGER_AR,
    TRIGGER_R_FIRST,
    TRIGGER_R_LAST,
    TRIGGER_W_STALLED,
    TRIGGER_EMIT_FIRST,
    TRIGGER_EMIT_SECOND,
    TRIGGER_EMIT_CUT,
    TRIGGER_EMIT_END,
    TRIGGER_EMIT_EMPTY,
    TRIGGER_CMD_ORDER,
    TRIGGER_CMD_LIMIT,
    TRIGGER_CMD_STATE,
    TRIGGER_CMD_OFFERED,
    TRIGGER_SPILL_WAITING
  } trigger_t;

  trigger_t trigger_kind = TRIGGER_NONE;
  bit trigger_hit = 0;

  function automatic void trigger(trigger_t kind);
    if (trigger_kind == kind)
      trigger_hit = 1;
  endfunction

  // clock
  real period_ns = 1.0;

  // reset tracking
  longint unsigned release_cycle = 0;
  bit in_reset = 0;
  bit first_cmd_pending = 0;
  bit bench_test_mode = 0;

  // cycles from the release to the edge that sets the port enables
  function automatic int enable_cycles();
    return bench_test_mode ? PORT_ENABLE_CYCLES_TEST : PORT_ENABLE_CYCLES;
  endfunction

  // allowances that the merger dropped without tracking them, seen by the probe build
  longint untracked_drops = 0;
  int untracked_drops_shown = 0;

  // first ORDER word after a reset and the first beat of its slice
  bit first_order_pending = 0;
  int first_order_slice = -1;
  longint unsigned first_order_cycle = 0;
  int dispatch_cycles = -1;
  int dispatch_reference = -1;
  int dispatch_checked = 0;

endpackage
