`timescale 1ns/1ps

module four_state_tb;

  localparam int TURNS = 4;
  localparam int SETTLE = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_aclken = 1'b0;
  logic [31:0] adc_data = '0;
  logic        adc_marker = 1'b0;
  logic [63:0] kick_data;
  logic        kick_marker;
  logic [71:0] xbus_in = 'x;
  logic [71:0] xbus_out;
  logic        s_axi_aresetn = 1'b1;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic  [3:0] s_axi_wstrb = 4'hf;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic  [1:0] s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic  [1:0] s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic  [9:0] scan_out;

  bbfb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclken    (axi_aclken),
    .adc_data      (adc_data),
    .adc_marker    (adc_marker),
    .kick_data     (kick_data),
    .kick_marker   (kick_marker),
    .xbus_in       (xbus_in),
    .xbus_out      (xbus_out),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  always #4.2 clk = ~clk;

  // inputs change 1 ns after the edge that ends each cycle
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    axi_aclken <= #1 ~axi_aclken;
  end

  // waits for the next clk edge that is also an axi_clk edge
  task automatic axi_edge();
    logic open;
    do begin
      open = axi_aclken;
      @(posedge clk);
    end while (!open);
    #1;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      logic address_taken;
      logic data_taken;
      address_taken = s_axi_awready;
      data_taken = s_axi_wready;
      axi_edge();
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
    end
    while (!s_axi_bvalid)
      axi_edge();
    axi_edge();
  endtask

  task automatic axi_read(input logic [15:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arvalid) begin
      logic taken;
      taken = s_axi_arready;
      axi_edge();
      if (taken)
        s_axi_arvalid = 1'b0;
    end
    while (!s_axi_rvalid)
      axi_edge();
    axi_edge();
  endtask

  // both resets at their minimum length, rst_n low at one clk edge and
  // s_axi_aresetn low at one axi_clk edge
  int reset_cycle = 6;
  int check_from;
  int xbus_from;
  initial begin
    check_from = reset_cycle + SETTLE;
    xbus_from = 1 << 30;
    wait (cycle == reset_cycle);
    #1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    s_axi_aresetn = 1'b1;
  end

  // sample stream, a marker every 256 cycles from a few cycles after reset
  logic [31:0] lfsr = 32'h1;
  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (cycle > reset_cycle) begin
      adc_data <= #1 lfsr;
      adc_marker <= #1 (cycle - reset_cycle) % 256 == 20;
      xbus_in <= #1 {lfsr[7:0], lfsr, lfsr};
      if (xbus_from > cycle + 3)
        xbus_from <= cycle + 3;
    end
  end

  // register traffic during the first turns
  initial begin
    wait (cycle == reset_cycle + 40);
    axi_edge();
    axi_write(16'h000c, 32'h2);
    axi_read(16'h0000);
    axi_read(16'h0008);
    axi_read(16'h4000);
  end

  // control outputs checked in the middle of every cycle
  int errors = 0;
  always @(negedge clk) begin
    if (cycle >= check_from) begin
      if ($isunknown(kick_marker) || $isunknown(kick_data) || $isunknown(s_axi_awready)
          || $isunknown(s_axi_wready) || $isunknown(s_axi_arready) || $isunknown(s_axi_bvalid)
          || $isunknown(s_axi_rvalid) || $isunknown(s_axi_bresp) || $isunknown(s_axi_rresp)) begin
        if (errors < 10)
          $display("cycle %0d: unknown control output: kick_marker %b kick_data %h awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b",
                   cycle, kick_marker, kick_data, s_axi_awready, s_axi_wready, s_axi_arready,
                   s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp);
        errors++;
      end
      if (cycle >= xbus_from && $isunknown(xbus_out)) begin
        if (errors < 10)
          $display("cycle %0d: unknown xbus_out %h", cycle, xbus_out);
        errors++;
      end
    end
  end

  initial begin
    wait (cycle == reset_cycle + 20 + 256 * TURNS);
    $display("%0d cycles checked from cycle %0d, %0d with an unknown control output",
             cycle - check_from, check_from, errors);
    if (errors > 0)
      $display("FOUR STATE FAIL");
    else
      $display("FOUR STATE PASS");
    $finish;
  end

endmodule
