module bbfb_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  output logic core_reset_n,
  output logic stretched_reset_n,
  output logic axi_reset_n
);

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  // low while core_reset_n is low or was low one cycle earlier, so a one-cycle
  // rst_n pulse still reaches an axi_clk edge
  always_ff @(posedge clk) begin
    stretched_reset_n <= rst_n & core_reset_n;
  end

  // already synchronous to axi_clk, used as the slave's own synchronous reset
  assign axi_reset_n = s_axi_aresetn;

endmodule
