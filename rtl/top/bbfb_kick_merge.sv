module bbfb_kick_merge (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               tick,
  input  logic        [14:0] amplitude,
  input  logic signed [15:0] turn_cos,
  input  logic        [63:0] lane_kick_data,
  input  logic               lane_kick_marker,
  output logic        [63:0] kick_data,
  output logic               kick_marker
);

  logic        [14:0] amplitude_turn;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic signed [31:0] drive_product;
  logic signed [15:0] drive_pending;
  logic signed [15:0] drive_current;
  logic        [63:0] lane_data;
  logic               lane_marker;
  logic signed [16:0] sum [4];
  logic        [63:0] merged;
  logic        [63:0] merge_data;
  logic        [63:0] delay_data;
  logic               merge_marker;
  logic               delay_marker;

  // amplitude taken at the tick together with the new cosine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      amplitude_turn <= 15'd0;
    end else if (tick) begin
      amplitude_turn <= amplitude;
    end
  end

  // A cos in two registered halves of the cosine; the cosine is presented at the tick and
  // first used at lane 0's next slot-0 kick, at least 9 cycles later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_low <= 24'sd0;
      product_high <= 24'sd0;
    end else begin
      product_low <= 24'($signed({1'b0, amplitude_turn}) * $signed({1'b0, turn_cos[7:0]}));
      product_high <= 24'($signed({1'b0, amplitude_turn}) * $signed(turn_cos[15:8]));
    end
  end

  assign drive_product = 32'(product_high) * 32'sd256 + 32'(product_low);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drive_pending <= 16'sd0;
    end else begin
      drive_pending <= 16'(drive_product >>> 15);
    end
  end

  // lane kicks registered as they arrive; the new drive applies from the slot-0 kick of lane 0 on
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_data <= 64'd0;
      lane_marker <= 1'b0;
      drive_current <= 16'sd0;
    end else begin
      lane_data <= lane_kick_data;
      lane_marker <= lane_kick_marker;
      drive_current <= lane_kick_marker ? drive_pending : drive_current;
    end
  end

  // add and saturate per lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sum[lane] = $signed({lane_data[16*lane+15], lane_data[16*lane +: 16]}) + $signed({drive_current[15], drive_current});
      if (sum[lane] > 17'sd32767) begin
        merged[16*lane +: 16] = 16'h7fff;
      end else if (sum[lane] < -17'sd32768) begin
        merged[16*lane +: 16] = 16'h8000;
      end else begin
        merged[16*lane +: 16] = sum[lane][15:0];
      end
    end
  end

  // merge register and two delay registers, cleared by the stretched
  // reset so the pins show zero before the lanes leave their own reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_data <= 64'd0;
      merge_marker <= 1'b0;
      delay_data <= 64'd0;
      delay_marker <= 1'b0;
      kick_data <= 64'd0;
      kick_marker <= 1'b0;
    end else begin
      merge_data <= merged;
      merge_marker <= lane_marker;
      delay_data <= merge_data;
      delay_marker <= merge_marker;
      kick_data <= delay_data;
      kick_marker <= delay_marker;
    end
  end

endmodule
