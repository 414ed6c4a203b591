module bbfb_coefficient_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        axi_aclken,
  input  logic        turn_start,
  input  logic        coef_set,
  input  logic        coef_request,
  input  logic  [3:0] coef_index,
  input  logic [15:0] coef_data,
  input  logic        source_request,
  input  logic        source_data,
  input  logic        clear_request,
  input  logic  [3:0] clear_lanes,
  output logic  [1:0] set_writable,
  output logic  [3:0] cfg_valid,
  output logic  [4:0] cfg_addr,
  output logic [15:0] cfg_data
);

  logic active_set;
  logic coef_write;
  logic source_write;
  logic clear_write;

  // set used by the lanes in the current turn, taken with their slot 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_set <= 1'b0;
    end else if (turn_start) begin
      active_set <= coef_set;
    end
  end

  // a set is writable only while idle now and after the next slot 0
  assign set_writable[0] = active_set & coef_set;
  assign set_writable[1] = ~active_set & ~coef_set;

  // each write is taken in the cycle that ends with its axi_clk edge
  assign coef_write = axi_aclken & coef_request;
  assign source_write = axi_aclken & source_request;
  assign clear_write = axi_aclken & clear_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= 4'd0;
    end else if (coef_write | source_write) begin
      cfg_valid <= 4'hf;
    end else if (clear_write) begin
      cfg_valid <= clear_lanes;
    end else begin
      cfg_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_write) begin
      cfg_addr <= {1'b0, coef_index};
      cfg_data <= coef_data;
    end else if (source_write) begin
      cfg_addr <= 5'd16;
      cfg_data <= {15'd0, source_data};
    end else if (clear_write) begin
      cfg_addr <= 5'd17;
      cfg_data <= 16'd0;
    end
  end

endmodule
