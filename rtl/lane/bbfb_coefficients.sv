module bbfb_coefficients #(
  parameter int TAPS = 6
) (
  input  logic                  clk,
  input  logic                  lane_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  cfg_valid,
  input  logic [4:0]            cfg_addr,
  input  logic [15:0]           cfg_data,
  input  logic                  coef_set,
  input  logic                  turn_start,
  output logic [TAPS-1:0][15:0] taps,
  output logic                  capture_source,
  output logic                  error_clear
);

  logic        write_valid;
  logic [4:0]  write_addr;
  logic [15:0] write_data;
  logic        active_set;
  logic        test_enable;

  // register write port
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_data;
  end

  // set select, taken at slot 0
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      active_set <= 1'b0;
    end else if (turn_start) begin
      active_set <= coef_set;
    end
  end

  // lane control
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      capture_source <= 1'b0;
    end else if (write_valid && write_addr == 5'd16) begin
      capture_source <= write_data[0];
    end
  end

  assign error_clear = write_valid && write_addr == 5'd17;

  // coefficient sets, one gated bank per tap and set
  assign test_enable = scan_en | test_mode;

  // taps at or above TAPS have no register, so their writes are ignored
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic        load_set0;
    logic        load_set1;
    logic        clock_set0;
    logic        clock_set1;
    logic [15:0] set0;
    logic [15:0] set1;

    // the clock runs in reset so the synchronous reset takes effect
    assign load_set0 = !lane_rst_n || (write_valid && write_addr == 5'(tap));
    assign load_set1 = !lane_rst_n || (write_valid && write_addr == 5'(tap + 8));

    bbfb_clock_gate u_gate_set0 (
      .clk         (clk),
      .enable      (load_set0),
      .test_enable (test_enable),
      .gated_clk   (clock_set0)
    );

    bbfb_clock_gate u_gate_set1 (
      .clk         (clk),
      .enable      (load_set1),
      .test_enable (test_enable),
      .gated_clk   (clock_set1)
    );

    always_ff @(posedge clock_set0) begin
      if (!lane_rst_n) begin
        set0 <= '0;
      end else begin
        set0 <= write_data;
      end
    end

    always_ff @(posedge clock_set1) begin
      if (!lane_rst_n) begin
        set1 <= '0;
      end else begin
        set1 <= write_data;
      end
    end

    assign taps[tap] = active_set ? set1 : set0;
  end

endmodule
