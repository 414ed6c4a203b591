module bbfb_nco (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               tick,
  input  logic               update,
  input  logic               frequency_write,
  input  logic        [31:0] frequency_write_data,
  input  logic               tracker_enable,
  input  logic         [3:0] kp_shift,
  input  logic         [3:0] ki_shift,
  input  logic        [15:0] target,
  input  logic        [15:0] angle,
  input  logic               angle_valid,
  output logic        [31:0] frequency,
  output logic signed [15:0] turn_cos,
  output logic signed [15:0] turn_sin
);

  logic        [31:0] phase;
  logic        [31:0] load_value;
  logic               load_pending;
  logic               enable_turn;
  logic         [3:0] kp_turn;
  logic         [3:0] ki_turn;
  logic        [15:0] target_turn;
  logic               angle_fresh;
  logic               angle_arrived;
  logic        [15:0] error;
  logic signed [31:0] error_scaled;
  logic        [31:0] integral_step;
  logic        [31:0] proportional_step;
  logic        [31:0] frequency_corrected;
  logic               correct;
  logic               start;
  logic               running;
  logic               finish;
  logic         [3:0] iteration;
  logic               fold;
  logic        [15:0] theta;
  logic        [15:0] theta_folded;
  logic               finished;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [19:0] z;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic        [19:0] step_angle;
  logic signed [17:0] x_folded;
  logic signed [17:0] y_folded;
  logic signed [15:0] cos_ready;
  logic signed [15:0] sin_ready;

  function automatic logic signed [15:0] clamp(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end else if (value < -18'sd32767) begin
      return -16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

  // frequency writes and loop settings take effect at the tick
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_pending <= 1'b0;
    end else if (frequency_write) begin
      load_pending <= 1'b1;
    end else if (tick) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frequency_write) begin
      load_value <= frequency_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_turn <= 1'b0;
      kp_turn <= 4'd0;
      ki_turn <= 4'd0;
      target_turn <= 16'd0;
    end else if (tick) begin
      enable_turn <= tracker_enable;
      kp_turn <= kp_shift;
      ki_turn <= ki_shift;
      target_turn <= target;
    end
  end

  // the loop steps are registered, so an angle counts one cycle after it arrives
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      angle_arrived <= 1'b0;
    end else begin
      angle_arrived <= angle_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      angle_fresh <= 1'b0;
    end else if (angle_arrived) begin
      angle_fresh <= 1'b1;
    end else if (update) begin
      angle_fresh <= 1'b0;
    end
  end

  assign error = target_turn - angle;
  assign error_scaled = {error, 16'd0};

  always_ff @(posedge clk) begin
    integral_step <= error_scaled >>> ki_turn;
    proportional_step <= error_scaled >>> kp_turn;
  end

  // phase and frequency update, once per turn
  assign frequency_corrected = frequency + integral_step;
  assign correct = enable_turn & angle_fresh;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frequency <= 32'd0;
      phase <= 32'd0;
    end else if (tick & load_pending) begin
      frequency <= load_value;
    end else if (update & correct) begin
      frequency <= frequency_corrected;
      phase <= phase + frequency_corrected + proportional_step;
    end else if (update) begin
      phase <= phase + frequency;
    end
  end

  // rotation cordic, one iteration per cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
    end else begin
      start <= update;
    end
  end

  // angles in [pi/2, 3pi/2) are turned by half a turn and the result negated
  assign theta = phase[31:16];
  assign theta_folded = {theta[14], theta[14:0]};
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign finish = running & (iteration == 4'd15);

  always_comb begin
    case (iteration)
      4'd0: step_angle = 20'd131072;
      4'd1: step_angle = 20'd77376;
      4'd2: step_angle = 20'd40884;
      4'd3: step_angle = 20'd20753;
      4'd4: step_angle = 20'd10417;
      4'd5: step_angle = 20'd5213;
      4'd6: step_angle = 20'd2607;
      4'd7: step_angle = 20'd1304;
      4'd8: step_angle = 20'd652;
      4'd9: step_angle = 20'd326;
      4'd10: step_angle = 20'd163;
      4'd11: step_angle = 20'd81;
      4'd12: step_angle = 20'd41;
      4'd13: step_angle = 20'd20;
      4'd14: step_angle = 20'd10;
      default: step_angle = 20'd5;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      iteration <= 4'd0;
    end else if (start) begin
      running <= 1'b1;
      iteration <= 4'd0;
    end else if (running) begin
      running <= ~finish;
      iteration <= iteration + 4'd1;
    end
  end

  // start vector prescaled by the cordic gain, 19898 = round(0.607252935 * 32767)
  always_ff @(posedge clk) begin
    if (start) begin
      fold <= theta[15] ^ theta[14];
      x <= 18'sd19898;
      y <= 18'sd0;
      z <= {theta_folded, 4'd0};
    end else if (running) begin
      if (!z[19]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end
    end
  end

  assign x_folded = fold ? -x : x;
  assign y_folded = fold ? -y : y;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      finished <= 1'b0;
    end else begin
      finished <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cos_ready <= 16'sd0;
      sin_ready <= 16'sd0;
    end else if (finished) begin
      cos_ready <= clamp(x_folded);
      sin_ready <= clamp(y_folded);
    end
  end

  // per-turn outputs change only in the cycle after the tick
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn_cos <= 16'sd0;
      turn_sin <= 16'sd0;
    end else if (tick) begin
      turn_cos <= cos_ready;
      turn_sin <= sin_ready;
    end
  end

endmodule
