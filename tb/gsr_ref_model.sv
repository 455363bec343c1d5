package gsr_ref_model_pkg;

  import gsr_bench_pkg::*;

  // one invocation of one shader group, in dispatch order
  class gsr_invocation;
    int slice;
    int index;
    bit empty;
    int strip_length[$];
    int end_kind;
    int limit;
    bit dispatched;
    int piece_base;
    int strip_piece_base[$];
    int pieces;
    int splits;
    int split_strips;
    int vertices;
    bit started;
    bit ended;
  endclass

  typedef struct {
    vertex_id_t id;
    bit last;
  } rast_expect_t;

  typedef struct {
    longint unsigned address;
    bit required;
    bit written;
    longint serial;
    longint unsigned rast_cycle;
  } so_copy_t;

  typedef struct {
    longint unsigned offset;
    int dropped_after_draw;
    int dropped_before_draw;
  } so_status_t;

  typedef struct {
    int kind;
    int address;
    int alert_settings;
    int alert_limits;
  } decoder_status_t;

  // a status word can wait this long plus the cycles in which sts_ready was low before it arrives
  localparam int STATUS_WAIT_MARGIN = 20;

  // cycles from a vertex at the rasterizer port back to its streamout copy in the buffer, with a margin
  localparam int SO_PAIR_MARGIN = 4;

  localparam int LINE_FREE = 0;
  localparam int LINE_WRITING = 1;
  localparam int LINE_WRITTEN = 2;
  localparam int LINE_READING = 3;

  class gsr_ref_model;

    int epoch;

    // dispatch
    gsr_invocation invocations[SLICES][$];
    int dispatched[SLICES];
    int slice_limit[SLICES];
    int pieces_total[SLICES];
    int ended_invocations[SLICES];

    // rasterizer stream in API order
    rast_expect_t rast_expect[$];
    longint rast_received;
    longint rast_spilled_received;
    bit rast_enable;

    // streamout
    bit so_enable;
    longint unsigned so_base;
    longint unsigned so_size;
    longint unsigned so_offset;
    bit so_overflow;
    int so_dropped_after_draw;
    int so_dropped_before_draw;
    so_copy_t so_copy[longint unsigned];
    longint unsigned so_sequence_key[longint];
    longint so_sequence;
    int so_pairs_due;
    int so_required_pending;
    longint so_memory_expect[longint unsigned];
    so_status_t so_status_expect[$];
    longint so_beats_written;

    // spill regions
    longint unsigned spill_base[SLICES];
    int spill_size[SLICES];
    int spill_write_line[SLICES];
    int spill_read_line[SLICES];
    int line_state[SLICES][int];
    int line_pending[SLICES][int];
    int spill_open_piece[SLICES];
    int spill_open_lines[SLICES];
    int spill_open_next[SLICES];
    int spill_open_count[SLICES];
    int spill_last_piece[SLICES];
    bit piece_spilled[SLICES][int];
    int spilled_pieces[SLICES];
    longint spill_lines_written;
    int spill_lines_slice[SLICES];
    longint spill_lines_read;

    // status
    decoder_status_t decoder_status_expect[$];
    int cmd_errors;
    bit sensor_enable;
    int sensor_trim;
    bit sensor_report;
    longint sensor_report_off_cycle;

    // temperature alert, followed in reading order from ALERT words and reported readings. The state is sure while
    // every reading has been seen and none came close to a SENSOR_LIMIT word or to the previous ALERT word.
    int alert_threshold;
    bit alert_enable;
    int alert_threshold_before;
    bit alert_enable_before;
    bit alert_set;
    bit alert_sure;
    int alert_event_count;
    int alert_limits;
    longint unsigned alert_limit_cycle;
    int alert_limit_lows;
    bit alert_word_seen;
    longint unsigned alert_word_cycle;
    int alert_word_lows;
    int alert_words;
    int alert_last_reading;
    int alert_last_count;

    function new();
      epoch = 0;
      reset();
    endfunction

    // settings and state back to their reset values
    function void reset();
      epoch = (epoch + 1) % 256;
      for (int s = 0; s < SLICES; s++) begin
        invocations[s].delete();
        dispatched[s] = 0;
        slice_limit[s] = 32;
        pieces_total[s] = 0;
        ended_invocations[s] = 0;
        spill_base[s] = 0;
        spill_size[s] = 0;
        clear_region(s);
        piece_spilled[s].delete();
        spilled_pieces[s] = 0;
        spill_lines_slice[s] = 0;
        spill_last_piece[s] = -1;
      end
      rast_expect.delete();
      rast_received = 0;
      rast_spilled_received = 0;
      rast_enable = 1;
      so_enable = 0;
      so_base = 0;
      so_size = 0;
      so_offset = 0;
      so_overflow = 0;
      so_dropped_after_draw = 0;
      so_dropped_before_draw = 0;
      so_copy.delete();
      so_sequence_key.delete();
      so_sequence = 0;
      so_pairs_due = 0;
      so_required_pending = 0;
      so_memory_expect.delete();
      so_status_expect.delete();
      decoder_status_expect.delete();
      cmd_errors = 0;
      sensor_enable = 0;
      sensor_trim = 0;
      sensor_report = 0;
      sensor_report_off_cycle = 0;
      alert_threshold = 12'hFFF;
      alert_enable = 0;
      alert_threshold_before = 12'hFFF;
      alert_enable_before = 0;
      alert_set = 0;
      alert_sure = 1;
      alert_event_count = 0;
      alert_limits = 0;
      alert_limit_cycle = 0;
      alert_limit_lows = 0;
      alert_word_seen = 0;
      alert_word_cycle = 0;
      alert_word_lows = 0;
      alert_words = 0;
      alert_last_reading = -1;
      alert_last_count = -1;
    endfunction

    function void clear_region(int s);
      spill_write_line[s] = 0;
      spill_read_line[s] = 0;
      line_state[s].delete();
      line_pending[s].delete();
      spill_open_piece[s] = -1;
      spill_open_lines[s] = 0;
      spill_open_next[s] = 0;
      spill_open_count[s] = 0;
    endfunction

    // test side: a new invocation for shader group s
    function gsr_invocation add_invocation(int s, int lengths[$], int end_kind);
      gsr_invocation record;
      record = new();
      record.slice = s;
      record.index = invocations[s].size();
      record.empty = lengths.size() == 0;
      record.strip_length = lengths;
      record.end_kind = end_kind;
      record.limit = 0;
      record.vertices = 0;
      foreach (lengths[j])
        record.vertices += lengths[j];
      invocations[s].push_back(record);
      if (lengths.size() > 256 || record.index >= (1 << 24))
        bench_error($sformatf("invocation %0d of slice %0d with %0d strips lies beyond the vertex names", record.index,
                              s, lengths.size()));
      return record;
    endfunction

    // empty invocations in bulk: they share one record, since nothing that the bench keeps differs between them
    function void add_empty_invocations(int s, int count);
      gsr_invocation record;
      int empty[$];
      record = add_invocation(s, empty, 0);
      repeat (count - 1)
        invocations[s].push_back(record);
    endfunction

    function int undispatched(int s);
      return invocations[s].size() - dispatched[s];
    endfunction

    // command word taken by the decoder
    function void on_command(logic [63:0] word);
      int s;
      s = int'(word[57:56]);
      case (word[63:60])
        OP_ORDER: begin
          if (word[11:0] == 0)
            bench_error("bench sent ORDER with count 0");
          for (int i = 0; i < int'(word[11:0]); i++)
            dispatch(s);
        end
        OP_SLICE_LIMIT: slice_limit[s] = int'(word[5:0]);
        OP_SPILL_BASE: begin
          region_settings();
          spill_base[s] = 64'(word[39:6]);
        end
        OP_SPILL_SIZE: begin
          region_settings();
          spill_size[s] = int'(word[15:0]);
          if (spill_size[s] > 0 && spill_size[s] < 16)
            spill_size[s] = 16;
        end
        OP_SO_BASE: begin
          so_base = {24'd0, word[39:5], 5'd0};
          so_setting();
        end
        OP_SO_SIZE: begin
          so_size = 64'(word[31:5]);
          so_setting();
        end
        OP_SO_OFFSET: begin
          so_offset = 64'(word[31:5]);
          so_setting();
        end
        OP_DRAW_CTRL: begin
          so_enable = word[0];
          rast_enable = word[1];
          so_overflow = 0;
          so_dropped_after_draw = 0;
        end
        OP_SO_REPORT: begin
          so_status_t status;
          status.offset = so_offset;
          status.dropped_after_draw = so_dropped_after_draw;
          status.dropped_before_draw = so_dropped_before_draw;
          so_status_expect.push_back(status);
        end
        OP_SENSOR: begin
          if (sensor_report && !word[16])
            sensor_report_off_cycle = cycle;
          sensor_enable = word[0];
          sensor_trim = int'(word[15:8]);
          sensor_report = word[16];
        end
        OP_SENSOR_READ: begin
          decoder_status_t entry;
          entry.kind = KIND_READING;
          entry.address = 0;
          entry.alert_settings = alert_settings();
          entry.alert_limits = alert_limits;
          decoder_status_expect.push_back(entry);
        end
        OP_REG_READ: begin
          decoder_status_t entry;
          entry.kind = KIND_REG;
          entry.address = int'(word[7:0]);
          entry.alert_settings = alert_settings();
          entry.alert_limits = alert_limits;
          decoder_status_expect.push_back(entry);
        end
        OP_SENSOR_LIMIT: begin
          alert_threshold_before = alert_threshold;
          alert_enable_before = alert_enable;
          alert_threshold = int'(word[11:0]);
          alert_enable = word[16];
          alert_set = 0;
          alert_limits++;
          alert_limit_cycle = cycle;
          alert_limit_lows = 0;
        end
        default: cmd_errors++;
      endcase
    endfunction

    // threshold and enable as register sensor_alert shows them
    function int alert_settings();
      return (int'(alert_enable) << 16) | alert_threshold;
    endfunction

    function void status_cycle(bit ready);
      if (!ready) begin
        alert_limit_lows++;
        alert_word_lows++;
      end
    endfunction

    // a reading shown by an ALERT word or a reported reading, the latter once per reading. A deferred ALERT word
    // reports a crossing while the word before it waited, and carries the reading when it was written.
    function void on_alert_reading(int reading, int count, bit alert_word, bit deferred);
      bit near_limit;
      bit near_alert;
      bit hit;
      bit hit_before;
      if (!alert_word && count <= alert_event_count)
        return;
      if (deferred) begin
        if (!alert_word_seen || count <= alert_last_count)
          bench_error($sformatf("deferred ALERT word for reading %0d follows no ALERT word of an earlier reading",
                                count));
        alert_words++;
        alert_last_reading = reading;
        alert_last_count = count;
        alert_set = alert_enable && reading >= alert_threshold;
        alert_sure = 0;
        alert_word_cycle = cycle;
        alert_word_lows = 0;
        if (count > alert_event_count)
          alert_event_count = count;
        return;
      end
      if (alert_word && count <= alert_event_count)
        bench_error($sformatf("ALERT word for reading %0d after a word of reading %0d", count, alert_event_count));
      near_limit = alert_limits > 0 && cycle - alert_limit_cycle < longint'(STATUS_WAIT_MARGIN + alert_limit_lows);
      near_alert = alert_word_seen && cycle - alert_word_cycle < longint'(STATUS_WAIT_MARGIN + alert_word_lows);
      hit = alert_enable && reading >= alert_threshold;
      hit_before = alert_enable_before && reading >= alert_threshold_before;
      if (count != alert_event_count + 1 || near_limit || near_alert)
        alert_sure = 0;
      if (alert_word) begin
        alert_words++;
        alert_last_reading = reading;
        alert_last_count = count;
        if (!hit && !(near_limit && hit_before))
          bench_error($sformatf("ALERT word for reading %0d (%0d), threshold %0d, alert %s", count, reading,
                                alert_threshold, alert_enable ? "enabled" : "disabled"));
        else if (alert_sure && alert_set)
          bench_error($sformatf("ALERT word for reading %0d (%0d) with the alert already set", count, reading));
        alert_set = hit;
        alert_sure = !near_limit;
        alert_word_seen = 1;
        alert_word_cycle = cycle;
        alert_word_lows = 0;
      end
      else begin
        if (alert_sure && hit && !alert_set)
          bench_error($sformatf("reading %0d (%0d) at or above threshold %0d sent no ALERT word", count, reading,
                                alert_threshold));
        if (!hit && !near_limit) begin
          alert_set = 0;
          alert_sure = 1;
        end
      end
      alert_event_count = count;
    endfunction

    // register sensor_alert, with the settings at its REG_READ
    function void check_alert_register(logic [31:0] value, decoder_status_t request);
      if (int'(value & 32'h0001_0FFF) != request.alert_settings || (value & 32'hFFFC_F000) != 0)
        bench_error($sformatf("sensor_alert reads %h, expected settings %h", value, request.alert_settings));
      if (value[17] && !value[16])
        bench_error($sformatf("sensor_alert reads %h, an alert set while disabled", value));
      if (value[17] && request.alert_limits == alert_limits && alert_sure && !alert_set)
        bench_error($sformatf("sensor_alert reads %h with the alert clear since reading %0d", value,
                              alert_event_count));
    endfunction

    function void so_setting();
      so_overflow = 0;
      so_dropped_after_draw = 0;
      so_dropped_before_draw = 0;
    endfunction

    function void region_setting(int s);
      if (spill_open_lines[s] != 0)
        bench_error($sformatf("spill region of slice %0d changed inside a spilled strip", s));
      foreach (line_state[s][line])
        if (line_state[s][line] != LINE_FREE)
          bench_error($sformatf("spill region of slice %0d changed with line %0d not read back", s, line));
      clear_region(s);
    endfunction

    // every region address returns to its base at a spill region setting
    function void region_settings();
      for (int s = 0; s < SLICES; s++)
        region_setting(s);
    endfunction

    // the next invocation of slice s enters API order
    function void dispatch(int s);
      gsr_invocation record;
      if (dispatched[s] >= invocations[s].size()) begin
        bench_error($sformatf("bench dispatched slice %0d beyond its invocations", s));
        return;
      end
      record = invocations[s][dispatched[s]];
      dispatched[s]++;
      record.dispatched = 1;
      record.limit = slice_limit[s];
      record.piece_base = pieces_total[s];
      record.pieces = 0;
      record.splits = 0;
      record.split_strips = 0;
      foreach (record.strip_length[j]) begin
        int length;
        int parts;
        length = record.strip_length[j];
        parts = (length + record.limit - 1) / record.limit;
        record.strip_piece_base.push_back(record.pieces);
        for (int p = 0; p < parts; p++) begin
          int count;
          count = length - p * record.limit;
          if (count > record.limit)
            count = record.limit;
          add_piece(record, j, p * record.limit, count);
        end
        record.pieces += parts;
        record.splits += parts - 1;
        if (parts > 1)
          record.split_strips++;
      end
      pieces_total[s] += record.pieces;
    endfunction

    function void add_piece(gsr_invocation record, int strip, int first, int count);
      vertex_id_t id;
      bit fits;
      id.epoch = 8'(epoch);
      id.slice = 2'(record.slice);
      id.invocation = 24'(record.index);
      id.strip = 8'(strip);
      if (so_enable && !so_overflow && so_offset + longint'(count) <= so_size)
        fits = 1;
      else
        fits = 0;
      for (int i = 0; i < count; i++) begin
        id.vertex = 8'(first + i);
        if (rast_enable) begin
          rast_expect_t beat;
          beat.id = id;
          beat.last = i == count - 1;
          rast_expect.push_back(beat);
        end
        if (so_enable && so_offset + longint'(i) < so_size) begin
          so_copy_t copy;
          longint unsigned address;
          address = so_base + 32 * (so_offset + longint'(i));
          copy.address = address;
          copy.required = fits;
          copy.written = 0;
          copy.serial = so_sequence;
          copy.rast_cycle = 0;
          so_copy[64'(id)] = copy;
          so_sequence_key[so_sequence] = 64'(id);
          so_sequence++;
          if (fits) begin
            so_required_pending++;
            so_memory_expect[address >> 5] = longint'(64'(id));
          end
          else
            so_memory_expect[address >> 5] = -1;
        end
      end
      if (so_enable) begin
        if (fits)
          so_offset += count;
        else begin
          so_overflow = 1;
          so_dropped_after_draw++;
          so_dropped_before_draw++;
        end
      end
    endfunction

    // where a vertex lies among its slice's strips
    function bit locate(vertex_id_t id, output int piece, output int position, output int count);
      gsr_invocation record;
      int s;
      int strip;
      int part;
      piece = -1;
      position = 0;
      count = 0;
      s = int'(id.slice);
      if (int'(id.epoch) != epoch)
        return 0;
      if (int'(id.invocation) >= invocations[s].size())
        return 0;
      record = invocations[s][id.invocation];
      strip = int'(id.strip);
      if (!record.dispatched || strip >= record.strip_length.size())
        return 0;
      if (int'(id.vertex) >= record.strip_length[strip])
        return 0;
      part = int'(id.vertex) / record.limit;
      piece = record.piece_base + record.strip_piece_base[strip] + part;
      position = int'(id.vertex) % record.limit;
      count = record.strip_length[strip] - part * record.limit;
      if (count > record.limit)
        count = record.limit;
      return 1;
    endfunction

    // emit port transfer
    function void on_emit(int s, int index, bit first, bit last);
      gsr_invocation record;
      record = invocations[s][index];
      if (first) begin
        record.started = 1;
        if (index >= dispatched[s])
          bench_error($sformatf("slice %0d took the first beat of invocation %0d before its ORDER word", s, index));
      end
      if (last) begin
        record.ended = 1;
        ended_invocations[s]++;
      end
    endfunction

    function string describe(vertex_id_t id);
      gsr_invocation record;
      int piece;
      int position;
      int count;
      if (int'(id.invocation) >= invocations[id.slice].size())
        return "unknown invocation";
      record = invocations[id.slice][id.invocation];
      if (!locate(id, piece, position, count))
        return $sformatf("invocation with strips %p, not dispatched", record.strip_length);
      return $sformatf("invocation with strips %p, limit %0d, end kind %0d, strip %0d of the slice (%0d of %0d)%s",
                       record.strip_length, record.limit, record.end_kind, piece, position, count,
                       piece_spilled[id.slice].exists(piece) ? ", spilled" : "");
    endfunction

    // rasterizer beat
    function bit on_rast(beat_t data, bit last);
      rast_expect_t expected;
      vertex_id_t id;
      int piece;
      int position;
      int count;
      bit spilled;
      spilled = 0;
      if (rast_expect.size() == 0) begin
        bench_error($sformatf("rasterizer beat %s with none expected", beat_name(data)));
        return 0;
      end
      expected = rast_expect.pop_front();
      if (verbose)
        bench_note($sformatf("rasterizer %s last %0b", beat_name(data), last));
      if (data != vertex_data(expected.id)) begin
        bench_error($sformatf("rasterizer beat %s, expected %s", beat_name(data), vertex_name(expected.id)));
        if (errors == 1) begin
          if (vertex_decode(data, id))
            bench_note($sformatf("%s: %s", vertex_name(id), describe(id)));
          bench_note($sformatf("%s: %s", vertex_name(expected.id), describe(expected.id)));
        end
      end
      else if (last != expected.last)
        bench_error($sformatf("rasterizer beat %s has rast_last %0b, expected %0b", vertex_name(expected.id), last,
                              expected.last));
      rast_received++;
      if (so_copy.exists(64'(expected.id)))
        so_copy[64'(expected.id)].rast_cycle = cycle;
      if (locate(expected.id, piece, position, count))
        spilled = piece_spilled[expected.id.slice].exists(piece);
      if (spilled)
        rast_spilled_received++;
      return spilled;
    endfunction

    // spill burst of slice s, with its beats
    function void on_spill_burst(int s, longint unsigned address, int length, beat_t data[2], logic [31:0] strobe[2]);
      longint unsigned line;
      longint relative;
      vertex_id_t id;
      vertex_id_t second;
      int piece;
      int position;
      int count;
      int piece_second;
      int position_second;
      int count_second;
      if (spill_size[s] == 0) begin
        bench_error($sformatf("spill write of slice %0d at %h with spilling disabled", s, address));
        return;
      end
      if (address[5:0] != 0)
        bench_error($sformatf("spill write of slice %0d at %h not on a line", s, address));
      line = address >> 6;
      relative = longint'(line) - longint'(spill_base[s]);
      if (relative < 0 || relative >= spill_size[s]) begin
        bench_error($sformatf("spill write of slice %0d at %h outside its region", s, address));
        return;
      end
      if (relative != spill_write_line[s])
        bench_error($sformatf("spill write of slice %0d at line %0d, region write pointer at %0d", s, relative,
                              spill_write_line[s]));
      if (line_state[s].exists(int'(relative)) && line_state[s][int'(relative)] != LINE_FREE)
        bench_error($sformatf("spill write of slice %0d overwrites line %0d before it was read back", s, relative));
      for (int b = 0; b <= length; b++)
        if (strobe[b] != '1)
          bench_error($sformatf("spill write of slice %0d at %h has strobes %h", s, address, strobe[b]));
      if (!vertex_decode(data[0], id)) begin
        bench_error($sformatf("spill write of slice %0d at %h carries %s", s, address, beat_name(data[0])));
        return;
      end
      if (int'(id.slice) != s || !locate(id, piece, position, count)) begin
        bench_error($sformatf("spill write of slice %0d carries %s, not a dispatched vertex of the slice", s,
                              vertex_name(id)));
        return;
      end
      if (spill_open_lines[s] > 0) begin
        if (piece != spill_open_piece[s] || position != 2 * spill_open_next[s])
          bench_error($sformatf("spill write of slice %0d carries %s, expected position %0d of strip %0d", s,
                                vertex_name(id), 2 * spill_open_next[s], spill_open_piece[s]));
      end
      else begin
        if (piece <= spill_last_piece[s] || position != 0)
          bench_error($sformatf("spill write of slice %0d starts with %s (strip %0d, position %0d) after strip %0d",
                                s, vertex_name(id), piece, position, spill_last_piece[s]));
        if (verbose)
          bench_note($sformatf("spill of slice %0d strip %0d from %s at line %0d", s, piece, vertex_name(id), relative));
        spill_open_piece[s] = piece;
        spill_open_lines[s] = (count + 1) / 2;
        spill_open_next[s] = 0;
        spill_open_count[s] = count;
        piece_spilled[s][piece] = 1;
        spilled_pieces[s]++;
      end
      if (length == 1) begin
        if (!vertex_decode(data[1], second) || !locate(second, piece_second, position_second, count_second) ||
            piece_second != piece || position_second != position + 1)
          bench_error($sformatf("spill write of slice %0d: second beat %s does not follow %s", s,
                                beat_name(data[1]), vertex_name(id)));
      end
      else if (position != count - 1)
        bench_error($sformatf("one-beat spill write of slice %0d with %s, which is not the strip's odd last vertex",
                              s, vertex_name(id)));
      spill_open_next[s]++;
      spill_open_lines[s]--;
      if (spill_open_lines[s] <= 0) begin
        spill_open_lines[s] = 0;
        spill_last_piece[s] = spill_open_piece[s];
      end
      line_state[s][int'(relative)] = LINE_WRITING;
      if (line_pending[s].exists(int'(relative)))
        line_pending[s][int'(relative)]++;
      else
        line_pending[s][int'(relative)] = 1;
      spill_write_line[s] = (spill_write_line[s] + 1) % spill_size[s];
      spill_lines_written++;
      spill_lines_slice[s]++;
    endfunction

    function int region_line(int s, longint unsigned address);
      longint relative;
      if (spill_size[s] == 0)
        return -1;
      relative = longint'(address >> 6) - longint'(spill_base[s]);
      if (relative < 0 || relative >= spill_size[s])
        return -1;
      return int'(relative);
    endfunction

    function void on_spill_response(int s, longint unsigned address);
      int line;
      line = region_line(s, address);
      if (line < 0 || !line_pending[s].exists(line))
        return;
      line_pending[s][line]--;
      if (line_pending[s][line] == 0)
        line_state[s][line] = LINE_WRITTEN;
    endfunction

    function void on_readback(int s, longint unsigned address);
      int line;
      line = region_line(s, address);
      if (line < 0) begin
        bench_error($sformatf("readback of slice %0d at %h outside its region", s, address));
        return;
      end
      if (line != spill_read_line[s])
        bench_error($sformatf("readback of slice %0d at line %0d, region read pointer at %0d", s, line,
                              spill_read_line[s]));
      if (!line_state[s].exists(line) || line_state[s][line] != LINE_WRITTEN)
        bench_error($sformatf("readback of slice %0d line %0d before the B response of its write", s, line));
      line_state[s][line] = LINE_READING;
      spill_read_line[s] = (line + 1) % spill_size[s];
      spill_lines_read++;
    endfunction

    function void on_readback_done(int s, longint unsigned address);
      int line;
      line = region_line(s, address);
      if (line >= 0)
        line_state[s][line] = LINE_FREE;
    endfunction

    // a streamout burst at a line's start goes as two beats once the vertex of the line's high half is held
    function void so_pair_check(longint unsigned address, int length, beat_t data, longint unsigned sent_after);
      vertex_id_t id;
      vertex_id_t next_id;
      longint unsigned key;
      longint unsigned next_key;
      if (address[5:0] != 0 || !vertex_decode(data, id) || !so_copy.exists(64'(id)))
        return;
      key = 64'(id);
      if (!so_copy[key].required || !so_sequence_key.exists(so_copy[key].serial + 1))
        return;
      next_key = so_sequence_key[so_copy[key].serial + 1];
      next_id = vertex_id_t'(next_key);
      if (!so_copy[next_key].required || so_copy[next_key].address != address + 32 || next_id.epoch != id.epoch ||
          next_id.slice != id.slice || next_id.invocation != id.invocation || next_id.strip != id.strip)
        return;
      if (so_copy[next_key].rast_cycle == 0 || so_copy[next_key].rast_cycle + SO_PAIR_MARGIN > sent_after)
        return;
      if (length == 0)
        bench_error($sformatf("streamout %s sent alone at %h, %0d cycles after %s, which completes the line, was held",
                              vertex_name(id), address, sent_after - so_copy[next_key].rast_cycle,
                              vertex_name(next_id)));
      so_pairs_due++;
    endfunction

    // streamout burst
    function void on_so_burst(longint unsigned address, int length, beat_t data[2], logic [31:0] strobe[2],
                              longint unsigned sent_after);
      if (sent_after > 0)
        so_pair_check(address, length, data[0], sent_after);
      for (int b = 0; b <= length; b++) begin
        vertex_id_t id;
        longint unsigned key;
        longint unsigned beat_address;
        beat_address = address + 32 * b;
        if (strobe[b] != '1)
          bench_error($sformatf("streamout write at %h has strobes %h", beat_address, strobe[b]));
        if (!vertex_decode(data[b], id)) begin
          bench_error($sformatf("streamout write at %h carries %s", beat_address, beat_name(data[b])));
          continue;
        end
        key = 64'(id);
        if (!so_copy.exists(key)) begin
          bench_error($sformatf("streamout write at %h of %s, which has no streamout copy", beat_address,
                                vertex_name(id)));
          continue;
        end
        if (so_copy[key].written)
          bench_error($sformatf("streamout copy of %s written twice", vertex_name(id)));
        if (so_copy[key].address != beat_address)
          bench_error($sformatf("streamout copy of %s at %h, expected %h", vertex_name(id), beat_address,
                                so_copy[key].address));
        so_copy[key].written = 1;
        if (so_copy[key].required)
          so_required_pending--;
        so_beats_written++;
      end
    endfunction

    // streamout contents in memory
    function void check_so_memory();
      int checked;
      checked = 0;
      foreach (so_memory_expect[beat_address]) begin
        vertex_id_t id;
        if (so_memory_expect[beat_address] < 0)
          continue;
        id = vertex_id_t'(so_memory_expect[beat_address]);
        checked++;
        if (!l2_memory.exists(beat_address))
          bench_error($sformatf("streamout buffer at %h never written, expected %s", beat_address << 5,
                                vertex_name(id)));
        else if (l2_memory[beat_address] != vertex_data(id))
          bench_error($sformatf("streamout buffer at %h holds %s, expected %s", beat_address << 5,
                                beat_name(l2_memory[beat_address]), vertex_name(id)));
      end
      bench_note($sformatf("streamout buffer: %0d beats checked in memory", checked));
    endfunction

    function void missing_so_report();
      int shown;
      shown = 0;
      foreach (so_copy[key])
        if (so_copy[key].required && !so_copy[key].written && shown < 4) begin
          bench_error($sformatf("streamout copy of %s never written", vertex_name(vertex_id_t'(key))));
          shown++;
        end
    endfunction

    // counters the slices must show once quiet
    function void slice_totals(int s, output int invocations_done, output int pieces, output int empties,
                               output int splits, output int split_strips);
      invocations_done = ended_invocations[s];
      pieces = 0;
      empties = 0;
      splits = 0;
      split_strips = 0;
      foreach (invocations[s][i]) begin
        if (!invocations[s][i].ended)
          continue;
        if (invocations[s][i].empty)
          empties++;
        pieces += invocations[s][i].pieces;
        splits += invocations[s][i].splits;
        split_strips += invocations[s][i].split_strips;
      end
    endfunction

  endclass

  gsr_ref_model model;

endpackage
