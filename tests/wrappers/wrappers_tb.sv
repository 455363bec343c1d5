`timescale 1ns / 1ps

module wrappers_tb;

  localparam int RANDOM_CYCLES = 3000;

  logic clk;
  int passed = 0;
  int failed = 0;

  always #0.5 clk = ~clk;

  initial begin
    #200us;
    $fatal(1, "watchdog: the bench did not finish");
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // single-port memories

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [127:0] rdata_256x128;
  logic [27:0]  rdata_64x28;
  logic [255:0] rdata_64x256;

  gsr_ram_256x128 u_ram_256x128 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[127:0]),
    .rdata (rdata_256x128)
  );

  gsr_ram_64x28 u_ram_64x28 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr[5:0]),
    .wdata (ram_wdata[27:0]),
    .rdata (rdata_64x28)
  );

  gsr_ram_64x256 u_ram_64x256 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr[5:0]),
    .wdata (ram_wdata),
    .rdata (rdata_64x256)
  );

  // reference contents and the read data expected after each edge
  logic [127:0] expected_words_256x128 [256];
  logic [27:0]  expected_words_64x28 [64];
  logic [255:0] expected_words_64x256 [64];
  logic [127:0] expected_256x128;
  logic [27:0]  expected_64x28;
  logic [255:0] expected_64x256;
  bit           ram_read_seen = 1'b0;

  task automatic ram_cycle(input bit ce, input bit we, input logic [7:0] addr, input logic [255:0] data);
    @(negedge clk);
    ram_ce = ce;
    ram_we = we;
    ram_addr = addr;
    ram_wdata = data;
    @(posedge clk);
    if (ce && we) begin
      expected_words_256x128[addr] = data[127:0];
      expected_words_64x28[addr[5:0]] = data[27:0];
      expected_words_64x256[addr[5:0]] = data;
    end
    if (ce && !we) begin
      expected_256x128 = expected_words_256x128[addr];
      expected_64x28 = expected_words_64x28[addr[5:0]];
      expected_64x256 = expected_words_64x256[addr[5:0]];
      ram_read_seen = 1'b1;
    end
    #0.1;
    if (!ram_read_seen) begin
      return;
    end
    check(rdata_256x128 === expected_256x128, $sformatf("256x128 read data %h, expected %h", rdata_256x128, expected_256x128));
    check(rdata_64x28 === expected_64x28, $sformatf("64x28 read data %h, expected %h", rdata_64x28, expected_64x28));
    check(rdata_64x256 === expected_64x256, $sformatf("64x256 read data %h, expected %h", rdata_64x256, expected_64x256));
  endtask

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic test_single_port();
    logic [255:0] first;
    logic [255:0] second;
    first = {8{32'h1111_2222}};
    second = {8{32'h3333_4444}};

    for (int address = 0; address < 256; address++) begin
      ram_cycle(1'b1, 1'b1, 8'(address), {8{address[7:0], 24'h5a5a5a}});
    end

    // write, then read the next cycle
    ram_cycle(1'b1, 1'b1, 8'd3, first);
    ram_cycle(1'b1, 1'b0, 8'd3, '0);
    check(rdata_64x28 === first[27:0], "64x28 read after write of the same address");
    check(rdata_256x128 === first[127:0], "256x128 read after write of the same address");

    // read of another address right after a write
    ram_cycle(1'b1, 1'b1, 8'd4, second);
    ram_cycle(1'b1, 1'b0, 8'd3, '0);
    check(rdata_64x256 === first, "64x256 read after write of another address");
    check(rdata_256x128 === first[127:0], "256x128 read after write of another address");

    // a write keeps the last read data on the outputs
    ram_cycle(1'b1, 1'b0, 8'd4, '0);
    ram_cycle(1'b1, 1'b1, 8'd3, random_word());
    check(rdata_64x256 === second, "64x256 read data held through a write");
    check(rdata_64x28 === second[27:0], "64x28 read data held through a write");

    // no access with ce low, write enable or not
    ram_cycle(1'b0, 1'b1, 8'd4, random_word());
    ram_cycle(1'b0, 1'b0, 8'd5, random_word());
    check(rdata_64x256 === second, "64x256 read data held while idle");
    ram_cycle(1'b1, 1'b0, 8'd4, '0);
    check(rdata_256x128 === second[127:0], "256x128 kept its word through an idle write");

    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      ram_cycle(1'($urandom_range(0, 3) != 0), 1'($urandom), 8'($urandom_range(0, 9) * 29), random_word());
    end
  endtask

  // register file

  logic        rf_wen;
  logic [6:0]  rf_waddr;
  logic [63:0] rf_wdata;
  logic        rf_ren;
  logic [6:0]  rf_raddr;
  logic [63:0] rf_rdata;
  logic [63:0] expected_rf_words [128];
  logic [63:0] expected_rf;
  bit          rf_read_seen = 1'b0;

  gsr_rf_128x64 u_rf_128x64 (
    .clk   (clk),
    .wen   (rf_wen),
    .waddr (rf_waddr),
    .wdata (rf_wdata),
    .ren   (rf_ren),
    .raddr (rf_raddr),
    .rdata (rf_rdata)
  );

  task automatic rf_cycle(input bit wen, input logic [6:0] waddr, input logic [63:0] wdata, input bit ren, input logic [6:0] raddr);
    @(negedge clk);
    rf_wen = wen;
    rf_waddr = waddr;
    rf_wdata = wdata;
    rf_ren = ren;
    rf_raddr = raddr;
    @(posedge clk);
    if (ren) begin
      expected_rf = expected_rf_words[raddr];
      rf_read_seen = 1'b1;
    end
    if (wen) begin
      expected_rf_words[waddr] = wdata;
    end
    #0.1;
    if (!rf_read_seen) begin
      return;
    end
    check(rf_rdata === expected_rf, $sformatf("128x64 read data %h, expected %h", rf_rdata, expected_rf));
  endtask

  task automatic test_register_file();
    for (int address = 0; address < 128; address++) begin
      rf_cycle(1'b1, 7'(address), {2{7'(address), 25'h1234567}}, 1'b0, '0);
    end

    // write and read of one address in one cycle returns the old word
    rf_cycle(1'b1, 7'd9, 64'hdead_beef_0000_0009, 1'b1, 7'd9);
    check(rf_rdata === {2{7'd9, 25'h1234567}}, "128x64 same-cycle read returns the old word");
    rf_cycle(1'b0, '0, '0, 1'b1, 7'd9);
    check(rf_rdata === 64'hdead_beef_0000_0009, "128x64 read after write of the same address");

    // write of one address and read of another in one cycle
    rf_cycle(1'b1, 7'd10, 64'h0123_4567_89ab_cdef, 1'b1, 7'd9);
    check(rf_rdata === 64'hdead_beef_0000_0009, "128x64 read beside a write of another address");

    // read data held while ren is low
    rf_cycle(1'b1, 7'd9, 64'h1, 1'b0, 7'd10);
    check(rf_rdata === 64'hdead_beef_0000_0009, "128x64 read data held without ren");

    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      rf_cycle(1'($urandom), 7'($urandom_range(0, 5)), {$urandom, $urandom}, 1'($urandom), 7'($urandom_range(0, 5)));
    end
  endtask

  // clock gate

  logic gate_enable = 1'b0;
  logic gate_reset_active = 1'b0;
  logic gate_scan_en = 1'b0;
  logic gclk;
  int   gated_edges;
  int   free_count;
  int   gated_copy;

  gsr_clock_gate u_clock_gate (
    .clk          (clk),
    .enable       (gate_enable),
    .reset_active (gate_reset_active),
    .scan_en      (gate_scan_en),
    .gclk         (gclk)
  );

  always @(posedge clk) begin
    free_count <= free_count + 1;
  end

  // a gated register must take the value from before the common edge
  always @(posedge gclk) begin
    gated_edges <= gated_edges + 1;
    gated_copy <= free_count;
  end

  task automatic count_gated_edges(input bit enable, input bit reset_active, input bit scan_en, input int expected, input string what);
    int start;
    @(negedge clk);
    gate_enable = enable;
    gate_reset_active = reset_active;
    gate_scan_en = scan_en;
    start = gated_edges;
    repeat (10) @(negedge clk);
    check(gated_edges - start == expected, $sformatf("clock gate %s: %0d edges, expected %0d", what, gated_edges - start, expected));
  endtask

  task automatic test_clock_gate();
    count_gated_edges(1'b0, 1'b0, 1'b0, 0, "closed");
    count_gated_edges(1'b1, 1'b0, 1'b0, 10, "enabled");
    check(gated_copy == free_count - 1, "clock gate register takes the old value on the common edge");
    count_gated_edges(1'b0, 1'b1, 1'b0, 10, "in reset");
    count_gated_edges(1'b0, 1'b0, 1'b1, 10, "in scan shift");
    count_gated_edges(1'b0, 1'b0, 1'b0, 0, "closed again");

    // an enable that changes while the clock is high waits for the next low phase
    @(posedge clk);
    #0.25;
    gate_enable = 1'b1;
    #0.1;
    check(gclk === 1'b0, "clock gate opened in a high phase");
    @(posedge clk);
    #0.25;
    gate_enable = 1'b0;
    #0.1;
    check(gclk === 1'b1, "clock gate cut a pulse short");
    @(posedge clk);
    #0.1;
    check(gclk === 1'b0, "clock gate passed a pulse after the enable fell");
  endtask

  // synchronizers

  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;
  logic       reset_pin_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       synchronized_reset_n;

  gsr_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  gsr_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (reset_pin_n),
    .test_mode  (test_mode),
    .rst_n_sync (synchronized_reset_n)
  );

  task automatic test_synchronizers();
    repeat (3) @(posedge clk);
    @(negedge clk);
    sync_d = 4'ha;
    @(posedge clk);
    #0.1;
    check(sync_q === 4'h0, "synchronizer passed data after one edge");
    @(posedge clk);
    #0.1;
    check(sync_q === 4'ha, "synchronizer did not pass data after two edges");

    // asserted at once, released on the second edge
    #0.2;
    reset_pin_n = 1'b0;
    #0.01;
    check(synchronized_reset_n === 1'b0, "reset synchronizer did not assert at once");
    repeat (3) @(posedge clk);
    #0.2;
    reset_pin_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(synchronized_reset_n === 1'b0, "reset synchronizer released after one edge");
    @(posedge clk);
    #0.1;
    check(synchronized_reset_n === 1'b1, "reset synchronizer not released after two edges");

    // test mode takes the reset from the pin
    test_mode = 1'b1;
    #0.2;
    reset_pin_n = 1'b0;
    #0.01;
    check(synchronized_reset_n === 1'b0, "reset bypass did not follow the pin low");
    #0.2;
    reset_pin_n = 1'b1;
    #0.01;
    check(synchronized_reset_n === 1'b1, "reset bypass did not follow the pin high");
    test_mode = 1'b0;
  endtask

  // thermal sensor

  logic        sensor_enable = 1'b0;
  logic [7:0]  sensor_trim = '0;
  logic [11:0] sensor_reading;
  logic        sensor_valid;
  logic        sensor_conv_clk;
  realtime     last_conv_edge;
  realtime     conv_period;

  thermal_sensor u_sensor (
    .clk      (clk),
    .enable   (sensor_enable),
    .trim     (sensor_trim),
    .reading  (sensor_reading),
    .valid    (sensor_valid),
    .conv_clk (sensor_conv_clk)
  );

  always @(posedge sensor_conv_clk) begin
    conv_period <= $realtime - last_conv_edge;
    last_conv_edge <= $realtime;
  end

  task automatic expect_conversion(input int temperature, input logic [7:0] trim, input logic [11:0] expected);
    realtime rise;
    thermal_sensor_pkg::temperature_code = temperature;
    @(negedge clk);
    sensor_trim = trim;
    @(posedge sensor_valid);
    rise = $realtime;
    check(sensor_reading === expected, $sformatf("sensor reading %0d, expected %0d", sensor_reading, expected));
    check(rise - last_conv_edge > 1.99 && rise - last_conv_edge < 2.01, "sensor outputs not 2 ns after conv_clk");
    @(negedge sensor_valid);
    check($realtime - rise > 19.99 && $realtime - rise < 20.01, "sensor valid not one conv_clk period wide");
    check(sensor_reading === expected, "sensor reading changed while valid was high");
  endtask

  task automatic test_sensor();
    realtime first_valid;
    repeat (2) @(posedge sensor_conv_clk);
    #0.1;
    check(conv_period > 19.99 && conv_period < 20.01, $sformatf("conv_clk period %0.3f ns", conv_period));
    check(sensor_valid === 1'b0, "sensor valid while disabled");

    @(negedge clk);
    sensor_enable = 1'b1;
    expect_conversion(1000, 8'hf6, 12'd990);
    first_valid = $realtime - 20.0;
    expect_conversion(1000, 8'h05, 12'd1005);
    check($realtime - 20.0 - first_valid > 1279.99 && $realtime - 20.0 - first_valid < 1280.01, "sensor conversions not 64 conv_clk cycles apart");
    expect_conversion(3, 8'hf6, 12'd0);
    expect_conversion(4094, 8'h05, 12'd4095);

    // disabled, the reading holds and no strobe comes
    @(negedge clk);
    sensor_enable = 1'b0;
    fork
      begin
        @(posedge sensor_valid);
        check(1'b0, "sensor strobe while disabled");
      end
      #1500;
    join_any
    disable fork;
    check(sensor_reading === 12'd4095, "sensor reading not held while disabled");
  endtask

  initial begin
    clk = 1'b0;
    gated_edges = 0;
    free_count = 0;
    gated_copy = 0;
    last_conv_edge = 0;
    conv_period = 0;
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = '0;
    ram_wdata = '0;
    rf_wen = 1'b0;
    rf_waddr = '0;
    rf_wdata = '0;
    rf_ren = 1'b0;
    rf_raddr = '0;
    fork
      test_single_port();
      test_register_file();
      test_clock_gate();
      test_synchronizers();
      test_sensor();
    join
    $display("wrappers: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
