module gsr_reset_ctrl #(
  parameter int UNITS = 13,
  parameter int PORTS = 8,
  parameter int SLICE_INNER_STAGES = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic [3:0]       slice_rst_n,
  output logic [UNITS-1:0] unit_rst_n,
  output logic [PORTS-1:0] port_enable
);

  // four distribution stages after the synchronizer to every register, the slices' own stages included
  localparam int STAGES = 4;
  localparam int SLICE_STAGES = STAGES - 1 - SLICE_INNER_STAGES;

  logic                    synchronized;
  logic                    first;
  logic [SLICE_STAGES-1:0] slice_stage [4];
  logic [STAGES-3:0]       top_stage;
  logic [UNITS-1:0]        unit_stage;
  logic                    released;

  gsr_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (synchronized)
  );

  always_ff @(posedge clk) begin
    first <= synchronized;
  end

  // each slice's own copy, the last stage beside its pins
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    always_ff @(posedge clk) begin
      slice_stage[slice][0] <= first;
      for (int stage = 1; stage < SLICE_STAGES; stage++) begin
        slice_stage[slice][stage] <= slice_stage[slice][stage - 1];
      end
    end

    assign slice_rst_n[slice] = slice_stage[slice][SLICE_STAGES-1];
  end

  // the top's units, with the last stage copied for each unit
  always_ff @(posedge clk) begin
    top_stage <= {top_stage[STAGES-4:0], first};
    unit_stage <= {UNITS{top_stage[STAGES-3]}};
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

  assign unit_rst_n = unit_stage;

endmodule
