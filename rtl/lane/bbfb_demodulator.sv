module bbfb_demodulator (
  input  logic        clk,
  input  logic        lane_rst_n,
  input  logic [7:0]  read_addr,
  input  logic [7:0]  sample,
  input  logic        warm,
  input  logic        turn_start,
  input  logic [15:0] nco_cos,
  input  logic [15:0] nco_sin,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  output logic [15:0] demod_i,
  output logic [15:0] demod_q
);

  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic [31:0]        read_data;
  logic [31:0]        state;
  logic signed [15:0] state_i;
  logic signed [15:0] state_q;
  logic signed [26:0] update_i;
  logic signed [26:0] update_q;

  // tune phase, taken at slot 0
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else if (turn_start) begin
      cosine <= nco_cos;
      sine <= nco_sin;
    end
  end

  // state word {Q, I}
  bbfb_sram_2p_256x32 u_state (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   ({demod_q, demod_i})
  );

  // read data register (L2)
  always_ff @(posedge clk) begin
    state <= read_data;
  end

  // warm-up zeroing
  assign state_i = warm ? '0 : state[15:0];
  assign state_q = warm ? '0 : state[31:16];

  // I + floor((sat16(floor(x cos / 2^7)) - I) / 2^4) folds into
  // floor((x cos + 1920 I) / 2^11); the saturation never acts because the
  // top never sends -32768
  assign update_i = $signed(sample) * cosine + (27'(state_i) <<< 11) - (27'(state_i) <<< 7);
  assign update_q = $signed(sample) * sine + (27'(state_q) <<< 11) - (27'(state_q) <<< 7);

  // updated state (L3)
  always_ff @(posedge clk) begin
    demod_i <= 16'(update_i >>> 11);
    demod_q <= 16'(update_q >>> 11);
  end

endmodule
