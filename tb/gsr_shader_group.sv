module gsr_shader_group
  import gsr_bench_pkg::*;
  import gsr_ref_model_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         valid,
  input  logic         ready,
  output logic [255:0] data,
  output logic         cut,
  output logic         emit_end,
  output logic         empty
);

  int invocation;
  int strip;
  int vertex;
  longint unsigned next_offer;

  function automatic bit pace_allows();
    if (cycle < next_offer)
      return 0;
    if (emit_offer_cycle[SLICE].size() > 0 && cycle < emit_offer_cycle[SLICE][0])
      return 0;
    case (emit_mode[SLICE])
      EMIT_HOLD: return 0;
      EMIT_RANDOM: return rand_percent(emit_percent[SLICE]);
      EMIT_ONE_IN_FOUR: return int'(cycle % 4) == SLICE;
      default: return 1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n || !ports_live) begin
      valid <= 0;
      cut <= 0;
      emit_end <= 0;
      empty <= 0;
      invocation = 0;
      strip = 0;
      vertex = 0;
      next_offer = 0;
    end
    else begin

      // transfer of the offered beat
      if (valid && ready) begin
        gsr_invocation record;
        bit last_vertex;
        bit last_strip;
        bit trailer;
        bit ends;
        record = model.invocations[SLICE][invocation];
        trailer = !record.empty && record.end_kind == 3 && vertex == record.strip_length[strip];
        last_vertex = record.empty || trailer || vertex == record.strip_length[strip] - 1;
        last_strip = record.empty || strip == record.strip_length.size() - 1;
        ends = last_vertex && last_strip && (record.end_kind != 3 || trailer);
        if (record_emit_cycles && !record.empty && !trailer) begin
          vertex_id_t id;
          id.epoch = 8'(model.epoch);
          id.slice = 2'(SLICE);
          id.invocation = 24'(invocation);
          id.strip = 8'(strip);
          id.vertex = 8'(vertex);
          emit_cycle[64'(id)] = cycle;
        end
        model.on_emit(SLICE, invocation, strip == 0 && vertex == 0, ends);

        // the first beat after a reset, offered since the release, is taken no later than in quiet operation
        if (first_order_slice == SLICE) begin
          first_order_slice = -1;
          dispatch_cycles = int'(cycle - first_order_cycle);
          if (dispatch_reference >= 0) begin
            dispatch_checked++;
            if (dispatch_cycles > dispatch_reference)
              bench_error($sformatf("first beat of slice %0d after reset taken %0d cycles after its ORDER word, %0d %s",
                                    SLICE, dispatch_cycles, dispatch_reference, "in quiet operation"));
          end
        end
        if (record.empty || trailer)
          trigger(TRIGGER_EMIT_EMPTY);
        else if (ends)
          trigger(TRIGGER_EMIT_END);
        else if (last_vertex)
          trigger(TRIGGER_EMIT_CUT);
        else if (vertex == 0)
          trigger(TRIGGER_EMIT_FIRST);
        else if (vertex == 1)
          trigger(TRIGGER_EMIT_SECOND);
        if (!record.empty && !trailer)
          emit_beats[SLICE]++;
        if (emit_offer_cycle[SLICE].size() > 0)
          void'(emit_offer_cycle[SLICE].pop_front());
        if (ends) begin
          invocation++;
          strip = 0;
          vertex = 0;
        end
        else if (last_vertex && !last_strip) begin
          strip++;
          vertex = 0;
        end
        else
          vertex++;
        if (emit_slow_vertex[SLICE] > 0)
          next_offer = cycle + longint'(emit_slow_vertex[SLICE]);
        if (ends && invocation == emit_gap_invocation[SLICE])
          next_offer = cycle + longint'(emit_gap_cycles[SLICE]);
      end

      emit_position[SLICE] = invocation;

      // next offer, held until taken
      if (!valid || ready) begin
        if (invocation < model.invocations[SLICE].size() && pace_allows()) begin
          gsr_invocation record;
          vertex_id_t id;
          bit last_vertex;
          bit last_strip;
          record = model.invocations[SLICE][invocation];
          valid <= 1;
          // end kind 3 closes the last strip with a cut and ends the invocation with an end-and-empty beat
          if (record.empty || (record.end_kind == 3 && vertex == record.strip_length[strip])) begin
            data <= {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
            cut <= 0;
            emit_end <= 1;
            empty <= 1;
          end
          else begin
            id.epoch = 8'(model.epoch);
            id.slice = 2'(SLICE);
            id.invocation = 24'(invocation);
            id.strip = 8'(strip);
            id.vertex = 8'(vertex);
            last_vertex = vertex == record.strip_length[strip] - 1;
            last_strip = strip == record.strip_length.size() - 1;
            data <= vertex_data(id);
            cut <= last_vertex && (!last_strip || record.end_kind == 1 || record.end_kind == 3);
            emit_end <= last_vertex && last_strip && record.end_kind != 2 && record.end_kind != 3;
            empty <= last_vertex && last_strip && record.end_kind == 2;
          end
        end
        else begin
          valid <= 0;
          cut <= 0;
          emit_end <= 0;
          empty <= 0;
        end
      end
      emit_offering[SLICE] = valid;
    end
  end

endmodule
