module bbfb_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_aclken,
  input  logic [31:0] adc_data,
  input  logic        adc_marker,
  output logic [63:0] kick_data,
  output logic        kick_marker,
  input  logic [71:0] xbus_in,
  output logic [71:0] xbus_out,
  input  logic        s_axi_aresetn,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic  [3:0] s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic  [1:0] s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic  [1:0] s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        scan_en,
  input  logic        test_mode,
  // the top's own chains 8 and 9 are stitched at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic  [9:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic  [9:0] scan_out
);

  logic             adc_input_reset_n;
  logic             turn_counter_reset_n;
  logic [3:0]       lane_reset_n;
  logic             sequencer_reset_n;
  logic             fit_gain_reset_n;
  logic             tracker_reset_n;
  logic             nco_reset_n;
  logic             coefficient_port_reset_n;
  logic             kick_merge_reset_n;
  logic             capture_reset_n;
  logic             readout_reset_n;
  logic             axi_slave_reset_n;
  logic             registers_reset_n;
  logic             axi_reset_n;
  logic             test_enable;
  logic             axi_clk;

  logic [31:0]      sample_data;
  logic             sample_marker;
  logic             tick;
  logic             update;
  logic             turn_start;
  logic             top_marker_error;

  logic [4:0][19:0] chain_i;
  logic [4:0][19:0] chain_q;
  logic [4:0]       chain_first;
  logic [4:0]       chain_warmup;
  logic [3:0]       chain_head;
  // lanes 1 to 3 mark the same slot as lane 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       lane_kick_marker;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]      lane_kick_data;
  logic [31:0]      lane_capture_data;
  logic [3:0]       lane_readout_request;
  logic [7:0]       lane_readout_slot;
  logic [3:0]       lane_readout_valid;
  logic [3:0][63:0] lane_readout_data;
  logic [3:0][7:0]  lane_reply_slot;
  logic [3:0]       lane_warmup;
  logic [3:0]       lane_marker_error;

  logic             coef_set;
  logic signed [15:0] turn_cos;
  logic signed [15:0] turn_sin;
  logic [16:0]      fit_gain_a;
  logic [16:0]      fit_gain_b;
  logic [15:0]      fit_turn;
  logic             fit_update;
  logic             fit_counting;
  logic [3:0]       cfg_valid;
  logic [4:0]       cfg_addr;
  logic [15:0]      cfg_data;

  logic [1:0]       seq_state;
  logic             fit_valid;
  logic             fit_aborted;
  logic             capture_trigger;
  logic             capture_done;
  logic [15:0]      tracker_angle;
  logic             tracker_angle_valid;
  logic [31:0]      frequency;

  logic             write_execute;
  logic [15:2]      write_address;
  logic [31:0]      write_data;
  logic [3:0]       write_strobe;
  logic             write_error;
  logic             read_pending;
  logic [15:2]      read_address;
  logic             read_ready;
  logic             read_error;
  logic [31:0]      read_data;
  logic [1:0]       set_writable;
  logic             capture_request;
  logic             capture_read_done;
  logic [31:0]      capture_read_data;
  logic             readout_request;
  logic             readout_done;
  logic             readout_error;
  logic [31:0]      readout_data;

  logic             tracker_enable;
  logic             fit_phase;
  logic             damp_set;
  logic             grow_set;
  logic [15:0]      damp1_turns;
  logic [15:0]      grow_turns;
  logic [15:0]      damp2_turns;
  logic [14:0]      drive_amplitude;
  logic [3:0]       kp_shift;
  logic [3:0]       ki_shift;
  logic [15:0]      tracker_target;
  logic [15:0]      capture_every;
  logic [6:0]       capture_count;
  logic [63:0][9:0] select_list;
  logic             seq_start_write;
  logic             seq_abort_write;
  logic             frequency_write;
  logic             coef_request;
  logic             source_request;
  logic             clear_request;
  logic             top_clear_request;

  // clocks and resets; each unit and lane has a reset register of its own
  bbfb_reset_control u_reset_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axi_aresetn     (s_axi_aresetn),
    .core_reset_n      ({lane_reset_n, coefficient_port_reset_n, nco_reset_n, tracker_reset_n,
                         fit_gain_reset_n, sequencer_reset_n, turn_counter_reset_n, adc_input_reset_n}),
    .stretched_reset_n ({registers_reset_n, axi_slave_reset_n, readout_reset_n, capture_reset_n,
                         kick_merge_reset_n}),
    .axi_reset_n       (axi_reset_n)
  );

  assign test_enable = scan_en | test_mode;

  bbfb_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_aclken),
    .test_enable (test_enable),
    .gated_clk   (axi_clk)
  );

  // sample input and turn position
  bbfb_adc_input u_adc_input (
    .clk           (clk),
    .reset_n       (adc_input_reset_n),
    .adc_data      (adc_data),
    .adc_marker    (adc_marker),
    .sample_data   (sample_data),
    .sample_marker (sample_marker)
  );

  bbfb_turn_counter u_turn_counter (
    .clk           (clk),
    .reset_n       (turn_counter_reset_n),
    .marker        (adc_marker),
    .axi_aclken    (axi_aclken),
    .clear_request (top_clear_request),
    .tick          (tick),
    .update        (update),
    .turn_start    (turn_start),
    .marker_error  (top_marker_error)
  );

  // lanes; the sum chain runs from lane 0 to lane 3 and on to the tracker
  assign chain_i[0] = 20'd0;
  assign chain_q[0] = 20'd0;
  assign chain_first[0] = 1'b0;
  assign chain_warmup[0] = 1'b0;
  assign chain_head = 4'b0001;
  assign scan_out[9:8] = 2'd0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    bbfb_lane u_lane (
      .clk                (clk),
      .rst_n              (lane_reset_n[lane]),
      .scan_en            (scan_en),
      .test_mode          (test_mode),
      .scan_in            (scan_in[2*lane +: 2]),
      .scan_out           (scan_out[2*lane +: 2]),
      .sample_data        (sample_data[8*lane +: 8]),
      .sample_marker      (sample_marker),
      .sum_in_i           (chain_i[lane]),
      .sum_in_q           (chain_q[lane]),
      .sum_in_first       (chain_first[lane]),
      .sum_in_warmup      (chain_warmup[lane]),
      .sum_out_i          (chain_i[lane+1]),
      .sum_out_q          (chain_q[lane+1]),
      .sum_out_first      (chain_first[lane+1]),
      .sum_out_warmup     (chain_warmup[lane+1]),
      .chain_head         (chain_head[lane]),
      .coef_set           (coef_set),
      .nco_cos            (turn_cos),
      .nco_sin            (turn_sin),
      .fit_gain_a         (fit_gain_a),
      .fit_gain_b         (fit_gain_b),
      .fit_turn           (fit_turn),
      .fit_update         (fit_update),
      .cfg_valid          (cfg_valid[lane]),
      .cfg_addr           (cfg_addr),
      .cfg_data           (cfg_data),
      .kick_data          (lane_kick_data[16*lane +: 16]),
      .kick_marker        (lane_kick_marker[lane]),
      .capture_data       (lane_capture_data[8*lane +: 8]),
      .readout_req        (lane_readout_request[lane]),
      .readout_slot       (lane_readout_slot),
      .readout_valid      (lane_readout_valid[lane]),
      .readout_data       (lane_readout_data[lane]),
      .readout_reply_slot (lane_reply_slot[lane]),
      .warmup             (lane_warmup[lane]),
      .marker_error       (lane_marker_error[lane])
    );
  end

  // per-turn controls
  bbfb_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (sequencer_reset_n),
    .tick            (tick),
    .start_write     (seq_start_write),
    .abort_write     (seq_abort_write),
    .fit_phase       (fit_phase),
    .damp_set        (damp_set),
    .grow_set        (grow_set),
    .damp1_turns     (damp1_turns),
    .grow_turns      (grow_turns),
    .damp2_turns     (damp2_turns),
    .lane_warmup     (lane_warmup),
    .sum_warmup      (chain_warmup[4]),
    .state           (seq_state),
    .coef_set        (coef_set),
    .fit_turn        (fit_turn),
    .fit_update      (fit_update),
    .fit_counting    (fit_counting),
    .fit_valid       (fit_valid),
    .fit_aborted     (fit_aborted),
    .capture_trigger (capture_trigger)
  );

  bbfb_fit_gain u_fit_gain (
    .clk          (clk),
    .reset_n      (fit_gain_reset_n),
    .port_reset_n (rst_n),
    .tick         (tick),
    .counting     (fit_counting),
    .turn_index   (fit_turn),
    .fit_gain_a   (fit_gain_a),
    .fit_gain_b   (fit_gain_b)
  );

  bbfb_tracker u_tracker (
    .clk         (clk),
    .reset_n     (tracker_reset_n),
    .sum_i       (chain_i[4]),
    .sum_q       (chain_q[4]),
    .sum_first   (chain_first[4]),
    .sum_warmup  (chain_warmup[4]),
    .angle       (tracker_angle),
    .angle_valid (tracker_angle_valid)
  );

  bbfb_nco u_nco (
    .clk                  (clk),
    .reset_n              (nco_reset_n),
    .tick                 (tick),
    .update               (update),
    .frequency_write      (frequency_write),
    .frequency_write_data (write_data),
    .tracker_enable       (tracker_enable),
    .kp_shift             (kp_shift),
    .ki_shift             (ki_shift),
    .target               (tracker_target),
    .angle                (tracker_angle),
    .angle_valid          (tracker_angle_valid),
    .frequency            (frequency),
    .turn_cos             (turn_cos),
    .turn_sin             (turn_sin)
  );

  bbfb_coefficient_port u_coefficient_port (
    .clk            (clk),
    .reset_n        (coefficient_port_reset_n),
    .axi_aclken     (axi_aclken),
    .turn_start     (turn_start),
    .coef_set       (coef_set),
    .coef_request   (coef_request),
    .coef_index     (write_address[5:2]),
    .coef_data      (write_data[15:0]),
    .source_request (source_request),
    .source_data    (write_data[24]),
    .clear_request  (clear_request),
    .clear_lanes    (write_data[3:0]),
    .set_writable   (set_writable),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data)
  );

  // kick output
  bbfb_kick_merge u_kick_merge (
    .clk              (clk),
    .reset_n          (kick_merge_reset_n),
    .tick             (tick),
    .amplitude        (drive_amplitude),
    .turn_cos         (turn_cos),
    .lane_kick_data   (lane_kick_data),
    .lane_kick_marker (lane_kick_marker[0]),
    .kick_data        (kick_data),
    .kick_marker      (kick_marker)
  );

  // capture memory and per-bunch readout
  bbfb_capture u_capture (
    .clk               (clk),
    .reset_n           (capture_reset_n),
    .axi_aclken        (axi_aclken),
    .trigger           (capture_trigger),
    .every             (capture_every),
    .count             (capture_count),
    .select_list       (select_list),
    .lane_capture_data (lane_capture_data),
    .lane_marker       (lane_kick_marker[0]),
    .read_request      (capture_request),
    .read_word         (read_address[12:2]),
    .read_done         (capture_read_done),
    .read_data         (capture_read_data),
    .done              (capture_done)
  );

  bbfb_readout_control u_readout_control (
    .clk          (clk),
    .reset_n      (readout_reset_n),
    .axi_aclken   (axi_aclken),
    .request      (readout_request),
    .bunch        (read_address[12:3]),
    .iq_word      (read_address[2]),
    .reply_valid  (lane_readout_valid),
    .reply_slot   (lane_reply_slot),
    .reply_data   (lane_readout_data),
    .lane_request (lane_readout_request),
    .lane_slot    (lane_readout_slot),
    .done         (readout_done),
    .error        (readout_error),
    .data         (readout_data)
  );

  // register interface on axi_clk
  bbfb_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .axi_reset_n   (axi_reset_n),
    .core_reset_n  (axi_slave_reset_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_execute (write_execute),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_pending  (read_pending),
    .read_address  (read_address),
    .read_ready    (read_ready),
    .read_error    (read_error),
    .read_data     (read_data)
  );

  bbfb_registers u_registers (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .axi_aclken        (axi_aclken),
    .core_reset_n      (registers_reset_n),
    .test_enable       (test_enable),
    .write_execute     (write_execute),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_error       (write_error),
    .read_pending      (read_pending),
    .read_address      (read_address),
    .read_ready        (read_ready),
    .read_error        (read_error),
    .read_data         (read_data),
    .set_writable      (set_writable),
    .seq_state         (seq_state),
    .fit_valid         (fit_valid),
    .fit_aborted       (fit_aborted),
    .capture_done      (capture_done),
    .lane_warmup       (lane_warmup),
    .lane_marker_error (lane_marker_error),
    .top_marker_error  (top_marker_error),
    .frequency         (frequency),
    .fit_turn          (fit_turn),
    .capture_read_done (capture_read_done),
    .capture_read_data (capture_read_data),
    .readout_done      (readout_done),
    .readout_error     (readout_error),
    .readout_data      (readout_data),
    .capture_request   (capture_request),
    .readout_request   (readout_request),
    .tracker_enable    (tracker_enable),
    .fit_phase         (fit_phase),
    .damp_set          (damp_set),
    .grow_set          (grow_set),
    .damp1_turns       (damp1_turns),
    .grow_turns        (grow_turns),
    .damp2_turns       (damp2_turns),
    .drive_amplitude   (drive_amplitude),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .tracker_target    (tracker_target),
    .capture_every     (capture_every),
    .capture_count     (capture_count),
    .select_list       (select_list),
    .seq_start_write   (seq_start_write),
    .seq_abort_write   (seq_abort_write),
    .frequency_write   (frequency_write),
    .coef_request      (coef_request),
    .source_request    (source_request),
    .clear_request     (clear_request),
    .top_clear_request (top_clear_request)
  );

  // crossing bus for the vertical-plane processor
  bbfb_crossing_bus u_crossing_bus (
    .clk     (clk),
    .bus_in  (xbus_in),
    .bus_out (xbus_out)
  );

endmodule
