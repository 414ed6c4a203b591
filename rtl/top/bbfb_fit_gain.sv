module bbfb_fit_gain (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        tick,
  input  logic        counting,
  input  logic [15:0] turn_index,
  output logic [16:0] fit_gain_a,
  output logic [16:0] fit_gain_b
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    NORMALIZE_A,
    DIVIDE_A,
    NORMALIZE_B,
    DIVIDE_B
  } state_t;

  localparam logic [16:0] GAIN_ONE = {5'd0, 12'd1024};

  state_t       state;
  logic         started;
  logic  [15:0] turn;
  logic  [33:0] denominator;
  logic  [33:0] multiplicand;
  logic  [16:0] multiplier;
  logic   [4:0] count;
  logic  [33:0] remainder;
  logic  [33:0] remainder_doubled;
  logic   [4:0] shift;
  logic  [10:0] quotient;
  logic  [16:0] gain_a;
  logic  [16:0] gain_b;
  logic  [11:0] mantissa_negated;
  logic  [16:0] numerator_a;
  logic         scaled;
  logic         fits;
  logic         ready;

  assign numerator_a = {turn, 1'b0} - 17'd2;
  assign remainder_doubled = {remainder[32:0], 1'b0};
  assign scaled = remainder >= denominator;
  assign fits = remainder_doubled >= denominator;
  assign mantissa_negated = -{1'b0, quotient};

  // the computation starts in the cycle after the tick, from the registered turn index
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started <= 1'b0;
    end else begin
      started <= tick;
    end
  end

  // D = (n + 1)(n + 2) by shift and add, then for each gain the shift s with
  // N * 2^s >= D and 11 quotient bits of N * 2^s / D by restoring division
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      ready <= 1'b1;
      turn <= 16'd0;
      gain_a <= GAIN_ONE;
      gain_b <= 17'd0;
    end else begin
      case (state)
        IDLE: begin
          if (started) begin
            state <= MULTIPLY;
            ready <= 1'b0;
            turn <= turn_index + 16'd1;
            denominator <= 34'd0;
            multiplicand <= 34'(turn_index) + 34'd2;
            multiplier <= 17'(turn_index) + 17'd3;
            count <= 5'd0;
          end
        end
        MULTIPLY: begin
          if (multiplier[0]) begin
            denominator <= denominator + multiplicand;
          end
          multiplicand <= {multiplicand[32:0], 1'b0};
          multiplier <= {1'b0, multiplier[16:1]};
          count <= count + 5'd1;
          if (count == 5'd16) begin
            if (turn == 16'd0) begin
              state <= IDLE;
              ready <= 1'b1;
              gain_a <= GAIN_ONE;
              gain_b <= 17'd0;
            end else if (turn == 16'd1) begin
              state <= NORMALIZE_B;
              gain_a <= 17'd0;
              remainder <= 34'd6;
              shift <= 5'd0;
            end else begin
              state <= NORMALIZE_A;
              remainder <= 34'(numerator_a);
              shift <= 5'd0;
            end
          end
        end
        NORMALIZE_A,
        NORMALIZE_B: begin
          if (scaled || shift == 5'd31) begin
            if (state == NORMALIZE_A) begin
              state <= DIVIDE_A;
            end else begin
              state <= DIVIDE_B;
            end
            remainder <= remainder - denominator;
            quotient <= 11'd1;
            count <= 5'd0;
          end else begin
            remainder <= remainder_doubled;
            shift <= shift + 5'd1;
          end
        end
        DIVIDE_A,
        DIVIDE_B: begin
          if (count == 5'd10) begin
            if (state == DIVIDE_A) begin
              state <= NORMALIZE_B;
              gain_a <= {shift, mantissa_negated};
              remainder <= 34'd6;
              shift <= 5'd0;
            end else begin
              state <= IDLE;
              ready <= 1'b1;
              gain_b <= {shift, 1'b0, quotient};
            end
          end else begin
            remainder <= fits ? remainder_doubled - denominator : remainder_doubled;
            quotient <= {quotient[9:0], fits};
            count <= count + 5'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // per-turn outputs; n = 0 needs no computation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fit_gain_a <= 17'd0;
      fit_gain_b <= 17'd0;
    end else if (tick) begin
      fit_gain_a <= counting ? gain_a : GAIN_ONE;
      fit_gain_b <= counting ? gain_b : 17'd0;
    end
  end

  // the gain for the next turn must be complete by the tick that presents it. The check also
  // waits for the reset pin, because the registered reset holds any value until the pin's first
  // low level has passed through it.
  always_ff @(posedge clk) begin
    if (port_reset_n && reset_n && tick) begin
      assert (ready);
      assert (!counting || turn == turn_index + 16'd1);
    end
  end

endmodule
