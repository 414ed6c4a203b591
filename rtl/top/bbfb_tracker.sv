module bbfb_tracker (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [19:0] sum_i,
  input  logic [19:0] sum_q,
  input  logic        sum_first,
  input  logic        sum_warmup,
  output logic [15:0] angle,
  output logic        angle_valid
);

  logic signed [19:0] input_i;
  logic signed [19:0] input_q;
  logic               input_first;
  logic               input_warmup;
  logic signed [27:0] window_i;
  logic signed [27:0] window_q;
  logic               window_warmup;
  logic               window_active;
  logic         [7:0] window_count;
  logic               window_complete;
  logic               running;
  logic               finish;
  logic               finished;
  logic         [3:0] iteration;
  logic signed [15:0] start_x;
  logic signed [15:0] start_y;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic        [19:0] z;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic        [19:0] step_angle;

  // lane 3 sums registered at the top boundary
  always_ff @(posedge clk) begin
    input_i <= sum_i;
    input_q <= sum_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_first <= 1'b0;
      input_warmup <= 1'b0;
    end else begin
      input_first <= sum_first;
      input_warmup <= sum_warmup;
    end
  end

  // window of 256 sums starting with the flagged one
  always_ff @(posedge clk) begin
    if (input_first) begin
      window_i <= 28'(input_i);
      window_q <= 28'(input_q);
    end else if (window_active) begin
      window_i <= window_i + 28'(input_i);
      window_q <= window_q + 28'(input_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_active <= 1'b0;
      window_count <= 8'd0;
      window_warmup <= 1'b0;
      window_complete <= 1'b0;
    end else if (input_first) begin
      window_active <= 1'b1;
      window_count <= 8'd1;
      window_warmup <= input_warmup;
      window_complete <= 1'b0;
    end else if (window_active) begin
      window_active <= window_count != 8'd255;
      window_count <= window_count + 8'd1;
      window_warmup <= window_warmup | input_warmup;
      window_complete <= window_count == 8'd255;
    end else begin
      window_complete <= 1'b0;
    end
  end

  // vectoring cordic on the completed window, dropped after any warm-up sum
  assign start_x = window_i[27:12];
  assign start_y = window_q[27:12];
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
    end else if (window_complete & ~window_warmup) begin
      running <= 1'b1;
      iteration <= 4'd0;
    end else if (running) begin
      running <= ~finish;
      iteration <= iteration + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (window_complete & ~window_warmup) begin
      if (start_x < 0) begin
        x <= -18'(start_x);
        y <= -18'(start_y);
        z <= 20'h80000;
      end else begin
        x <= 18'(start_x);
        y <= 18'(start_y);
        z <= 20'd0;
      end
    end else if (running) begin
      if (!y[17]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      finished <= 1'b0;
      angle_valid <= 1'b0;
    end else begin
      finished <= finish;
      angle_valid <= finished;
    end
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      angle <= z[19:4];
    end
  end

endmodule
