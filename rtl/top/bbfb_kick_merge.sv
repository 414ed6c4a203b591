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
  logic signed [31:0] drive_product;
  logic signed [15:0] drive_pending;
  logic signed [15:0] drive_current;
  logic signed [15:0] drive_used;
  logic        [63:0] merged;
  logic        [63:0] merge_data;
  logic        [63:0] delay_data [2];
  logic               merge_marker;
  logic               delay_marker [2];

  // amplitude taken at the tick together with the new cosine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      amplitude_turn <= 15'd0;
    end else if (tick) begin
      amplitude_turn <= amplitude;
    end
  end

  assign drive_product = $signed({1'b0, amplitude_turn}) * turn_cos;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drive_pending <= 16'sd0;
    end else begin
      drive_pending <= 16'(drive_product >>> 15);
    end
  end

  // the new drive applies from the slot-0 kick of lane 0 on
  assign drive_used = lane_kick_marker ? drive_pending : drive_current;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drive_current <= 16'sd0;
    end else begin
      drive_current <= drive_used;
    end
  end

  // add and saturate per lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [16:0] sum;
      sum = $signed({lane_kick_data[16*lane+15], lane_kick_data[16*lane +: 16]}) + $signed({drive_used[15], drive_used});
      if (sum > 17'sd32767) begin
        merged[16*lane +: 16] = 16'h7fff;
      end else if (sum < -17'sd32768) begin
        merged[16*lane +: 16] = 16'h8000;
      end else begin
        merged[16*lane +: 16] = sum[15:0];
      end
    end
  end

  // merge register and three delay registers, cleared by the stretched
  // reset so the pins show zero before the lanes leave their own reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_data <= 64'd0;
      merge_marker <= 1'b0;
      delay_data[0] <= 64'd0;
      delay_marker[0] <= 1'b0;
      delay_data[1] <= 64'd0;
      delay_marker[1] <= 1'b0;
      kick_data <= 64'd0;
      kick_marker <= 1'b0;
    end else begin
      merge_data <= merged;
      merge_marker <= lane_kick_marker;
      delay_data[0] <= merge_data;
      delay_marker[0] <= merge_marker;
      delay_data[1] <= delay_data[0];
      delay_marker[1] <= delay_marker[0];
      kick_data <= delay_data[1];
      kick_marker <= delay_marker[1];
    end
  end

endmodule
