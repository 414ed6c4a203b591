module bbfb_adc_input (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] adc_data,
  input  logic        adc_marker,
  output logic [31:0] sample_data,
  output logic        sample_marker
);

  always_ff @(posedge clk) begin
    sample_data <= adc_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_marker <= 1'b0;
    end else begin
      sample_marker <= adc_marker;
    end
  end

endmodule
