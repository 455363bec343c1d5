`timescale 1ns / 1ps

module tb_sensor_if;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sensor_enable = 1'b0;
  logic [7:0]  sensor_trim = 8'd0;
  logic        ts_enable;
  logic [7:0]  ts_trim;
  logic [11:0] ts_reading = 12'd0;
  logic        ts_valid = 1'b0;
  logic [11:0] reading;
  logic [15:0] reading_count;
  logic        reading_new;

  gsr_sensor_if dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sensor_enable (sensor_enable),
    .sensor_trim   (sensor_trim),
    .ts_enable     (ts_enable),
    .ts_trim       (ts_trim),
    .ts_reading    (ts_reading),
    .ts_valid      (ts_valid),
    .reading       (reading),
    .reading_count (reading_count),
    .reading_new   (reading_new)
  );

  always #0.5 clk = ~clk;

  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned cycle = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("error at cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // sensor: 50 MHz conversion clock, not related to clk; outputs 2 ns after its edge, valid high for one period
  logic        conv_clk = 1'b0;
  logic [11:0] conversions [$];
  int unsigned strobes = 0;
  real         conv_half = 10.037;

  always begin
    #(conv_half);
    conv_clk = ~conv_clk;
  end

  always @(posedge conv_clk) begin
    logic [11:0] value;
    if (ts_valid) begin
      #2;
      ts_valid = 1'b0;
    end else if (ts_enable && $urandom_range(2) == 0) begin
      value = 12'($urandom);
      #2;
      ts_reading = value;
      ts_valid = 1'b1;
      conversions.push_back(value);
      strobes++;
    end
  end

  // captures
  int unsigned captures = 0;
  logic [15:0] count_last = 16'd0;
  real         rise_time = 0.0;

  always @(posedge ts_valid) begin
    rise_time = $realtime;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (reading_new) begin
        captures++;
        check(conversions.size() > 0, "reading without a conversion");
        if (conversions.size() > 0) begin
          check(reading == conversions.pop_front(), "captured reading");
        end
        check(reading_count == count_last + 16'd1, "reading count");
        count_last = reading_count;
        check($realtime - rise_time < 4.5, $sformatf("reading %0.2f ns after the strobe", $realtime - rise_time));
      end else begin
        check(reading_count == count_last, "count changed without a new reading");
      end
    end
    cycle++;
  end

  // settings reach the sensor pins one cycle after they change
  logic        enable_last = 1'b0;
  logic [7:0]  trim_last = 8'd0;

  always @(posedge clk) begin
    if (rst_n) begin
      check(ts_enable == enable_last && ts_trim == trim_last, "sensor pins");
    end
    enable_last = rst_n ? sensor_enable : 1'b0;
    trim_last = rst_n ? sensor_trim : 8'd0;
  end

  // the same interface on the sensor's behavioural model
  logic        model_enable_setting = 1'b0;
  logic [7:0]  model_trim_setting = 8'd0;
  logic        model_enable;
  logic [7:0]  model_trim;
  logic [11:0] model_reading;
  logic        model_valid;
  logic        model_conv_clk;
  logic [11:0] model_captured;
  logic [15:0] model_count;
  logic        model_new;
  int unsigned model_strobes = 0;
  logic [11:0] model_expected = 12'd0;

  gsr_sensor_if dut_model (
    .clk           (clk),
    .rst_n         (rst_n),
    .sensor_enable (model_enable_setting),
    .sensor_trim   (model_trim_setting),
    .ts_enable     (model_enable),
    .ts_trim       (model_trim),
    .ts_reading    (model_reading),
    .ts_valid      (model_valid),
    .reading       (model_captured),
    .reading_count (model_count),
    .reading_new   (model_new)
  );

  thermal_sensor u_sensor (
    .clk      (clk),
    .enable   (model_enable),
    .trim     (model_trim),
    .reading  (model_reading),
    .valid    (model_valid),
    .conv_clk (model_conv_clk)
  );

  always @(posedge model_valid) begin
    if (rst_n) begin
      model_strobes++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && model_new) begin
      check(model_captured == model_expected, $sformatf("model reading %0d, expected %0d", model_captured,
            model_expected));
      check(model_count == 16'(model_strobes), "model reading count");
    end
  end


  initial begin
    #2000000;
    $display("error: watchdog expired");
    $fatal(1);
  end

  initial begin
    repeat (4) @(negedge clk);
    check(!ts_enable && ts_trim == 8'd0 && reading_count == 16'd0 && reading == 12'd0, "state in reset");
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    check(conversions.size() == 0 && !reading_new, "no reading while disabled");

    for (int run = 0; run < 20; run++) begin
      sensor_enable = 1'b1;
      sensor_trim = 8'($urandom);
      repeat ($urandom_range(3000, 500)) @(negedge clk);
      sensor_enable = 1'b0;
      repeat (200) @(negedge clk);
      check(conversions.size() == 0, "conversion not captured");
      conv_half = 10.0 + $urandom_range(90) / 1000.0;
    end

    // reset with a strobe high: it is not taken as a reading when reset ends
    sensor_enable = 1'b1;
    @(posedge ts_valid);
    #3;
    rst_n = 1'b0;
    sensor_enable = 1'b0;
    count_last = 16'd0;
    conversions.delete();
    repeat (4) @(negedge clk);
    check(ts_valid, "strobe still high");
    rst_n = 1'b1;
    repeat (100) @(negedge clk);
    check(reading_count == 16'd0, "strobe from before the reset counted");

    // readings through the sensor's behavioural model
    for (int run = 0; run < 12; run++) begin
      int code;
      code = $urandom_range(4095);
      thermal_sensor_pkg::temperature_code = code;
      model_trim_setting = 8'($urandom);
      code = code + int'($signed(model_trim_setting));
      model_expected = code < 0 ? 12'd0 : code > 4095 ? 12'd4095 : 12'(code);
      model_enable_setting = 1'b1;
      repeat (4000) @(negedge clk);
      model_enable_setting = 1'b0;
      repeat (2000) @(negedge clk);
    end
    check(model_strobes >= 24 && model_count == 16'(model_strobes), $sformatf("%0d model readings, %0d strobes",
          model_count, model_strobes));

    $display("sensor_if: %0d strobes, %0d captures, %0d readings from the sensor model", strobes, captures,
             model_count);
    $display("sensor_if: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
