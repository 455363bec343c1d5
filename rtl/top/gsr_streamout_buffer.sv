module gsr_streamout_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         so_valid,
  input  logic [34:0]  so_addr,
  input  logic [255:0] so_data,
  output logic         so_free,
  output logic         sob_valid,
  input  logic         sob_ready,
  output logic [34:0]  sob_addr,
  output logic         sob_len,
  output logic [255:0] sob_data,
  output logic         sob_last
);

  localparam int DEPTH = 8;

  logic [255:0]     slot_data [DEPTH];
  logic [34:0]      slot_addr [DEPTH];
  logic             slot_pair [DEPTH];
  logic [DEPTH-1:0] slot_clk;
  logic [DEPTH-1:0] slot_load;
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [2:0]       head_next;
  logic [3:0]       count;
  logic             second;
  logic [34:0]      prev_addr;
  logic             prev_valid;
  logic             pair_in;
  logic             pair_head;
  logic             pop;

  // a beat pairs with the one written before it when both halves of one line arrive in order
  assign pair_in = prev_valid & ~prev_addr[0] & so_addr[0] & (so_addr[34:1] == prev_addr[34:1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_valid <= 1'b0;
    end else if (so_valid) begin
      prev_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (so_valid) begin
      prev_addr <= so_addr;
    end
  end

  // slot registers
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign slot_load[i] = so_valid & (tail == 3'(i));

    gsr_clock_gate u_gate (
      .clk          (clk),
      .enable       (slot_load[i]),
      .reset_active (~rst_n),
      .scan_en      (scan_en),
      .gclk         (slot_clk[i])
    );

    logic [255:0] data_q;
    logic [34:0]  addr_q;
    logic         pair_q;

    always_ff @(posedge slot_clk[i]) begin
      data_q <= so_data;
      addr_q <= so_addr;
      pair_q <= pair_in;
    end

    assign slot_data[i] = data_q;
    assign slot_addr[i] = addr_q;
    assign slot_pair[i] = pair_q;
  end

  // burst offered at the head
  assign head_next = head + 3'd1;
  assign pair_head = (count >= 4'd2) & slot_pair[head_next];

  assign sob_valid = (count != 4'd0);
  assign sob_addr = slot_addr[head];
  assign sob_data = slot_data[head];
  assign sob_len = second | pair_head;
  assign sob_last = second | ~pair_head;
  assign pop = sob_valid & sob_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      second <= 1'b0;
      so_free <= 1'b0;
    end else begin
      if (so_valid) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head_next;
        second <= ~second & pair_head;
      end
      count <= count + {3'd0, so_valid} - {3'd0, pop};
      so_free <= pop;
    end
  end

endmodule
