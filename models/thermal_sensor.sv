`timescale 1ns / 1ps

module thermal_sensor (
  input  logic        clk,
  input  logic        enable,
  input  logic [7:0]  trim,
  output logic [11:0] reading,
  output logic        valid,
  output logic        conv_clk
);

  localparam realtime HALF_PERIOD = 10.0;
  localparam realtime FIRST_EDGE = 3.217;
  localparam realtime OUTPUT_DELAY = 2.0;
  localparam int CONVERSION_CYCLES = 64;

  logic       enable_captured;
  logic [7:0] trim_captured;
  int         cycle_count;

  // trim is a signed offset in reading steps
  function automatic logic [11:0] trimmed(int code, logic [7:0] offset);
    int sum;
    sum = code + int'($signed(offset));
    if (sum < 0) begin
      return 12'd0;
    end
    if (sum > 4095) begin
      return 12'd4095;
    end
    return 12'(sum);
  endfunction

  // free-running conversion clock, not aligned to clk
  initial begin
    conv_clk = 1'b0;
    #(FIRST_EDGE);
    forever begin
      conv_clk = ~conv_clk;
      #(HALF_PERIOD);
    end
  end

  initial begin
    enable_captured = 1'b0;
    trim_captured = '0;
    cycle_count = 0;
    reading = '0;
    valid = 1'b0;
  end

  always @(posedge clk) begin
    enable_captured <= enable;
    trim_captured <= trim;
  end

  always @(posedge conv_clk) begin
    if (!enable_captured) begin
      cycle_count <= 0;
      valid <= #(OUTPUT_DELAY) 1'b0;
    end else if (cycle_count == CONVERSION_CYCLES - 1) begin
      cycle_count <= 0;
      reading <= #(OUTPUT_DELAY) trimmed(thermal_sensor_pkg::temperature_code, trim_captured);
      valid <= #(OUTPUT_DELAY) 1'b1;
    end else begin
      cycle_count <= cycle_count + 1;
      valid <= #(OUTPUT_DELAY) 1'b0;
    end
  end

endmodule
