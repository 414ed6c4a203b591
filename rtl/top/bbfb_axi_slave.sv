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

  logic address_held;
  logic data_held;
  logic write_refused;
  logic read_refused;
  logic address_taken;
  logic data_taken;
  logic read_taken;
  logic write_complete;
  logic read_complete;
  logic address_held_next;
  logic data_held_next;
  logic write_refused_next;
  logic bvalid_next;
  logic read_pending_next;
  logic read_refused_next;
  logic rvalid_next;

  assign address_taken = s_axi_awvalid & s_axi_awready;
  assign data_taken = s_axi_wvalid & s_axi_wready;
  assign read_taken = s_axi_arvalid & s_axi_arready;

  // a refused write completes without reaching the registers
  assign write_complete = address_held & data_held;
  assign write_execute = write_complete & ~write_refused;
  assign read_complete = read_refused | (read_pending & (read_ready | ~core_reset_n));

  // channel state after this axi_clk edge
  always_comb begin
    address_held_next = address_held | address_taken;
    data_held_next = data_held | data_taken;
    write_refused_next = write_refused | (~core_reset_n & (address_taken | data_taken));
    bvalid_next = s_axi_bvalid & ~s_axi_bready;
    if (write_complete) begin
      address_held_next = 1'b0;
      data_held_next = 1'b0;
      write_refused_next = 1'b0;
      bvalid_next = 1'b1;
    end
    read_pending_next = read_pending | (read_taken & core_reset_n);
    read_refused_next = read_refused | (read_taken & ~core_reset_n);
    rvalid_next = s_axi_rvalid & ~s_axi_rready;
    if (read_complete) begin
      read_pending_next = 1'b0;
      read_refused_next = 1'b0;
      rvalid_next = 1'b1;
    end
    if (!axi_reset_n) begin
      address_held_next = 1'b0;
      data_held_next = 1'b0;
      write_refused_next = 1'b0;
      bvalid_next = 1'b0;
      read_pending_next = 1'b0;
      read_refused_next = 1'b0;
      rvalid_next = 1'b0;
    end
  end

  // The readies are plain axi_clk registers, so they fall only at the first edge that sees the
  // core reset. A handshake at that edge is still taken and then refused.
  always_ff @(posedge axi_clk) begin
    address_held <= address_held_next;
    data_held <= data_held_next;
    write_refused <= write_refused_next;
    s_axi_bvalid <= bvalid_next;
    read_pending <= read_pending_next;
    read_refused <= read_refused_next;
    s_axi_rvalid <= rvalid_next;
    s_axi_awready <= axi_reset_n & core_reset_n & ~address_held_next & ~bvalid_next;
    s_axi_wready <= axi_reset_n & core_reset_n & ~data_held_next & ~bvalid_next;
    s_axi_arready <= axi_reset_n & core_reset_n & ~read_pending_next & ~rvalid_next;
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_bresp <= OKAY;
    end else if (write_complete) begin
      s_axi_bresp <= (write_refused | write_error | ~core_reset_n) ? SLVERR : OKAY;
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

  // read channel, a core reset ends a waiting read with an error
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_rresp <= OKAY;
    end else if (read_complete) begin
      s_axi_rresp <= (read_refused | read_error | ~core_reset_n) ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!read_pending) begin
      read_address <= s_axi_araddr[15:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_complete) begin
      s_axi_rdata <= (core_reset_n & ~read_refused) ? read_data : 32'd0;
    end
  end

endmodule
