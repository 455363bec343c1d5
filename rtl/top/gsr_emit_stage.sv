module gsr_emit_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_cut,
  input  logic         in_end,
  input  logic         in_empty,
  input  logic         dispatch_valid,
  input  logic [11:0]  dispatch_count,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_cut,
  output logic         out_end,
  output logic         out_empty
);

  localparam int WIDTH = 259;

  logic [WIDTH-1:0] in_word;
  logic [WIDTH-1:0] main_word;
  logic [WIDTH-1:0] skid_word;
  logic             main_valid;
  logic             skid_valid;
  logic             ready;
  logic             accept;
  logic             pop;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;
  logic             add_valid;
  logic [11:0]      add_count;
  logic [23:0]      credit;
  logic [23:0]      credit_next;
  logic             credit_many;
  logic             credit_one;
  logic             start_last;
  logic             next_many;
  logic             next_one;
  logic             boundary;
  logic             boundary_next;
  logic             start;
  logic             credit_next_nonzero;

  assign in_word = {in_empty, in_end, in_cut, in_data};

  // handshake. The clock gates open whenever their register may take a beat, so that no port reaches a gate's
  // enable; a register loaded without a beat keeps its valid flag low
  assign accept = in_valid & ready;
  assign pop = main_valid & out_ready;
  assign main_free = ~main_valid | pop;
  assign main_load = main_free;
  assign skid_load = ~main_free & ~skid_valid;
  assign main_valid_next = ~main_free | skid_valid | accept;
  assign skid_valid_next = ~main_free & (skid_valid | accept);

  // invocations dispatched to the slice and not yet started here; the first beat of an invocation waits at the
  // port until its order token has been decoded
  assign start = accept & boundary;
  // a beat with empty but without end is taken as the end of its invocation
  assign boundary_next = accept ? (in_end | in_empty) : boundary;

  // The count register takes each start a cycle late, so the emit input reaches no adder. The flags describe
  // the count with every start up to this cycle taken off.
  assign credit_next = credit + {12'd0, add_count & {12{add_valid}}} - {23'd0, start_last};
  assign next_many = start ? ((|credit_next[23:2]) | (&credit_next[1:0])) : (|credit_next[23:1]);
  assign next_one = start ? (credit_next == 24'd2) : (credit_next == 24'd1);
  assign credit_next_nonzero = add_valid | credit_many | (credit_one & ~start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= dispatch_valid & (dispatch_count != 12'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_valid) begin
      add_count <= dispatch_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
      boundary <= 1'b1;
      credit <= 24'd0;
      credit_many <= 1'b0;
      credit_one <= 1'b0;
      start_last <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready <= ~skid_valid_next & (~boundary_next | credit_next_nonzero);
      boundary <= boundary_next;
      credit <= credit_next;
      credit_many <= next_many;
      credit_one <= next_one;
      start_last <= start;
    end
  end

  // beat registers
  gsr_clock_gate u_main_gate (
    .clk          (clk),
    .enable       (main_load),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (main_clk)
  );

  gsr_clock_gate u_skid_gate (
    .clk          (clk),
    .enable       (skid_load),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_word <= skid_valid ? skid_word : in_word;
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= in_word;
  end

  assign in_ready = ready;
  assign out_valid = main_valid;
  assign out_data = main_word[255:0];
  assign out_cut = main_word[256];
  assign out_end = main_word[257];
  assign out_empty = main_word[258];

endmodule
