module bbfb_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        top_reset_n,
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

  logic address_held;
  logic data_held;
  logic read_complete;
  logic address_held_next;
  logic data_held_next;
  logic bvalid_next;
  logic read_pending_next;
  logic rvalid_next;
  logic address_open;
  logic data_open;
  logic read_open;
  logic ready_reset_n;

  // channel state after this axi_clk edge
  assign write_execute = address_held & data_held;
  assign read_complete = read_pending & (read_ready | ~core_reset_n);

  always_comb begin
    address_held_next = address_held | (s_axi_awvalid & s_axi_awready);
    data_held_next = data_held | (s_axi_wvalid & s_axi_wready);
    bvalid_next = s_axi_bvalid & ~s_axi_bready;
    if (write_execute) begin
      address_held_next = 1'b0;
      data_held_next = 1'b0;
      bvalid_next = 1'b1;
    end
    read_pending_next = read_pending | (s_axi_arvalid & s_axi_arready);
    rvalid_next = s_axi_rvalid & ~s_axi_rready;
    if (read_complete) begin
      read_pending_next = 1'b0;
      rvalid_next = 1'b1;
    end
    if (!axi_reset_n) begin
      address_held_next = 1'b0;
      data_held_next = 1'b0;
      bvalid_next = 1'b0;
      read_pending_next = 1'b0;
      rvalid_next = 1'b0;
    end
  end

  // a channel is open while the AXI reset is off and no transfer of it is outstanding
  always_ff @(posedge axi_clk) begin
    address_held <= address_held_next;
    data_held <= data_held_next;
    s_axi_bvalid <= bvalid_next;
    read_pending <= read_pending_next;
    s_axi_rvalid <= rvalid_next;
    address_open <= axi_reset_n & ~address_held_next & ~bvalid_next;
    data_open <= axi_reset_n & ~data_held_next & ~bvalid_next;
    read_open <= axi_reset_n & ~read_pending_next & ~rvalid_next;
  end

  // copy of the stretched core reset for the readies only. It can fall between axi_clk
  // edges, and its path to the pins needs the early clock branch of the port registers
  always_ff @(posedge clk) begin
    ready_reset_n <= rst_n & top_reset_n;
  end

  assign s_axi_awready = ready_reset_n & address_open;
  assign s_axi_wready = ready_reset_n & data_open;
  assign s_axi_arready = ready_reset_n & read_open;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_bresp <= OKAY;
    end else if (write_execute) begin
      s_axi_bresp <= (write_error | ~core_reset_n) ? SLVERR : OKAY;
    end
  end

  // address and data follow the bus until held, which keeps the readies off these enables
  always_ff @(posedge axi_clk) begin
    if (!address_held) begin
      write_address <= s_axi_awaddr[15:2];
    end
    if (!data_held) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // read channel; a core reset ends a waiting read with an error
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_rresp <= OKAY;
    end else if (read_complete) begin
      s_axi_rresp <= (read_error | ~core_reset_n) ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!read_pending) begin
      read_address <= s_axi_araddr[15:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_complete) begin
      s_axi_rdata <= core_reset_n ? read_data : 32'd0;
    end
  end

endmodule
