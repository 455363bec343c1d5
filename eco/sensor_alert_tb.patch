diff -ruN a/tb/gsr_bench_pkg.sv b/tb/gsr_bench_pkg.sv
--- a/tb/gsr_bench_pkg.sv
+++ b/tb/gsr_bench_pkg.sv
@@ -26,11 +26,13 @@
   localparam logic [3:0] OP_SENSOR = 4'd10;
   localparam logic [3:0] OP_SENSOR_READ = 4'd11;
   localparam logic [3:0] OP_REG_READ = 4'd12;
+  localparam logic [3:0] OP_SENSOR_LIMIT = 4'd13;
 
   // status kinds
   localparam logic [3:0] KIND_REG = 4'd1;
   localparam logic [3:0] KIND_READING = 4'd2;
   localparam logic [3:0] KIND_SO_STATUS = 4'd3;
+  localparam logic [3:0] KIND_ALERT = 4'd4;
 
   // register addresses
   localparam int REG_RING_STRIPS = 0;
@@ -44,6 +46,7 @@
   localparam int REG_CMD_ERRORS = 8'h14;
   localparam int REG_SENSOR_READING = 8'h15;
   localparam int REG_IDLE = 8'h16;
+  localparam int REG_SENSOR_ALERT = 8'h17;
 
   // command words
   function automatic logic [63:0] cmd_order(int slice, int count);
@@ -132,6 +135,15 @@
     return word;
   endfunction
 
+  function automatic logic [63:0] cmd_sensor_limit(int threshold, bit enable);
+    logic [63:0] word;
+    word = '0;
+    word[63:60] = OP_SENSOR_LIMIT;
+    word[11:0] = 12'(threshold);
+    word[16] = enable;
+    return word;
+  endfunction
+
   function automatic logic [63:0] cmd_reg_read(int address);
     logic [63:0] word;
     word = '0;
@@ -301,6 +313,15 @@
   int sensor_expect[$];
   longint status_words = 0;
 
+  // every status word in arrival order, for runs that check the order across kinds
+  typedef struct {
+    int kind;
+    logic [63:0] word;
+    longint unsigned cycle;
+  } status_entry_t;
+  status_entry_t status_log[$];
+  longint unsigned last_reading_word_cycle = 0;
+
   // rasterizer side
   longint rast_total = 0;
   longint rast_spilled = 0;
diff -ruN a/tb/gsr_front_end.sv b/tb/gsr_front_end.sv
--- a/tb/gsr_front_end.sv
+++ b/tb/gsr_front_end.sv
@@ -34,7 +34,12 @@
 
   function automatic void status_word(logic [63:0] word);
     decoder_status_t head;
+    status_entry_t logged;
     status_words++;
+    logged.kind = int'(word[63:60]);
+    logged.word = word;
+    logged.cycle = cycle;
+    status_log.push_back(logged);
     case (word[63:60])
       KIND_REG: begin
         reg_value_t entry;
