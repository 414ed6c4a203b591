module bbfb_capture (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             axi_aclken,
  input  logic             trigger,
  input  logic      [15:0] every,
  input  logic       [6:0] count,
  input  logic [63:0][9:0] select_list,
  input  logic      [31:0] lane_capture_data,
  input  logic             lane_marker,
  input  logic             read_request,
  input  logic      [10:0] read_word,
  output logic             read_done,
  output logic      [31:0] read_data,
  output logic             done
);

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ISSUED,
    READ_LOAD,
    READ_DONE
  } read_state_t;

  logic [31:0]     bytes;
  logic            marker;
  logic [7:0]      slot;
  logic            armed;
  logic            active;
  logic [15:0]     every_series;
  logic [6:0]      count_series;
  logic [6:0]      entries;
  logic [15:0]     skip;
  logic [7:0]      records;
  logic [6:0]      record;
  logic            collecting;
  logic [6:0]      index;
  logic [63:0]     buffer;
  logic            start_record;
  logic            collect_now;
  logic [6:0]      index_now;
  logic [63:0]     buffer_now;
  logic [6:0]      record_now;
  logic [3:0]      hit;
  logic [3:0]      matched;
  logic [6:0]      index_next;
  logic            word_complete;
  logic            finishing;
  logic [63:0]     word_data;
  logic [63:0]     buffer_next;
  logic            write_request;
  logic [9:0]      write_address;
  logic [63:0]     write_data;
  logic            fill_active;
  logic [6:0]      fill_record;
  logic [2:0]      fill_word;
  logic [63:0]     fill_data;
  logic            turn_end_fill;
  logic            port_write;
  logic            port_read;
  logic            port_fill;
  logic [9:0]      port_address;
  logic [63:0]     port_data;
  logic [1:0]      port_enable;
  read_state_t     read_state;
  logic [63:0]     memory_data [2];
  logic [63:0]     memory_data_q [2];
  logic [63:0]     read_selected;
  logic [639:0]    select_flat;
  logic [7:0]      slot_following;
  logic [63:0]     slot_hit;
  logic [6:0]      window_position [4];
  logic [3:0]      window_hit;
  logic [1:0]      window_lane [4];
  logic [3:0]      first_hit;
  logic [6:0]      index_step [5];
  logic [4:0]      reach;
  logic [1:0]      entry_lane [4];
  logic [3:0]      entry_byte [4];
  logic [7:0]      entry_data [4];

  // lane capture bytes and the lane 0 slot-0 flag, registered at the top
  always_ff @(posedge clk) begin
    bytes <= lane_capture_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker <= 1'b0;
      slot <= 8'd0;
    end else begin
      marker <= lane_marker;
      slot <= lane_marker ? 8'd0 : slot + 8'd1;
    end
  end

  // record series control, evaluated at each slot-0 cycle
  assign start_record = marker & (armed | (active & (skip == 16'd0) & (records != 8'd128)));
  assign collect_now = marker ? start_record : collecting;
  assign index_now = marker ? 7'd0 : index;
  assign buffer_now = marker ? 64'd0 : buffer;
  assign record_now = (marker & armed) ? 7'd0 : (marker ? records[6:0] : record);
  assign entries = (count_series > 7'd64) ? 7'd64 : count_series;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      active <= 1'b0;
      done <= 1'b0;
      every_series <= 16'd1;
      count_series <= 7'd0;
      skip <= 16'd0;
      records <= 8'd0;
    end else begin
      if (trigger) begin
        armed <= 1'b1;
        done <= 1'b0;
        every_series <= (every == 16'd0) ? 16'd1 : every;
        count_series <= count;
      end else if (marker & armed) begin
        armed <= 1'b0;
        active <= 1'b1;
      end else if (active & ~marker & ~collecting & ~fill_active & ~write_request & (records == 8'd128)) begin
        active <= 1'b0;
        done <= 1'b1;
      end
      if (marker & armed) begin
        skip <= every_series - 16'd1;
        records <= 8'd1;
      end else if (start_record) begin
        skip <= every_series - 16'd1;
        records <= records + 8'd1;
      end else if (marker & active & (skip != 16'd0)) begin
        skip <= skip - 16'd1;
      end
    end
  end

  assign select_flat = select_list;

  // every entry compares its slot one cycle ahead, so only one hit bit per entry is selected below
  assign slot_following = (~reset_n | lane_marker) ? 8'd0 : slot + 8'd1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      slot_hit[i] <= select_flat[10*i+2 +: 8] == slot_following;
    end
  end

  // up to four consecutive list entries fall in one slot. They are looked up at the held
  // index and at entry 0 in parallel and the marker picks last, to keep the wide selects
  // on register outputs
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      window_position[t] = index + 7'(t);
      window_hit[t] = (window_position[t] < entries) & slot_hit[window_position[t][5:0]];
      window_lane[t] = select_flat[10*window_position[t][5:0] +: 2];
      first_hit[t] = (7'(t) < entries) & slot_hit[t];
      hit[t] = marker ? first_hit[t] : window_hit[t];
      entry_lane[t] = marker ? select_flat[10*t +: 2] : window_lane[t];
      entry_byte[t] = {1'b0, index_now[2:0]} + 4'(t);
      entry_data[t] = bytes[8*entry_lane[t] +: 8];
    end
  end

  assign matched[0] = collect_now & hit[0];
  assign matched[1] = matched[0] & hit[1];
  assign matched[2] = matched[1] & hit[2];
  assign matched[3] = matched[2] & hit[3];

  // next index and list end for each number of entries taken, chosen by the matches
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      index_step[k] = index_now + 7'(k);
      reach[k] = index_step[k] >= entries;
    end
  end

  always_comb begin
    index_next = index_step[0];
    finishing = collect_now & reach[0];
    for (int k = 1; k < 5; k++) begin
      if (matched[k-1]) begin
        index_next = index_step[k];
        finishing = collect_now & reach[k];
      end
    end
  end

  // the word is complete once its byte 7 is taken
  always_comb begin
    word_complete = 1'b0;
    for (int t = 0; t < 4; t++) begin
      if (matched[t] && (entry_byte[t] == 4'd7)) begin
        word_complete = 1'b1;
      end
    end
  end

  // byte packer: bytes of the current word and of the word after it
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      word_data[8*position +: 8] = buffer_now[8*position +: 8];
      buffer_next[8*position +: 8] = word_complete ? 8'd0 : buffer_now[8*position +: 8];
      for (int t = 0; t < 4; t++) begin
        if (matched[t] && (entry_byte[t] == 4'(position))) begin
          word_data[8*position +: 8] = entry_data[t];
        end
        if (matched[t] && (entry_byte[t] == 4'(position + 8))) begin
          buffer_next[8*position +: 8] = entry_data[t];
        end
        if (matched[t] && !word_complete && (entry_byte[t] == 4'(position))) begin
          buffer_next[8*position +: 8] = entry_data[t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      collecting <= 1'b0;
      index <= 7'd0;
      record <= 7'd0;
      write_request <= 1'b0;
    end else begin
      collecting <= collect_now & ~finishing;
      index <= index_next;
      record <= record_now;
      write_request <= collect_now & word_complete;
    end
  end

  always_ff @(posedge clk) begin
    buffer <= buffer_next;
    write_address <= {record_now, index_now[5:3]};
    write_data <= word_data;
  end

  // the rest of a record is written by the fill engine, lowest priority
  assign turn_end_fill = marker & collecting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_active <= 1'b0;
    end else if (turn_end_fill) begin
      fill_active <= 1'b1;
      fill_record <= record;
      fill_word <= index[5:3];
      fill_data <= buffer;
    end else if (finishing & (index_next != 7'd64)) begin
      fill_active <= 1'b1;
      fill_record <= record_now;
      fill_word <= index_next[5:3];
      fill_data <= buffer_next;
    end else if (port_fill) begin
      fill_active <= fill_word != 3'd7;
      fill_word <= fill_word + 3'd1;
      fill_data <= 64'd0;
    end
  end

  // single port per memory: packer writes, then reads, then fill writes
  assign port_write = write_request;
  assign port_read = ~write_request & read_request & (read_state == READ_IDLE);
  assign port_fill = ~write_request & ~port_read & fill_active;

  always_comb begin
    if (port_write) begin
      port_address = write_address;
      port_data = write_data;
    end else if (port_read) begin
      port_address = read_word[10:1];
      port_data = fill_data;
    end else begin
      port_address = {fill_record, fill_word};
      port_data = fill_data;
    end
  end

  assign port_enable[0] = (port_write | port_read | port_fill) & ~port_address[9];
  assign port_enable[1] = (port_write | port_read | port_fill) & port_address[9];

  for (genvar bank = 0; bank < 2; bank++) begin : g_memory
    bbfb_sram_1p_512x64 u_memory (
      .clk          (clk),
      .enable       (port_enable[bank]),
      .write_enable (~port_read),
      .addr         (port_address[8:0]),
      .write_data   (port_data),
      .read_data    (memory_data[bank])
    );
  end

  // memory outputs go straight into registers
  always_ff @(posedge clk) begin
    memory_data_q[0] <= memory_data[0];
    memory_data_q[1] <= memory_data[1];
  end

  assign read_selected = read_word[10] ? memory_data_q[1] : memory_data_q[0];

  // reply held until an axi_clk edge takes it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_state <= READ_IDLE;
    end else if (!read_request) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (port_read) begin
            read_state <= READ_ISSUED;
          end
        end
        READ_ISSUED: read_state <= READ_LOAD;
        READ_LOAD: read_state <= READ_DONE;
        default: begin
          if (axi_aclken) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_LOAD) begin
      read_data <= read_word[0] ? read_selected[63:32] : read_selected[31:0];
    end
  end

  assign read_done = read_state == READ_DONE;

endmodule
