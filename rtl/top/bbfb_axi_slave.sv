module bbfb_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        core_reset_n,
  // address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic  [3:0] s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic  [1:0] s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic  [1:0] s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        write_execute,
  output logic [15:2] write_address,
  output logic [31:0] write_data,
  output logic  [3:0] write_strobe,
  input  logic        write_error,
  output logic        read_pending,
  output logic [15:2] read_address,
  input  logic        read_ready,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic active;
  logic address_held;
  logic data_held;
  logic read_complete;

  // no transfer is accepted in either reset or while one is outstanding
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  assign s_axi_awready = active & core_reset_n & ~address_held & ~s_axi_bvalid;
  assign s_axi_wready = active & core_reset_n & ~data_held & ~s_axi_bvalid;
  assign s_axi_arready = active & core_reset_n & ~read_pending & ~s_axi_rvalid;

  // write channel
  assign write_execute = address_held & data_held;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      if (write_execute) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= (write_error | ~core_reset_n) ? SLVERR : OKAY;
      end else begin
        if (s_axi_awvalid & s_axi_awready) begin
          address_held <= 1'b1;
        end
        if (s_axi_wvalid & s_axi_wready) begin
          data_held <= 1'b1;
        end
        if (s_axi_bready) begin
          s_axi_bvalid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid & s_axi_awready) begin
      write_address <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid & s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // read channel; a core reset ends a waiting read with an error
  assign read_complete = read_pending & (read_ready | ~core_reset_n);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      read_pending <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else if (read_complete) begin
      read_pending <= 1'b0;
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= (read_error | ~core_reset_n) ? SLVERR : OKAY;
    end else begin
      if (s_axi_arvalid & s_axi_arready) begin
        read_pending <= 1'b1;
      end
      if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid & s_axi_arready) begin
      read_address <= s_axi_araddr[15:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_complete) begin
      s_axi_rdata <= core_reset_n ? read_data : 32'd0;
    end
  end

endmodule
