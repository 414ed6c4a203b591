module bbfb_sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        tick,
  input  logic        start_write,
  input  logic        abort_write,
  input  logic        fit_phase,
  input  logic        damp_set,
  input  logic        grow_set,
  input  logic [15:0] damp1_turns,
  input  logic [15:0] grow_turns,
  input  logic [15:0] damp2_turns,
  input  logic  [3:0] lane_warmup,
  input  logic        sum_warmup,
  output logic  [1:0] state,
  output logic        coef_set,
  output logic [15:0] fit_turn,
  output logic        fit_update,
  output logic        fit_counting,
  output logic        fit_valid,
  output logic        fit_aborted,
  output logic        capture_trigger
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DAMP1 = 2'd1;
  localparam logic [1:0] GROW = 2'd2;
  localparam logic [1:0] DAMP2 = 2'd3;

  logic        start_pending;
  logic        abort_pending;
  logic        fit_in_damp2;
  logic [1:0]  fit_state;
  logic [15:0] remaining;
  logic [1:0]  next_state;
  logic [15:0] next_remaining;
  logic        next_update;
  logic [15:0] next_fit_turn;
  logic        warm_seen;
  logic        warm_now;
  logic        warm_abort;
  logic        entering;
  logic        starting;
  logic        continuing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
      abort_pending <= 1'b0;
    end else if (tick) begin
      // a write in the tick cycle waits for the next tick
      start_pending <= start_write & (next_state == IDLE);
      abort_pending <= abort_write;
    end else begin
      start_pending <= start_pending | (start_write & (state == IDLE));
      abort_pending <= abort_pending | abort_write;
    end
  end

  // warm-up seen by the lanes since the last tick, registered first because the lane
  // outputs arrive late in the cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      warm_now <= 1'b0;
    end else begin
      warm_now <= (|lane_warmup) | sum_warmup;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      warm_seen <= 1'b0;
    end else if (tick) begin
      warm_seen <= 1'b0;
    end else if (warm_now) begin
      warm_seen <= 1'b1;
    end
  end

  assign warm_abort = fit_update & (warm_seen | warm_now);

  // phase order with empty phases skipped
  always_comb begin
    next_state = state;
    next_remaining = remaining;
    starting = 1'b0;
    if (abort_pending) begin
      next_state = IDLE;
      next_remaining = 16'd0;
    end else if (state == IDLE) begin
      starting = start_pending;
      if (start_pending && damp1_turns != 16'd0) begin
        next_state = DAMP1;
        next_remaining = damp1_turns - 16'd1;
      end else if (start_pending && grow_turns != 16'd0) begin
        next_state = GROW;
        next_remaining = grow_turns - 16'd1;
      end else if (start_pending && damp2_turns != 16'd0) begin
        next_state = DAMP2;
        next_remaining = damp2_turns - 16'd1;
      end
    end else if (remaining != 16'd0) begin
      next_remaining = remaining - 16'd1;
    end else if (state == DAMP1 && grow_turns != 16'd0) begin
      next_state = GROW;
      next_remaining = grow_turns - 16'd1;
    end else if (state != DAMP2 && damp2_turns != 16'd0) begin
      next_state = DAMP2;
      next_remaining = damp2_turns - 16'd1;
    end else begin
      next_state = IDLE;
    end
  end

  // fit turn index for the next turn
  assign fit_state = (starting ? fit_phase : fit_in_damp2) ? DAMP2 : GROW;
  assign entering = next_state != state;
  assign continuing = fit_update & ~warm_abort & (fit_turn != 16'hffff);

  always_comb begin
    next_update = 1'b0;
    next_fit_turn = 16'd0;
    if (next_state == fit_state && entering) begin
      next_update = 1'b1;
    end else if (next_state == fit_state && continuing) begin
      next_update = 1'b1;
      next_fit_turn = fit_turn + 16'd1;
    end
  end

  // the next turn goes on with the fit, so its turn index is not 0
  assign fit_counting = (next_state == fit_state) & ~entering & continuing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      remaining <= 16'd0;
      fit_in_damp2 <= 1'b0;
      coef_set <= 1'b0;
      fit_turn <= 16'd0;
      fit_update <= 1'b0;
      fit_valid <= 1'b0;
      fit_aborted <= 1'b0;
    end else if (tick) begin
      state <= next_state;
      remaining <= next_remaining;
      coef_set <= (next_state == GROW) ? grow_set : damp_set;
      fit_turn <= next_fit_turn;
      fit_update <= next_update;
      if (starting) begin
        fit_in_damp2 <= fit_phase;
        fit_valid <= 1'b0;
        fit_aborted <= 1'b0;
      end else if (warm_abort & ~abort_pending) begin
        fit_aborted <= 1'b1;
      end else if (fit_update & ~next_update & ~abort_pending) begin
        fit_valid <= 1'b1;
      end
    end
  end

  // capture starts with the first turn of the grow phase
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_trigger <= 1'b0;
    end else begin
      capture_trigger <= tick & (next_state == GROW) & (state != GROW);
    end
  end

endmodule
