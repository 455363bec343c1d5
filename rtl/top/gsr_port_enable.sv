module gsr_port_enable (
  input  logic clk,
  input  logic rst_n,
  input  logic set,
  output logic enable
);

  // cleared at once by the reset pin, so the port goes idle in the cycle the reset is asserted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= set;
    end
  end

endmodule
