module bbfb_filter #(
  parameter int TAPS = 6
) (
  input  logic                  clk,
  input  logic                  lane_rst_n,
  input  logic [7:0]            sample,
  input  logic [TAPS-1:1][7:0]  past_samples,
  input  logic [TAPS-1:0][15:0] taps,
  input  logic                  valid,
  input  logic                  first,
  output logic [15:0]           kick_data,
  output logic                  kick_marker
);

  localparam int PAIRS = (TAPS + 1) / 2;

  logic [TAPS-1:0][7:0]    samples;
  logic signed [23:0]      product [TAPS];
  logic signed [24:0]      pair_sum [PAIRS];
  logic signed [25:0]      quad_sum [2];
  logic signed [26:0]      accumulator;
  logic signed [19:0]      scaled;
  logic [15:0]             saturated;

  assign samples = {past_samples, sample};

  // products (L3)
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product[tap] <= $signed(samples[tap]) * $signed(taps[tap]);
    end
  end

  // adder tree (L4 to L6), a last odd product passes alone
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    if (2 * pair + 1 < TAPS) begin : g_add
      always_ff @(posedge clk) begin
        pair_sum[pair] <= 25'(product[2 * pair]) + 25'(product[2 * pair + 1]);
      end
    end else begin : g_pass
      always_ff @(posedge clk) begin
        pair_sum[pair] <= 25'(product[2 * pair]);
      end
    end
  end

  always_ff @(posedge clk) begin
    quad_sum[0] <= 26'(pair_sum[0]) + 26'(pair_sum[1]);
  end

  if (PAIRS == 4) begin : g_quad_add
    always_ff @(posedge clk) begin
      quad_sum[1] <= 26'(pair_sum[2]) + 26'(pair_sum[3]);
    end
  end else begin : g_quad_pass
    always_ff @(posedge clk) begin
      quad_sum[1] <= 26'(pair_sum[2]);
    end
  end

  always_ff @(posedge clk) begin
    accumulator <= 27'(quad_sum[0]) + 27'(quad_sum[1]);
  end

  // scale by 2^-7 and saturate (L7)
  assign scaled = 20'(accumulator >>> 7);

  always_comb begin
    if (scaled > 20'sd32767) begin
      saturated = 16'h7fff;
    end else if (scaled < -20'sd32768) begin
      saturated = 16'h8000;
    end else begin
      saturated = scaled[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n || !valid) begin
      kick_data <= '0;
      kick_marker <= 1'b0;
    end else begin
      kick_data <= saturated;
      kick_marker <= first;
    end
  end

endmodule
