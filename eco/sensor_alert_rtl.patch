diff -ruN a/rtl/top/gsr_cmd_decoder.sv b/rtl/top/gsr_cmd_decoder.sv
--- a/rtl/top/gsr_cmd_decoder.sv
+++ b/rtl/top/gsr_cmd_decoder.sv
@@ -24,6 +24,10 @@
   output logic [7:0]   sensor_trim,
   output logic         sensor_report,
 
+  output logic [11:0]  alert_threshold,
+  output logic         alert_enable,
+  output logic         alert_update,
+
   output logic         reg_rd_valid,
   output logic [7:0]   reg_rd_addr,
   output logic         reading_rd_valid,
@@ -47,6 +51,7 @@
   localparam logic [3:0] OP_SENSOR = 4'd10;
   localparam logic [3:0] OP_SENSOR_READ = 4'd11;
   localparam logic [3:0] OP_REG_READ = 4'd12;
+  localparam logic [3:0] OP_SENSOR_LIMIT = 4'd13;
 
   // spill region settings wait for this many cycles of idle flags, to cover their differing delays
   localparam logic [2:0] IDLE_CYCLES = 3'd4;
@@ -75,6 +80,7 @@
   logic        is_sensor;
   logic        is_sensor_read;
   logic        is_reg_read;
+  logic        is_sensor_limit;
   logic        is_unknown;
   logic        need_token;
   logic        need_message;
@@ -116,6 +122,9 @@
   logic [7:0]  register_address;
   logic        reading_request;
   logic [31:0] errors;
+  logic [11:0] threshold;
+  logic        limit_enable;
+  logic        limit_update;
 
   // decode of the held word
   assign op = word[63:60];
@@ -128,7 +137,8 @@
   assign is_sensor = op == OP_SENSOR;
   assign is_sensor_read = op == OP_SENSOR_READ;
   assign is_reg_read = op == OP_REG_READ;
