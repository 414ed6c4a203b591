module bbfb_log_magnitude (
  input  logic        clk,
  input  logic [15:0] demod_i,
  input  logic [15:0] demod_q,
  output logic [11:0] log_magnitude,
  output logic [7:0]  log_byte
);

  logic [15:0] absolute_i;
  logic [15:0] absolute_q;
  logic [15:0] larger;
  logic [15:0] smaller;
  logic [15:0] magnitude;
  logic [3:0]  exponent;
  logic [15:0] normalized;
  logic [11:0] log_next;

  // absolute values (L4); |-32768| is 16'h8000 unsigned
  always_ff @(posedge clk) begin
    absolute_i <= demod_i[15] ? -demod_i : demod_i;
    absolute_q <= demod_q[15] ? -demod_q : demod_q;
  end

  // max and min (L5)
  always_ff @(posedge clk) begin
    if (absolute_i > absolute_q) begin
      larger <= absolute_i;
      smaller <= absolute_q;
    end else begin
      larger <= absolute_q;
      smaller <= absolute_i;
    end
  end

  // max + min/4 + min/8 (L6), at most 45056
  always_ff @(posedge clk) begin
    magnitude <= larger + (smaller >> 2) + (smaller >> 3);
  end

  // leading one and the 8 bits below it
  always_comb begin
    exponent = '0;
    for (int position = 1; position < 16; position++) begin
      if (magnitude[position]) begin
        exponent = 4'(position);
      end
    end
  end

  assign normalized = magnitude << (4'd15 - exponent);
  assign log_next = {exponent, 8'(normalized >> 7)};

  // Q4.8 log (L7); the capture byte needs no clamp because the exponent is below 16
  always_ff @(posedge clk) begin
    log_magnitude <= log_next;
  end

  assign log_byte = log_next[11:4];

endmodule
