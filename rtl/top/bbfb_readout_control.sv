module bbfb_readout_control (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             axi_aclken,
  input  logic             request,
  input  logic       [9:0] bunch,
  input  logic             iq_word,
  input  logic       [3:0] reply_valid,
  input  logic [3:0][7:0]  reply_slot,
  input  logic [3:0][63:0] reply_data,
  output logic       [3:0] lane_request,
  output logic       [7:0] lane_slot,
  output logic             done,
  output logic             error,
  output logic      [31:0] data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    HOLD
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [1:0]  lane;
  logic [3:0]  lane_selected;
  logic [8:0]  waited;
  logic [3:0]  lane_reply;
  logic        reply;
  logic [63:0] reply_word;

  assign lane = bunch[1:0];

  // the lane replies are selected by a registered one-hot lane, taken with the slot
  always_comb begin
    reply_word = 64'd0;
    for (int k = 0; k < 4; k++) begin
      lane_reply[k] = lane_selected[k] & reply_valid[k] & (reply_slot[k] == lane_slot);
      reply_word = reply_word | (lane_selected[k] ? reply_data[k] : 64'd0);
    end
  end

  assign reply = |lane_reply;

  always_comb begin
    state_next = state;
    if (!request) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: state_next = WAIT;
        WAIT: begin
          if (reply || waited == 9'd511) begin
            state_next = HOLD;
          end
        end
        default: begin
          if (axi_aclken) begin
            state_next = IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      waited <= 9'd0;
      lane_request <= 4'd0;
    end else begin
      state <= state_next;
      waited <= (state == WAIT) ? waited + 9'd1 : 9'd0;
      for (int k = 0; k < 4; k++) begin
        lane_request[k] <= (state_next == WAIT) & (lane == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      lane_slot <= bunch[9:2];
      for (int k = 0; k < 4; k++) begin
        lane_selected[k] <= lane == 2'(k);
      end
    end
  end

  // a reply taken here is held until an axi_clk edge reads it
  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      error <= ~reply;
      data <= reply ? (iq_word ? reply_word[31:0] : reply_word[63:32]) : 32'd0;
    end
  end

  assign done = state == HOLD;

endmodule
