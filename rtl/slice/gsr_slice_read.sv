module gsr_slice_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_request,
  input  logic        skip_request,
  input  logic        grant_request,
  input  logic [11:0] grant_count,
  input  logic [1:0]  head_valid,
  input  logic [1:0]  head_spill,
  input  logic [1:0]  head_closed,
  input  logic [1:0]  head_cut,
  input  logic [1:0]  head_skipped,
  input  logic [1:0]  head_readable,
  input  logic [1:0]  head_one_left,
  output logic        read_fire,
  output logic        read_next,
  output logic        read_last,
  output logic        retire,
  output logic [9:0]  read_address
);

  // invocations granted and not finished, and one grant that arrived before the current one ended
  logic [11:0] grant_left;
  logic        pending_valid;
  logic [11:0] pending_count;

  logic        left_nonzero;
  logic        left_one;
  logic        count_one;
  logic        granted_one;
  logic        granted_two;
  logic        head_done;
  logic        next_granted;
  logic        target_valid;
  logic        target_spill;
  logic        target_readable;
  logic        target_granted;
  logic        finish;
  logic [11:0] active_count;
  logic        active_one;
  logic        queued_valid;
  logic [11:0] queued_count;

  assign left_nonzero = (grant_left != 12'd0);
  assign left_one = (grant_left == 12'd1);
  assign count_one = (grant_count == 12'd1);

  // at least one or two invocations under the grant, counting a grant that arrives now
  assign granted_one = left_nonzero | grant_request;
  assign granted_two = (left_nonzero & ~left_one) | pending_valid | (left_nonzero & grant_request) | (grant_request & ~count_one);

  // a finished head is passed over in the same cycle
  assign head_done = head_valid[0] & head_closed[0] & granted_one & (head_spill[0] ? (skip_request | head_skipped[0]) : ~head_readable[0]);
  assign next_granted = head_cut[0] ? granted_one : granted_two;

  assign read_next = head_done;
  assign target_valid = head_done ? head_valid[1] : head_valid[0];
  assign target_spill = head_done ? head_spill[1] : head_spill[0];
  assign target_readable = head_done ? head_readable[1] : head_readable[0];
  assign target_granted = head_done ? next_granted : granted_one;
  assign read_last = head_done ? (head_closed[1] & head_one_left[1]) : (head_closed[0] & head_one_left[0]);

  assign read_fire = read_request & target_valid & ~target_spill & target_readable & target_granted;
  assign retire = head_done | (read_fire & ~head_done & read_last);
  assign finish = retire & ~head_cut[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (read_fire) begin
      read_address <= read_address + 10'd1;
    end
  end

  // grant bookkeeping
  assign active_count = left_nonzero ? grant_left : grant_count;
  assign active_one = left_nonzero ? left_one : count_one;
  assign queued_valid = left_nonzero & (pending_valid | grant_request);
  assign queued_count = pending_valid ? pending_count : grant_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_left <= '0;
      pending_valid <= 1'b0;
      pending_count <= '0;
    end else begin
      if (finish & active_one) begin
        grant_left <= queued_valid ? queued_count : 12'd0;
        pending_valid <= 1'b0;
      end else if (finish) begin
        grant_left <= active_count - 12'd1;
        pending_valid <= queued_valid;
        pending_count <= queued_count;
      end else begin
        grant_left <= left_nonzero ? grant_left : (grant_request ? grant_count : 12'd0);
        pending_valid <= queued_valid;
        pending_count <= queued_count;
      end
    end
  end

endmodule
