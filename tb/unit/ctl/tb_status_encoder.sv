`timescale 1ns / 1ps

module tb_status_encoder;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         sts_valid;
  logic         sts_ready = 1'b0;
  logic [63:0]  sts_data;
  logic         reg_rd_valid = 1'b0;
  logic [7:0]   reg_rd_addr = '0;
  logic         reading_rd_valid = 1'b0;
  logic         sts_room;
  logic         so_rep_valid = 1'b0;
  logic         so_rep_ready;
  logic [31:0]  so_rep_offset = '0;
  logic [23:0]  so_rep_dropped = '0;
  logic [1:0]   stat_sel;
  logic [127:0] stat_value;
  logic [7:0]   flags = 8'hff;
  logic [31:0]  top_register [5];
  logic [11:0]  reading = 12'd0;
  logic [15:0]  reading_count = 16'd0;
  logic         reading_new = 1'b0;
  logic         sensor_report = 1'b0;
  logic [11:0]  alert_threshold = 12'hfff;
  logic         alert_enable = 1'b0;
  logic         alert_update = 1'b0;

  gsr_status_encoder dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .sts_valid        (sts_valid),
    .sts_ready        (sts_ready),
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
    .queue_empty      (flags[0]),
    .merger_idle      (flags[1]),
    .stat_idle        (flags[5:2]),
    .spill_idle       (flags[6]),
    .axi_idle         (flags[7]),
    .rast_beats       (top_register[0]),
    .so_dropped       (top_register[1]),
    .so_offset        (top_register[2]),
    .axi_errors       (top_register[3]),
    .cmd_errors       (top_register[4]),
    .reading          (reading),
    .reading_count    (reading_count),
    .reading_new      (reading_new),
    .sensor_report    (sensor_report),
    .alert_threshold  (alert_threshold),
    .alert_enable     (alert_enable),
    .alert_update     (alert_update)
  );

  always #0.5 clk = ~clk;

  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned now = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("error at cycle %0d: %s", now, message);
      end
    end
  endtask

  // every input that the encoder samples is recorded for the cycle it is shown in
  logic [7:0]  flags_at [int unsigned];
  logic [27:0] reading_at [int unsigned];
  logic [31:0] alert_at [int unsigned];

  // slices: stat_value two cycles after stat_sel, stamped with the cycle it was formed in
  logic [1:0]  select_seen [4];

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    always @(posedge clk) begin
      select_seen[slice] <= stat_sel;
      stat_value[slice * 32 +: 32] <= {2'(slice), select_seen[slice], 28'(now)};
    end
  end

  always @(posedge clk) begin
    for (int index = 0; index < 5; index++) begin
      top_register[index] <= {4'(index), 28'(now)};
    end
    now <= now + 1;
  end

  function automatic logic [31:0] register_value(input logic [7:0] address, input int unsigned stamp);
    if (address < 8'h10) begin
      return {address[3:2], address[1:0], 28'(stamp)};
    end
    case (address)
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14: return {4'(address - 8'h10), 28'(stamp)};
      8'h15: return {reading_at[stamp + 1][27:12], 4'd0, reading_at[stamp + 1][11:0]};
      8'h16: return {24'd0, flags_at[stamp + 1]};
      8'h17: return alert_at[stamp + 1];
      default: return 32'd0;
    endcase
  endfunction

  // requests from the decoder, words expected from each source
  typedef struct packed {
    logic        is_register;
    logic [7:0]  address;
    int unsigned stamp;
  } request_t;

  typedef struct packed {
    logic [27:0] value;
    int unsigned earliest;
  } reported_t;

  request_t    requests [$];
  logic [63:0] so_expected [$];
  int unsigned so_earliest [$];
  reported_t   readings_reported [$];
  bit          answer_at [int unsigned];
  logic [63:0] status_log [$];
  int unsigned issued = 0;
  int unsigned so_sent = 0;
  int unsigned words = 0;
  int unsigned readings_sent = 0;
  int unsigned readings_dropped = 0;

  int unsigned request_percent = 30;
  int unsigned reading_read_percent = 20;
  int unsigned so_percent = 20;
  int unsigned ready_percent = 80;
  int unsigned request_age = 0;
  int unsigned reading_gap = 40;
  int unsigned reading_age = 0;
  int unsigned limit_percent = 1;
  int unsigned limit_age = 0;
  bit          requests_on = 1'b1;
  bit          readings_on = 1'b0;
  bit          readings_random = 1'b1;
  bit          link_directed = 1'b0;

  logic        room_last = 1'b1;
  logic        valid_last = 1'b0;
  logic        ready_last = 1'b0;
  logic [63:0] data_last = '0;

  // temperature alert as the encoder keeps it, stepped on the inputs of every cycle
  logic        model_alert = 1'b0;
  logic        model_pending = 1'b0;
  logic        model_held = 1'b0;
  logic        model_deferred = 1'b0;
  logic [63:0] alert_expected [$];
  int unsigned alert_written [$];
  int unsigned alert_words = 0;
  int unsigned deferred_words = 0;
  int unsigned rearmed_at_compare = 0;
  int unsigned sent_at_compare = 0;
  int unsigned alert_reads_set = 0;

  // A hit sets the alert when it is clear or a SENSOR_LIMIT is applied in the same cycle. The word is written in
  // the next cycle, or one later behind an answer, and carries the reading of its write. A crossing while a word is
  // held raises one more word, with bit 12 set, in the cycle the held one leaves.
  task automatic alert_step();
    bit hit;
    bit crossing;
    bit sent;
    bit again;
    bit write;
    hit = alert_enable && reading >= alert_threshold;
    crossing = reading_new && hit && (!model_alert || alert_update);
    sent = sts_valid && sts_ready && sts_data[63:60] == 4'd4;
    again = sent && (model_deferred || (crossing && model_held));
    write = model_pending && !answer_at.exists(now);
    if (write) begin
      alert_expected.push_back({4'd4, 28'd0, reading_count, 3'd0, model_deferred, reading});
      alert_written.push_back(now);
    end
    if (crossing && model_alert) begin
      rearmed_at_compare++;
    end
    if (crossing && sent) begin
      sent_at_compare++;
    end
    model_alert = crossing || (model_alert && !alert_update && !(reading_new && !hit));
    model_deferred = (crossing && model_held) || (model_deferred && !write);
    model_pending = (crossing && !model_held) || again || (model_pending && !write);
    model_held = (crossing && !model_held) || again || (model_held && !sent);
  endtask

  task automatic reset_model();
    model_alert = 1'b0;
    model_pending = 1'b0;
    model_held = 1'b0;
    model_deferred = 1'b0;
    alert_expected.delete();
    alert_written.delete();
    requests.delete();
    so_expected.delete();
    so_earliest.delete();
    readings_reported.delete();
    answer_at.delete();
  endtask

  // Answers and ALERT words are written into the queue in a known cycle, the other words no earlier than a known
  // one, and every word leaves in the order of the writes.
  int          last_timed = -1;
  int          last_later = -1;

  task automatic timed_word_left(input int written, input string what);
    check(written > last_timed && written > last_later,
          $sformatf("%s written in cycle %0d left after a word written in cycle %0d or later", what, written,
                    (last_timed > last_later) ? last_timed : last_later));
    last_timed = written;
  endtask

  task automatic later_word_left(input int earliest, input string what);
    int first_timed;
    first_timed = -1;
    if (requests.size() > 0) begin
      first_timed = int'(requests[0].stamp) + 2;
    end
    if (alert_written.size() > 0 && (first_timed < 0 || int'(alert_written[0]) < first_timed)) begin
      first_timed = int'(alert_written[0]);
    end
    check(first_timed < 0 || first_timed > earliest,
          $sformatf("%s written in cycle %0d or later left before a word written in cycle %0d", what, earliest,
                    first_timed));
    if (earliest > last_later) begin
      last_later = earliest;
    end
  endtask

  // monitor, on the values before each rising edge
  always @(posedge clk) begin
    flags_at[now] = flags;
    reading_at[now] = {reading_count, reading};
    alert_at[now] = {14'd0, model_alert, alert_enable, 4'd0, alert_threshold};
    if (rst_n) begin
      if (reg_rd_valid || reading_rd_valid) begin
        request_t request;
        check(room_last, "request issued without sts_room");
        request.is_register = reg_rd_valid;
        request.address = reg_rd_addr;
        request.stamp = now + 2;
        requests.push_back(request);
        answer_at[now + 4] = 1'b1;
      end
      if (so_rep_valid && so_rep_ready) begin
        so_expected.push_back({4'd3, 4'd0, so_rep_dropped, so_rep_offset});
        so_earliest.push_back(now + 1);
      end
      if (reading_new && sensor_report) begin
        reported_t reported;
        reported.value = {reading_count, reading};
        reported.earliest = now + 1;
        readings_reported.push_back(reported);
      end

      // a word offered stays until taken
      if (valid_last && !ready_last) begin
        check(sts_valid && sts_data == data_last, "status word changed before it was taken");
      end

      if (sts_valid && sts_ready) begin
        logic [3:0] kind;
        kind = sts_data[63:60];
        words++;
        status_log.push_back(sts_data);
        if (kind == 4'd3) begin
          check(so_expected.size() > 0, "SO_STATUS without report");
          if (so_expected.size() > 0) begin
            check(sts_data == so_expected.pop_front(), "SO_STATUS content or order");
            later_word_left(int'(so_earliest.pop_front()), "SO_STATUS word");
          end
        end else if (kind == 4'd1 || (kind == 4'd2 && !readings_on)) begin
          check(requests.size() > 0, "result without request");
          if (requests.size() > 0) begin
            request_t request;
            logic [63:0] word;
            request = requests.pop_front();
            if (request.is_register) begin
              word = {4'd1, 12'd0, request.address, 8'd0, register_value(request.address, request.stamp)};
            end else begin
              word = {4'd2, 28'd0, reading_at[request.stamp + 1][27:12], 4'd0, reading_at[request.stamp + 1][11:0]};
            end
            check(sts_data == word, $sformatf("result for %s %02x: %016x, expected %016x",
                  request.is_register ? "register" : "reading", request.address, sts_data, word));
            timed_word_left(int'(request.stamp) + 2, "answer");
            if (request.is_register && request.address == 8'h17 && sts_data[17]) begin
              alert_reads_set++;
            end
          end
        end else if (kind == 4'd2) begin
          logic matched;
          matched = 1'b0;
          while (readings_reported.size() > 0 && !matched) begin
            reported_t reported;
            reported = readings_reported.pop_front();
            if (sts_data == {4'd2, 28'd0, reported.value[27:12], 4'd0, reported.value[11:0]}) begin
              matched = 1'b1;
              later_word_left(int'(reported.earliest), "reported READING word");
            end else begin
              readings_dropped++;
            end
          end
          check(matched, "READING word that was not reported, or out of order");
          readings_sent++;
        end else if (kind == 4'd4) begin
          check(alert_expected.size() > 0, $sformatf("ALERT word %016x without a crossing", sts_data));
          if (alert_expected.size() > 0) begin
            logic [63:0] word;
            word = alert_expected.pop_front();
            check(sts_data == word, $sformatf("ALERT word %016x, expected %016x", sts_data, word));
            timed_word_left(int'(alert_written.pop_front()), "ALERT word");
          end
          alert_words++;
          if (sts_data[12]) begin
            deferred_words++;
          end
        end else begin
          check(1'b0, $sformatf("unknown status kind %0d", kind));
        end
      end

      alert_step();
    end else begin
      reset_model();
    end
    room_last = sts_room;
    valid_last = sts_valid;
    ready_last = sts_ready;
    data_last = sts_data;
  end

  // readings fall on both sides of the threshold and often on it
  function automatic logic [11:0] pick_reading();
    case ($urandom_range(3))
      0: return 12'($urandom);
      1: return alert_threshold;
      2: return alert_threshold - 12'd1;
      default: return alert_threshold + 12'd1;
    endcase
  endfunction

  function automatic logic [11:0] pick_threshold();
    case ($urandom_range(5))
      0: return 12'd0;
      1: return 12'hfff;
      default: return 12'($urandom);
    endcase
  endfunction

  // stimulus after each rising edge
  always @(posedge clk) begin
    bit so_taken;
    so_taken = so_rep_valid && so_rep_ready;
    #0.1;
    reg_rd_valid <= 1'b0;
    reading_rd_valid <= 1'b0;
    // the decoder passes a request on at most every three cycles
    request_age++;
    if (requests_on && room_last && request_age >= 3 && $urandom_range(99) < request_percent) begin
      request_age = 0;
      if (!readings_on && $urandom_range(99) < reading_read_percent) begin
        reading_rd_valid <= 1'b1;
      end else begin
        reg_rd_valid <= 1'b1;
        reg_rd_addr <= ($urandom_range(3) == 0) ? 8'($urandom) : 8'($urandom_range(8'h17));
      end
      issued++;
    end
    if (!so_rep_valid || so_taken) begin
      if ($urandom_range(99) < so_percent) begin
        so_rep_valid <= 1'b1;
        so_rep_offset <= $urandom;
        so_rep_dropped <= 24'($urandom);
        so_sent++;
      end else begin
        so_rep_valid <= 1'b0;
      end
    end
    if (!link_directed) begin
      sts_ready <= $urandom_range(99) < ready_percent;
    end
    if ($urandom_range(99) < 10) begin
      flags <= 8'($urandom);
    end
    reading_new <= 1'b0;
    reading_age++;
    // one conversion clock period at least between readings
    if (readings_random && reading_age >= 20 && $urandom_range(reading_gap) == 0) begin
      reading_age = 0;
      reading <= pick_reading();
      reading_count <= reading_count + 16'd1;
      reading_new <= 1'b1;
    end
    // the decoder applies a SENSOR_LIMIT word at most every three cycles
    alert_update <= 1'b0;
    limit_age++;
    if (limit_age >= 3 && $urandom_range(99) < limit_percent) begin
      limit_age = 0;
      alert_threshold <= pick_threshold();
      alert_enable <= $urandom_range(3) != 0;
      alert_update <= 1'b1;
    end
  end

  initial begin
    #4000000;
    $display("error: watchdog expired");
    $fatal(1);
  end

  task automatic drain();
    bit readings_before;
    int unsigned limits_before;
    readings_before = readings_random;
    limits_before = limit_percent;
    requests_on = 1'b0;
    so_percent = 0;
    ready_percent = 100;
    readings_random = 1'b0;
    limit_percent = 0;
    repeat (100) @(negedge clk);
    check(requests.size() == 0, "results missing");
    check(so_expected.size() == 0, "SO_STATUS words missing");
    check(alert_expected.size() == 0 && !model_pending, "ALERT words missing");
    check(!sts_valid, "status word left after drain");
    check(sts_room && so_rep_ready, "status queue not free after drain");
    requests_on = 1'b1;
    readings_random = readings_before;
    limit_percent = limits_before;
  endtask

  // directed steps drive the inputs just after a rising edge, as the random stimulus does
  task automatic step(input int unsigned cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #0.2;
    end
  endtask

  task automatic send_reading(input logic [11:0] value);
    reading = value;
    reading_count = reading_count + 16'd1;
    reading_new = 1'b1;
  endtask

  task automatic send_limit(input logic [11:0] threshold, input bit enable);
    alert_threshold = threshold;
    alert_enable = enable;
    alert_update = 1'b1;
  endtask

  task automatic send_read(input logic [7:0] address);
    while (!room_last || request_age < 3) begin
      step();
    end
    request_age = 0;
    reg_rd_valid = 1'b1;
    reg_rd_addr = address;
  endtask

  task automatic directed(input bit on);
    drain();
    requests_on = !on;
    readings_random = !on;
    limit_percent = on ? 0 : 1;
    link_directed = on;
    step();
    sts_ready = 1'b1;
    step();
  endtask

  function automatic string log_text();
    string text;
    text = "";
    foreach (status_log[index]) begin
      text = {text, $sformatf(" %016x", status_log[index])};
    end
    return text;
  endfunction

  function automatic logic [63:0] alert_word(input logic [11:0] value, input logic [15:0] count, input bit deferred);
    return {4'd4, 28'd0, count, 3'd0, deferred, value};
  endfunction

  // With an empty queue the word is on the link two cycles after its comparison, or three behind an answer
  // written in the cycle after the comparison.
  task automatic alert_latency();
    send_limit(12'd2000, 1'b1);
    step(10);
    send_reading(12'd2000);
    step();
    check(!sts_valid, "status word in the cycle after a comparison");
    step();
    check(sts_valid && sts_data == alert_word(12'd2000, reading_count, 1'b0),
          "ALERT word not on the link two cycles after its comparison");
    step(30);
    send_read(8'h17);
    step(30);
    send_reading(12'd1999);
    step(30);
    send_read(8'h17);
    step(3);
    send_reading(12'd2000);
    step();
    check(!sts_valid, "status word in the cycle after a comparison");
    step();
    check(sts_valid && sts_data[63:60] == 4'd1, "answer not on the link four cycles after its request");
    step();
    check(sts_valid && sts_data == alert_word(12'd2000, reading_count, 1'b0),
          "ALERT word not on the link three cycles after its comparison, behind an answer");
    step(30);
  endtask

  // With sts_ready low a reported reading and two answers take the three shared places, the crossing's ALERT word
  // takes the fourth, and a later crossing is remembered.
  task automatic alert_full_queue();
    logic [15:0] first;
    send_limit(12'd2000, 1'b1);
    step(10);
    sensor_report = 1'b1;
    readings_on = 1'b1;
    sts_ready = 1'b0;
    first = reading_count + 16'd1;
    send_reading(12'd1000);
    step(25);
    send_read(8'h17);
    step(3);
    send_read(8'h16);
    step(25);
    check(!sts_room, "sts_room high with the three shared places taken");
    send_reading(12'd2500);
    step(25);
    send_reading(12'd1000);
    step(25);
    send_reading(12'd2600);
    step(25);
    check(!sts_room, "sts_room high with the three shared places and the ALERT word taken");
    status_log.delete();
    sts_ready = 1'b1;
    step(20);
    sensor_report = 1'b0;
    readings_on = 1'b0;
    check(status_log.size() == 5 && status_log[0] == {4'd2, 28'd0, first, 4'd0, 12'd1000} &&
          status_log[1][63:40] == {4'd1, 12'd0, 8'h17} && status_log[2][63:40] == {4'd1, 12'd0, 8'h16} &&
          status_log[3] == alert_word(12'd2500, first + 16'd1, 1'b0) &&
          status_log[4] == alert_word(12'd2600, first + 16'd3, 1'b1), {"words from a full queue:", log_text()});
  endtask

  // With the alert set, a SENSOR_LIMIT is applied from two cycles before to two cycles after the comparison of a
  // reading above the threshold. The reading sends a word when the alert was cleared by then.
  task automatic alert_limit_at_compare();
    int unsigned alerts_before;
    for (int offset = -2; offset <= 2; offset++) begin
      send_limit(12'd2000, 1'b1);
      step(5);
      send_reading(12'd2500);
      step(30);
      alerts_before = alert_words;
      for (int cycle = -2; cycle <= 2; cycle++) begin
        if (cycle == offset) begin
          send_limit(12'd2000, 1'b1);
        end
        if (cycle == 0) begin
          send_reading(12'd2500);
        end
        step();
      end
      step(30);
      check(alert_words - alerts_before == ((offset <= 0) ? 1 : 0),
            $sformatf("SENSOR_LIMIT %0d cycles from a comparison: %0d ALERT words", offset,
                      alert_words - alerts_before));
    end
  endtask

  // The held word is transferred from two cycles before to two cycles after the comparison of a reading that
  // crosses again. Bit 12 of the next word is set when the comparison came in the transfer cycle or earlier.
  task automatic alert_held_at_compare();
    logic [15:0] first;
    for (int offset = -2; offset <= 2; offset++) begin
      send_limit(12'd2000, 1'b1);
      step(5);
      sts_ready = 1'b0;
      first = reading_count + 16'd1;
      send_reading(12'd2500);
      step(25);
      send_reading(12'd1000);
      step(25);
      status_log.delete();
      for (int cycle = -2; cycle <= 2; cycle++) begin
        if (cycle == 0) begin
          send_reading(12'd2600);
        end
        if (cycle == offset) begin
          sts_ready = 1'b1;
        end
        step();
      end
      step(20);
      check(status_log.size() == 2 && status_log[0] == alert_word(12'd2500, first, 1'b0) &&
            status_log[1] == alert_word(12'd2600, first + 16'd2, offset >= 0),
            {$sformatf("held ALERT word transferred %0d cycles from a comparison, then:", offset), log_text()});
    end
  endtask

  // A reset while a word is held and a later crossing is remembered sends neither, and the next crossing sends a
  // word with bit 12 clear. A reset before a word reaches the link sends nothing either.
  task automatic alert_reset();
    send_limit(12'd2000, 1'b1);
    step(5);
    sts_ready = 1'b0;
    send_reading(12'd2500);
    step(25);
    send_reading(12'd1000);
    step(25);
    send_reading(12'd2600);
    step(25);
    rst_n = 1'b0;
    step(8);
    rst_n = 1'b1;
    status_log.delete();
    sts_ready = 1'b1;
    step(30);
    check(status_log.size() == 0, {"status words after a reset:", log_text()});
    send_read(8'h17);
    step(10);
    check(status_log.size() == 1 && status_log[0] == {4'd1, 12'd0, 8'h17, 8'd0, 32'h0001_07d0},
          {"sensor_alert after a reset with the alert set:", log_text()});
    status_log.delete();
    send_reading(12'd2500);
    step(10);
    check(status_log.size() == 1 && status_log[0] == alert_word(12'd2500, reading_count, 1'b0),
          {"first ALERT word after a reset:", log_text()});

    // resets in the cycles between a crossing's comparison and the transfer of its word
    for (int delay = 0; delay <= 2; delay++) begin
      send_limit(12'd2000, 1'b1);
      step(5);
      send_reading(12'd2500);
      step(delay);
      rst_n = 1'b0;
      step(8);
      rst_n = 1'b1;
      status_log.delete();
      step(30);
      check(status_log.size() == 0,
            {$sformatf("status words after a reset %0d cycles after a comparison:", delay), log_text()});
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    check(!sts_valid && sts_room && so_rep_ready && stat_sel == 2'd0, "state in reset");
    rst_n = 1'b1;

    // results, streamout reports and alerts under random back-pressure
    repeat (5000) @(negedge clk);
    drain();

    // the link stalled for long stretches
    request_percent = 60;
    so_percent = 40;
    ready_percent = 10;
    repeat (5000) @(negedge clk);
    drain();

    // registers only, as often as the decoder and the room allow
    request_percent = 100;
    reading_read_percent = 0;
    so_percent = 0;
    ready_percent = 100;
    repeat (3000) @(negedge clk);
    drain();

    // readings reported with an idle link: none is lost, also behind an ALERT word
    readings_on = 1'b1;
    sensor_report = 1'b1;
    requests_on = 1'b0;
    ready_percent = 100;
    reading_gap = 10;
    repeat (3000) @(negedge clk);
    check(readings_dropped == 0 && readings_reported.size() <= 1, "reading lost with an idle link");

    // readings reported under load: some are dropped, the rest stay in order
    requests_on = 1'b1;
    request_percent = 40;
    so_percent = 30;
    ready_percent = 30;
    reading_gap = 5;
    repeat (8000) @(negedge clk);
    drain();
    sensor_report = 1'b0;
    readings_on = 1'b0;

    // the alert at chosen cycles
    directed(1'b1);
    alert_latency();
    alert_full_queue();
    alert_limit_at_compare();
    alert_held_at_compare();
    alert_reset();
    directed(1'b0);
    drain();

    check(alert_words > 0 && deferred_words > 0, "no ALERT word, or none with bit 12");
    check(rearmed_at_compare > 0, "no crossing with a SENSOR_LIMIT applied at its comparison");
    check(sent_at_compare > 0, "no held ALERT word transferred at a comparison that crossed");
    check(alert_reads_set > 0, "no read of sensor_alert with the alert set");
    $display("status_encoder: %0d words, %0d requests, %0d streamout reports, %0d readings sent, %0d dropped",
             words, issued, so_sent, readings_sent, readings_dropped);
    $display("status_encoder: %0d ALERT words, %0d with bit 12, %0d reads of sensor_alert with the alert set",
             alert_words, deferred_words, alert_reads_set);
    $display("status_encoder: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