@@ -50,6 +55,8 @@
         end
         if (entry.address == REG_SENSOR_READING)
           check_reading(word[11:0], int'(word[31:16]), "sensor_reading register");
+        if (entry.address == REG_SENSOR_ALERT && head.kind == KIND_REG && head.address == entry.address)
+          model.check_alert_register(entry.value, head);
         if (entry.address == REG_RAST_BEATS && longint'(entry.value) > model.rast_received)
           bench_error($sformatf("rast_beats reads %0d with %0d beats received", entry.value, model.rast_received));
         if (entry.address < 16 && entry.address % 4 == REG_INVOCATIONS &&
@@ -61,9 +68,13 @@
       KIND_READING: begin
         if (model.decoder_status_expect.size() > 0 && model.decoder_status_expect[0].kind == KIND_READING)
           void'(model.decoder_status_expect.pop_front());
-        else if (!model.sensor_report && cycle - model.sensor_report_off_cycle > 32)
-          bench_error("READING word with no SENSOR_READ pending and reporting off");
+        else begin
+          if (!model.sensor_report && cycle - model.sensor_report_off_cycle > 32)
+            bench_error("READING word with no SENSOR_READ pending and reporting off");
+          model.on_alert_reading(int'(word[11:0]), int'(word[31:16]), 0, 0);
+        end
         check_reading(word[11:0], int'(word[31:16]), "READING word");
+        last_reading_word_cycle = cycle;
         if (int'(word[31:16]) > last_reading_word_count + 1)
           reading_gap = 1;
         last_reading_word_count = int'(word[31:16]);
@@ -82,6 +93,12 @@
                                   word[55:32], expected.offset, expected.dropped_after_draw));
         end
       end
+      KIND_ALERT: begin
+        check_reading(word[11:0], int'(word[31:16]), "ALERT word");
+        if (word[59:32] != 0 || word[15:13] != 0)
+          bench_error($sformatf("ALERT word %h has bits set outside its fields", word));
+        model.on_alert_reading(int'(word[11:0]), int'(word[31:16]), 1, word[12]);
+      end
       default: bench_error($sformatf("status word %h of unknown kind", word));
     endcase
   endfunction
@@ -150,6 +167,7 @@
       sts_waiting_data = sts_data;
       if (sts_valid && sts_ready)
         status_word(sts_data);
+      model.status_cycle(sts_ready);
       sts_ready <= !sts_hold && !rand_percent(sts_stall_percent);
 
       // next command word, held until taken
diff -ruN a/tb/gsr_ref_model.sv b/tb/gsr_ref_model.sv
--- a/tb/gsr_ref_model.sv
+++ b/tb/gsr_ref_model.sv
@@ -43,8 +43,13 @@
   typedef struct {
     int kind;
     int address;
+    int alert_settings;
+    int alert_limits;
   } decoder_status_t;
 
+  // a status word can wait this long plus the cycles in which sts_ready was low before it arrives
+  localparam int STATUS_WAIT_MARGIN = 20;
+
   // cycles from a vertex at the rasterizer port back to its streamout copy in the buffer, with a margin
   localparam int SO_PAIR_MARGIN = 4;
 
@@ -113,6 +118,25 @@
     bit sensor_report;
     longint sensor_report_off_cycle;
 
+    // temperature alert, followed in reading order from ALERT words and reported readings. The state is sure while
+    // every reading has been seen and none came close to a SENSOR_LIMIT word or to the previous ALERT word.
+    int alert_threshold;
+    bit alert_enable;
+    int alert_threshold_before;
+    bit alert_enable_before;
+    bit alert_set;
+    bit alert_sure;
+    int alert_event_count;
+    int alert_limits;
+    longint unsigned alert_limit_cycle;
+    int alert_limit_lows;
+    bit alert_word_seen;
+    longint unsigned alert_word_cycle;
+    int alert_word_lows;
+    int alert_words;
+    int alert_last_reading;
+    int alert_last_count;
+
     function new();
       epoch = 0;
       reset();
@@ -159,6 +183,22 @@
       sensor_trim = 0;
       sensor_report = 0;
       sensor_report_off_cycle = 0;
+      alert_threshold = 12'hFFF;
+      alert_enable = 0;
+      alert_threshold_before = 12'hFFF;
+      alert_enable_before = 0;
+      alert_set = 0;
+      alert_sure = 1;
+      alert_event_count = 0;
+      alert_limits = 0;
+      alert_limit_cycle = 0;
+      alert_limit_lows = 0;
+      alert_word_seen = 0;
+      alert_word_cycle = 0;
+      alert_word_lows = 0;
+      alert_words = 0;
+      alert_last_reading = -1;
+      alert_last_count = -1;
     endfunction
 
     function void clear_region(int s);
@@ -251,18 +291,114 @@
           decoder_status_t entry;
           entry.kind = KIND_READING;
           entry.address = 0;
+          entry.alert_settings = alert_settings();
+          entry.alert_limits = alert_limits;
           decoder_status_expect.push_back(entry);
         end
         OP_REG_READ: begin
           decoder_status_t entry;
           entry.kind = KIND_REG;
           entry.address = int'(word[7:0]);
+          entry.alert_settings = alert_settings();
+          entry.alert_limits = alert_limits;
           decoder_status_expect.push_back(entry);
         end
+        OP_SENSOR_LIMIT: begin
+          alert_threshold_before = alert_threshold;
+          alert_enable_before = alert_enable;
+          alert_threshold = int'(word[11:0]);
+          alert_enable = word[16];
+          alert_set = 0;
+          alert_limits++;
+          alert_limit_cycle = cycle;
+          alert_limit_lows = 0;
+        end
         default: cmd_errors++;
       endcase
     endfunction
 
+    // threshold and enable as register sensor_alert shows them
+    function int alert_settings();
+      return (int'(alert_enable) << 16) | alert_threshold;
+    endfunction
+
+    function void status_cycle(bit ready);
+      if (!ready) begin
+        alert_limit_lows++;
+        alert_word_lows++;
+      end
+    endfunction
+
+    // a reading shown by an ALERT word or a reported reading, the latter once per reading. A deferred ALERT word
+    // reports a crossing while the word before it waited, and carries the reading when it was written.
+    function void on_alert_reading(int reading, int count, bit alert_word, bit deferred);
+      bit near_limit;
+      bit near_alert;
+      bit hit;
+      bit hit_before;
+      if (!alert_word && count <= alert_event_count)
+        return;
+      if (deferred) begin
+        if (!alert_word_seen || count <= alert_last_count)
+          bench_error($sformatf("deferred ALERT word for reading %0d follows no ALERT word of an earlier reading",
+                                count));
+        alert_words++;
+        alert_last_reading = reading;
+        alert_last_count = count;
+        alert_set = alert_enable && reading >= alert_threshold;
+        alert_sure = 0;
+        alert_word_cycle = cycle;
+        alert_word_lows = 0;
+        if (count > alert_event_count)
+          alert_event_count = count;
+        return;
+      end
+      if (alert_word && count <= alert_event_count)
+        bench_error($sformatf("ALERT word for reading %0d after a word of reading %0d", count, alert_event_count));
+      near_limit = alert_limits > 0 && cycle - alert_limit_cycle < longint'(STATUS_WAIT_MARGIN + alert_limit_lows);
+      near_alert = alert_word_seen && cycle - alert_word_cycle < longint'(STATUS_WAIT_MARGIN + alert_word_lows);
+      hit = alert_enable && reading >= alert_threshold;
+      hit_before = alert_enable_before && reading >= alert_threshold_before;
+      if (count != alert_event_count + 1 || near_limit || near_alert)
+        alert_sure = 0;
+      if (alert_word) begin
+        alert_words++;
+        alert_last_reading = reading;
+        alert_last_count = count;
+        if (!hit && !(near_limit && hit_before))
+          bench_error($sformatf("ALERT word for reading %0d (%0d), threshold %0d, alert %s", count, reading,
+                                alert_threshold, alert_enable ? "enabled" : "disabled"));
+        else if (alert_sure && alert_set)
+          bench_error($sformatf("ALERT word for reading %0d (%0d) with the alert already set", count, reading));
+        alert_set = hit;
+        alert_sure = !near_limit;
+        alert_word_seen = 1;
+        alert_word_cycle = cycle;
+        alert_word_lows = 0;
+      end
+      else begin
+        if (alert_sure && hit && !alert_set)
+          bench_error($sformatf("reading %0d (%0d) at or above threshold %0d sent no ALERT word", count, reading,
+                                alert_threshold));
+        if (!hit && !near_limit) begin
+          alert_set = 0;
+          alert_sure = 1;
+        end
+      end
+      alert_event_count = count;
+    endfunction
+
+    // register sensor_alert, with the settings at its REG_READ
+    function void check_alert_register(logic [31:0] value, decoder_status_t request);
+      if (int'(value & 32'h0001_0FFF) != request.alert_settings || (value & 32'hFFFC_F000) != 0)
+        bench_error($sformatf("sensor_alert reads %h, expected settings %h", value, request.alert_settings));
+      if (value[17] && !value[16])
+        bench_error($sformatf("sensor_alert reads %h, an alert set while disabled", value));
+      if (value[17] && request.alert_limits == alert_limits && alert_sure && !alert_set)
+        bench_error($sformatf("sensor_alert reads %h with the alert clear since reading %0d", value,
+                              alert_event_count));
+    endfunction
+
     function void so_setting();
       so_overflow = 0;
       so_dropped_after_draw = 0;
diff -ruN a/tb/gsr_tests.sv b/tb/gsr_tests.sv
--- a/tb/gsr_tests.sv
+++ b/tb/gsr_tests.sv
@@ -289,7 +289,9 @@
       bench_error($sformatf("cmd_errors reads %0d, expected %0d", values[20], model.cmd_errors));
     if (values[22] != 32'hFF)
       bench_error($sformatf("idle reads %h when quiet, expected 000000ff", values[22]));
-    for (int i = 23; i < 26; i++)
+    if (int'(values[23] & 32'h0001_0FFF) != model.alert_settings())
+      bench_error($sformatf("sensor_alert reads %h, expected settings %h", values[23], model.alert_settings()));
+    for (int i = 24; i < 26; i++)
       if (values[i] != 0)
         bench_error($sformatf("register %h reads %h, expected 0", addresses[i], values[i]));
     bench_note($sformatf("registers: rast_beats %0d, so_dropped %0d, so_offset %0d, axi_errors %0d, cmd_errors %0d",
@@ -1592,6 +1594,635 @@
     check_registers();
   endtask
 
+  // temperature alert
+  task automatic wait_alerts(int count);
+    int target;
+    longint unsigned start;
+    target = model.alert_words + count;
+    start = cycle;
+    while (model.alert_words < target) begin
+      @(posedge clk);
+      if (cycle - start > longint'(count) * 1600 + 400) begin
+        bench_error($sformatf("%0d ALERT words did not arrive", count));
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_until(longint unsigned target);
+    while (cycle < target)
+      @(posedge clk);
+  endtask
+
+  function automatic logic [31:0] alert_value(int threshold, bit enable, bit set);
+    return {14'd0, set, enable, 4'd0, 12'(threshold)};
+  endfunction
+
+  task automatic expect_alert_register(logic [31:0] expected, string what);
+    int addresses[$];
+    logic [31:0] values[$];
+    addresses = {REG_SENSOR_ALERT};
+    read_registers(addresses, values);
+    if (values.size() == 1 && values[0] != expected)
+      bench_error($sformatf("sensor_alert reads %h %s, expected %h", values[0], what, expected));
+  endtask
+
+  task automatic check_alert_word(int reading, string what);
+    if (model.alert_last_reading != reading)
+      bench_error($sformatf("ALERT word %s shows reading %0d, expected %0d", what, model.alert_last_reading, reading));
+  endtask
+
+  task automatic check_no_alert(int alerts, string what);
+    if (model.alert_words != alerts)
+      bench_error($sformatf("%0d ALERT words %s, expected none", model.alert_words - alerts, what));
+  endtask
+
+  // Called right after a reading has arrived, so that the conversion that follows takes the new temperature. Until
+  // the next reading, register reads may still show the old one.
+  function automatic void set_temperature(int code);
+    sensor_expect = {thermal_sensor_pkg::temperature_code, code};
+    thermal_sensor_pkg::temperature_code = code;
+  endfunction
+
+  function automatic void check_deferred_flag(int index, bit deferred);
+    if (index < status_log.size() && status_log[index].word[12] != deferred)
+      bench_error($sformatf("status word %0d is %h, expected bit 12 %0d", index, status_log[index].word, deferred));
+  endfunction
+
+  function automatic void check_status_entry(int index, int kind, int reading, int count);
+    logic [63:0] word;
+    if (index >= status_log.size()) begin
+      bench_error($sformatf("status word %0d of kind %0d missing", index, kind));
+      return;
+    end
+    word = status_log[index].word;
+    if (status_log[index].kind != kind || (reading >= 0 && int'(word[11:0]) != reading) ||
+        (count >= 0 && int'(word[31:16]) != count))
+      bench_error($sformatf("status word %0d is %h, expected kind %0d with reading %0d, count %0d", index, word,
+                            kind, reading, count));
+  endfunction
+
+  // The ALERT word of a crossing, whole: its count is one above the last READING word before it, and the crossing's
+  // own READING word follows it.
+  function automatic void check_crossing_word(int from, int reading);
+    int index;
+    int previous;
+    int count;
+    logic [63:0] expected;
+    index = from;
+    while (index < status_log.size() && status_log[index].kind != KIND_ALERT)
+      index++;
+    previous = index - 1;
+    while (previous >= 0 && status_log[previous].kind != KIND_READING)
+      previous--;
+    if (index >= status_log.size() || previous < 0) begin
+      bench_error("no ALERT word after a READING word at the crossing");
+      return;
+    end
+    count = int'(status_log[previous].word[31:16]) + 1;
+    expected = {KIND_ALERT, 28'd0, 16'(count), 3'd0, 1'b0, 12'(reading)};
+    if (status_log[index].word != expected)
+      bench_error($sformatf("ALERT word of the crossing is %h, expected %h", status_log[index].word, expected));
+    check_status_entry(index + 1, KIND_READING, reading, count);
+  endfunction
+
+  // the other three places hold a reported reading and two answers while sts_ready is low
+  task automatic alert_full_queue(int period);
+    longint unsigned start;
+    int first;
+    int watchdog;
+    watchdog = watchdog_cycles;
+    watchdog_cycles = 10 * period;
+    send(cmd_sensor_limit(3000, 1));
+    set_temperature(2000);
+    wait_readings(2);
+    start = last_reading_word_cycle;
+    status_log.delete();
+    wait_cycles(100);
+    sts_hold = 1;
+    wait_until(start + longint'(period) + 100);
+    send(cmd_reg_read(REG_RAST_BEATS));
+    send(cmd_reg_read(REG_RAST_BEATS));
+    wait_until(start + longint'(period) + 600);
+    set_temperature(3500);
+
+    // the crossing at 2 periods; its word takes the fourth place and its reported reading is dropped
+    wait_until(start + 2 * longint'(period) + 140);
+    send(cmd_simple(OP_SENSOR_READ));
+    wait_until(start + 3 * longint'(period) + 600);
+    set_temperature(2000);
+
+    // a reading below clears the alert while its word waits, and the next one above sets it again, which sends a
+    // deferred word as soon as the held one has left
+    wait_until(start + 4 * longint'(period) + 600);
+    set_temperature(3500);
+    wait_until(start + 5 * longint'(period) + 640);
+    sts_hold = 0;
+
+    // the reading after the transfer finds the alert set
+    wait_until(start + 6 * longint'(period) + 200);
+    watchdog_cycles = watchdog;
+    if (status_log.size() != 7)
+      bench_error($sformatf("%0d status words after the link was held, expected 7", status_log.size()));
+    first = status_log.size() > 0 ? int'(status_log[0].word[31:16]) : 0;
+    check_status_entry(0, KIND_READING, 2000, first);
+    check_status_entry(1, KIND_REG, -1, -1);
+    check_status_entry(2, KIND_REG, -1, -1);
+    check_status_entry(3, KIND_ALERT, 3500, first + 1);
+    check_deferred_flag(3, 0);
+    check_status_entry(4, KIND_ALERT, 3500, first + 4);
+    check_deferred_flag(4, 1);
+    check_status_entry(5, KIND_READING, 3500, first + 4);
+    check_status_entry(6, KIND_READING, 3500, first + 5);
+    reg_values.delete();
+  endtask
+
+  // the ALERT word alone at the head of the queue while sts_ready is low, and with fall set a reading below after
+  // the crossing that the deferred word reports
+  task automatic alert_at_head(int period, bit fall);
+    longint unsigned start;
+    int first;
+    int watchdog;
+    watchdog = watchdog_cycles;
+    watchdog_cycles = 10 * period;
+    send(cmd_sensor_limit(3000, 1));
+    set_temperature(2000);
+    wait_readings(2);
+    start = last_reading_word_cycle;
+    first = last_reading_word_count;
+    status_log.delete();
+    wait_cycles(100);
+    sts_hold = 1;
+    set_temperature(3500);
+
+    // a crossing, a reading below and one above, while the word waits at the head
+    wait_until(start + longint'(period) + 600);
+    set_temperature(2000);
+    wait_until(start + 2 * longint'(period) + 600);
+    set_temperature(3500);
+    if (fall) begin
+      wait_until(start + 3 * longint'(period) + 600);
+      set_temperature(2000);
+    end
+    wait_until(start + (3 + fall) * longint'(period) + 640);
+    sts_hold = 0;
+    wait_until(start + (4 + fall) * longint'(period) + 200);
+    watchdog_cycles = watchdog;
+    if (status_log.size() != 5)
+      bench_error($sformatf("%0d status words after the link was held, expected 5", status_log.size()));
+    check_status_entry(0, KIND_ALERT, 3500, first + 1);
+    check_deferred_flag(0, 0);
+    check_status_entry(1, KIND_READING, 3500, first + 1);
+    check_status_entry(2, KIND_READING, 2000, first + 2);
+    check_status_entry(3, KIND_ALERT, fall ? 2000 : 3500, first + 3 + fall);
+    check_deferred_flag(3, 1);
+    check_status_entry(4, KIND_READING, fall ? 2000 : 3500, first + 4 + fall);
+  endtask
+
+  // a SENSOR_LIMIT word that disables the alert while its ALERT word is held; the word is still sent
+  task automatic alert_disabled_while_held(int period);
+    longint unsigned start;
+    int first;
+    int watchdog;
+    watchdog = watchdog_cycles;
+    watchdog_cycles = 10 * period;
+    send(cmd_sensor_limit(3000, 1));
+    set_temperature(2000);
+    wait_readings(2);
+    start = last_reading_word_cycle;
+    first = last_reading_word_count;
+    status_log.delete();
+    wait_cycles(100);
+    sts_hold = 1;
+    set_temperature(3500);
+    wait_until(start + longint'(period) + 600);
+    send(cmd_sensor_limit(3000, 0));
+    wait_until(start + longint'(period) + 700);
+    sts_hold = 0;
+    wait_until(start + longint'(period) + 800);
+    watchdog_cycles = watchdog;
+    check_status_entry(0, KIND_ALERT, 3500, first + 1);
+    check_deferred_flag(0, 0);
+    expect_alert_register(alert_value(3000, 0, 0), "after a disable while the ALERT word was held");
+  endtask
+
+  // a SENSOR_LIMIT word behind a REG_READ that waits for a status place is taken only after it, and readings
+  // captured in the meantime are compared with the old settings
+  task automatic alert_limit_behind_read(int period);
+    longint unsigned start;
+    int first;
+    int limits;
+    int alerts;
+    int watchdog;
+    watchdog = watchdog_cycles;
+    watchdog_cycles = 10 * period;
+    send(cmd_sensor_limit(3000, 0));
+    set_temperature(3500);
+    wait_readings(2);
+    start = last_reading_word_cycle;
+    first = last_reading_word_count;
+    limits = model.alert_limits;
+    alerts = model.alert_words;
+    sts_hold = 1;
+    repeat (4)
+      send(cmd_reg_read(REG_RAST_BEATS));
+    send(cmd_sensor_limit(3000, 1));
+    wait_until(start + 2 * longint'(period) + 300);
+    if (model.alert_limits != limits)
+      bench_error("SENSOR_LIMIT word taken while a REG_READ before it waited for a place");
+    sts_hold = 0;
+    wait_until(start + 3 * longint'(period) + 300);
+    watchdog_cycles = watchdog;
+    if (model.alert_words != alerts + 1)
+      bench_error($sformatf("%0d ALERT words after the SENSOR_LIMIT word was taken, expected 1",
+                            model.alert_words - alerts));
+    else if (model.alert_last_count != first + 3)
+      bench_error($sformatf("ALERT word for reading %0d, expected the first after the SENSOR_LIMIT word, %0d",
+                            model.alert_last_count, first + 3));
+    reg_values.delete();
+  endtask
+
+  // an SO_STATUS word while REG_READ words are offered back to back must still find a place
+  task automatic alert_register_polling();
+    int reads;
+    longint unsigned start;
+    reads = 300;
+    send(cmd_simple(OP_SO_REPORT));
+    repeat (reads)
+      send(cmd_reg_read(REG_IDLE));
+    start = cycle;
+    while (model.so_status_expect.size() == 0 && cycle - start < 100)
+      @(posedge clk);
+    while (model.so_status_expect.size() != 0 && cmd_queue.size() > 0)
+      @(posedge clk);
+    if (model.so_status_expect.size() != 0)
+      bench_error($sformatf("SO_STATUS word still waiting after %0d back-to-back register reads", reads));
+    else if (cycle - start > 100)
+      bench_error($sformatf("SO_STATUS word arrived %0d cycles after its SO_REPORT", cycle - start));
+    while (cmd_queue.size() > 0 || model.decoder_status_expect.size() != 0)
+      @(posedge clk);
+    reg_values.delete();
+  endtask
+
+  // SENSOR_LIMIT words transferred in the cycles around a capture, with the alert set: the first reading captured
+  // after the transfer cycle sends. An ALERT word that finds the queue empty and sts_ready high is on the link three
+  // cycles after its capture, two to enter the queue and one from the queue register
+  localparam int ALERT_PORT_CYCLES = 3;
+
+  task automatic alert_limit_edges(int period);
+    longint unsigned capture;
+    longint unsigned transfer;
+    longint unsigned alert_capture;
+    int advance;
+    bit seen[int];
+    string covered;
+    send(cmd_sensor_limit(3000, 1));
+    set_temperature(3500);
+    wait_alerts(1);
+    capture = model.alert_word_cycle - ALERT_PORT_CYCLES;
+    for (advance = -3; advance <= 3; advance++) begin
+      wait_until(capture + longint'(period - advance - 4));
+      send(cmd_sensor_limit(3000, 1));
+      wait_alerts(1);
+      transfer = model.alert_limit_cycle;
+      alert_capture = model.alert_word_cycle - ALERT_PORT_CYCLES;
+      seen[int'(capture + longint'(period) - transfer)] = 1;
+      if (alert_capture <= transfer || alert_capture > transfer + longint'(period))
+        bench_error($sformatf("SENSOR_LIMIT at cycle %0d, next ALERT word for a reading captured at %0d", transfer,
+                              alert_capture));
+      capture = alert_capture;
+    end
+    foreach (seen[difference])
+      covered = {covered, $sformatf(" %0d", difference)};
+    bench_note($sformatf("captures this many cycles after a SENSOR_LIMIT transfer:%s", covered));
+    if (!seen.exists(0) || !seen.exists(1))
+      bench_error("no SENSOR_LIMIT transferred in the cycle of a capture and in the cycle before it");
+  endtask
+
+  // The held ALERT word is transferred in the cycles around the comparison of a reading that crosses again. A
+  // comparison up to the transfer cycle counts as one during the hold and gives a word with bit 12 set, and a later
+  // one raises a word of its own with bit 12 clear. Either way exactly one ALERT word follows for that reading.
+  task automatic alert_held_leaves_at_compare(int period);
+    longint unsigned capture;
+    longint unsigned compare;
+    int offset;
+    int index;
+    int count;
+    int watchdog;
+    bit seen[int];
+    string covered;
+    watchdog = watchdog_cycles;
+    watchdog_cycles = 10 * period;
+    send(cmd_sensor_limit(3000, 1));
+    set_temperature(3500);
+    wait_alerts(1);
+    capture = model.alert_word_cycle - ALERT_PORT_CYCLES;
+    for (int shift = -5; shift <= 1; shift++) begin
+
+      // below, then a crossing held at the head, below again, and the crossing under test
+      wait_until(capture + longint'(period / 2));
+      set_temperature(2000);
+      wait_until(capture + longint'(period + period / 2));
+      status_log.delete();
+      sts_hold = 1;
+      set_temperature(3500);
+      wait_until(capture + longint'(2 * period + period / 2));
+      set_temperature(2000);
+      wait_until(capture + longint'(3 * period + period / 2));
+      set_temperature(3500);
+      capture += longint'(4 * period);
+      compare = capture + 1;
+      wait_until(longint'(compare) + shift);
+      quarter();
+      sts_hold = 0;
+      wait_until(capture + longint'(period / 2));
+
+      // the held word, then one ALERT word for the crossing under test
+      if (status_log.size() == 0 || status_log[0].kind != KIND_ALERT) begin
+        bench_error("the held ALERT word is not the first status word after the link was held");
+        continue;
+      end
+      offset = int'(longint'(status_log[0].cycle) - longint'(compare));
+      seen[offset] = 1;
+      count = int'(status_log[0].word[31:16]) + 2;
+      index = 1;
+      while (index < status_log.size() && status_log[index].kind != KIND_ALERT)
+        index++;
+      check_status_entry(index, KIND_ALERT, 3500, count);
+      check_deferred_flag(index, offset >= 0);
+      for (int i = index + 1; i < status_log.size(); i++)
+        if (status_log[i].kind == KIND_ALERT)
+          bench_error($sformatf("ALERT word %h after the one for reading %0d", status_log[i].word, count));
+    end
+    watchdog_cycles = watchdog;
+    foreach (seen[difference])
+      covered = {covered, $sformatf(" %0d", difference)};
+    bench_note($sformatf("held ALERT word transferred this many cycles after a comparison:%s", covered));
+    if (!seen.exists(-1) || !seen.exists(0) || !seen.exists(1))
+      bench_error("the held ALERT word was not transferred in the cycle before, of and after a comparison");
+  endtask
+
+  // resets in mid-alert, a SENSOR_LIMIT word first after reset, and resets placed cycle by cycle before an
+  // ALERT word arrives
+  task automatic alert_resets(int period, int steps);
+    int conversion;
+    int arrival;
+    longint unsigned aligned;
+    longint unsigned start;
+    logic [31:0] values[$];
+
+    // The alert is set, its word waits behind a low sts_ready, and a later crossing is remembered. The first
+    // ALERT word after the reset must have bit 12 clear.
+    send(cmd_sensor_limit(3000, 1));
+    set_temperature(2000);
+    wait_readings(2);
+    start = last_reading_word_cycle;
+    set_temperature(3500);
+    sts_hold = 1;
+    wait_until(start + longint'(period) + 600);
+    set_temperature(2000);
+    wait_until(start + longint'(2 * period) + 600);
+    set_temperature(3500);
+    wait_until(start + longint'(3 * period) + 200);
+    quarter();
+    reset_assert();
+    sts_hold = 0;
+    send(cmd_reg_read(REG_SENSOR_ALERT));
+    reset_release(RESET_MIN_CYCLES);
+    wait_registers(1, values);
+    if (values.size() == 1 && values[0] != alert_value(12'hFFF, 0, 0))
+      bench_error($sformatf("sensor_alert reads %h after a reset with an ALERT word queued", values[0]));
+    wait_cycles(2 * period);
+
+    quarter();
+    reset_assert();
+    thermal_sensor_pkg::temperature_code = 2400;
+    sensor_expect = {2400};
+    send(cmd_sensor_limit(2400, 1));
+    send(cmd_sensor(1, 0, 1));
+    reset_release(RESET_MIN_CYCLES);
+    wait_alerts(1);
+    if (model.alert_last_count != 1)
+      bench_error($sformatf("ALERT word for reading %0d, the first after reset", model.alert_last_count));
+    expect_alert_register(alert_value(2400, 1, 1), "after a SENSOR_LIMIT first after reset");
+
+    // Step 0 measures the arrival for every later step, so it starts from a stopped sensor as they do. A reset
+    // shorter than a conversion clock period can leave a running conversion counting.
+    conversion = int'(20.0 / period_ns + 0.5);
+    arrival = 0;
+    send(cmd_sensor(0, 0, 0));
+    wait_cycles(3 * conversion);
+    for (int step = 0; step <= steps; step++) begin
+      wait_cycles(1);
+      while ((cycle + 1) % conversion != 0)
+        @(posedge clk);
+      quarter();
+      reset_assert();
+      thermal_sensor_pkg::temperature_code = 1000 + step;
+      sensor_expect = {1000 + step};
+      send(cmd_sensor_limit(0, 1));
+      send(cmd_sensor(1, 0, 0));
+      reset_release(RESET_MIN_CYCLES);
+      aligned = release_cycle;
+      if (step == 0) begin
+        wait_alerts(1);
+        arrival = int'(cycle - aligned);
+        bench_note($sformatf("first ALERT word %0d cycles after release", arrival));
+      end
+      else begin
+        wait_until(aligned + longint'(arrival - step));
+        quarter();
+        reset_assert();
+        sensor_expect = {1000 + step};
+        send(cmd_reg_read(REG_SENSOR_ALERT));
+        reset_release(RESET_MIN_CYCLES + step % 3);
+        wait_registers(1, values);
+        if (values.size() == 1 && values[0] != alert_value(12'hFFF, 0, 0))
+          bench_error($sformatf("sensor_alert reads %h after a reset %0d cycles before an ALERT word", values[0],
+                                step));
+        wait_cycles(40);
+        if (model.alert_words != 0)
+          bench_error($sformatf("ALERT word after a reset %0d cycles before its arrival", step));
+
+        // the next reading raises the alert whole
+        send(cmd_sensor_limit(0, 1));
+        send(cmd_sensor(1, 0, 0));
+        wait_alerts(1);
+        if (model.alert_last_count != 1)
+          bench_error($sformatf("first ALERT word after a reset %0d cycles before arrival for reading %0d", step,
+                                model.alert_last_count));
+        send(cmd_sensor(0, 0, 0));
+        wait_cycles(3 * conversion);
+      end
+    end
+  endtask
+
+  // Resets placed cycle by cycle before the arrival of a crossing's ALERT word, from a capture measured in the same
+  // run of the sensor, so that one of them lands on the word's raise or queue write. No ALERT word may arrive after
+  // any of them.
+  task automatic alert_reset_at_write(int period);
+    longint unsigned capture;
+    int arrived;
+    int lost;
+    int words;
+    logic [31:0] values[$];
+    arrived = 0;
+    lost = 0;
+    for (int early = -2; early <= 12; early++) begin
+      quarter();
+      reset_assert();
+      thermal_sensor_pkg::temperature_code = 3500;
+      sensor_expect = {3500};
+      send(cmd_sensor_limit(3000, 1));
+      send(cmd_sensor(1, 0, 1));
+      reset_release(RESET_MIN_CYCLES);
+      wait_alerts(1);
+      capture = model.alert_word_cycle - ALERT_PORT_CYCLES;
+      wait_until(capture + longint'(period / 2));
+      send(cmd_sensor_limit(3000, 1));
+      wait_until(capture + longint'(period + ALERT_PORT_CYCLES - early));
+      quarter();
+      words = model.alert_words;
+      reset_assert();
+      if (words > 1)
+        arrived++;
+      else
+        lost++;
+      sensor_expect = {3500};
+      send(cmd_reg_read(REG_SENSOR_ALERT));
+      reset_release(RESET_MIN_CYCLES);
+      wait_registers(1, values);
+      if (values.size() == 1 && values[0] != alert_value(12'hFFF, 0, 0))
+        bench_error($sformatf("sensor_alert reads %h after a reset %0d cycles before an ALERT word", values[0],
+                              early));
+      wait_cycles(40);
+      if (model.alert_words != 0)
+        bench_error($sformatf("ALERT word after a reset %0d cycles before its arrival", early));
+    end
+    bench_note($sformatf("resets at a crossing: %0d after its ALERT word arrived, %0d before", arrived, lost));
+    if (arrived == 0 || lost < 10)
+      bench_error("the resets at a crossing did not span its arrival and the ten cycles before it");
+  endtask
+
+  task automatic run_alert();
+    int alerts;
+    int steps;
+    int period;
+    longint unsigned arrival;
+    logic [31:0] values[$];
+    logic [31:0] errors_before;
+    logic [31:0] errors_expected;
+    int operations[$];
+    int logged;
+    int addresses[$];
+    if (!$value$plusargs("steps=%d", steps))
+      steps = 12;
+    cycle_limit = cycle + 250000;
+    operations = {13, 0, 14, 15};
+    start_run();
+    expect_alert_register(alert_value(12'hFFF, 0, 0), "after reset");
+
+    // reported readings below the threshold send nothing
+    thermal_sensor_pkg::temperature_code = 1500;
+    sensor_expect = {1500};
+    send(cmd_sensor(1, 0, 1));
+    send(cmd_sensor_limit(2000, 1));
+    wait_readings(1);
+    arrival = last_reading_word_cycle;
+    wait_readings(1);
+    period = int'(last_reading_word_cycle - arrival);
+    bench_note($sformatf("a reading every %0d cycles", period));
+    check_no_alert(0, "below the threshold");
+    expect_alert_register(alert_value(2000, 1, 0), "below the threshold");
+
+    // a reading at the threshold sends one word, and the readings after it none
+    logged = status_log.size();
+    set_temperature(2000);
+    wait_alerts(1);
+    check_alert_word(2000, "at the threshold");
+    alerts = model.alert_words;
+    wait_readings(3);
+    check_no_alert(alerts, "while the alert was set");
+    check_crossing_word(logged, 2000);
+    expect_alert_register(alert_value(2000, 1, 1), "at the threshold");
+
+    // a reading below clears the alert, and the next crossing sends again
+    set_temperature(1999);
+    wait_readings(1);
+    expect_alert_register(alert_value(2000, 1, 0), "after a reading below");
+    set_temperature(2500);
+    wait_alerts(1);
+    check_alert_word(2500, "after a reading below");
+
+    // a SENSOR_LIMIT word clears it as well
+    wait_readings(1);
+    send(cmd_sensor_limit(2000, 1));
+    expect_alert_register(alert_value(2000, 1, 0), "after SENSOR_LIMIT");
+    wait_alerts(1);
+    check_alert_word(2500, "after SENSOR_LIMIT");
+
+    // disabled, nothing is sent
+    wait_readings(1);
+    send(cmd_sensor_limit(2000, 0));
+    alerts = model.alert_words;
+    wait_readings(3);
+    check_no_alert(alerts, "with the alert disabled");
+    expect_alert_register(alert_value(2000, 0, 0), "disabled");
+
+    // threshold 0, which every reading reaches
+    set_temperature(0);
+    wait_readings(2);
+    send(cmd_sensor_limit(0, 1));
+    wait_alerts(1);
+    check_alert_word(0, "at threshold 0");
+    alerts = model.alert_words;
+    wait_readings(3);
+    check_no_alert(alerts, "at threshold 0 with the alert set");
+    expect_alert_register(alert_value(0, 1, 1), "at threshold 0");
+
+    // threshold 0xFFF, which only the highest reading reaches
+    send(cmd_sensor_limit(12'hFFF, 1));
+    set_temperature(4094);
+    alerts = model.alert_words;
+    wait_readings(3);
+    check_no_alert(alerts, "at 4094 with threshold 4095");
+    expect_alert_register(alert_value(12'hFFF, 1, 0), "at 4094");
+    set_temperature(4095);
+    wait_alerts(1);
+    check_alert_word(4095, "at threshold 4095");
+    expect_alert_register(alert_value(12'hFFF, 1, 1), "at 4095");
+
+    // operation 13 is SENSOR_LIMIT and no longer an error, while 0, 14 and 15 still are, each read after its word
+    addresses = {REG_CMD_ERRORS};
+    read_registers(addresses, values);
+    errors_before = values.size() == 1 ? values[0] : 0;
+    foreach (operations[i]) begin
+      send(cmd_simple(4'(operations[i])));
+      if (operations[i] == 13)
+        expect_alert_register(alert_value(0, 0, 0), "after operation 13 with no fields");
+      read_registers(addresses, values);
+      errors_expected = errors_before + (operations[i] == 13 ? 0 : 1);
+      if (values.size() == 1 && values[0] != errors_expected)
+        bench_error($sformatf("cmd_errors reads %0d after operation %0d, expected %0d", values[0], operations[i],
+                              errors_expected));
+      errors_before = errors_expected;
+    end
+
+    wait_readings(1);
+    alert_full_queue(period);
+    alert_at_head(period, 0);
+    alert_at_head(period, 1);
+    alert_register_polling();
+    alert_disabled_while_held(period);
+    alert_limit_behind_read(period);
+    alert_limit_edges(period);
+    alert_held_leaves_at_compare(period);
+    wait_readings(1);
+    alert_resets(period, steps);
+    alert_reset_at_write(period);
+    check_registers();
+  endtask
+
   // reset alone at each beat of AXI bursts, emit strips and command words
   task automatic reset_setup(trigger_t kind);
     int lines[SLICES];
@@ -1811,7 +2442,12 @@
       "so_overflow": run_so_overflow();
       "spill_full": run_spill_full();
       "status": run_status();
-      "sensor": run_sensor();
+      // the sensor run goes on with the alert, so that the bench keeps its twelve runs
+      "sensor": begin
+        run_sensor();
+        run_alert();
+      end
+      "alert": run_alert();
       "reset": run_reset();
       "mixed": run_mixed();
       default: bench_error($sformatf("unknown test %s", test_name));
