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
  input  logic        head_cut,
  input  logic [1:0]  head_readable,
  input  logic [1:0]  head_one_left,
  output logic        read_fire,
  output logic        read_next,
  output logic        read_last,
  output logic        retire,
  output logic [9:0]  read_address
);

  // invocations granted and finished, counted modulo 8192; at most 4095 plus one queue of strips are open
  logic [12:0] granted_total;
  logic [12:0] finished_total;
  logic [12:0] finished_plus_one;

  // skips taken by the merger and not yet matched to a spilled head strip
  logic [5:0]  skip_count;
  logic        skip_available;

  logic        left_nonzero;
  logic        left_two;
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

  assign left_nonzero = (granted_total != finished_total);
  assign left_two = left_nonzero & (granted_total != finished_plus_one);
  assign count_one = (grant_count == 12'd1);

  // at least one or two invocations under the grant, counting a grant that arrives now
  assign granted_one = left_nonzero | grant_request;
  assign granted_two = left_two | (left_nonzero & grant_request) | (grant_request & ~count_one);

  // a finished head is passed over in the same cycle; skips apply to spilled strips in order
  assign skip_available = skip_request | (skip_count != 6'd0);
  assign head_done = head_valid[0] & head_closed[0] & granted_one & (head_spill[0] ? skip_available : ~head_readable[0]);
  assign next_granted = head_cut ? granted_one : granted_two;

  assign read_next = head_done;
  assign target_valid = head_done ? head_valid[1] : head_valid[0];
  assign target_spill = head_done ? head_spill[1] : head_spill[0];
  assign target_readable = head_done ? head_readable[1] : head_readable[0];
  assign target_granted = head_done ? next_granted : granted_one;
  assign read_last = head_done ? (head_closed[1] & head_one_left[1]) : (head_closed[0] & head_one_left[0]);

  assign read_fire = read_request & target_valid & ~target_spill & target_readable & target_granted;
  assign retire = head_done | (read_fire & ~head_done & read_last);
  assign finish = retire & ~head_cut;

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

  // grant bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_total <= '0;
      finished_total <= '0;
      finished_plus_one <= 13'd1;
    end else begin
      if (grant_request) begin
        granted_total <= granted_total + {1'b0, grant_count};
      end
      if (finish) begin
        finished_total <= finished_plus_one;
        finished_plus_one <= finished_plus_one + 13'd1;
      end
    end
  end

endmodule
