module bbfb_readout (
  input  logic        clk,
  input  logic        lane_rst_n,
  input  logic        readout_req,
  input  logic [7:0]  readout_slot,
  input  logic [15:0] demod_i,
  input  logic [15:0] demod_q,
  input  logic [15:0] intercept,
  input  logic [15:0] slope,
  input  logic [7:0]  slot,
  input  logic        valid,
  output logic        readout_valid,
  output logic [63:0] readout_data,
  output logic [7:0]  readout_reply_slot
);

  logic             request;
  logic [7:0]       request_slot;
  logic [11:4][31:0] demod_stage;

  // request port registers
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= readout_req;
    end
  end

  always_ff @(posedge clk) begin
    request_slot <= readout_slot;
  end

  // I and Q follow the sample from L3 to the writeback stage (L11)
  always_ff @(posedge clk) begin
    demod_stage <= {demod_stage[10:4], demod_q, demod_i};
  end

  // reply when the requested slot passes writeback
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      readout_valid <= 1'b0;
    end else begin
      readout_valid <= request && valid && slot == request_slot;
    end
  end

  always_ff @(posedge clk) begin
    readout_data <= {slope, intercept, demod_stage[11]};
    readout_reply_slot <= slot;
  end

endmodule
