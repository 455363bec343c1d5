`timescale 1ns / 1ps

module scan_check #(
  parameter int CHAINS = 2
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in
);

  localparam int WINDOW = 32;
  localparam int CONFIRM = 64;

  int unsigned seed = 1;
  int          flops = 0;
  int          limit = 0;

  logic [31:0]       lfsr [CHAINS];
  logic [WINDOW-1:0] sent_window [CHAINS];
  logic [WINDOW-1:0] seen_window [CHAINS];
  bit                sent [CHAINS][$];
  int                position [bit [47:0]];
  int                length [CHAINS];
  int                confirmed [CHAINS];
  int                edges = 0;
  int                base = -1;
  int                total;
  bit                done;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $fatal(1, "scan: +flops=N, the number of scan flops at this level, is missing");
    end
    limit = flops + WINDOW + CONFIRM;
    void'($value$plusargs("limit=%d", limit));
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (seed * 32'h9e37_79b9) ^ (chain * 32'h0101_0101);
      if (lfsr[chain] == '0) begin
        lfsr[chain] = 32'h1;
      end
      sent_window[chain] = '0;
      seen_window[chain] = '0;
      length[chain] = 0;
      confirmed[chain] = 0;
    end
    scan_in = '0;
  end

  // the next pattern bit of each chain, from a maximal 32-bit Galois LFSR
  function automatic logic step(int chain);
    logic bit_out;
    bit_out = lfsr[chain][0];
    lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (bit_out ? 32'h8020_0003 : 32'h0);
    return bit_out;
  endfunction

  // sample the outputs of the last edge, then present the bit that the next edge takes
  always @(negedge clk) begin
    if (edges > 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_chain(chain, scan_out[chain]);
      end
    end

    done = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      done &= confirmed[chain] >= CONFIRM;
    end
    if (done) begin
      report();
    end
    if (edges >= limit) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (confirmed[chain] < CONFIRM) begin
          $display("SCAN FAIL chain %0d: the pattern did not come out within %0d shifts, last output %b",
                   chain, limit, scan_out[chain]);
        end
      end
      $fatal(1, "SCAN FAIL: not every chain passed its pattern");
    end

    if (base < 0) begin
      base = edges;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = step(chain);
      sent[chain].push_back(scan_in[chain]);
      sent_window[chain] = {sent_window[chain][WINDOW-2:0], scan_in[chain]};
      if (sent[chain].size() >= WINDOW) begin
        position[{16'(chain), sent_window[chain]}] = sent[chain].size() - 1;
      end
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // edge n takes the bit sent as index n-1-base, so a chain of L flops shows bit n-L-base after edge n,
  // inverted when L is odd because every flop's scan output is QN
  task automatic check_chain(int chain, logic value);
    int index;
    bit inverted;
    seen_window[chain] = {seen_window[chain][WINDOW-2:0], value};
    if (length[chain] == 0) begin
      if ($isunknown(seen_window[chain])) begin
        return;
      end
      if (position.exists({16'(chain), seen_window[chain]})) begin
        index = position[{16'(chain), seen_window[chain]}];
        inverted = 1'b0;
      end else if (position.exists({16'(chain), ~seen_window[chain]})) begin
        index = position[{16'(chain), ~seen_window[chain]}];
        inverted = 1'b1;
      end else begin
        return;
      end
      length[chain] = edges - base - index;
      if (inverted != length[chain][0]) begin
        $display("SCAN FAIL chain %0d: %0d flops, but the pattern comes out %s", chain, length[chain],
                 inverted ? "inverted" : "true");
        $fatal(1, "SCAN FAIL: chain inversion does not match its length");
      end
      return;
    end

    index = edges - base - length[chain];
    if (value !== (sent[chain][index] ^ length[chain][0])) begin
      $display("SCAN FAIL chain %0d: after %0d shifts the output is %b, expected %b from a chain of %0d flops",
               chain, edges, value, sent[chain][index] ^ length[chain][0], length[chain]);
      $fatal(1, "SCAN FAIL: chain output differs from its pattern");
    end
    confirmed[chain]++;
  endtask

  task automatic report();
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %s", chain, length[chain], length[chain][0] ? "inverted" : "true");
      total += length[chain];
    end
    $display("SCAN %0d flops in %0d chains, %0d scan flops in the netlist, %0d shifts", total, CHAINS, flops, edges);
    if (total != flops) begin
      $fatal(1, "SCAN FAIL: the chains hold %0d flops, the netlist has %0d scan flops", total, flops);
    end
    $display("SCAN PASS");
    $finish;
  endtask

endmodule
