module bbfb_registers (
  input  logic             clk,
  input  logic             axi_clk,
  input  logic             axi_aclken,
  input  logic             core_reset_n,
  input  logic             test_enable,
  input  logic             write_execute,
  input  logic      [15:2] write_address,
  input  logic      [31:0] write_data,
  input  logic       [3:0] write_strobe,
  output logic             write_error,
  input  logic             read_pending,
  input  logic      [15:2] read_address,
  output logic             read_ready,
  output logic             read_error,
  output logic      [31:0] read_data,
  input  logic       [1:0] set_writable,
  input  logic       [1:0] seq_state,
  input  logic             fit_valid,
  input  logic             fit_aborted,
  input  logic             capture_done,
  input  logic       [3:0] lane_warmup,
  input  logic       [3:0] lane_marker_error,
  input  logic             top_marker_error,
  input  logic      [31:0] frequency,
  input  logic      [15:0] fit_turn,
  input  logic             capture_read_done,
  input  logic      [31:0] capture_read_data,
  input  logic             readout_done,
  input  logic             readout_error,
  input  logic      [31:0] readout_data,
  output logic             capture_request,
  output logic             readout_request,
  output logic             tracker_enable,
  output logic             fit_phase,
  output logic             damp_set,
  output logic             grow_set,
  output logic      [15:0] damp1_turns,
  output logic      [15:0] grow_turns,
  output logic      [15:0] damp2_turns,
  output logic      [14:0] drive_amplitude,
  output logic       [3:0] kp_shift,
  output logic       [3:0] ki_shift,
  output logic      [15:0] tracker_target,
  output logic      [15:0] capture_every,
  output logic       [6:0] capture_count,
  output logic [63:0][9:0] select_list,
  output logic             seq_start_write,
  output logic             seq_abort_write,
  output logic             frequency_write,
  output logic             coef_request,
  output logic             source_request,
  output logic             clear_request,
  output logic             top_clear_request
);

  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] CONTROL = 4'd1;
  localparam logic [3:0] STATUS = 4'd2;
  localparam logic [3:0] ROLE_MAP = 4'd3;
  localparam logic [3:0] SEQ_DAMP1_TURNS = 4'd4;
  localparam logic [3:0] SEQ_GROW_TURNS = 4'd5;
  localparam logic [3:0] SEQ_DAMP2_TURNS = 4'd6;
  localparam logic [3:0] NCO_FREQ = 4'd7;
  localparam logic [3:0] DRIVE_AMPLITUDE = 4'd8;
  localparam logic [3:0] TRACKER_CONFIG = 4'd9;
  localparam logic [3:0] CAPTURE_CONFIG = 4'd10;
  localparam logic [3:0] MARKER_CLEAR = 4'd11;
  localparam logic [3:0] FIT_TURN = 4'd12;

  logic        write_control;
  logic [3:0]  write_register;
  logic        write_select;
  logic        write_coef;
  logic        write_mapped;
  logic        write_accept;
  logic        write_pulse;
  logic        read_control;
  logic [3:0]  read_register;
  logic        read_select;
  logic        read_coef;
  logic        read_capture;
  logic        read_readout;
  logic [31:0] register_data;
  logic [9:0]  select_data;
  logic [639:0] select_flat;
  logic        capture_source;

  // write decode
  assign write_control = write_address[15:6] == 10'h000;
  assign write_register = write_address[5:2];
  assign write_select = write_address[15:8] == 8'h01;
  assign write_coef = write_address[15:6] == 10'h008;

  always_comb begin
    write_mapped = 1'b0;
    if (write_select) begin
      write_mapped = 1'b1;
    end else if (write_coef) begin
      write_mapped = set_writable[write_address[5]];
    end else if (write_control) begin
      case (write_register)
        CONTROL,
        ROLE_MAP,
        SEQ_DAMP1_TURNS,
        SEQ_GROW_TURNS,
        SEQ_DAMP2_TURNS,
        NCO_FREQ,
        DRIVE_AMPLITUDE,
        TRACKER_CONFIG,
        CAPTURE_CONFIG,
        MARKER_CLEAR: write_mapped = 1'b1;
        default: write_mapped = 1'b0;
      endcase
    end
  end

  assign write_error = ~write_mapped | (write_strobe != 4'hf);
  assign write_accept = write_execute & ~write_error & core_reset_n;

  // single clk-cycle strobes for the core, in the cycle that ends with the axi_clk edge
  assign write_pulse = write_accept & axi_aclken;
  assign seq_start_write = write_pulse & write_control & (write_register == CONTROL) & write_data[0];
  assign seq_abort_write = write_pulse & write_control & (write_register == CONTROL) & write_data[1];
  assign frequency_write = write_pulse & write_control & (write_register == NCO_FREQ);

  // lane configuration writes as levels for the whole axi_clk cycle; the coefficient
  // port adds axi_aclken last, since it arrives late
  assign coef_request = write_accept & write_coef;
  assign source_request = write_accept & write_control & (write_register == CAPTURE_CONFIG);
  assign clear_request = write_accept & write_control & (write_register == MARKER_CLEAR);
  assign top_clear_request = clear_request & write_data[4];

  // control registers, cleared by the core reset only
  always_ff @(posedge axi_clk) begin
    if (!core_reset_n) begin
      tracker_enable <= 1'b0;
      fit_phase <= 1'b0;
      damp_set <= 1'b0;
      grow_set <= 1'b0;
      damp1_turns <= 16'd0;
      grow_turns <= 16'd0;
      damp2_turns <= 16'd0;
      drive_amplitude <= 15'd0;
      kp_shift <= 4'd0;
      ki_shift <= 4'd0;
      tracker_target <= 16'd0;
      capture_every <= 16'd0;
      capture_count <= 7'd0;
      capture_source <= 1'b0;
    end else if (write_accept & write_control) begin
      case (write_register)
        CONTROL: begin
          tracker_enable <= write_data[2];
          fit_phase <= write_data[3];
        end
        ROLE_MAP: begin
          damp_set <= write_data[0];
          grow_set <= write_data[1];
        end
        SEQ_DAMP1_TURNS: damp1_turns <= write_data[15:0];
        SEQ_GROW_TURNS: grow_turns <= write_data[15:0];
        SEQ_DAMP2_TURNS: damp2_turns <= write_data[15:0];
        DRIVE_AMPLITUDE: drive_amplitude <= write_data[14:0];
        TRACKER_CONFIG: begin
          kp_shift <= write_data[3:0];
          ki_shift <= write_data[7:4];
          tracker_target <= write_data[31:16];
        end
        CAPTURE_CONFIG: begin
          capture_every <= write_data[15:0];
          capture_count <= write_data[22:16];
          capture_source <= write_data[24];
        end
        default: begin
        end
      endcase
    end
  end

  // selection list, one gated clock per entry; a reset clears every entry
  for (genvar entry = 0; entry < 64; entry++) begin : g_select
    logic       entry_enable;
    logic       entry_clock;
    logic [9:0] entry_value;

    assign entry_enable = axi_aclken & (~core_reset_n | (write_accept & write_select & (write_address[7:2] == 6'(entry))));

    bbfb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= core_reset_n ? write_data[9:0] : 10'd0;
    end

    assign select_list[entry] = entry_value;
  end

  // read decode
  assign read_control = read_address[15:6] == 10'h000;
  assign read_register = read_address[5:2];
  assign read_select = read_address[15:8] == 8'h01;
  assign read_coef = read_address[15:6] == 10'h008;
  assign read_capture = read_address[15:13] == 3'b001;
  assign read_readout = read_address[15:13] == 3'b010;
  assign select_flat = select_list;
  assign select_data = select_flat[10*read_address[7:2] +: 10];
  assign capture_request = read_pending & read_capture;
  assign readout_request = read_pending & read_readout;

  always_comb begin
    register_data = 32'd0;
    case (read_register)
      ID: register_data = 32'h4242_4642;
      CONTROL: register_data = {28'd0, fit_phase, tracker_enable, 2'd0};
      STATUS: register_data = {15'd0, top_marker_error, lane_marker_error, lane_warmup, 3'd0, capture_done, fit_aborted, fit_valid, seq_state};
      ROLE_MAP: register_data = {30'd0, grow_set, damp_set};
      SEQ_DAMP1_TURNS: register_data = {16'd0, damp1_turns};
      SEQ_GROW_TURNS: register_data = {16'd0, grow_turns};
      SEQ_DAMP2_TURNS: register_data = {16'd0, damp2_turns};
      NCO_FREQ: register_data = frequency;
      DRIVE_AMPLITUDE: register_data = {17'd0, drive_amplitude};
      TRACKER_CONFIG: register_data = {tracker_target, 8'd0, ki_shift, kp_shift};
      CAPTURE_CONFIG: register_data = {7'd0, capture_source, 1'b0, capture_count, capture_every};
      FIT_TURN: register_data = {16'd0, fit_turn};
      default: register_data = 32'd0;
    endcase
  end

  always_comb begin
    read_ready = 1'b1;
    read_error = 1'b0;
    read_data = 32'd0;
    if (read_capture) begin
      read_ready = capture_read_done;
      read_data = capture_read_data;
    end else if (read_readout) begin
      read_ready = readout_done;
      read_error = readout_error;
      read_data = readout_data;
    end else if (read_select) begin
      read_data = {22'd0, select_data};
    end else if (read_control) begin
      read_error = read_register > FIT_TURN;
      read_data = register_data;
    end else if (!read_coef) begin
      read_error = 1'b1;
    end
  end

endmodule
