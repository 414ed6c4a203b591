module bbfb_dithered_round #(
  parameter int FRACTION_SHIFT = 4
) (
  input  logic [29:0]                    product,
  input  logic [4:0]                     shift,
  input  logic [15:0]                    dither,
  output logic [FRACTION_SHIFT+13:0]     integer_part,
  output logic                           round_up
);

  logic signed [FRACTION_SHIFT+29:0] scaled;

  // product with 16 fraction bits, scaled by 2^-shift
  assign scaled = $signed({product, FRACTION_SHIFT'(0)}) >>> shift;
  assign integer_part = scaled[FRACTION_SHIFT+29:16];

  // fraction + dither carries out of 16 bits
  assign round_up = scaled[15:0] > ~dither;

endmodule
