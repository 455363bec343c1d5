module gsr_slice_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         emit_valid,
  input  logic [255:0] emit_data,
  input  logic         emit_cut,
  input  logic         emit_end,
  input  logic         emit_empty,
  output logic         emit_ready,
  input  logic         pop,
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic         head_cut,
  output logic         head_end,
  output logic         head_empty,
  output logic         drained
);

  logic         push;
  logic         write_select;
  logic         read_select;
  logic [1:0]   entry_valid;
  logic [1:0]   entry_valid_next;
  logic [1:0]   entry_load;
  logic         entry0_clock;
  logic         entry1_clock;
  logic [258:0] entry0_word;
  logic [258:0] entry1_word;
  logic [258:0] head_word;
  logic         ready_next;

  assign push = emit_valid & emit_ready;
  assign entry_load[0] = push & ~write_select;
  assign entry_load[1] = push & write_select;

  // two entries, so a beat already in flight finds a place when the head stalls
  gsr_clock_gate u_gate_entry0 (
    .clk          (clk),
    .enable       (entry_load[0]),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (entry0_clock)
  );

  gsr_clock_gate u_gate_entry1 (
    .clk          (clk),
    .enable       (entry_load[1]),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (entry1_clock)
  );

  always_ff @(posedge entry0_clock) begin
    entry0_word <= {emit_empty, emit_end, emit_cut, emit_data};
  end

  always_ff @(posedge entry1_clock) begin
    entry1_word <= {emit_empty, emit_end, emit_cut, emit_data};
  end

  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_select] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_select] = 1'b1;
    end
  end

  // ready is registered: raise it only when both entries are free after this cycle
  assign ready_next = (entry_valid == 2'b00) | ((entry_valid[0] ^ entry_valid[1]) & pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      read_select <= 1'b0;
      entry_valid <= 2'b00;
      emit_ready <= 1'b0;
    end else begin
      write_select <= write_select ^ push;
      read_select <= read_select ^ pop;
      entry_valid <= entry_valid_next;
      emit_ready <= ready_next;
    end
  end

  assign head_word = read_select ? entry1_word : entry0_word;
  assign head_valid = entry_valid[read_select];
  assign head_data = head_word[255:0];
  assign head_cut = head_word[256];
  assign head_end = head_word[257];
  assign head_empty = head_word[258];
  assign drained = (entry_valid == 2'b00);

endmodule
