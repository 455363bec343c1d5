package tb_order_pkg;

  // workload, filled by the bench before reset ends
  int          strip_count [4][$];
  bit          strip_ends [4][$];

  // spilled beats of each slice in region order, one entry a half line: {pad, last, vertex}
  logic [257:0] spill_stream [4][$];

  // lines a slice may still spill into, kept by the memory model (large in stub mode)
  int          region_room [4];

  // errors seen by the bench modules
  int unsigned protocol_errors = 0;

  function automatic logic [255:0] vertex(int slice, int strip, int index);
    logic [255:0] word;
    logic [31:0]  mix;
    mix = 32'(slice) * 32'h9E3779B1 ^ 32'(strip) * 32'h85EBCA77 ^ 32'(index) * 32'hC2B2AE3D;
    for (int i = 0; i < 8; i++) begin
      mix = mix ^ (mix << 13);
      mix = mix ^ (mix >> 17);
      mix = mix ^ (mix << 5);
      word[i * 32 +: 32] = mix;
    end
    word[31:0] = {4'(slice), 20'(strip), 8'(index)};
    return word;
  endfunction

  function automatic void error(string message);
    protocol_errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

endpackage
