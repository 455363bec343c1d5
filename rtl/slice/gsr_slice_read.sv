module gsr_slice_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_request,
  input  logic        skip_request,
  input  logic [1:0]  head_valid,
  input  logic [1:0]  head_spill,
  input  logic [1:0]  head_closed,
  input  logic [1:0]  head_granted,
  input  logic [1:0]  head_readable,
  input  logic [1:0]  head_one_left,
  input  logic [1:0]  head_whole,
  output logic        read_fire,
  output logic        read_next,
  output logic        read_last,
  output logic        retire_head,
  output logic        retire_next,
  output logic [9:0]  read_address
);

  // skips taken by the merger and not yet matched to a spilled head strip
  logic [5:0] skip_count;
  logic       skip_available;
  logic       head_done;
  logic       target_valid;
  logic       target_spill;
  logic       target_readable;
  logic       target_granted;

  // a finished head (an empty strip, or a spilled strip with a skip) is passed over in the same cycle, and the
  // allowance reads the entry behind it; skips apply to spilled strips in order. An entry leaves only once its
  // joined empty invocations are granted as well, so a read strip whose next token is not yet granted stays as an
  // entry without beats.
  assign skip_available = skip_request | (skip_count != 6'd0);
  assign head_done = head_valid[0] & head_closed[0] & head_granted[0] & head_whole[0]
                   & (head_spill[0] ? skip_available : ~head_readable[0]);

  assign read_next = head_done;
  assign target_valid = read_next ? head_valid[1] : head_valid[0];
  assign target_spill = read_next ? head_spill[1] : head_spill[0];
  assign target_readable = read_next ? head_readable[1] : head_readable[0];
  assign target_granted = read_next ? head_granted[1] : head_granted[0];
  assign read_last = read_next ? (head_closed[1] & head_one_left[1]) : (head_closed[0] & head_one_left[0]);

  assign read_fire = read_request & target_valid & ~target_spill & target_readable & target_granted;
  assign retire_head = head_done | (read_fire & read_last & head_whole[0]);
  assign retire_next = read_next & read_fire & read_last & head_whole[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (read_fire) begin
      read_address <= read_address + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_count <= '0;
    end else if (skip_request & ~(head_done & head_spill[0])) begin
      skip_count <= skip_count + 6'd1;
    end else if (~skip_request & head_done & head_spill[0]) begin
      skip_count <= skip_count - 6'd1;
    end
  end

endmodule
