module gsr_sensor_if (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sensor_enable,
  input  logic [7:0]  sensor_trim,

  output logic        ts_enable,
  output logic [7:0]  ts_trim,
  input  logic [11:0] ts_reading,
  input  logic        ts_valid,

  output logic [11:0] reading,
  output logic [15:0] reading_count,
  output logic        reading_new
);

  logic        enable;
  logic [7:0]  trim;
  logic        valid_sync;
  logic        valid_last;
  logic        capture;
  logic [11:0] value;
  logic [15:0] count;
  logic        fresh;

  // sensor pins, captured by the sensor on clk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      trim <= 8'd0;
    end else begin
      enable <= sensor_enable;
      trim <= sensor_trim;
    end
  end

  // valid strobe from the conversion clock
  gsr_sync #(
    .WIDTH (1)
  ) u_valid_sync (
    .clk (clk),
    .d   (ts_valid),
    .q   (valid_sync)
  );

  // the reading is held between strobes, so it is stable when the synchronized strobe rises
  assign capture = valid_sync & ~valid_last;

  // a strobe already high at reset release is not taken as a new reading
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_last <= 1'b1;
      value <= 12'd0;
      count <= 16'd0;
      fresh <= 1'b0;
    end else begin
      valid_last <= valid_sync;
      fresh <= capture;
      if (capture) begin
        value <= ts_reading;
        count <= count + 16'd1;
      end
    end
  end

  assign ts_enable = enable;
  assign ts_trim = trim;
  assign reading = value;
  assign reading_count = count;
  assign reading_new = fresh;

endmodule