-  assign is_unknown = (op == 4'd0) || (op > OP_REG_READ);
+  assign is_sensor_limit = op == OP_SENSOR_LIMIT;
+  assign is_unknown = (op == 4'd0) || (op > OP_SENSOR_LIMIT);
 
   assign need_token = is_order | is_state;
   assign need_message = is_order | is_limit;
@@ -337,6 +347,21 @@
     end
   end
 
+  // temperature alert settings
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      threshold <= 12'hFFF;
+      limit_enable <= 1'b0;
+      limit_update <= 1'b0;
+    end else begin
+      if (consume && is_sensor_limit) begin
+        threshold <= word[11:0];
+        limit_enable <= word[16];
+      end
+      limit_update <= consume & is_sensor_limit;
+    end
+  end
+
   assign cmd_ready = ready;
   assign tok_valid = token_valid;
   assign tok_data = token_word;
@@ -344,6 +369,9 @@
   assign sensor_enable = enable;
   assign sensor_trim = trim;
   assign sensor_report = report;
+  assign alert_threshold = threshold;
+  assign alert_enable = limit_enable;
+  assign alert_update = limit_update;
   assign reg_rd_valid = register_request;
   assign reg_rd_addr = register_address;
   assign reading_rd_valid = reading_request;
diff -ruN a/rtl/top/gsr_status_encoder.sv b/rtl/top/gsr_status_encoder.sv
--- a/rtl/top/gsr_status_encoder.sv
+++ b/rtl/top/gsr_status_encoder.sv
@@ -34,12 +34,17 @@
   input  logic [11:0]  reading,
   input  logic [15:0]  reading_count,
   input  logic         reading_new,
-  input  logic         sensor_report
+  input  logic         sensor_report,
+
+  input  logic [11:0]  alert_threshold,
+  input  logic         alert_enable,
+  input  logic         alert_update
 );
 
   localparam logic [3:0] KIND_REG = 4'd1;
   localparam logic [3:0] KIND_READING = 4'd2;
   localparam logic [3:0] KIND_SO_STATUS = 4'd3;
+  localparam logic [3:0] KIND_ALERT = 4'd4;
 
   logic        request;
   logic [3:0]  stage_valid;
@@ -57,6 +62,20 @@
   logic        so_ready;
   logic [63:0] so_word;
   logic        reading_pending;
+  logic        so_wait;
+
+  logic        hit;
+  logic        qualify;
+  logic        raise;
+  logic        defer;
+  logic        alert_sent;
+  logic        resend;
+  logic        alert;
+  logic        alert_pending;
+  logic        alert_held;
+  logic        alert_deferred;
+  logic        head_alert;
+  logic [63:0] alert_word;
 
   logic [63:0] entry [4];
   logic        head_valid;
@@ -68,6 +87,7 @@
   logic        write_result;
   logic        write_so;
   logic        write_reading;
+  logic        write_alert;
   logic        write;
   logic [63:0] write_word;
   logic [2:0]  count_next;
@@ -106,6 +126,7 @@
   assign slice_value = stat_value[stage_address[2][3:2] * 32 +: 32];
   assign reading_value = {reading_count, 4'd0, reading};
   assign reading_word = {KIND_READING, 28'd0, reading_value};
+  assign alert_word = {KIND_ALERT, 28'd0, reading_count, 3'd0, alert_deferred, reading};
 
   always_comb begin
     case (stage_address[2])
@@ -116,6 +137,7 @@
       8'h14: register_value = cmd_errors;
       8'h15: register_value = reading_value;
       8'h16: register_value = {24'd0, axi_idle, spill_idle, stat_idle, merger_idle, queue_empty};
+      8'h17: register_value = {14'd0, alert, alert_enable, 4'd0, alert_threshold};
       default: register_value = 32'd0;
     endcase
     if (stage_address[2][7:4] == 4'd0) begin
@@ -152,17 +174,52 @@
     so_word <= {KIND_SO_STATUS, 4'd0, so_rep_dropped, so_rep_offset};
   end
 
-  // queue writes: results were reserved by sts_room, the others need a free place beyond it
+  // temperature alert: one alert word at a time, so that its own place in the queue is always free
+  assign hit = alert_enable & (reading >= alert_threshold);
+  assign qualify = reading_new & hit & (~alert | alert_update);
+  assign raise = qualify & ~alert_held;
+  assign defer = qualify & alert_held;
+  assign alert_sent = dequeue & head_alert;
+  assign resend = alert_sent & (alert_deferred | defer);
+
+  // A crossing while a word is held is remembered and sent as one more word once the held one has left. The flag
+  // stays set until that word is written, so that the word carries it in bit 12.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      alert <= 1'b0;
+      alert_pending <= 1'b0;
+      alert_held <= 1'b0;
+      alert_deferred <= 1'b0;
+    end else begin
+      alert <= qualify | (alert & ~alert_update & ~(reading_new & ~hit));
+      alert_pending <= raise | resend | (alert_pending & ~write_alert);
+      alert_held <= raise | resend | (alert_held & ~alert_sent);
+      alert_deferred <= defer | (alert_deferred & ~write_alert);
+    end
+  end
+
+  // queue writes: results were reserved by sts_room, an alert word has the fourth place, and the others need a
+  // free place beyond the reservations among the other three
   assign dequeue = head_valid & sts_ready;
-  assign space_ok = ({1'b0, reserved} + {3'd0, request} + {3'd0, room}) <= 4'd3;
+
+  // While an SO_STATUS word waits, sts_room is held low, so that register reads passed on back to back cannot keep
+  // every shared place reserved and the word finds one once the answers have left.
+  assign so_wait = (so_held & ~write_so) | (so_rep_valid & so_ready);
+  assign head_alert = entry[0][63:60] == KIND_ALERT;
+  assign space_ok = ({1'b0, reserved} + {3'd0, request} + {3'd0, room}) <= 4'd2;
   assign write_result = stage_valid[3];
-  assign write_so = so_held & space_ok & ~write_result;
-  assign write_reading = reading_pending & space_ok & ~write_result & ~write_so;
-  assign write = write_result | write_so | write_reading;
+  assign write_alert = alert_pending & ~write_result;
+  assign write_so = so_held & space_ok & ~write_result & ~write_alert;
+  assign write_reading = reading_pending & space_ok & ~write_result & ~write_alert & ~write_so;
+  assign write = write_result | write_alert | write_so | write_reading;
 
+  // The alert word takes the reading register when it is written, one or two cycles after the raise. The next
+  // capture is at least 39 cycles away, since the strobe must fall and rise again on the conversion clock.
   always_comb begin
     if (write_result) begin
       write_word = result;
+    end else if (write_alert) begin
+      write_word = alert_word;
     end else if (write_so) begin
       write_word = so_word;
     end else begin
@@ -171,7 +228,7 @@
   end
 
   assign count_next = count - {2'd0, dequeue} + {2'd0, write};
-  assign reserved_next = reserved + {2'd0, request} - {2'd0, dequeue} + {2'd0, write_so | write_reading};
+  assign reserved_next = reserved + {2'd0, request} - {2'd0, dequeue & ~head_alert} + {2'd0, write_so | write_reading};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -185,10 +242,10 @@
     end else begin
       count <= count_next;
       reserved <= reserved_next;
-      room <= reserved_next <= 3'd2;
+      room <= (reserved_next <= 3'd2) & ~so_wait;
       head_valid <= count_next != 3'd0;
-      so_held <= (so_held & ~write_so) | (so_rep_valid & so_ready);
-      so_ready <= ~((so_held & ~write_so) | (so_rep_valid & so_ready));
+      so_held <= so_wait;
+      so_ready <= ~so_wait;
       // the word takes the newest reading, and a reading that finds no free place is not sent
       if (write_reading) begin
         reading_pending <= 1'b0;
diff -ruN a/rtl/top/gsr_top.sv b/rtl/top/gsr_top.sv
--- a/rtl/top/gsr_top.sv
+++ b/rtl/top/gsr_top.sv
@@ -154,6 +154,9 @@
   logic             sensor_enable;
   logic [7:0]       sensor_trim;
   logic             sensor_report;
+  logic [11:0]      alert_threshold;
+  logic             alert_enable;
+  logic             alert_update;
   logic             reg_rd_valid;
   logic [7:0]       reg_rd_addr;
   logic             reading_rd_valid;
@@ -542,6 +545,9 @@
     .sensor_enable    (sensor_enable),
     .sensor_trim      (sensor_trim),
     .sensor_report    (sensor_report),
+    .alert_threshold  (alert_threshold),
+    .alert_enable     (alert_enable),
+    .alert_update     (alert_update),
     .reg_rd_valid     (reg_rd_valid),
     .reg_rd_addr      (reg_rd_addr),
     .reading_rd_valid (reading_rd_valid),
@@ -587,7 +593,10 @@
     .reading          (reading),
     .reading_count    (reading_count),
     .reading_new      (reading_new),
-    .sensor_report    (sensor_report)
+    .sensor_report    (sensor_report),
+    .alert_threshold  (alert_threshold),
+    .alert_enable     (alert_enable),
+    .alert_update     (alert_update)
   );
 
   // primitive-order queue
