module bbfb_turn_counter (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       marker,
  input  logic       axi_aclken,
  input  logic       clear_request,
  output logic       tick,
  output logic       update,
  output logic       turn_start,
  output logic       marker_error
);

  logic [7:0] position;
  logic       aligned;
  logic [7:0] position_next;
  logic       marker_misplaced;
  logic       marker_missing;

  assign position_next = position + 8'd1;
  assign marker_misplaced = aligned & marker & (position_next != 8'd0);
  assign marker_missing = aligned & ~marker & (position_next == 8'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= 8'd0;
      aligned <= 1'b0;
    end else if (marker) begin
      position <= 8'd0;
      aligned <= 1'b1;
    end else begin
      position <= position_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_error <= 1'b0;
    end else if (marker_misplaced | marker_missing) begin
      marker_error <= 1'b1;
    end else if (clear_request & axi_aclken) begin
      marker_error <= 1'b0;
    end
  end

  // position is the slot of the sample held in the input register; the strobes for it
  // are registered from the next position
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick <= 1'b0;
      update <= 1'b0;
      turn_start <= 1'b0;
    end else begin
      tick <= ~marker & aligned & (position_next == 8'd128);
      update <= ~marker & aligned & (position_next == 8'd64);
      turn_start <= marker | (aligned & (position_next == 8'd0));
    end
  end

endmodule
