module gsr_front_end
  import gsr_bench_pkg::*;
  import gsr_ref_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [63:0] cmd_data,
  input  logic        sts_valid,
  output logic        sts_ready,
  input  logic [63:0] sts_data
);

  logic sts_waiting;
  logic [63:0] sts_waiting_data;
  int spill_check_countdown;
  longint spill_check_target;

  function automatic void check_reading(logic [11:0] reading, int count, string source);
    bit known;
    if (count < last_reading_count)
      bench_error($sformatf("%s reports %0d readings after %0d", source, count, last_reading_count));
    last_reading_count = count;
    if (count == 0)
      return;
    known = 0;
    foreach (sensor_expect[i])
      if (int'(reading) == sensor_expect[i])
        known = 1;
    if (!known)
      bench_error($sformatf("%s gives reading %0d, expected one of %p", source, reading, sensor_expect));
  endfunction

  function automatic void status_word(logic [63:0] word);
    decoder_status_t head;
    status_entry_t logged;
    status_words++;
    logged.kind = int'(word[63:60]);
    logged.word = word;
    logged.cycle = cycle;
    status_log.push_back(logged);
    case (word[63:60])
      KIND_REG: begin
        reg_value_t entry;
        entry.address = int'(word[47:40]);
        entry.value = word[31:0];
        if (model.decoder_status_expect.size() == 0)
          bench_error($sformatf("REG word for address %h with no read pending", entry.address));
        else begin
          head = model.decoder_status_expect.pop_front();
          if (head.kind != KIND_REG || head.address != entry.address)
            bench_error($sformatf("REG word for address %h, expected %s %h", entry.address,
                                  head.kind == KIND_REG ? "REG" : "READING", head.address));
        end
        if (entry.address == REG_SENSOR_READING)
          check_reading(word[11:0], int'(word[31:16]), "sensor_reading register");
        if (entry.address == REG_SENSOR_ALERT && head.kind == KIND_REG && head.address == entry.address)
          model.check_alert_register(entry.value, head);
        if (entry.address == REG_RAST_BEATS && longint'(entry.value) > model.rast_received)
          bench_error($sformatf("rast_beats reads %0d with %0d beats received", entry.value, model.rast_received));
        if (entry.address < 16 && entry.address % 4 == REG_INVOCATIONS &&
            int'(entry.value) > model.ended_invocations[entry.address / 4])
          bench_error($sformatf("slice_invocations of slice %0d reads %0d with %0d ended", entry.address / 4,
                                entry.value, model.ended_invocations[entry.address / 4]));
        reg_values.push_back(entry);
      end
      KIND_READING: begin
        if (model.decoder_status_expect.size() > 0 && model.decoder_status_expect[0].kind == KIND_READING)
          void'(model.decoder_status_expect.pop_front());
        else begin
          if (!model.sensor_report && cycle - model.sensor_report_off_cycle > 32)
            bench_error("READING word with no SENSOR_READ pending and reporting off");
          model.on_alert_reading(int'(word[11:0]), int'(word[31:16]), 0, 0);
        end
        check_reading(word[11:0], int'(word[31:16]), "READING word");
        last_reading_word_cycle = cycle;
        if (int'(word[31:16]) > last_reading_word_count + 1)
          reading_gap = 1;
        last_reading_word_count = int'(word[31:16]);
        reading_words_since_reset++;
        readings_seen++;
      end
      KIND_SO_STATUS: begin
        if (model.so_status_expect.size() == 0)
          bench_error("SO_STATUS word with no SO_REPORT pending");
        else begin
          so_status_t expected;
          expected = model.so_status_expect.pop_front();
          if (64'(word[31:0]) != expected.offset ||
              (int'(word[55:32]) != expected.dropped_after_draw && int'(word[55:32]) != expected.dropped_before_draw))
            bench_error($sformatf("SO_STATUS offset %0d dropped %0d, expected offset %0d dropped %0d", word[31:0],
                                  word[55:32], expected.offset, expected.dropped_after_draw));
        end
      end
      KIND_ALERT: begin
        check_reading(word[11:0], int'(word[31:16]), "ALERT word");
        if (word[59:32] != 0 || word[15:13] != 0)
          bench_error($sformatf("ALERT word %h has bits set outside its fields", word));
        model.on_alert_reading(int'(word[11:0]), int'(word[31:16]), 1, word[12]);
      end
      default: bench_error($sformatf("status word %h of unknown kind", word));
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n || !ports_live) begin
      cmd_valid <= 0;
      sts_ready <= 0;
      sts_waiting = 0;
      spill_check_countdown = 0;
    end
    else begin

      // command word taken
      if (cmd_valid && !cmd_ready && cycle >= release_cycle + enable_cycles()) begin
        trigger(TRIGGER_CMD_OFFERED);
        if (cmd_data[63:60] == OP_SPILL_BASE || cmd_data[63:60] == OP_SPILL_SIZE)
          trigger(TRIGGER_SPILL_WAITING);
      end
      if (cmd_valid && cmd_ready) begin
        logic [63:0] word;
        word = cmd_queue.pop_front();
        if (cmd_offer_cycle.size() > 0)
          void'(cmd_offer_cycle.pop_front());
        if (first_cmd_pending) begin
          first_cmd_pending = 0;
          if (cycle != release_cycle + enable_cycles())
            bench_error($sformatf("first command word after reset taken %0d cycles after release, expected %0d",
                                  cycle - release_cycle + 1, enable_cycles() + 1));
        end
        if (first_order_pending && word[63:60] == OP_ORDER && word[11:0] != 0) begin
          first_order_pending = 0;
          first_order_slice = int'(word[57:56]);
          first_order_cycle = cycle;
        end
        if (word[63:60] == OP_SPILL_BASE || word[63:60] == OP_SPILL_SIZE) begin
          if (verbose)
            bench_note($sformatf("spill region word %h taken", word));
          if (l2_outstanding != 0)
            bench_error($sformatf("spill region setting %h taken with AXI transactions outstanding", word));
          if (model.so_required_pending != 0)
            bench_error("spill region setting taken with streamout writes pending");
          for (int s = 0; s < SLICES; s++)
            if (model.ended_invocations[s] != model.dispatched[s])
              bench_error($sformatf("spill region setting taken with an invocation of slice %0d open", s));
          spill_check_countdown = 4;
          spill_check_target = rast_total + longint'(model.rast_expect.size());
        end
        case (word[63:60])
          OP_ORDER: trigger(TRIGGER_CMD_ORDER);
          OP_SLICE_LIMIT: trigger(TRIGGER_CMD_LIMIT);
          OP_SO_BASE, OP_SO_SIZE, OP_SO_OFFSET, OP_DRAW_CTRL, OP_SO_REPORT: trigger(TRIGGER_CMD_STATE);
          default: ;
        endcase
        model.on_command(word);
        cmd_words++;
      end
      if (spill_check_countdown > 0) begin
        spill_check_countdown--;
        if (spill_check_countdown == 0 && rast_total < spill_check_target)
          bench_error("spill region setting taken before earlier beats reached the rasterizer");
      end

      // status word taken
      if (sts_waiting && (!sts_valid || sts_data != sts_waiting_data))
        bench_error("status word changed or withdrawn before sts_ready");
      sts_waiting = sts_valid && !sts_ready;
      sts_waiting_data = sts_data;
      if (sts_valid && sts_ready)
        status_word(sts_data);
      model.status_cycle(sts_ready);
      sts_ready <= !sts_hold && !rand_percent(sts_stall_percent);

      // next command word, held until taken
      if (!cmd_valid || cmd_ready) begin
        if (cmd_queue.size() > 0 && (cmd_offer_cycle.size() == 0 || cycle >= cmd_offer_cycle[0])) begin
          cmd_valid <= 1;
          cmd_data <= cmd_queue[0];
        end
        else
          cmd_valid <= 0;
      end
    end
  end

endmodule
