module bbfb_growth_fit (
  input  logic        clk,
  input  logic        lane_rst_n,
  input  logic [7:0]  read_addr,
  input  logic        warm,
  input  logic        load_turn,
  input  logic        load_gain,
  input  logic        load_shift,
  input  logic        load_update,
  input  logic [15:0] fit_turn,
  input  logic [16:0] fit_gain_a,
  input  logic [16:0] fit_gain_b,
  input  logic        fit_update,
  input  logic [11:0] log_magnitude,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  output logic [15:0] intercept,
  output logic [15:0] slope
);

  logic [15:0]         turn;
  logic signed [11:0]  mantissa_a;
  logic signed [11:0]  mantissa_b;
  logic [4:0]          shift_a;
  logic [4:0]          shift_b;
  logic                update_enable;
  logic [31:0]         dither;
  logic [31:0]         read_data;
  logic [31:0]         fit_word;
  logic [31:0]         masked_word;
  logic [10:6][31:0]   estimate;
  logic signed [31:0]  slope_turn_next;
  logic signed [31:0]  slope_turn;
  logic signed [24:0]  offset;
  logic signed [25:0]  difference;
  logic signed [17:0]  error_next;
  logic signed [17:0]  error;
  logic signed [29:0]  product_a;
  logic signed [29:0]  product_b;
  logic [17:0]         increment_a_next;
  logic [27:0]         increment_b_next;
  logic                round_a_next;
  logic                round_b_next;
  logic signed [17:0]  increment_a;
  logic signed [27:0]  increment_b;
  logic                round_a;
  logic                round_b;
  logic signed [18:0]  sum_a;
  logic signed [28:0]  sum_b;
  logic [15:0]         intercept_next;
  logic [15:0]         slope_next;

  // per-turn controls, each taken when slot 0 reaches the stage that uses it
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      turn <= '0;
      mantissa_a <= '0;
      mantissa_b <= '0;
      shift_a <= '0;
      shift_b <= '0;
      update_enable <= 1'b0;
    end else begin
      if (load_turn) begin
        turn <= fit_turn;
      end
      if (load_gain) begin
        mantissa_a <= fit_gain_a[11:0];
        mantissa_b <= fit_gain_b[11:0];
      end
      if (load_shift) begin
        shift_a <= fit_gain_a[16:12];
        shift_b <= fit_gain_b[16:12];
      end
      if (load_update) begin
        update_enable <= fit_update;
      end
    end
  end

  // dither source
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      dither <= 32'h0000_0001;
    end else begin
      dither <= {dither[30:0], dither[31] ^ dither[21] ^ dither[1] ^ dither[0]};
    end
  end

  // fit word {b, a}, read when the sample enters L4
  bbfb_sram_2p_256x32 u_fit (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   ({slope, intercept})
  );

  // read data register (L5)
  always_ff @(posedge clk) begin
    fit_word <= read_data;
  end

  // warm-up zeroing and b * n (L6)
  assign masked_word = warm ? '0 : fit_word;
  assign slope_turn_next = $signed(masked_word[31:16]) * $signed({1'b0, turn});

  always_ff @(posedge clk) begin
    slope_turn <= slope_turn_next;
  end

  always_ff @(posedge clk) begin
    estimate <= {estimate[9:6], masked_word};
  end

  // a * 2^2 + floor(b n / 2^8) (L7)
  always_ff @(posedge clk) begin
    offset <= (25'($signed(estimate[6][15:0])) <<< 2) + 25'(slope_turn >>> 8);
  end

  // error in units of 2^-12, saturated to 18 bits (L8)
  assign difference = 26'({log_magnitude, 4'b0000}) - 26'(offset);

  always_comb begin
    if (difference > 26'sd131071) begin
      error_next = 18'sd131071;
    end else if (difference < -26'sd131072) begin
      error_next = -18'sd131072;
    end else begin
      error_next = difference[17:0];
    end
  end

  always_ff @(posedge clk) begin
    error <= error_next;
  end

  // gain products (L9)
  always_ff @(posedge clk) begin
    product_a <= mantissa_a * error;
    product_b <= mantissa_b * error;
  end

  // dithered rounding (L10), dither taken while the sample is in L9
  bbfb_dithered_round #(
    .FRACTION_SHIFT (4)
  ) u_round_a (
    .product      (product_a),
    .shift        (shift_a),
    .dither       (dither[15:0]),
    .integer_part (increment_a_next),
    .round_up     (round_a_next)
  );

  bbfb_dithered_round #(
    .FRACTION_SHIFT (14)
  ) u_round_b (
    .product      (product_b),
    .shift        (shift_b),
    .dither       (dither[31:16]),
    .integer_part (increment_b_next),
    .round_up     (round_b_next)
  );

  always_ff @(posedge clk) begin
    increment_a <= increment_a_next;
    increment_b <= increment_b_next;
    round_a <= round_a_next;
    round_b <= round_b_next;
  end

  // saturated update or unchanged word (L11)
  assign sum_a = 19'($signed(estimate[10][15:0])) + 19'(increment_a) + 19'(round_a);
  assign sum_b = 29'($signed(estimate[10][31:16])) + 29'(increment_b) + 29'(round_b);

  always_comb begin
    if (!update_enable) begin
      intercept_next = estimate[10][15:0];
    end else if (sum_a > 19'sd32767) begin
      intercept_next = 16'h7fff;
    end else if (sum_a < -19'sd32768) begin
      intercept_next = 16'h8000;
    end else begin
      intercept_next = sum_a[15:0];
    end
  end

  always_comb begin
    if (!update_enable) begin
      slope_next = estimate[10][31:16];
    end else if (sum_b > 29'sd32767) begin
      slope_next = 16'h7fff;
    end else if (sum_b < -29'sd32768) begin
      slope_next = 16'h8000;
    end else begin
      slope_next = sum_b[15:0];
    end
  end

  always_ff @(posedge clk) begin
    intercept <= intercept_next;
    slope <= slope_next;
  end

endmodule
