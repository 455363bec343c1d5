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
  input  logic       take_open,
  output logic       head_present,
  output logic       head_closed,
  output logic       head_spill,
  output logic       head_cut,
  output logic [5:0] head_count,
  output logic       head_open_ring,

  input  logic [3:0] read_index,
  output logic [8:0] read_entry,
  output logic [6:0] fill,
  output logic [6:0] first
);

  // record of strip q in entry q mod 64
  localparam int DEPTH = 64;

  logic [7:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [6:0] used;
  logic [6:0] sequence_first;
  logic [5:0] tail;
  logic [5:0] newest;
  logic       newest_open;
  logic       open_spill;
  logic       write;
  logic [5:0] write_position;
  logic [7:0] write_word;
  logic [5:0] read_position;

  assign write = start || close;
  assign write_position = start ? tail : newest;
  assign write_word = {start ? spill : open_spill, close && cut, close ? count : 6'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 7'd0;
      sequence_first <= 7'd0;
      tail <= 6'd0;
      newest <= 6'd0;
      newest_open <= 1'b0;
      open_spill <= 1'b0;
    end else begin
      // the open head strip is taken in the cycle its close is written, so it is the only record
      if (take_open) begin
        used <= 7'(start);
      end else begin
        used <= used + 7'(start) - 7'(take);
      end
      sequence_first <= sequence_first + 7'(take || take_open);
      if (start) begin
        tail <= tail + 6'd1;
        newest <= tail;
        newest_open <= !close;
        open_spill <= spill;
      end else if (close) begin
        newest_open <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [7:0] word;

    gsr_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (write && (write_position == 6'(i))),
      .reset_active (~rst_n),
      .scan_en      (scan_en),
      .gclk         (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= write_word;
    end

    assign entry[i] = word;
  end

  // head for the planner
  assign head_present = used != 7'd0;
  assign head_closed = (used > 7'd1) || ((used == 7'd1) && !newest_open);
  assign head_spill = entry[sequence_first[5:0]][7];
  assign head_cut = entry[sequence_first[5:0]][6];
  assign head_count = entry[sequence_first[5:0]][5:0];
  assign head_open_ring = (used == 7'd1) && newest_open && !open_spill;

  // lookahead read by the low four bits of q
  assign read_position = {sequence_first[5:4] + 2'(read_index < sequence_first[3:0]), read_index};
  assign read_entry = {!(newest_open && (read_position == newest)), entry[read_position]};
  assign fill = used;
  assign first = sequence_first;

endmodule
