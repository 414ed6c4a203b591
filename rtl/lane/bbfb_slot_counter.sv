module bbfb_slot_counter (
  input  logic             clk,
  input  logic             lane_rst_n,
  input  logic             sample_marker,
  input  logic             error_clear,
  output logic [7:0]       read_addr,
  output logic             turn_start,
  output logic [11:2][7:0] stage_slot,
  output logic [11:2]      stage_valid,
  output logic [5:2]       stage_warm,
  output logic             marker_error
);

  logic        marker;
  logic        aligned;
  logic [7:0]  slot;
  logic [7:0]  slot_next;
  logic [8:0]  good_count;
  logic [8:0]  good_count_next;
  logic        error;
  logic        restart;
  logic [11:3][7:0] slot_pipeline;

  // marker port register (L1)
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      marker <= 1'b0;
    end else begin
      marker <= sample_marker;
    end
  end

  // slot rule for the sample moving from L1 to L2
  assign slot_next = marker ? 8'd0 : slot + 8'd1;
  assign error = aligned && (marker ? slot != 8'd255 : slot == 8'd255);
  assign restart = error || (marker && !aligned);
  assign turn_start = slot_next == 8'd0;

  // warm while fewer than 256 good aligned samples
  always_comb begin
    if (restart || !aligned) begin
      good_count_next = '0;
    end else if (good_count[8]) begin
      good_count_next = good_count;
    end else begin
      good_count_next = good_count + 9'd1;
    end
  end

  // slot resets to 255 so that the sample entering L1 as the reset ends, the
  // last one in reset, is slot 0 and the first sample after the reset is slot 1
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      slot <= 8'd255;
      aligned <= 1'b0;
      good_count <= '0;
      marker_error <= 1'b0;
    end else begin
      slot <= slot_next;
      aligned <= aligned || marker;
      good_count <= good_count_next;
      marker_error <= error || (marker_error && !error_clear);
    end
  end

  // address of the sample entering L1 at the next edge; a wrong guess only
  // follows a realigning marker, whose samples are warm
  always_ff @(posedge clk) begin
    read_addr <= slot_next + 8'd2;
  end

  // sample tags along the pipeline
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      stage_valid <= '0;
      stage_warm <= '1;
    end else begin
      stage_valid <= {stage_valid[10:2], 1'b1};
      stage_warm <= {stage_warm[4:2], ~good_count_next[8]};
    end
  end

  always_ff @(posedge clk) begin
    slot_pipeline <= {slot_pipeline[10:3], slot};
  end

  assign stage_slot = {slot_pipeline, slot};

endmodule
