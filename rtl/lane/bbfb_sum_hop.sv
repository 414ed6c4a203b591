module bbfb_sum_hop (
  input  logic        clk,
  input  logic        lane_rst_n,
  input  logic [19:0] sum_in_i,
  input  logic [19:0] sum_in_q,
  input  logic        sum_in_first,
  input  logic        sum_in_warmup,
  input  logic        chain_head,
  input  logic [15:0] demod_i,
  input  logic [15:0] demod_q,
  input  logic        first,
  input  logic        warm,
  output logic [19:0] sum_out_i,
  output logic [19:0] sum_out_q,
  output logic        sum_out_first,
  output logic        sum_out_warmup
);

  // add this lane's bunch in L3 and pass on
  always_ff @(posedge clk) begin
    sum_out_i <= sum_in_i + 20'($signed(demod_i));
    sum_out_q <= sum_in_q + 20'($signed(demod_q));
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      sum_out_first <= 1'b0;
      sum_out_warmup <= 1'b1;
    end else begin
      sum_out_first <= chain_head ? first : sum_in_first;
      sum_out_warmup <= sum_in_warmup || warm;
    end
  end

endmodule
