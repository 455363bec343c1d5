module gsr_order_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tok_valid,
  output logic        tok_ready,
  input  logic [63:0] tok_data,

  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop,
  output logic        queue_empty,
  output logic [8:0]  queue_count,

  input  logic        look_req,
  input  logic [7:0]  look_index,
  output logic        look_valid,
  output logic [63:0] look_data
);

  // token a in register file a[0], row a[7:1]
  localparam int PREFETCH = 3;

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  fetch_pointer;
  logic [8:0]  count;
  logic        full;
  logic        push;
  logic        take;

  logic [1:0]  held;
  logic        fetch_pending;
  logic        fetch_bank;
  logic        fetch_issue;
  logic [1:0]  fetch_slot;
  logic [45:0] slot_data [PREFETCH];
  logic [45:0] fetch_word [2];
  logic [PREFETCH-1:0] slot_load;
  logic [PREFETCH-1:0] slot_clk;
  logic        head_present;

  logic        look_wait;
  logic [7:0]  look_base;
  logic [7:0]  look_offset;
  logic [7:0]  look_target;
  logic        look_issue;
  logic        look_pending;
  logic        look_bank;
  logic        look_result;
  logic        look_clk;
  logic [17:0] look_word;

  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [6:0]  bank_row [2];
  logic [63:0] bank_data [2];

  // push and pop
  assign push = tok_valid & ~full;
  assign take = pop & head_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      count <= 9'd0;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 9'd1;
      end
      count <= count + 9'(push) - 9'(take);
      full <= (count + 9'(push) - 9'(take)) == 9'd256;
    end
  end

  // prefetch of the head, issued from registered counts so that a pop every cycle finds the next token
  assign fetch_issue = (fetch_pointer != write_pointer) && ((3'(held) + 3'(fetch_pending)) < 3'(PREFETCH));
  assign fetch_slot = held - 2'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pointer <= 9'd0;
      fetch_pending <= 1'b0;
      held <= 2'd0;
      head_present <= 1'b0;
    end else begin
      if (fetch_issue) begin
        fetch_pointer <= fetch_pointer + 9'd1;
      end
      fetch_pending <= fetch_issue;
      held <= held - 2'(take) + 2'(fetch_pending);
      head_present <= (held - 2'(take) + 2'(fetch_pending)) != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      fetch_bank <= fetch_pointer[0];
    end
  end

  // fields the merger and the lookahead read
  for (genvar b = 0; b < 2; b++) begin : g_fields
    assign fetch_word[b] = {bank_data[b][63:60], bank_data[b][57:56], bank_data[b][39:0]};
  end

  for (genvar i = 0; i < PREFETCH; i++) begin : g_slot
    logic [45:0] word;

    assign slot_load[i] = take | (fetch_pending & (fetch_slot == 2'(i)));

    gsr_clock_gate u_slot_gate (
      .clk          (clk),
      .enable       (slot_load[i]),
      .reset_active (~rst_n),
      .scan_en      (scan_en),
      .gclk         (slot_clk[i])
    );

    if (i < PREFETCH - 1) begin : g_shift
      always_ff @(posedge slot_clk[i]) begin
        if (fetch_pending && fetch_slot == 2'(i)) begin
          word <= fetch_word[fetch_bank];
        end else begin
          word <= slot_data[i + 1];
        end
      end
    end else begin : g_last
      always_ff @(posedge slot_clk[i]) begin
        word <= fetch_word[fetch_bank];
      end
    end

    assign slot_data[i] = word;
  end

  // lookahead requests are held with the head position of their cycle, then read in a cycle the prefetch leaves free
  assign look_target = look_base + look_offset;
  assign look_issue = look_wait && !(fetch_issue && (fetch_pointer[0] == look_target[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_wait <= 1'b0;
      look_pending <= 1'b0;
      look_result <= 1'b0;
    end else begin
      look_wait <= look_req | (look_wait & ~look_issue);
      look_pending <= look_issue;
      look_result <= look_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (look_req) begin
      look_base <= read_pointer[7:0];
      look_offset <= look_index;
    end
    if (look_issue) begin
      look_bank <= look_target[0];
    end
  end

  gsr_clock_gate u_look_gate (
    .clk          (clk),
    .enable       (look_pending),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_word <= {bank_data[look_bank][63:60], bank_data[look_bank][57:56], bank_data[look_bank][11:0]};
  end

  // register files
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = push & (write_pointer[0] == 1'(b));
    assign bank_read[b] = (fetch_issue & (fetch_pointer[0] == 1'(b))) | (look_issue & (look_target[0] == 1'(b)));
    assign bank_row[b] = (fetch_issue && fetch_pointer[0] == 1'(b)) ? fetch_pointer[7:1] : look_target[7:1];

    gsr_rf_128x64 u_order_rf (
      .clk   (clk),
      .wen   (bank_write[b]),
      .waddr (write_pointer[7:1]),
      .wdata (tok_data),
      .ren   (bank_read[b]),
      .raddr (bank_row[b]),
      .rdata (bank_data[b])
    );
  end

  assign tok_ready = ~full;
  assign head_valid = head_present;
  assign head_data = {slot_data[0][45:42], 2'b00, slot_data[0][41:40], 16'd0, slot_data[0][39:0]};
  assign queue_empty = count == 9'd0;
  assign queue_count = count;
  assign look_valid = look_result;
  assign look_data = {look_word[17:14], 2'b00, look_word[13:12], 44'd0, look_word[11:0]};

endmodule
