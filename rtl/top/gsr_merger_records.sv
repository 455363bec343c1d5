module gsr_merger_records (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       start,
  input  logic       spill,
  input  logic       close,
  input  logic [5:0] count,
  input  logic       cut,

  input  logic       take,
  output logic       head_present,
  output logic       head_closed,
  output logic       head_spill,
  output logic       head_cut,
  output logic [5:0] head_count,

  input  logic [3:0] read_index,
  output logic [8:0] read_entry,
  output logic [6:0] fill,
  output logic [6:0] first
);

  // entry 0 is the oldest strip; a take shifts every entry down by one. The lookahead reads the oldest sixteen.
  localparam int DEPTH = 64;

  logic [7:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [6:0] used;
  logic [6:0] sequence_first;
  logic       newest_open;
  logic [6:0] write_position;
  logic [6:0] close_position;
  logic       close_alone;
  logic [6:0] last_position;

  assign write_position = used - 7'(take);
  assign close_position = used - 7'd1 - 7'(take);
  assign close_alone = close & ~start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 7'd0;
      sequence_first <= 7'd0;
      newest_open <= 1'b0;
    end else begin
      used <= used + 7'(start) - 7'(take);
      sequence_first <= sequence_first + 7'(take);
      if (start) begin
        newest_open <= ~close;
      end else if (close) begin
        newest_open <= 1'b0;
      end
    end
  end

  // entries: {spill, cut, count}
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [7:0] word;
    logic [7:0] source;
    logic       write_here;
    logic       close_here;
    logic       load;

    if (i < DEPTH - 1) begin : g_source
      assign source = take ? entry[i + 1] : word;
    end else begin : g_top
      assign source = word;
    end

    assign write_here = start && (write_position == 7'(i));
    assign close_here = close_alone && (close_position == 7'(i));
    assign load = (take && (7'(i) < used)) || write_here || close_here;

    gsr_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (load),
      .reset_active (~rst_n),
      .scan_en      (scan_en),
      .gclk         (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (write_here) begin
        word <= {spill, close & cut, close ? count : 6'd0};
      end else if (close_here) begin
        word <= {source[7], cut, count};
      end else begin
        word <= source;
      end
    end

    assign entry[i] = word;
  end

  // head for the planner
  assign head_present = used != 7'd0;
  assign head_closed = (used > 7'd1) || ((used == 7'd1) && !newest_open);
  assign head_spill = entry[0][7];
  assign head_cut = entry[0][6];
  assign head_count = entry[0][5:0];

  // lookahead read
  assign last_position = used - 7'd1;
  assign read_entry = {~(newest_open && (7'(read_index) == last_position)), entry[{2'b00, read_index}]};
  assign fill = used;
  assign first = sequence_first;

endmodule
