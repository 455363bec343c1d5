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
  logic [258:0] expected [$];

  gsr_emit_stage dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_cut    (in_cut),
    .in_end    (in_end),
    .in_empty  (in_empty),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_cut   (out_cut),
    .out_end   (out_end),
    .out_empty (out_empty)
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
    word[258:256] = 3'(index % 7);
    return word;
  endfunction

  // sample before each rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        expected.push_back({in_empty, in_end, in_cut, in_data});
        sent++;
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
      check(in_ready == (expected.size() < 2), "ready does not match the free places");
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
    $display("emit_stage: %0d beats", received);
    $display("emit_stage: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
