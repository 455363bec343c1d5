`timescale 1ns / 1ps

module tb_order_queue;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tok_valid = 1'b0;
  logic        tok_ready;
  logic [63:0] tok_data = '0;
  logic        head_valid;
  logic [63:0] head_data;
  logic        pop = 1'b0;
  logic        queue_empty;
  logic [8:0]  queue_count;
  logic        look_req = 1'b0;
  logic [7:0]  look_index = '0;
  logic        look_valid;
  logic [63:0] look_data;

  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned cycle = 0;
  int unsigned push_percent = 50;
  int unsigned pop_percent = 50;
  int unsigned look_percent = 20;
  logic [63:0] model [$];
  logic [63:0] look_expected;
  logic        look_busy = 1'b0;
  int unsigned look_age = 0;
  int unsigned look_worst = 0;
  int unsigned popped = 0;
  int unsigned bubbles = 0;
  logic [63:0] serial = 64'd1;

  // fields the queue keeps at its head and for the lookahead
  localparam logic [63:0] HEAD_FIELDS = 64'hF300_00FF_FFFF_FFFF;
  localparam logic [63:0] LOOK_FIELDS = 64'hF300_0000_0000_0FFF;

  gsr_order_queue dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .tok_valid   (tok_valid),
    .tok_ready   (tok_ready),
    .tok_data    (tok_data),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .pop         (pop),
    .queue_empty (queue_empty),
    .queue_count (queue_count),
    .look_req    (look_req),
    .look_index  (look_index),
    .look_valid  (look_valid),
    .look_data   (look_data)
  );

  always #0.5 clk = ~clk;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // stimulus and model, evaluated after each rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic step();
    bit do_pop;
    bit do_push;
    bit do_look;
    bit accepted;

    @(negedge clk);

    // outputs against the model before this cycle's transfers
    check(queue_count == 9'(model.size()), $sformatf("count %0d, model %0d", queue_count, model.size()));
    check(queue_empty == (model.size() == 0), "empty flag");
    check(tok_ready == (model.size() < 256), "ready against fullness");
    if (head_valid) begin
      check(model.size() > 0 && head_data == (model[0] & HEAD_FIELDS), "head data in order");
    end

    if (look_valid) begin
      check(look_busy && look_data == look_expected, $sformatf("lookahead data %h, expected %h", look_data, look_expected));
      look_busy = 1'b0;
      if (look_age > look_worst) begin
        look_worst = look_age;
      end
    end
    if (look_busy) begin
      look_age++;
      check(look_age < 8, "lookahead answered within eight cycles");
    end

    do_pop = head_valid && ($urandom_range(99) < pop_percent);
    do_push = $urandom_range(99) < push_percent;
    do_look = !look_busy && (model.size() > 0) && ($urandom_range(99) < look_percent);

    pop = do_pop;
    tok_valid = do_push;
    tok_data = serial;
    look_req = do_look;
    if (do_look) begin
      look_index = 8'($urandom_range(model.size() - 1));
      look_expected = model[look_index] & LOOK_FIELDS;
      look_busy = 1'b1;
      look_age = 0;
    end

    if (model.size() > 0 && !head_valid) begin
      bubbles++;
    end

    accepted = do_push && tok_ready;

    @(posedge clk);
    #0.1;
    pop = 1'b0;
    look_req = 1'b0;
    if (do_pop) begin
      void'(model.pop_front());
      popped++;
    end
    if (accepted) begin
      model.push_back(serial);
      serial = serial * 64'd6364136223846793005 + 64'd1442695040888963407;
    end
  endtask

  initial begin
    int unsigned run_bubbles;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // random traffic
    repeat (4000) step();

    // fill to the limit and hold
    push_percent = 100;
    pop_percent = 0;
    repeat (300) step();
    check(model.size() == 256 && !tok_ready, "full at 256 tokens");

    // pop every cycle while pushing every cycle: no bubble at the head
    pop_percent = 100;
    repeat (10) step();
    run_bubbles = bubbles;
    repeat (600) step();
    check(bubbles == run_bubbles, $sformatf("pop every cycle, %0d bubbles", bubbles - run_bubbles));

    // drain, with lookahead requests mixed in
    push_percent = 0;
    look_percent = 60;
    repeat (400) step();
    check(model.size() == 0 && queue_empty, "drained");

    // random traffic again with bursts
    push_percent = 70;
    pop_percent = 30;
    repeat (2000) step();
    push_percent = 30;
    pop_percent = 90;
    repeat (2000) step();

    $display("order queue: %0d tokens popped, lookahead worst %0d cycles", popped, look_worst);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "order queue bench failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog: bench did not finish");
  end

endmodule
