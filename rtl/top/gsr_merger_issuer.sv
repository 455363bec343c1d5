module gsr_merger_issuer
  import gsr_merger_pkg::*;
#(
  parameter int RAST_CREDITS = 16,
  parameter int SO_SLOTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        item_push,
  input  item_t       item,
  output logic        item_room,

  input  logic        switch_ready,
  input  logic [1:0]  switch_slice,
  input  logic        switch_behind,
  output logic [3:0]  settled,
  input  item_t       switch_item,
  output logic        switch_taken,

  input  settings_t   settings,
  input  logic        settings_flush,

  input  logic [3:0]  rb_ready,
  input  logic [3:0]  rb_ready_two,
  input  logic [3:0]  rb_half,
  input  logic [1:0]  rb_busy,
  input  logic        credit_return,
  input  logic        so_free,
  input  logic [3:0]  short_recent,

  input  logic        drop,
  input  logic        tracked_done,
  input  logic        surprise,
  input  logic        astray,
  input  logic        credit_release,
  input  logic        slot_release,
  input  logic        report_ready,
  input  logic        report_done,

  output logic [3:0]  mrg_grant,
  output logic [11:0] mrg_count,
  output logic [3:0]  mrg_read,
  output logic [3:0]  mrg_skip,
  output logic        rb_req,
  output logic [1:0]  rb_slice,
  output logic        rb_last,
  output slot_tag_t   tag,
  output logic        issuer_idle
);

  localparam int DEPTH = 4;
  localparam int CREDIT_BITS = $clog2(RAST_CREDITS + 1);
  localparam int SLOT_BITS = $clog2(SO_SLOTS + 1);

  // work items
  item_t       items [DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  held;
  item_t       first_item;
  item_t       second_item;
  logic        have_first;
  logic        have_second;
  logic [2:0]  taken;

  // current item
  logic        current;
  item_kind_t  kind;
  logic [1:0]  slice;
  logic signed [7:0] budget;
  logic        open;
  logic        track_all;
  logic [2:0]  in_flight;
  logic [6:0]  careful;
  logic        rast_enable;
  logic        so_enable;
  logic [CREDIT_BITS-1:0] credits;
  logic [SLOT_BITS-1:0] slots;
  logic        report_busy;

  logic        ring;
  logic        spill_item;
  logic        extend;
  logic        extend_grant;
  logic        pass;
  logic        place;
  logic        positive;
  logic        budget_zero;
  logic        budget_one;
  logic        budget_more;
  logic        issue_ring;
  logic        issue_spill;
  logic        spill_requested;
  logic        spill_consumed;
  logic        spill_high;
  logic        spill_ready;
  logic        issue;
  logic        tracked;
  logic        skip_now;
  logic        finish;
  logic        take_state;
  item_t       next_item;
  logic        next_have;
  logic        load;
  logic        grant_now;
  logic signed [7:0] budget_step;

  // cut-through switch
  logic [2:0]  streak;
  logic [3:0]  known_age;
  logic        started_rested;
  logic        caught;
  logic        anchor;
  logic [2:0]  settle;
  logic        switch_now;

  // cycles at rest for each slice, and whether the last allowance to it went untracked
  logic [2:0]  rest [4];
  logic [3:0]  calm;
  logic        rested;
  logic        rested_run;
  logic        rested_long;
  logic        rested_long_run;
  logic        rested_three;
  logic        rested_three_run;
  logic [3:0]  grant_to;
  logic [3:0]  empty_grant_to;
  logic        join_risky;
  logic        known;

  assign first_item = items[read_pointer];
  assign second_item = items[read_pointer + 2'd1];
  assign have_first = held != 3'd0;
  assign have_second = held > 3'd1;

  // issue for the current item
  assign ring = current && (kind == ITEM_RING);
  assign spill_item = current && (kind == ITEM_SPILL);
  assign positive = !budget[7] && (budget != 8'sd0);
  assign budget_zero = budget == 8'sd0;
  assign budget_one = budget == 8'sd1;
  assign budget_more = !budget[7] && (budget > 8'sd1);
  assign place = (!rast_enable || (credits != '0)) && (!so_enable || (slots != '0));

  // the next token of the same slice joins a run whose strips are all known, and its grant goes out beside the
  // run; the slice reads its strips in order, so an allowance found unused stays in the run's budget
  assign extend = ring && have_first && (budget < 8'sd64)
                && ((first_item.kind == ITEM_CLOSE)
                    || ((first_item.kind == ITEM_RING) && (first_item.slice == slice) && (!first_item.grant || !open)));
  assign extend_grant = extend && first_item.grant;

  // allowances, tracked past the known beats or near short and empty strips. A strip that joins the run in the
  // cycle of an allowance counts for that allowance already
  assign issue_ring = ring && (positive || open) && place;
  assign join_risky = extend && (first_item.risky || (first_item.after_pass && !rested_run)
                                || (first_item.after_two && !(rested_long_run && !(first_item.grant && first_item.lead_empty)))
                                || (first_item.after_three && !(rested_three_run && !(first_item.grant && first_item.lead_empty)))
                                || (first_item.grant && first_item.lead_empty));
  assign known = positive || (extend && budget_zero && (first_item.count != 6'd0));
  assign tracked = issue_ring && (!known || track_all || join_risky || short_recent[slice] || (careful != 7'd0));

  // readback line status lags by the request now on rb_req, which is this issuer's own
  assign spill_requested = rb_req && (rb_slice == slice);
  assign spill_consumed = spill_requested && (rb_half[slice] || rb_last);
  assign spill_high = spill_requested ? (!rb_half[slice] && !rb_last) : rb_half[slice];
  assign spill_ready = (spill_consumed ? rb_ready_two[slice] : rb_ready[slice]) && !rb_busy[spill_high];
  assign issue_spill = spill_item && spill_ready && place;
  assign issue = issue_ring || issue_spill;
  assign skip_now = (current && (kind == ITEM_SKIP)) || (issue_spill && budget_one);

  // A run of allowances in every cycle that saw one dropped has read each later beat in the cycle it could be read,
  // so the slice's close shows that the strip is covered and the rest of the run's allowances find no beat. The
  // run then ends on the captured close without waiting for them, and their drops are not counted.
  // Entries passed over before the strip are all behind it 15 cycles after the run's last allowance for a known beat
  // and its token's grant, or when the run started on a slice at rest and the token's grant passes none of them.
  assign anchor = drop && !surprise && (streak >= 3'd5) && (!switch_behind || started_rested || (known_age == 4'd15));
  assign switch_now = switch_ready && ring && open && (held == 3'd0) && caught && (slice == switch_slice)
                    && !track_all && !short_recent[slice] && (careful == 7'd0) && !surprise;
  assign switch_taken = switch_now;

  // a ring run ends only when no allowance of it can still come back unused
  always_comb begin
    if (!current) begin
      finish = 1'b1;
    end else if (kind == ITEM_RING) begin
      finish = !open && !extend && (in_flight == 3'd0)
             && (budget_zero || (budget_one && issue_ring && !tracked));
    end else if (kind == ITEM_SPILL) begin
      finish = issue_spill && budget_one;
    end else begin
      finish = 1'b1;
    end
  end

  // grants of empty tokens beside the run
  assign pass = have_first && (first_item.kind == ITEM_GRANT)
              && ((ring && (open || budget_more)) || (spill_item && budget_more));

  // state items are taken together with the item behind them, a report only when the status encoder can take it.
  // Only one state item waits at a time, so the planner's group holds its settings.
  assign take_state = finish && have_first && (first_item.kind == ITEM_STATE)
                    && !(settings.report && (report_busy || !report_ready));
  assign next_item = take_state ? second_item : first_item;
  assign next_have = take_state ? (have_second && (second_item.kind != ITEM_STATE))
                                : (have_first && (first_item.kind != ITEM_STATE));
  assign load = finish && next_have;
  assign taken = (extend || pass) ? 3'd1 : (3'(take_state) + 3'(load));
  assign grant_now = load && next_item.grant;

  // item queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      held <= 3'd0;
    end else begin
      read_pointer <= read_pointer + 2'(taken);
      if (item_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      held <= held + 3'(item_push) - taken;
    end
  end

  always_ff @(posedge clk) begin
    if (item_push) begin
      items[write_pointer] <= item;
    end
  end

  // A strip that a run reads first finds the slice's window holding it when its first allowance follows five cycles
  // at rest, without an allowance, skip or grant of a token of empty invocations to its slice, or two such cycles
  // after an untracked allowance: the strip behind a
  // single strip that the slice passes over is then read no sooner than a strip of four beats behind it in a run
  // without tracked allowances, and its allowances are not tracked for that reason. The strip is read first when it
  // is loaded, with its first allowance in the next cycle at the earliest, or joins a run that has no known beat left
  // to read, with an allowance in the same cycle
  assign rested = (rest[next_item.slice] >= 3'd4) || (calm[next_item.slice] && (rest[next_item.slice] >= 3'd1));
  assign rested_run = budget_zero && ((rest[slice] >= 3'd5) || (calm[slice] && (rest[slice] >= 3'd2)));

  // behind two entries passed over, only five cycles at rest leave them passed and the window refilled, and six behind
  // three. Entries that the strip's own grant lets the slice pass are not rested.
  assign rested_long = rest[next_item.slice] >= 3'd4;
  assign rested_long_run = budget_zero && (rest[slice] >= 3'd5);
  assign rested_three = rest[next_item.slice] >= 3'd5;
  assign rested_three_run = budget_zero && (rest[slice] >= 3'd6);

  // slices at rest with no item of theirs held or current
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      settled[n] = (rest[n] == 3'd7) && !(current && (slice == 2'(n)));
      for (int i = 0; i < DEPTH; i++) begin
        if ((3'(i) < held) && (items[read_pointer + 2'(i)].slice == 2'(n))) begin
          settled[n] = 1'b0;
        end
      end
    end
  end

  // grants sent this cycle. A token of empty invocations lets its slice pass them only from its grant on, so that
  // grant ends a rest as an allowance does; any other grant goes out with the first allowance or skip of its token.
  assign empty_grant_to = (pass || (grant_now && (next_item.kind == ITEM_GRANT))) ? grant_to : 4'd0;

  always_comb begin
    grant_to = 4'd0;
    if (switch_now) begin
      grant_to = 4'b0001 << switch_item.slice;
    end else if (grant_now) begin
      grant_to = 4'b0001 << next_item.slice;
    end else if (pass || extend_grant) begin
      grant_to = 4'b0001 << first_item.slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calm <= 4'd0;
      for (int n = 0; n < 4; n++) begin
        rest[n] <= 3'd0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        if ((issue_ring || skip_now) && (slice == 2'(n))) begin
          rest[n] <= 3'd0;
          calm[n] <= issue_ring && !tracked && !skip_now && !empty_grant_to[n];
        end else if (empty_grant_to[n]) begin
          rest[n] <= 3'd0;
          calm[n] <= 1'b0;
        end else if (rest[n] != 3'd7) begin
          rest[n] <= rest[n] + 3'd1;
        end
      end
    end
  end

  // current item and run budget
  always_comb begin
    budget_step = budget;
    if (issue) begin
      budget_step = budget_step - 8'sd1;
    end
    if (ring && drop && (settle == 3'd0)) begin
      budget_step = budget_step + 8'sd1;
    end
    if (extend) begin
      budget_step = budget_step + $signed({2'b00, first_item.count});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
      kind <= ITEM_GRANT;
      slice <= 2'd0;
      budget <= 8'sd0;
      open <= 1'b0;
      track_all <= 1'b0;
    end else begin
      if (finish || switch_now) begin
        current <= load || switch_now;
      end
      if (switch_now) begin
        kind <= ITEM_RING;
        slice <= switch_item.slice;
        budget <= 8'sd0;
        open <= 1'b1;
        track_all <= 1'b0;
      end else if (load) begin
        kind <= next_item.kind;
        slice <= next_item.slice;
        budget <= $signed({2'b00, next_item.count});
        open <= next_item.open;
        track_all <= next_item.risky || (next_item.after_pass && !rested)
                   || (next_item.after_two && !(rested_long && !(next_item.grant && next_item.lead_empty)))
                   || (next_item.after_three && !(rested_three && !(next_item.grant && next_item.lead_empty)));
      end else begin
        budget <= budget_step;
        if (extend) begin
          open <= first_item.open;
          track_all <= track_all || join_risky;
        end
      end
    end
  end

  // allowances in every cycle since a drop, and the drops still due from a run ended on its close
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streak <= 3'd0;
      known_age <= 4'd0;
      started_rested <= 1'b0;
      caught <= 1'b0;
      settle <= 3'd0;
    end else begin
      if (load || switch_now || extend_grant || !issue_ring) begin
        streak <= 3'd0;
      end else if (streak != 3'd7) begin
        streak <= streak + 3'd1;
      end
      if (load) begin
        started_rested <= (rest[next_item.slice] == 3'd7) && !(next_item.grant && next_item.lead_empty);
      end else if (switch_now || extend_grant) begin
        started_rested <= 1'b0;
      end
      if (load || switch_now || extend_grant || (issue_ring && known)) begin
        known_age <= 4'd0;
      end else if (known_age != 4'd15) begin
        known_age <= known_age + 4'd1;
      end
      caught <= !load && !switch_now && !extend_grant && issue_ring && (caught || anchor);
      if (switch_now) begin
        settle <= 3'd5;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
    end
  end

  // places, tracked allowances, settings, care after an untracked allowance came back unused
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
      careful <= 7'd0;
      credits <= CREDIT_BITS'(RAST_CREDITS);
      slots <= SLOT_BITS'(SO_SLOTS);
      rast_enable <= 1'b1;
      so_enable <= 1'b0;
      report_busy <= 1'b0;
    end else begin
      in_flight <= in_flight + 3'(tracked) - 3'(tracked_done);
      if (astray) begin
        careful <= 7'd127;
      end else if (careful != 7'd0) begin
        careful <= careful - 7'd1;
      end
      credits <= credits - CREDIT_BITS'(issue && rast_enable) + CREDIT_BITS'(credit_release) + CREDIT_BITS'(credit_return);
      slots <= slots - SLOT_BITS'(issue && so_enable) + SLOT_BITS'(slot_release) + SLOT_BITS'(so_free);
      if ((take_state || settings_flush) && settings.control) begin
        rast_enable <= settings.rast_enable;
        so_enable <= settings.so_enable;
      end
      if (take_state && settings.report) begin
        report_busy <= 1'b1;
      end else if (report_done) begin
        report_busy <= 1'b0;
      end
    end
  end

  // slice and readback requests, registered toward the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrg_grant <= 4'd0;
      mrg_read <= 4'd0;
      mrg_skip <= 4'd0;
      rb_req <= 1'b0;
      tag <= '0;
    end else begin
      mrg_grant <= grant_to;
      mrg_read <= issue_ring ? (4'b0001 << slice) : 4'd0;
      mrg_skip <= skip_now ? (4'b0001 << slice) : 4'd0;
      rb_req <= issue_spill;
      tag.valid <= issue;
      tag.source <= issue_spill ? 5'b10000 : (issue_ring ? (5'b00001 << slice) : 5'd0);
      tag.tracked <= tracked;
      tag.expected <= issue_ring && known;
      tag.credit <= issue && rast_enable;
      tag.slot <= issue && so_enable;
      tag.spill_last <= issue_spill && budget_one;
      tag.marker <= take_state;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_now) begin
      mrg_count <= switch_item.invocations;
    end else if (grant_now) begin
      mrg_count <= next_item.invocations;
    end else if (pass || extend_grant) begin
      mrg_count <= first_item.invocations;
    end
    if (issue_spill) begin
      rb_slice <= slice;
      rb_last <= budget_one;
    end
  end

  assign item_room = held != 3'(DEPTH);
  // idle once every streamout slot is back
  assign issuer_idle = !current && (held == 3'd0) && (in_flight == 3'd0) && !report_busy && (slots == SLOT_BITS'(SO_SLOTS));

endmodule
