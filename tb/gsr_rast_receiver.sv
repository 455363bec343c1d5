module gsr_rast_receiver
  import gsr_bench_pkg::*;
  import gsr_ref_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rast_valid,
  input  logic [255:0] rast_data,
  input  logic         rast_last,
  output logic         rast_credit
);

  int outstanding;
  int pending;
  int stall_left;
  int strip_position;
  longint unsigned next_stall[SLICES + 1] = '{default: 0};

  // stalls in mid-strip for each source, rasterizer credits and W channel in turn
  function automatic void directed_stall(vertex_id_t id, bit spilled);
    int source;
    source = spilled ? SLICES : int'(id.slice);
    if (cycle < next_stall[source])
      return;
    next_stall[source] = cycle + 4 * longint'(stall_directed_cycles);
    if (stall_fired[source] <= w_hold_fired[source]) begin
      stall_left = stall_directed_cycles;
      stall_fired[source]++;
    end
    else begin
      axi_w_hold_cycles = stall_directed_cycles;
      w_hold_fired[source]++;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n || !ports_live) begin
      outstanding = 0;
      pending = 0;
      stall_left = 0;
      strip_position = 0;
      rast_credit <= 0;
    end
    else begin

      // beat from the subsystem
      if (rast_valid) begin
        vertex_id_t id;
        bit spilled;
        bit known;
        if (outstanding >= RAST_CREDITS)
          bench_error($sformatf("rasterizer beat %s sent without a credit", beat_name(rast_data)));
        outstanding++;
        spilled = model.on_rast(rast_data, rast_last);
        rast_total++;
        if (spilled)
          rast_spilled++;
        known = vertex_decode(rast_data, id);
        if (known && record_emit_cycles && emit_cycle.exists(64'(id))) begin
          int latency;
          latency = int'(cycle - emit_cycle[64'(id)]) - 1;
          if (latency > latency_worst[id.slice])
            latency_worst[id.slice] = latency;
          if (verbose)
            bench_note($sformatf("latency of %s: %0d cycles", vertex_name(id), latency));
          latency_beats++;
        end
        if (known && stall_directed && strip_position == 2 && stall_left == 0)
          directed_stall(id, spilled);
        strip_position = rast_last ? 0 : strip_position + 1;
        pending++;
      end

      // credit taken by the subsystem at this edge
      if (rast_credit)
        outstanding--;

      // consume one beat a cycle unless stalled
      if (stall_left > 0)
        stall_left--;
      else if (rast_stall_percent > 0 && rand_percent(rast_stall_percent))
        stall_left = rand_range(1, rast_stall_cycles);
      if (pending > 0 && stall_left == 0 && !rast_hold) begin
        pending--;
        rast_credit <= 1;
      end
      else
        rast_credit <= 0;
    end
  end

endmodule
