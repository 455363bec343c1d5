module gsr_slice_ring #(
  parameter int RING_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [9:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_valid,
  input  logic [9:0]   read_address,
  output logic [255:0] read_data,
  output logic         hold_valid
);

  // four macro pairs; with two banks a pair holds half of a bank
  logic [1:0]   read_pair;
  logic [1:0]   write_pair;
  logic [1:0]   hold_pair;
  logic [7:0]   read_entry;
  logic [7:0]   write_entry;
  logic [7:0]   hold_entry;

  logic [9:0]   hold_address;
  logic [255:0] hold_data;
  logic         hold_clock;
  logic         write_conflict;

  logic [3:0]   pair_read;
  logic [3:0]   pair_hold;
  logic [3:0]   pair_write;
  logic [3:0]   pair_enable;
  logic [3:0]   pair_write_enable;
  logic [7:0]   pair_address [4];
  logic [255:0] pair_write_data [4];
  logic [255:0] pair_read_data [4];

  logic [1:0]   taken_pair;

  if (RING_BANKS == 4) begin : g_four_banks
    assign read_pair = read_address[1:0];
    assign write_pair = write_address[1:0];
    assign hold_pair = hold_address[1:0];
    assign read_entry = read_address[9:2];
    assign write_entry = write_address[9:2];
    assign hold_entry = hold_address[9:2];
  end else begin : g_two_banks
    assign read_pair = {read_address[9], read_address[0]};
    assign write_pair = {write_address[9], write_address[0]};
    assign hold_pair = {hold_address[9], hold_address[0]};
    assign read_entry = read_address[8:1];
    assign write_entry = write_address[8:1];
    assign hold_entry = hold_address[8:1];
  end

  // the read goes first, and a beat that meets it in its pair waits one cycle in the hold register.
  // reads are sequential, so the held beat is written in the next cycle, before the read pointer reaches it.
  assign write_conflict = write_valid & read_valid & (write_pair == read_pair);

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_read[pair] = read_valid & (read_pair == 2'(pair));
      pair_hold[pair] = hold_valid & (hold_pair == 2'(pair));
      pair_write[pair] = write_valid & (write_pair == 2'(pair));
      pair_write_enable[pair] = ~pair_read[pair] & (pair_hold[pair] | pair_write[pair]);
      pair_enable[pair] = pair_read[pair] | pair_write_enable[pair];
      pair_address[pair] = pair_read[pair] ? read_entry : (pair_hold[pair] ? hold_entry : write_entry);
      pair_write_data[pair] = pair_hold[pair] ? hold_data : write_data;
    end
  end

  // hold register
  gsr_clock_gate u_gate_hold (
    .clk          (clk),
    .enable       (write_conflict),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_address <= '0;
    end else begin
      hold_valid <= write_conflict;
      if (write_conflict) begin
        hold_address <= write_address;
      end
    end
  end

  // macros
  gsr_ram_256x128 u_pair0_lo (
    .clk   (clk),
    .ce    (pair_enable[0]),
    .we    (pair_write_enable[0]),
    .addr  (pair_address[0]),
    .wdata (pair_write_data[0][127:0]),
    .rdata (pair_read_data[0][127:0])
  );

  gsr_ram_256x128 u_pair0_hi (
    .clk   (clk),
    .ce    (pair_enable[0]),
    .we    (pair_write_enable[0]),
    .addr  (pair_address[0]),
    .wdata (pair_write_data[0][255:128]),
    .rdata (pair_read_data[0][255:128])
  );

  gsr_ram_256x128 u_pair1_lo (
    .clk   (clk),
    .ce    (pair_enable[1]),
    .we    (pair_write_enable[1]),
    .addr  (pair_address[1]),
    .wdata (pair_write_data[1][127:0]),
    .rdata (pair_read_data[1][127:0])
  );

  gsr_ram_256x128 u_pair1_hi (
    .clk   (clk),
    .ce    (pair_enable[1]),
    .we    (pair_write_enable[1]),
    .addr  (pair_address[1]),
    .wdata (pair_write_data[1][255:128]),
    .rdata (pair_read_data[1][255:128])
  );

  gsr_ram_256x128 u_pair2_lo (
    .clk   (clk),
    .ce    (pair_enable[2]),
    .we    (pair_write_enable[2]),
    .addr  (pair_address[2]),
    .wdata (pair_write_data[2][127:0]),
    .rdata (pair_read_data[2][127:0])
  );

  gsr_ram_256x128 u_pair2_hi (
    .clk   (clk),
    .ce    (pair_enable[2]),
    .we    (pair_write_enable[2]),
    .addr  (pair_address[2]),
    .wdata (pair_write_data[2][255:128]),
    .rdata (pair_read_data[2][255:128])
  );

  gsr_ram_256x128 u_pair3_lo (
    .clk   (clk),
    .ce    (pair_enable[3]),
    .we    (pair_write_enable[3]),
    .addr  (pair_address[3]),
    .wdata (pair_write_data[3][127:0]),
    .rdata (pair_read_data[3][127:0])
  );

  gsr_ram_256x128 u_pair3_hi (
    .clk   (clk),
    .ce    (pair_enable[3]),
    .we    (pair_write_enable[3]),
    .addr  (pair_address[3]),
    .wdata (pair_write_data[3][255:128]),
    .rdata (pair_read_data[3][255:128])
  );

  // pair of the beat read in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_pair <= '0;
    end else if (read_valid) begin
      taken_pair <= read_pair;
    end
  end

  assign read_data = pair_read_data[taken_pair];

endmodule
