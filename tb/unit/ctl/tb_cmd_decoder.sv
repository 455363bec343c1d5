`timescale 1ns / 1ps

module tb_cmd_decoder;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         tok_valid;
  logic         tok_ready = 1'b0;
  logic [63:0]  tok_data;
  logic [3:0]   cfg_valid;
  logic [3:0]   cfg_ready = '0;
  logic [3:0]   cfg_kind;
  logic [47:0]  cfg_data;
  logic [135:0] spill_base;
  logic [63:0]  spill_size;
  logic         spill_update;
  logic         sensor_enable;
  logic [7:0]   sensor_trim;
  logic         sensor_report;
  logic [11:0]  alert_threshold;
  logic         alert_enable;
  logic         alert_update;
  logic         reg_rd_valid;
  logic [7:0]   reg_rd_addr;
  logic         reading_rd_valid;
  logic         sts_room = 1'b1;
  logic         queue_empty;
  logic         merger_idle;
  logic [3:0]   stat_idle;
  logic         spill_idle;
  logic         axi_idle;
  logic [31:0]  cmd_errors;

  gsr_cmd_decoder dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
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

  always #0.5 clk = ~clk;

  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned cycle = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("error at cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // expected effects, in command order
  logic [63:0]  expected_token [$];
  logic [12:0]  expected_message [4][$];
  logic [63:0]  expected_spill [$];
  logic [8:0]   expected_request [$];
  logic [9:0]   expected_sensor [$];
  logic [12:0]  expected_limit [$];
  int unsigned  limit_due [$];
  int unsigned  expected_errors = 0;
  int unsigned  errors_due = 0;
  logic [3:0]   errors_operation = 4'd0;
  int unsigned  words_by_operation [16] = '{default: 0};
  logic [11:0]  model_threshold = 12'hfff;
  logic         model_alert_enable = 1'b0;
  logic [33:0]  model_base [4];
  logic [15:0]  model_size [4];
  logic         spill_waiting = 1'b0;

  int unsigned  words_sent = 0;
  int unsigned  words_limit = 0;
  int unsigned  tokens_seen = 0;
  int unsigned  messages_seen = 0;
  int unsigned  spills_seen = 0;
  int unsigned  requests_seen = 0;

  int unsigned  valid_percent = 90;
  int unsigned  token_percent = 80;
  int unsigned  message_percent = 80;
  int unsigned  room_percent = 80;
  int unsigned  handoff_percent = 30;
  int unsigned  spill_weight = 2;
  int unsigned  word_mix = 0;
  int unsigned  small_sizes = 0;

  // units behind the idle flags: the true state, and each flag showing it a fixed number of cycles late; work
  // finished in one unit may pass to another in the same cycle
  int           world_busy [8];
  logic [7:0]   world_history [$];
  int unsigned  flag_lag [8] = '{0, 1, 2, 1, 0, 2, 1, 2};
  logic [7:0]   flags;
  int unsigned  idle_cycles = 0;
  logic         room_last = 1'b1;

  assign queue_empty = flags[0];
  assign merger_idle = flags[1];
  assign stat_idle = flags[5:2];
  assign spill_idle = flags[6];
  assign axi_idle = flags[7];

  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      if (world_history.size() > flag_lag[unit]) begin
        flags[unit] = world_history[world_history.size() - 1 - flag_lag[unit]][unit];
      end else begin
        flags[unit] = 1'b1;
      end
    end
  end

  function automatic int unsigned pick_choice(input int unsigned first, input int unsigned second,
                                              input int unsigned third);
    case ($urandom_range(2))
      0: return first;
      1: return second;
      default: return third;
    endcase
  endfunction

  function automatic logic [3:0] unknown_operation();
    case ($urandom_range(2))
      0: return 4'd0;
      1: return 4'd14;
      default: return 4'd15;
    endcase
  endfunction

  function automatic logic [63:0] make_word();
    logic [63:0] word;
    int unsigned choice;
    word = {$urandom, $urandom};
    if ($urandom_range(3) != 0) begin
      word[59:0] = 60'd0;
      word[57:56] = 2'($urandom);
      word[39:0] = {8'($urandom_range(255)), 32'($urandom)};
    end
    choice = $urandom_range(20 + 2 * spill_weight);
    if (word_mix == 1) begin
      choice = pick_choice(13, 16, 18);
    end else if (word_mix == 2) begin
      choice = 0;
    end else if (word_mix == 3) begin
      choice = pick_choice(13, 17, 18);
    end
    if (choice < 6) begin
      word[63:60] = 4'd1;
      word[11:0] = 12'($urandom_range(4095, 1));
    end else if (choice < 8) begin
      word[63:60] = 4'd2;
    end else if (choice < 13) begin
      word[63:60] = 4'($urandom_range(9, 5));
    end else if (choice < 14) begin
      word[63:60] = 4'd10;
    end else if (choice < 15) begin
      word[63:60] = 4'd11;
    end else if (choice < 17) begin
      word[63:60] = 4'd12;
    end else if (choice < 18) begin
      word[63:60] = unknown_operation();
    end else if (choice < 19) begin
      word[63:60] = 4'd13;
    end else if (choice < 21) begin
      word[63:60] = 4'd1;
      word[11:0] = 12'($urandom_range(4095, 1));
    end else begin
      word[63:60] = 4'($urandom_range(4, 3));
      if (word[63:60] == 4'd4 && $urandom_range(3) == 0) begin
        word[15:0] = 16'($urandom_range(17));
      end
    end
    return word;
  endfunction

  // what each word accepted should produce
  task automatic expect_word(input logic [63:0] word);
    logic [3:0] op;
    logic [1:0] slice;
    op = word[63:60];
    slice = word[57:56];
    words_by_operation[op]++;
    case (op)
      4'd1: begin
        expected_token.push_back(word);
        expected_message[slice].push_back({1'b0, word[11:0]});
      end
      4'd2: expected_message[slice].push_back({1'b1, 6'd0, word[5:0]});
      4'd3, 4'd4: begin
        expected_spill.push_back(word);
        spill_waiting = 1'b1;
      end
      4'd5, 4'd6, 4'd7, 4'd8, 4'd9: expected_token.push_back(word);
      4'd10: expected_sensor.push_back({word[16], word[15:8], word[0]});
      4'd11: expected_request.push_back({1'b0, 8'd0});
      4'd12: expected_request.push_back({1'b1, word[7:0]});
      4'd13: begin
        expected_limit.push_back({word[16], word[11:0]});
        limit_due.push_back(cycle + 2);
      end
      default: expected_errors++;
    endcase
    errors_due = cycle + 2;
    errors_operation = op;
  endtask

  // monitor, on the values before each rising edge
  logic [9:0]  sensor_last = 10'd0;
  logic        transfer_last = 1'b0;
  logic [7:0]  idle_history [$];

  always @(posedge clk) begin
    if (rst_n) begin
      // spill regions change only while everything behind the flags is idle
      if (spill_update) begin
        logic [63:0] word;
        spills_seen++;
        check(expected_spill.size() > 0, "spill update without command");
        if (expected_spill.size() > 0) begin
          word = expected_spill.pop_front();
          if (word[63:60] == 4'd3) begin
            model_base[word[57:56]] = word[39:6];
          end else if (word[15:0] != 16'd0 && word[15:0] < 16'd16) begin
            model_size[word[57:56]] = 16'd16;
            small_sizes++;
          end else begin
            model_size[word[57:56]] = word[15:0];
          end
        end
        check(idle_cycles >= 4, $sformatf("spill update after %0d idle cycles", idle_cycles));
        check(world_history.size() > 1 && world_history[world_history.size() - 1] == 8'hff &&
              world_history[world_history.size() - 2] == 8'hff, "spill update while a unit is busy");
        if (expected_spill.size() == 0) begin
          spill_waiting = 1'b0;
        end else begin
          spill_waiting = 1'b1;
        end
      end
      for (int slice = 0; slice < 4; slice++) begin
        check(spill_base[slice * 34 +: 34] == model_base[slice], "spill base");
        check(spill_size[slice * 16 +: 16] == model_size[slice], "spill size");
      end

      // command link
      if (transfer_last) begin
        check(!cmd_ready, "cmd_ready high in the cycle after a transfer");
      end
      transfer_last = cmd_valid && cmd_ready;
      if (cmd_valid && cmd_ready) begin
        check(!spill_waiting, "word taken while a spill region setting waits");
        // a word stays at the port until what it needs is free, a spill region word until the units are idle
        case (cmd_data[63:60])
          4'd1: check(expected_token.size() == 0 && expected_message[cmd_data[57:56]].size() == 0,
                      "ORDER taken while a token or a message of its slice waits");
          4'd2: check(expected_message[cmd_data[57:56]].size() == 0, "SLICE_LIMIT taken while its slice's message waits");
          4'd3, 4'd4: check(idle_cycles >= 4 && world_history.size() > 1 &&
                            world_history[world_history.size() - 1] == 8'hff &&
                            world_history[world_history.size() - 2] == 8'hff && expected_token.size() == 0,
                            "spill region word taken while a unit is busy");
          4'd5, 4'd6, 4'd7, 4'd8, 4'd9: check(expected_token.size() == 0, "state token taken while a token waits");
          4'd11, 4'd12: check(room_last || words_sent == 0, "status request taken without sts_room");
          default: ;
        endcase
        expect_word(cmd_data);
        words_sent++;
      end

      // order queue
      if (tok_valid && tok_ready) begin
        check(expected_token.size() > 0, "token without command");
        if (expected_token.size() > 0) begin
          check(tok_data == expected_token.pop_front(), "token content or order");
        end
        tokens_seen++;
        world_busy[0] = $urandom_range(40, 3);
        world_busy[1] = $urandom_range(60, 5);
      end

      // slices
      for (int slice = 0; slice < 4; slice++) begin
        if (cfg_valid[slice] && cfg_ready[slice]) begin
          check(expected_message[slice].size() > 0, "slice message without command");
          if (expected_message[slice].size() > 0) begin
            check({cfg_kind[slice], cfg_data[slice * 12 +: 12]} == expected_message[slice].pop_front(),
                  $sformatf("slice %0d message content or order", slice));
          end
          messages_seen++;
          world_busy[2 + slice] = $urandom_range(30, 2);
        end
      end

      // status requests only while sts_room was high when the word was dispatched
      if (reg_rd_valid || reading_rd_valid) begin
        check(!(reg_rd_valid && reading_rd_valid), "two status requests in one cycle");
        check(room_last, "status request without sts_room");
        check(expected_request.size() > 0, "status request without command");
        if (expected_request.size() > 0) begin
          logic [8:0] request;
          request = expected_request.pop_front();
          check(reg_rd_valid == request[8], "status request kind");
          if (reg_rd_valid) begin
            check(reg_rd_addr == request[7:0], "register address");
          end
        end
        requests_seen++;
      end

      // sensor settings follow the SENSOR words in order
      if ({sensor_report, sensor_trim, sensor_enable} != sensor_last) begin
        logic matched;
        matched = 1'b0;
        while (expected_sensor.size() > 0 && !matched) begin
          if (expected_sensor.pop_front() == {sensor_report, sensor_trim, sensor_enable}) begin
            matched = 1'b1;
          end
        end
        check(matched, "sensor settings change without command");
        sensor_last = {sensor_report, sensor_trim, sensor_enable};
      end

      // alert settings are consumed in the cycle after the transfer and shown in the next one
      if (limit_due.size() > 0 && limit_due[0] == cycle) begin
        check(alert_update, "no alert_update two cycles after a SENSOR_LIMIT transfer");
        {model_alert_enable, model_threshold} = expected_limit.pop_front();
        void'(limit_due.pop_front());
      end else begin
        check(!alert_update, "alert_update without a SENSOR_LIMIT transfer two cycles before");
      end
      check({alert_enable, alert_threshold} == {model_alert_enable, model_threshold},
            $sformatf("alert enable %0d threshold %03x, expected %0d %03x", alert_enable, alert_threshold,
                      model_alert_enable, model_threshold));

      // operations 0, 14 and 15 are counted when consumed, SENSOR_LIMIT and the others never
      check(cmd_errors == expected_errors || cmd_errors + 1 == expected_errors,
            $sformatf("cmd_errors %0d, expected %0d", cmd_errors, expected_errors));
      if (errors_due == cycle) begin
        check(cmd_errors == expected_errors, $sformatf("cmd_errors %0d after operation %0d, expected %0d", cmd_errors,
              errors_operation, expected_errors));
      end
    end

    // idle flags seen and the cycle's world state
    if (flags == 8'hff && !tok_valid && cfg_valid == 4'd0) begin
      idle_cycles++;
    end else begin
      idle_cycles = 0;
    end
    room_last = sts_room;
    cycle++;
  end

  // stimulus after each rising edge
  always @(posedge clk) begin
    bit taken;
    logic [7:0] now;
    taken = cmd_valid && cmd_ready;
    #0.1;
    if (!cmd_valid || taken) begin
      if (words_sent < words_limit && $urandom_range(99) < valid_percent) begin
        cmd_valid <= 1'b1;
        cmd_data <= make_word();
      end else begin
        cmd_valid <= 1'b0;
      end
    end
    tok_ready <= $urandom_range(99) < token_percent;
    for (int slice = 0; slice < 4; slice++) begin
      cfg_ready[slice] <= $urandom_range(99) < message_percent;
    end
    sts_room <= $urandom_range(99) < room_percent;
    now = 8'd0;
    for (int unit = 0; unit < 8; unit++) begin
      if (world_busy[unit] > 0) begin
        world_busy[unit]--;
        if (world_busy[unit] == 0 && $urandom_range(99) < handoff_percent) begin
          int next;
          next = $urandom_range(7);
          if (world_busy[next] == 0) begin
            world_busy[next] = $urandom_range(20, 1);
          end
        end
      end
    end
    for (int unit = 0; unit < 8; unit++) begin
      now[unit] = world_busy[unit] == 0;
    end
    world_history.push_back(now);
    if (world_history.size() > 8) begin
      void'(world_history.pop_front());
    end
  end

  initial begin
    #4000000;
    $display("error: watchdog expired after %0d words", words_sent);
    $fatal(1);
  end

  task automatic run_words(input int unsigned count);
    words_limit = words_sent + count;
    while (words_sent < words_limit) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
  endtask

  initial begin
    int unsigned start_sent;
    int unsigned start_cycle;
    for (int slice = 0; slice < 4; slice++) begin
      model_base[slice] = 34'd0;
      model_size[slice] = 16'd0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(cmd_ready && !tok_valid && cfg_valid == 4'd0 && !spill_update, "state after reset");
    check({sensor_report, sensor_trim, sensor_enable} == 10'd0 && cmd_errors == 32'd0, "settings after reset");
    check(alert_threshold == 12'hfff && !alert_enable && !alert_update, "alert settings after reset");

    // every destination free and the units idle: each word is seen at the port before it is taken, one word
    // every three cycles
    handoff_percent = 0;
    token_percent = 100;
    message_percent = 100;
    room_percent = 100;
    spill_weight = 0;
    valid_percent = 100;
    word_mix = 1;
    words_limit = 100000;
    repeat (20) @(negedge clk);
    start_sent = words_sent;
    start_cycle = cycle;
    repeat (400) @(negedge clk);
    check(words_sent - start_sent == (cycle - start_cycle) / 3, $sformatf("idle rate of %0d words in %0d cycles",
          words_sent - start_sent, cycle - start_cycle));

    // the same with the units busy
    word_mix = 2;
    repeat (20) @(negedge clk);
    start_sent = words_sent;
    start_cycle = cycle;
    repeat (600) @(negedge clk);
    check(words_sent - start_sent == (cycle - start_cycle) / 3, $sformatf("busy rate of %0d words in %0d cycles",
          words_sent - start_sent, cycle - start_cycle));
    word_mix = 0;
    words_limit = words_sent;
    repeat (100) @(negedge clk);

    // SENSOR, SENSOR_LIMIT and unknown operations need nothing free, so they keep the rate with every
    // destination blocked
    token_percent = 0;
    message_percent = 0;
    room_percent = 0;
    word_mix = 3;
    words_limit = 100000;
    repeat (20) @(negedge clk);
    start_sent = words_sent;
    start_cycle = cycle;
    repeat (600) @(negedge clk);
    check(words_sent - start_sent == (cycle - start_cycle) / 3, $sformatf("blocked rate of %0d words in %0d cycles",
          words_sent - start_sent, cycle - start_cycle));
    word_mix = 0;
    words_limit = words_sent;
    token_percent = 100;
    message_percent = 100;
    room_percent = 100;
    repeat (100) @(negedge clk);

    // random back-pressure everywhere
    spill_weight = 2;
    handoff_percent = 30;
    token_percent = 70;
    message_percent = 60;
    room_percent = 70;
    valid_percent = 80;
    run_words(6000);

    // a full order queue and slices that hold their settings
    token_percent = 5;
    message_percent = 10;
    run_words(800);

    // status queue without room, units seldom idle
    token_percent = 90;
    message_percent = 90;
    room_percent = 5;
    handoff_percent = 90;
    run_words(800);

    // many spill region settings between traffic
    room_percent = 90;
    handoff_percent = 40;
    spill_weight = 20;
    run_words(3000);

    handoff_percent = 0;
    words_limit = words_sent;
    repeat (300) @(negedge clk);
    check(expected_token.size() == 0, "tokens missing");
    for (int slice = 0; slice < 4; slice++) begin
      check(expected_message[slice].size() == 0, $sformatf("slice %0d messages missing", slice));
    end
    check(expected_spill.size() == 0, "spill updates missing");
    check(expected_request.size() == 0, "status requests missing");
    check(cmd_errors == expected_errors, "final cmd_errors");
    for (int op = 0; op < 16; op++) begin
      if (op inside {0, 13, 14, 15}) begin
        check(words_by_operation[op] > 0, $sformatf("no word of operation %0d sent", op));
      end
    end
    check(small_sizes > 0, "no spill size below 16 lines applied");
    $display("cmd_decoder: %0d words, %0d tokens, %0d slice messages, %0d spill updates (%0d below 16 lines), %0d status requests",
             words_sent, tokens_seen, messages_seen, spills_seen, small_sizes, requests_seen);
    $display("cmd_decoder: %0d SENSOR_LIMIT words, %0d of operations 0, 14 and 15, %0d cmd_errors",
             words_by_operation[13], words_by_operation[0] + words_by_operation[14] + words_by_operation[15],
             cmd_errors);
    $display("cmd_decoder: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
