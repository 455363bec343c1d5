module gsr_reset_ctrl #(
  parameter int UNITS = 13,
  parameter int PORTS = 8,
  parameter int SLICE_STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic [3:0]       slice_rst_n,
  output logic [UNITS-1:0] unit_rst_n,
  output logic [PORTS-1:0] port_enable
);

  logic                    synchronized;
  logic                    first;
  logic [3:0]              slice_stage;
  logic                    top_stage;
  logic [SLICE_STAGES-2:0] chain;
  logic [UNITS-1:0]        unit_stage;
  logic                    released;

  gsr_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (synchronized)
  );

  // two stages in the top to every slice
  always_ff @(posedge clk) begin
    first <= synchronized;
    slice_stage <= {4{first}};
    top_stage <= first;
  end

  // the top's own units follow as many further stages as the slice has inside, so every unit leaves reset in the
  // same cycle as the slices
  always_ff @(posedge clk) begin
    chain[0] <= top_stage;
    for (int stage = 1; stage < SLICE_STAGES - 1; stage++) begin
      chain[stage] <= chain[stage - 1];
    end
    unit_stage <= {UNITS{chain[SLICE_STAGES - 2]}};
  end

  assign released = &unit_stage;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    gsr_port_enable u_enable (
      .clk    (clk),
      .rst_n  (rst_n),
      .set    (released),
      .enable (port_enable[port])
    );
  end

  assign slice_rst_n = slice_stage;
  assign unit_rst_n = unit_stage;

endmodule
