module bbfb_reset_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axi_aresetn,
  output logic [10:0] core_reset_n,
  output logic  [4:0] stretched_reset_n,
  output logic        axi_reset_n
);

  logic reset_delayed_n;

  // one register for each unit, placed among its loads. The copies are equal, and keep stops
  // synthesis from merging them back into one register that fans out across the band.
  for (genvar unit = 0; unit < 11; unit++) begin : g_core
    (* keep *)
    always_ff @(posedge clk) begin
      core_reset_n[unit] <= rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_delayed_n <= rst_n;
  end

  // low while the core copies are low or were low one cycle earlier, so a one-cycle
  // rst_n pulse still reaches an axi_clk edge
  for (genvar unit = 0; unit < 5; unit++) begin : g_stretched
    (* keep *)
    always_ff @(posedge clk) begin
      stretched_reset_n[unit] <= rst_n & reset_delayed_n;
    end
  end

  // already synchronous to axi_clk, used as the slave's own synchronous reset
  assign axi_reset_n = s_axi_aresetn;

endmodule
