module bbfb_history #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic [7:0]           read_addr,
  input  logic [7:0]           sample,
  input  logic                 warm,
  input  logic                 write_enable,
  input  logic [7:0]           write_addr,
  output logic [TAPS-1:1][7:0] past_samples
);

  localparam int OLDER_BYTES = TAPS - 5;

  logic [31:0]                recent_read_data;
  logic [31:0]                older_read_data;
  logic [31:0]                recent_word;
  logic [8*OLDER_BYTES-1:0]   older_word;
  logic [31:8*OLDER_BYTES]    unused_older_bytes;
  logic [8*TAPS-9:0]          history;
  logic [31:0]                recent_write_data;
  logic [31:0]                older_write_data;

  // x(n-1)..x(n-4) in the recent word, x(n-5).. in the older word
  bbfb_sram_2p_256x32 u_recent (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_addr    (read_addr),
    .read_data    (recent_read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (recent_write_data)
  );

  bbfb_sram_2p_256x32 u_older (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_addr    (read_addr),
    .read_data    (older_read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (older_write_data)
  );

  // read data registers (L2)
  always_ff @(posedge clk) begin
    recent_word <= recent_read_data;
    older_word <= older_read_data[8*OLDER_BYTES-1:0];
  end

  assign unused_older_bytes = older_read_data[31:8*OLDER_BYTES];

  // warm-up zeroing
  assign history = warm ? '0 : {older_word, recent_word};
  assign past_samples = history;

  // shift by one turn and write back
  assign recent_write_data = {history[23:0], sample};
  assign older_write_data = 32'(history[8*TAPS-17:24]);

endmodule
