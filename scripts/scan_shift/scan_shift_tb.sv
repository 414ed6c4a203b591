module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int EXTRA = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `DUT dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift clock, 40 ns
  always #20 clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int errors [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [31:0] lfsr = 32'h1;
  int cycles;
  int value;
  int failed;

  initial begin
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      invert[k] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", k), value))
        length[k] = value;
      if ($value$plusargs($sformatf("invert%0d=%%d", k), value))
        invert[k] = value[0];
      errors[k] = 0;
      if (length[k] + EXTRA > cycles)
        cycles = length[k] + EXTRA;
    end

    // before edge n the output shows the bit sent before edge n - length
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] > 0 && n >= length[k] && n < length[k] + EXTRA) begin
          if (scan_out[k] !== (sent[n - length[k]][k] ^ invert[k]))
            errors[k]++;
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[k] = lfsr[0];
      end
      sent.push_back(scan_in);
      @(negedge clk);
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > 0) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong", k, length[k], errors[k], EXTRA);
        if (errors[k] > 0)
          failed = 1;
      end
    end
    if (failed)
      $display("SHIFT FAIL");
    else
      $display("SHIFT PASS");
    $finish;
  end

endmodule
