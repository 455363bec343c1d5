`timescale 1ns / 1ps

module tb_emit_stage;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_cut = 1'b0;
  logic         in_end = 1'b0;
  logic         in_empty = 1'b0;
  logic         dispatch_valid = 1'b0;
  logic [11:0]  dispatch_count = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic         out_cut;
  logic         out_end;
  logic         out_empty;

  int unsigned  passed = 0;
  int unsigned  failed = 0;
  int unsigned  sent = 0;
  int unsigned  received = 0;
  int unsigned  cycle = 0;
  int unsigned  in_percent = 100;
  int unsigned  out_percent = 100;
  int unsigned  dispatch_percent = 100;

  // invocations dispatched by the decoder and started at the port
  longint       dispatched = 0;
  longint       dispatched_seen = 0;
  longint       started = 0;
  bit           boundary = 1'b1;
  int unsigned  starts = 0;
  logic [258:0] expected [$];

  gsr_emit_stage dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_cut         (in_cut),
    .in_end         (in_end),
    .in_empty       (in_empty),
    .dispatch_valid (dispatch_valid),
    .dispatch_count (dispatch_count),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_cut        (out_cut),
    .out_end        (out_end),
    .out_empty      (out_empty)
  );

  always #0.5 clk = ~clk;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("error at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [258:0] beat(input int unsigned index);
    logic [258:0] word;
    for (int part = 0; part < 8; part++) begin
      word[part * 32 +: 32] = index * 32'h9e3779b9 + part;
    end
    word[258:256] = 3'd0;
    if ($urandom_range(9) == 0) begin
      word[258:256] = 3'b110;
    end else if ($urandom_range(3) == 0) begin
      word[258:256] = 3'b010;
    end else if ($urandom_range(5) == 0) begin
      word[258:256] = 3'b001;
    end else if ($urandom_range(50) == 0) begin
      word[258:256] = 3'b100;
    end
    return word;
  endfunction

  // sample before each rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        expected.push_back({in_empty, in_end, in_cut, in_data});
        sent++;
        if (boundary) begin
          check(started < dispatched_seen, "first beat of an invocation taken before it was dispatched");
          started++;
          starts++;
        end
        boundary = in_end || in_empty;
      end
      // a dispatch is seen by the ready register two cycles after its message
      if (!in_ready && expected.size() < 2) begin
        check(boundary && started >= dispatched_seen, "ready low with a free place and a dispatched invocation");
      end
      dispatched_seen = dispatched;
      if (dispatch_valid) begin
        dispatched += dispatch_count;
      end
      if (out_valid && out_ready) begin
        check(expected.size() > 0, "beat out without beat in");
        if (expected.size() > 0) begin
          check({out_empty, out_end, out_cut, out_data} == expected.pop_front(), "beat order or content");
        end
        received++;
      end
    end
    cycle++;
  end

  // a beat is offered from the cycle after its acceptance, and the stage holds at most two
  always @(negedge clk) begin
    if (rst_n) begin
      check(out_valid == (expected.size() > 0), "offer does not match the beats held");
      check(expected.size() <= 2, "more than two beats held");
      check(!in_ready || expected.size() < 2, "ready with no free place");
    end
  end

  // stimulus after each rising edge
  always @(posedge clk) begin
    bit taken;
    taken = in_valid && in_ready;
    #0.1;
    if (!in_valid || taken) begin
      if (sent < 4000 && $urandom_range(99) < in_percent) begin
        logic [258:0] word;
        word = beat(sent + $urandom_range(3));
        in_valid <= 1'b1;
        {in_empty, in_end, in_cut, in_data} <= word;
      end else begin
        in_valid <= 1'b0;
      end
    end
    out_ready <= $urandom_range(99) < out_percent;
    dispatch_valid <= 1'b0;
    if (dispatched - started < 3 && $urandom_range(99) < dispatch_percent) begin
      dispatch_valid <= 1'b1;
      dispatch_count <= 12'($urandom_range(3, 1));
    end
  end

  initial begin
    #2000000;
    $display("error: watchdog expired");
    $fatal(1);
  end

  initial begin
    int unsigned start_sent;
    int unsigned start_cycle;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // full rate in both directions
    repeat (20) @(negedge clk);
    start_sent = sent;
    start_cycle = cycle;
    repeat (200) @(negedge clk);
    check(sent - start_sent == cycle - start_cycle, $sformatf("full rate accepted %0d beats in %0d cycles",
          sent - start_sent, cycle - start_cycle));

    // invocations waiting for their dispatch
    dispatch_percent = 2;
    repeat (3000) @(negedge clk);
    dispatch_percent = 100;

    // random stalls on both sides
    in_percent = 70;
    out_percent = 60;
    repeat (3000) @(negedge clk);
    in_percent = 95;
    out_percent = 20;
    repeat (2000) @(negedge clk);
    in_percent = 20;
    out_percent = 95;
    repeat (2000) @(negedge clk);

    // drain
    in_percent = 0;
    out_percent = 100;
    repeat (20) @(negedge clk);
    check(expected.size() == 0, "beats left in the stage");
    check(!out_valid, "valid after drain");
    check(in_ready, "ready after drain");
    check(starts > 500, "too few invocations started");
    $display("emit_stage: %0d beats, %0d invocations", received, starts);
    $display("emit_stage: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
