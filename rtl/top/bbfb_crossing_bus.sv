module bbfb_crossing_bus (
  input  logic        clk,
  input  logic [71:0] bus_in,
  output logic [71:0] bus_out
);

  logic [71:0] stage_west;

  // no reset, so both stages stay plain data flops
  always_ff @(posedge clk) begin
    stage_west <= bus_in;
    bus_out <= stage_west;
  end

endmodule
