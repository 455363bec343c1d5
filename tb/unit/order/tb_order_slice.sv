`timescale 1ns / 1ps

module tb_order_slice #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic         desc_start,
  output logic         desc_spill,
  output logic         desc_close,
  output logic [5:0]   desc_count,
  output logic         desc_cut,

  output logic         out_valid,
  output logic         out_spill,
  output logic         out_last,
  output logic [255:0] out_data,

  input  logic         mrg_grant,
  input  logic [11:0]  mrg_count,
  input  logic         mrg_read,
  input  logic         mrg_skip
);

  import tb_order_pkg::*;

  localparam int RING = 1024;
  localparam int MAX_STRIP = 32;
  localparam int DESCRIPTORS = 64;

  // knobs, set by the bench
  int unsigned emit_percent = 100;
  int unsigned spill_percent = 0;
  bit          spill_enable = 1'b0;
  int unsigned junk_percent = 30;
  int unsigned desc_delay = 0;
  bit          hold_emit = 1'b0;
  bit          empty_spill = 1'b0;
  int unsigned read_delay = 0;
  bit          pass_one = 1'b0;
  int unsigned short_drop = 0;

  // strips in dispatch order
  int          started = 0;
  int          head = 0;
  int          invocation [$];
  bit          spilled [$];
  int          written [$];
  int          visible [$];
  bit          closed [$];
  bit          closed_visible [$];
  int          reads [$];
  int          next_invocation = 0;
  int          granted_end = 0;
  int          ring_used = 0;
  int          open_reserve = 0;
  int unsigned drops = 0;
  int unsigned ring_beats = 0;
  int unsigned spill_beats = 0;
  int unsigned spill_strips = 0;
  int unsigned ring_strips = 0;
  int unsigned now = 0;
  int          last_read_length = 32;
  int          pending_strip [$];
  int unsigned pending_time [$];

  // captured merger messages
  logic        held_grant = 1'b0;
  logic [11:0] held_count = '0;
  logic        held_read = 1'b0;
  logic        held_skip = 1'b0;

  // read and output pipeline
  logic         read_valid = 1'b0;
  logic         read_last = 1'b0;
  logic [255:0] read_data = '0;

  // strip messages, with an optional delay
  logic [9:0]   desc_word [4];

  function automatic bit under_grant(int index);
    return invocation[index] < granted_end;
  endfunction

  function automatic bit finished(int index);
    if (!closed_visible[index] || !under_grant(index)) begin
      return 1'b0;
    end
    if (spilled[index]) begin
      return 1'b0;
    end
    return reads[index] == strip_count[SLICE][index];
  endfunction

  // strips that leave the head this cycle; with pass_one at most one, as the slice's read control does
  int          left_now = 0;

  task automatic advance();
    while (head < started && finished(head) && !(pass_one && left_now > 0)) begin
      head++;
      left_now++;
    end
  endtask

  always @(posedge clk) begin
    logic [9:0] word;
    int         index;
    bit         accept;

    if (!rst_n) begin
      held_grant <= 1'b0;
      held_read <= 1'b0;
      held_skip <= 1'b0;
      read_valid <= 1'b0;
      out_valid <= 1'b0;
      out_spill <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        desc_word[i] <= '0;
      end
    end else begin
      // output register from the read decided one cycle earlier; ring beats first
      if (read_valid) begin
        out_valid <= 1'b1;
        out_spill <= 1'b0;
        out_last <= read_last;
        out_data <= read_data;
      end else if ($urandom_range(99) < junk_percent) begin
        out_valid <= 1'b1;
        out_spill <= 1'b1;
        out_last <= 1'($urandom_range(1));
        out_data <= {8{$urandom}};
      end else begin
        out_valid <= 1'b0;
        out_spill <= 1'b0;
        out_data <= {8{$urandom}};
      end

      // messages captured in the previous cycle, in the order grant, skip, read
      read_valid <= 1'b0;
      left_now = 0;
      if (held_grant) begin
        granted_end += int'(held_count);
      end
      advance();
      if (held_skip) begin
        if (head >= started || !spilled[head] || !under_grant(head) || !closed_visible[head]) begin
          error($sformatf("slice %0d: skip without a closed spilled strip under the grant at its head", SLICE));
        end else begin
          reads[head] = strip_count[SLICE][head];
          head++;
          left_now++;
        end
      end
      advance();
      // a strip's first read after a strip of one or two beats may find the strip not yet in place
      if (held_read) begin
        if (head < started && under_grant(head) && !spilled[head] && reads[head] < visible[head]
            && !(reads[head] == 0 && last_read_length < 3 && $urandom_range(99) < short_drop)) begin
          if (reads[head] == 0) begin
            last_read_length = strip_count[SLICE][head];
          end
          read_valid <= 1'b1;
          read_data <= vertex(SLICE, head, reads[head]);
          read_last <= reads[head] == strip_count[SLICE][head] - 1;
          reads[head]++;
          ring_used--;
          advance();
        end else begin
          drops++;
        end
      end

      held_grant <= mrg_grant;
      held_count <= mrg_count;
      held_read <= mrg_read;
      held_skip <= mrg_skip;

      // beats written in earlier cycles become readable, later still with a read delay
      now++;
      while (pending_time.size() > 0 && pending_time[0] + read_delay < now) begin
        visible[pending_strip[0]]++;
        void'(pending_strip.pop_front());
        void'(pending_time.pop_front());
      end
      for (int i = head; i < started; i++) begin
        closed_visible[i] = closed[i];
      end

      // emit side: one beat a cycle at most
      word = '0;
      accept = !hold_emit && ($urandom_range(99) < emit_percent) && (started < strip_count[SLICE].size()
               || (started > 0 && !closed[started - 1]));
      if (accept) begin
        if (started == 0 || closed[started - 1]) begin
          // first beat of a strip: descriptor room and tier
          index = started;
          if (index - head < DESCRIPTORS) begin
            bit want_spill;
            bit ring_ok;
            bit spill_ok;
            want_spill = $urandom_range(99) < spill_percent;
            ring_ok = (ring_used + MAX_STRIP <= RING) || (strip_count[SLICE][index] == 0);
            spill_ok = spill_enable && (region_room[SLICE] >= MAX_STRIP / 2)
                       && ((strip_count[SLICE][index] != 0) || empty_spill);
            if ((want_spill && spill_ok) || (!ring_ok && spill_ok) || ring_ok) begin
              started++;
              invocation.push_back(next_invocation);
              spilled.push_back((want_spill && spill_ok) || !ring_ok);
              written.push_back(0);
              visible.push_back(0);
              closed.push_back(1'b0);
              closed_visible.push_back(1'b0);
              reads.push_back(0);
              word[9] = 1'b1;
              word[8] = spilled[index];
              if (spilled[index]) begin
                spill_strips++;
                region_room[SLICE] -= (strip_count[SLICE][index] + 1) / 2;
              end else begin
                ring_strips++;
                ring_used += MAX_STRIP;
                open_reserve = MAX_STRIP;
              end
            end else begin
              accept = 1'b0;
            end
          end else begin
            accept = 1'b0;
          end
        end
        if (accept) begin
          index = started - 1;
          if (strip_count[SLICE][index] != 0) begin
            written[index]++;
            pending_strip.push_back(index);
            pending_time.push_back(now);
            if (spilled[index]) begin
              spill_beats++;
            end else begin
              ring_beats++;
              open_reserve--;
            end
          end
          if (written[index] == strip_count[SLICE][index]) begin
            closed[index] = 1'b1;
            word[7] = 1'b1;
            word[6] = !strip_ends[SLICE][index];
            word[5:0] = 6'(strip_count[SLICE][index]);
            if (strip_ends[SLICE][index]) begin
              next_invocation++;
            end
            if (!spilled[index]) begin
              ring_used -= open_reserve;
              open_reserve = 0;
            end else begin
              for (int v = 0; v < strip_count[SLICE][index]; v++) begin
                spill_stream[SLICE].push_back({1'b0, v == strip_count[SLICE][index] - 1, vertex(SLICE, index, v)});
              end
              if (strip_count[SLICE][index] % 2 == 1) begin
                spill_stream[SLICE].push_back({1'b1, 1'b0, 256'd0});
              end
            end
          end
        end
      end

      desc_word[0] <= word;
      for (int i = 1; i < 4; i++) begin
        desc_word[i] <= desc_word[i - 1];
      end
    end
  end

  // a delayed start must not pass the close of the same strip, so the whole word is delayed
  always_comb begin
    logic [9:0] word;
    word = desc_word[desc_delay];
    desc_start = word[9];
    desc_spill = word[8];
    desc_close = word[7];
    desc_cut = word[6];
    desc_count = word[5:0];
  end

endmodule
