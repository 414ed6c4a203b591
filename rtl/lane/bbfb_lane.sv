module bbfb_lane #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [7:0]  sample_data,
  input  logic        sample_marker,
  input  logic [19:0] sum_in_i,
  input  logic [19:0] sum_in_q,
  input  logic        sum_in_first,
  input  logic        sum_in_warmup,
  output logic [19:0] sum_out_i,
  output logic [19:0] sum_out_q,
  output logic        sum_out_first,
  output logic        sum_out_warmup,
  input  logic        chain_head,
  input  logic        coef_set,
  input  logic [15:0] nco_cos,
  input  logic [15:0] nco_sin,
  input  logic [16:0] fit_gain_a,
  input  logic [16:0] fit_gain_b,
  input  logic [15:0] fit_turn,
  input  logic        fit_update,
  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  output logic [15:0] kick_data,
  output logic        kick_marker,
  output logic [7:0]  capture_data,
  input  logic        readout_req,
  input  logic [7:0]  readout_slot,
  output logic        readout_valid,
  output logic [63:0] readout_data,
  output logic [7:0]  readout_reply_slot,
  output logic        warmup,
  output logic        marker_error
);

  if (TAPS < 6 || TAPS > 8) begin : g_taps_check
    $error("TAPS must lie in 6..8");
  end

  logic              lane_rst_n;
  logic [1:0]        unused_scan_in;
  logic [6:1][7:0]   sample_stage;
  logic [7:0]        read_addr;
  logic              turn_start;
  logic [11:2][7:0]  stage_slot;
  logic [11:2]       stage_valid;
  logic [5:2]        stage_warm;
  logic              error_clear;
  logic              capture_source;
  logic [TAPS-1:0][15:0] taps;
  logic [TAPS-1:1][7:0]  past_samples;
  logic [15:0]       demod_i;
  logic [15:0]       demod_q;
  logic [11:0]       log_magnitude;
  logic [7:0]        log_byte;
  logic [15:0]       intercept;
  logic [15:0]       slope;
  logic [18:0]       unused_stage_links;
  logic              first_l3;
  logic              first_l4;
  logic              first_l6;
  logic              first_l7;
  logic              first_l8;
  logic              first_l9;

  // scan chains are stitched after synthesis
  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  // lane reset register
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // sample port register (L1) and its copies up to L6
  always_ff @(posedge clk) begin
    sample_stage <= {sample_stage[5:1], sample_data};
  end

  // slot 0 in a stage
  assign first_l3 = stage_valid[3] && stage_slot[3] == 8'd0;
  assign first_l4 = stage_valid[4] && stage_slot[4] == 8'd0;
  assign first_l6 = stage_valid[6] && stage_slot[6] == 8'd0;
  assign first_l7 = stage_valid[7] && stage_slot[7] == 8'd0;
  assign first_l8 = stage_valid[8] && stage_slot[8] == 8'd0;
  assign first_l9 = stage_valid[9] && stage_slot[9] == 8'd0;

  bbfb_slot_counter u_slot_counter (
    .clk           (clk),
    .lane_rst_n    (lane_rst_n),
    .sample_marker (sample_marker),
    .error_clear   (error_clear),
    .read_addr     (read_addr),
    .turn_start    (turn_start),
    .stage_slot    (stage_slot),
    .stage_valid   (stage_valid),
    .stage_warm    (stage_warm),
    .marker_error  (marker_error)
  );

  assign warmup = stage_warm[2];

  // tags that only link pipeline stages
  assign unused_stage_links = {stage_slot[10], stage_slot[5], stage_valid[10], stage_valid[5], stage_warm[4]};

  bbfb_coefficients #(
    .TAPS (TAPS)
  ) u_coefficients (
    .clk            (clk),
    .lane_rst_n     (lane_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .coef_set       (coef_set),
    .turn_start     (turn_start),
    .taps           (taps),
    .capture_source (capture_source),
    .error_clear    (error_clear)
  );

  bbfb_history #(
    .TAPS (TAPS)
  ) u_history (
    .clk          (clk),
    .read_addr    (read_addr),
    .sample       (sample_stage[2]),
    .warm         (stage_warm[2]),
    .write_enable (stage_valid[2]),
    .write_addr   (stage_slot[2]),
    .past_samples (past_samples)
  );

  bbfb_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk          (clk),
    .lane_rst_n   (lane_rst_n),
    .sample       (sample_stage[2]),
    .past_samples (past_samples),
    .taps         (taps),
    .valid        (stage_valid[6]),
    .first        (first_l6),
    .kick_data    (kick_data),
    .kick_marker  (kick_marker)
  );

  bbfb_demodulator u_demodulator (
    .clk          (clk),
    .lane_rst_n   (lane_rst_n),
    .read_addr    (read_addr),
    .sample       (sample_stage[2]),
    .warm         (stage_warm[2]),
    .turn_start   (turn_start),
    .nco_cos      (nco_cos),
    .nco_sin      (nco_sin),
    .write_enable (stage_valid[3]),
    .write_addr   (stage_slot[3]),
    .demod_i      (demod_i),
    .demod_q      (demod_q)
  );

  bbfb_sum_hop u_sum_hop (
    .clk            (clk),
    .lane_rst_n     (lane_rst_n),
    .sum_in_i       (sum_in_i),
    .sum_in_q       (sum_in_q),
    .sum_in_first   (sum_in_first),
    .sum_in_warmup  (sum_in_warmup),
    .chain_head     (chain_head),
    .demod_i        (demod_i),
    .demod_q        (demod_q),
    .first          (first_l3),
    .warm           (stage_warm[3]),
    .sum_out_i      (sum_out_i),
    .sum_out_q      (sum_out_q),
    .sum_out_first  (sum_out_first),
    .sum_out_warmup (sum_out_warmup)
  );

  bbfb_log_magnitude u_log_magnitude (
    .clk           (clk),
    .demod_i       (demod_i),
    .demod_q       (demod_q),
    .log_magnitude (log_magnitude),
    .log_byte      (log_byte)
  );

  // capture byte leaves L7 with the kick of the same sample
  always_ff @(posedge clk) begin
    if (!lane_rst_n || !stage_valid[6]) begin
      capture_data <= '0;
    end else if (capture_source) begin
      capture_data <= log_byte;
    end else begin
      capture_data <= sample_stage[6];
    end
  end

  bbfb_growth_fit u_growth_fit (
    .clk           (clk),
    .lane_rst_n    (lane_rst_n),
    .read_addr     (stage_slot[3]),
    .warm          (stage_warm[5]),
    .load_turn     (first_l4),
    .load_gain     (first_l7),
    .load_shift    (first_l8),
    .load_update   (first_l9),
    .fit_turn      (fit_turn),
    .fit_gain_a    (fit_gain_a),
    .fit_gain_b    (fit_gain_b),
    .fit_update    (fit_update),
    .log_magnitude (log_magnitude),
    .write_enable  (stage_valid[11]),
    .write_addr    (stage_slot[11]),
    .intercept     (intercept),
    .slope         (slope)
  );

  bbfb_readout u_readout (
    .clk                (clk),
    .lane_rst_n         (lane_rst_n),
    .readout_req        (readout_req),
    .readout_slot       (readout_slot),
    .demod_i            (demod_i),
    .demod_q            (demod_q),
    .intercept          (intercept),
    .slope              (slope),
    .slot               (stage_slot[11]),
    .valid              (stage_valid[11]),
    .readout_valid      (readout_valid),
    .readout_data       (readout_data),
    .readout_reply_slot (readout_reply_slot)
  );

endmodule
