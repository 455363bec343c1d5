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
    .sensor_report    (sensor_report)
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
      default: return 32'd0;
    endcase
  endfunction

  // requests from the decoder, words expected from each source
  typedef struct packed {
    logic        is_register;
    logic [7:0]  address;
    int unsigned stamp;
  } request_t;

  request_t    requests [$];
  logic [63:0] so_expected [$];
  logic [27:0] readings_reported [$];
  int unsigned issued = 0;
  int unsigned so_sent = 0;
  int unsigned words = 0;
  int unsigned readings_sent = 0;
  int unsigned readings_dropped = 0;

  int unsigned request_percent = 30;
  int unsigned reading_read_percent = 20;
  int unsigned so_percent = 20;
  int unsigned ready_percent = 80;
  int unsigned reading_gap = 40;
  int unsigned reading_age = 0;
  bit          requests_on = 1'b1;
  bit          readings_on = 1'b0;

  logic        room_last = 1'b1;
  logic        valid_last = 1'b0;
  logic        ready_last = 1'b0;
  logic [63:0] data_last = '0;

  // monitor, on the values before each rising edge
  always @(posedge clk) begin
    flags_at[now] = flags;
    reading_at[now] = {reading_count, reading};
    if (rst_n) begin
      if (reg_rd_valid || reading_rd_valid) begin
        request_t request;
        check(room_last, "request issued without sts_room");
        request.is_register = reg_rd_valid;
        request.address = reg_rd_addr;
        request.stamp = now + 2;
        requests.push_back(request);
      end
      if (so_rep_valid && so_rep_ready) begin
        so_expected.push_back({4'd3, 4'd0, so_rep_dropped, so_rep_offset});
      end
      if (reading_new && sensor_report) begin
        readings_reported.push_back({reading_count, reading});
      end

      // a word offered stays until taken
      if (valid_last && !ready_last) begin
        check(sts_valid && sts_data == data_last, "status word changed before it was taken");
      end

      if (sts_valid && sts_ready) begin
        logic [3:0] kind;
        kind = sts_data[63:60];
        words++;
        if (kind == 4'd3) begin
          check(so_expected.size() > 0, "SO_STATUS without report");
          if (so_expected.size() > 0) begin
            check(sts_data == so_expected.pop_front(), "SO_STATUS content or order");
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
          end
        end else if (kind == 4'd2) begin
          logic matched;
          matched = 1'b0;
          while (readings_reported.size() > 0 && !matched) begin
            logic [27:0] value;
            value = readings_reported.pop_front();
            if (sts_data == {4'd2, 28'd0, value[27:12], 4'd0, value[11:0]}) begin
              matched = 1'b1;
            end else begin
              readings_dropped++;
            end
          end
          check(matched, "READING word that was not reported, or out of order");
          readings_sent++;
        end else begin
          check(1'b0, $sformatf("unknown status kind %0d", kind));
        end
      end
    end
    room_last = sts_room;
    valid_last = sts_valid;
    ready_last = sts_ready;
    data_last = sts_data;
  end

  // stimulus after each rising edge
  always @(posedge clk) begin
    bit so_taken;
    so_taken = so_rep_valid && so_rep_ready;
    #0.1;
    reg_rd_valid <= 1'b0;
    reading_rd_valid <= 1'b0;
    if (requests_on && room_last && $urandom_range(99) < request_percent) begin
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
    sts_ready <= $urandom_range(99) < ready_percent;
    if ($urandom_range(99) < 10) begin
      flags <= 8'($urandom);
    end
    reading_new <= 1'b0;
    reading_age++;
    // one conversion clock period at least between readings
    if (reading_age >= 20 && $urandom_range(reading_gap) == 0) begin
      reading_age = 0;
      reading <= 12'($urandom);
      reading_count <= reading_count + 16'd1;
      reading_new <= 1'b1;
    end
  end

  initial begin
    #4000000;
    $display("error: watchdog expired");
    $fatal(1);
  end

  task automatic drain();
    requests_on = 1'b0;
    so_percent = 0;
    ready_percent = 100;
    repeat (100) @(negedge clk);
    check(requests.size() == 0, "results missing");
    check(so_expected.size() == 0, "SO_STATUS words missing");
    check(!sts_valid, "status word left after drain");
    requests_on = 1'b1;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    check(!sts_valid && sts_room && so_rep_ready && stat_sel == 2'd0, "state in reset");
    rst_n = 1'b1;

    // results and streamout reports under random back-pressure
    repeat (5000) @(negedge clk);
    drain();

    // the link stalled for long stretches
    request_percent = 60;
    so_percent = 40;
    ready_percent = 10;
    repeat (5000) @(negedge clk);
    drain();

    // registers only, every cycle the room allows
    request_percent = 100;
    reading_read_percent = 0;
    so_percent = 0;
    ready_percent = 100;
    repeat (3000) @(negedge clk);
    drain();

    // readings reported with an idle link: none is lost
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

    $display("status_encoder: %0d words, %0d requests, %0d streamout reports, %0d readings sent, %0d dropped",
             words, issued, so_sent, readings_sent, readings_dropped);
    $display("status_encoder: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
