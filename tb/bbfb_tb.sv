`timescale 1ns/1ps

module bbfb_tb;

  localparam int MAX_CYCLES = 1 << 20;
  localparam int MAX_OPERATIONS = 4096;
  localparam int KICK_LATENCY = 12;
  localparam int XBUS_LATENCY = 2;
  localparam int LATENCY_SPAN = 24;
  localparam int TURN = 256;
  localparam int READOUT_TIMEOUT = 512;
  localparam int SLACK = 32;
  localparam int ADDRESS_WAIT_LIMIT = 64;
  localparam int WRITE_RESPONSE_LIMIT = 64;

  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_READ = 4'd2;
  localparam logic [3:0] KIND_END = 4'd15;
  localparam logic [3:0] RESPONSE_ANY = 4'd15;

  localparam int STIM_RESET = 39;
  localparam int STIM_AXI_RESET = 38;
  localparam int STIM_MARKER = 37;
  localparam int STIM_ACLKEN = 36;

  localparam int KICK_COMPARE = 67;
  localparam int MARKER_COMPARE = 66;

  localparam logic [1:0] PROBE_START = 2'd1;
  localparam logic [1:0] PROBE_EARLY = 2'd2;
  localparam logic [1:0] PROBE_SETTLED = 2'd3;

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_DONE = 1;
  localparam int OUTCOME_ABORTED = 2;

  // design ports
  logic        clk;
  logic        rst_n;
  logic        axi_aclken;
  logic [31:0] adc_data;
  logic        adc_marker;
  logic [63:0] kick_data;
  logic        kick_marker;
  logic [71:0] xbus_in;
  logic [71:0] xbus_out;
  logic        s_axi_aresetn;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case files
  logic [39:0]  stimulus [MAX_CYCLES];
  logic [67:0]  expected_kick [MAX_CYCLES];
  logic [159:0] operations [MAX_OPERATIONS];
  logic [31:0]  meta [4];
  bit           marker_seen [MAX_CYCLES];

  string test_name;
  string folder;
  string file_names [4] = '{"stim.hex", "kick.hex", "ops.hex", "meta.hex"};
  real   period_ns;
  real   half_period;
  real   quarter_period;
  int    cycle_count;
  int    operation_count;
  int    cycle;
  bit    stop;
  int    shown;

  // failure accounting
  int    failures;
  string first_failure;
  int    kick_mismatches;
  int    marker_mismatches;
  int    xbus_mismatches;
  int    axi_mismatches;
  int    protocol_errors;
  int    reset_errors;

  // crossing bus
  logic [71:0] xbus_history [8];
  bit   [4:0]  xbus_candidate;

  // kick figures
  int    compared_cycles;
  int    marker_cycles;
  int    run_start;
  int    run_length;
  int    run_lanes;
  int    best_length;
  int    best_lanes;
  int    best_start;

  // axi master
  bit          axi_reset_seen;
  bit          axi_slave_reset;
  bit          operation_active;
  int          operation_next;
  int          operation_index;
  logic [3:0]  operation_kind;
  logic [3:0]  operation_response;
  logic [15:0] operation_address;
  logic [31:0] operation_data;
  logic [31:0] operation_alternative;
  logic [31:0] operation_mask;
  logic [7:0]  operation_flags;
  bit          aw_done;
  bit          w_done;
  bit          ar_done;
  bit          operation_refused;
  int          refused_writes;
  int          refused_reads;
  int          ready_edge;
  int          ready_edge_before;
  int          address_cycle;
  int          address_wait;
  int          response_wait;
  int          aborted_count;
  int          completed_count;
  int          operation_start [MAX_OPERATIONS];
  int          operation_accept [MAX_OPERATIONS];
  int          operation_outcome [MAX_OPERATIONS];

  // outputs seen in the previous cycle
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_arready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_rvalid;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;

  // marker regularity, for the readout latency bound
  int    last_marker;
  int    last_irregular;
  bit    reset_since_marker;

  // readout coverage
  int    readout_okay_even;
  int    readout_okay_odd;
  int    readout_timeouts;

  // tracker phase error from frequency steps
  logic [31:0] probe_frequency;
  bit          probe_valid;
  int          early_error;
  int          settled_error;
  int          settled_steps;

  // drive run
  logic [15:0] turn_drive;
  bit          turn_drive_valid;
  int          drive_values;
  logic [15:0] first_drive;

  function automatic bit reset_at(int at);
    return at >= 0 && !stimulus[at][STIM_RESET];
  endfunction

  function automatic bit axi_reset_at(int at);
    return at >= 0 && !stimulus[at][STIM_AXI_RESET];
  endfunction

  function automatic bit aclken_at(int at);
    return at >= 0 && stimulus[at][STIM_ACLKEN];
  endfunction

  // the AXI side takes the stretched core reset at axi_clk edge e from rst_n lines e - 2 and e - 3
  function automatic bit axi_core_reset_at(int at);
    return reset_at(at - 2) || reset_at(at - 3);
  endfunction

  function automatic bit core_reset_near(int at);
    return reset_at(at) || reset_at(at - 1) || reset_at(at - 2) || reset_at(at - 3);
  endfunction

  function automatic bit is_readout(logic [15:0] address);
    return address >= 16'h4000 && address <= 16'h5fff;
  endfunction

  function automatic bit is_reset_test();
    return test_name == "reset_core" || test_name == "reset_axi" || test_name == "reset_both";
  endfunction

  task automatic fail(string reason);
    failures++;
    if (failures == 1) begin
      first_failure = reason;
    end
  endtask

  task automatic fatal(string reason);
    $display("ERROR cycle %0d: %s", cycle, reason);
    fail(reason);
    stop = 1;
  endtask

  // case files and plusargs
  task automatic load_case();
    int handle;
    string name;

    period_ns = 8.4;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.4;
    end
    half_period = period_ns / 2.0;
    quarter_period = period_ns / 4.0;
    shown = 8;
    void'($value$plusargs("shown=%d", shown));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    folder = "build/cases";
    void'($value$plusargs("cases=%s", folder));
    folder = {folder, "/", test_name, "/"};

    foreach (meta[index]) begin
      meta[index] = 32'd0;
    end
    foreach (file_names[index]) begin
      name = {folder, file_names[index]};
      handle = $fopen(name, "r");
      if (handle == 0) begin
        fatal({"case file missing: ", name, " (make cases writes it)"});
        return;
      end
      $fclose(handle);
    end
    $readmemh({folder, "meta.hex"}, meta);
    cycle_count = int'(meta[0]);
    if (cycle_count < 64 || cycle_count > MAX_CYCLES) begin
      fatal($sformatf("meta.hex gives %0d cycles, outside 64..%0d", cycle_count, MAX_CYCLES));
      return;
    end
    $readmemh({folder, "stim.hex"}, stimulus, 0, cycle_count - 1);
    $readmemh({folder, "kick.hex"}, expected_kick, 0, cycle_count - 1);
    for (int index = 0; index < MAX_OPERATIONS; index++) begin
      operations[index] = {4'd0, KIND_END, 152'd0};
    end
    $readmemh({folder, "ops.hex"}, operations);
    operation_count = 0;
    while (operation_count < MAX_OPERATIONS && operations[operation_count][127:124] != KIND_END) begin
      operation_count++;
    end
  endtask

  task automatic clear_state();
    failures = 0;
    first_failure = "";
    kick_mismatches = 0;
    marker_mismatches = 0;
    xbus_mismatches = 0;
    axi_mismatches = 0;
    protocol_errors = 0;
    reset_errors = 0;
    stop = 0;
    xbus_candidate = '1;
    compared_cycles = 0;
    marker_cycles = 0;
    probe_frequency = 32'd0;
    probe_valid = 0;
    early_error = 0;
    settled_error = 0;
    settled_steps = 0;
    run_start = 0;
    run_length = 0;
    run_lanes = 0;
    best_length = 0;
    best_lanes = 0;
    best_start = 0;
    axi_reset_seen = 0;
    axi_slave_reset = 0;
    operation_active = 0;
    operation_next = 0;
    operation_index = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    operation_refused = 0;
    refused_writes = 0;
    refused_reads = 0;
    ready_edge = 0;
    ready_edge_before = 0;
    address_cycle = 0;
    address_wait = 0;
    response_wait = 0;
    aborted_count = 0;
    completed_count = 0;
    last_marker = -1;
    last_irregular = -1000000;
    reset_since_marker = 1;
    readout_okay_even = 0;
    readout_okay_odd = 0;
    readout_timeouts = 0;
    turn_drive = 16'd0;
    turn_drive_valid = 0;
    drive_values = 0;
    first_drive = 16'd0;
    foreach (xbus_history[index]) begin
      xbus_history[index] = 72'd0;
    end
    for (int index = 0; index < MAX_OPERATIONS; index++) begin
      operation_start[index] = -1;
      operation_accept[index] = -1;
      operation_outcome[index] = OUTCOME_NONE;
    end
    for (int index = 0; index < MAX_CYCLES; index++) begin
      marker_seen[index] = 0;
    end
    seen_awready = 0;
    seen_wready = 0;
    seen_arready = 0;
    seen_bvalid = 0;
    seen_bresp = 2'd0;
    seen_rvalid = 0;
    seen_rresp = 2'd0;
    seen_rdata = 32'd0;
  endtask

  // inputs for one cycle
  task automatic drive_stimulus(int at);
    logic [39:0] line;

    line = stimulus[at];
    rst_n = line[STIM_RESET];
    s_axi_aresetn = line[STIM_AXI_RESET];
    adc_marker = line[STIM_MARKER];
    axi_aclken = line[STIM_ACLKEN];
    adc_data = line[31:0];
    xbus_in = {$urandom, $urandom, $urandom};
    xbus_history[at % 8] = xbus_in;

    if (!line[STIM_RESET]) begin
      reset_since_marker = 1;
    end
    if (line[STIM_MARKER]) begin
      if (reset_since_marker || last_marker != at - TURN) begin
        last_irregular = at;
      end
      last_marker = at;
      reset_since_marker = 0;
    end
  endtask

  // axi master
  task automatic start_operation();
    logic [159:0] entry;

    entry = operations[operation_next];
    operation_index = operation_next;
    operation_next++;
    operation_kind = entry[127:124];
    operation_response = entry[123:120];
    operation_address = entry[119:104];
    operation_data = entry[103:72];
    operation_alternative = entry[71:40];
    operation_mask = entry[39:8];
    operation_flags = entry[7:0];
    operation_active = 1;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    operation_refused = 0;
    address_wait = 0;
    response_wait = 0;
    operation_start[operation_index] = cycle;
    if (operation_kind == KIND_WRITE) begin
      s_axi_awaddr = operation_address;
      s_axi_wdata = operation_data;
      // a partial write takes its strobes from flags 7:4, else 4'b0011
      s_axi_wstrb = !operation_flags[1] ? 4'hf : (operation_flags[7:4] != 4'h0 ? operation_flags[7:4] : 4'h3);
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
    end else if (operation_kind == KIND_READ) begin
      s_axi_araddr = operation_address;
      s_axi_arvalid = 1;
    end else begin
      fatal($sformatf("ops.hex line %0d has kind %0d", operation_index, operation_kind));
    end
  endtask

  task automatic abort_operation();
    if (operation_active) begin
      operation_outcome[operation_index] = OUTCOME_ABORTED;
      aborted_count++;
      $display("NOTE cycle %0d: op %0d (%0s 0x%04h) cancelled by the AXI reset", cycle, operation_index,
               operation_kind == KIND_WRITE ? "write" : "read", operation_address);
    end
    operation_active = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
  endtask

  task automatic check_response(string kind, logic [1:0] response);
    if (response != 2'b00 && response != 2'b10) begin
      axi_mismatches++;
      $display("ERROR cycle %0d: op %0d %s 0x%04h response %b is neither OKAY nor SLVERR", cycle, operation_index,
               kind, operation_address, response);
      fail("illegal AXI response code");
    end else if (operation_response != RESPONSE_ANY && {2'b00, response} != operation_response) begin
      axi_mismatches++;
      $display("ERROR cycle %0d: op %0d %s 0x%04h response expected %0d got %0d", cycle, operation_index, kind,
               operation_address, operation_response, response);
      fail("AXI response mismatch");
    end
  endtask

  // a transfer taken at the first axi_clk edge of a core reset is refused
  task automatic check_refused(string kind, logic [1:0] response);
    if (!operation_refused) begin
      return;
    end
    if (response != 2'b10) begin
      reset_errors++;
      $display("ERROR cycle %0d: op %0d %s 0x%04h taken at the first edge of a core reset, response %b, expected SLVERR",
               cycle, operation_index, kind, operation_address, response);
      fail("transfer taken in core reset not refused");
    end else if (kind == "write") begin
      refused_writes++;
    end else begin
      refused_reads++;
    end
  endtask

  task automatic complete_write();
    check_response("write", seen_bresp);
    check_refused("write", seen_bresp);
    operation_outcome[operation_index] = OUTCOME_DONE;
    completed_count++;
    operation_active = 0;
  endtask

  // the integral path adds (err << 16) >>> ki_shift to the frequency at each step, so a
  // frequency difference over one step gives the phase error err exactly
  task automatic take_probe(logic [1:0] kind, logic [31:0] frequency);
    int          error;
    int          magnitude;
    logic [31:0] step;

    step = frequency - probe_frequency;
    error = int'((longint'(signed'(step)) <<< meta[3][3:0]) >>> 16);
    magnitude = error < 0 ? -error : error;
    if (kind != PROBE_START && !probe_valid) begin
      fail("frequency probe without a start");
      $display("ERROR cycle %0d: op %0d ends a phase error measurement that has no start", cycle, operation_index);
    end else if (kind == PROBE_EARLY) begin
      early_error = magnitude > early_error ? magnitude : early_error;
    end else if (kind == PROBE_SETTLED) begin
      settled_steps++;
      settled_error = magnitude > settled_error ? magnitude : settled_error;
      if (magnitude > int'(meta[2])) begin
        protocol_errors++;
        $display("ERROR cycle %0d: tracker phase error %0d after settling, tolerance %0d", cycle, error, meta[2]);
        fail("tracker phase error over the tolerance");
      end
    end
    probe_frequency = frequency;
    probe_valid = 1;
  endtask

  task automatic complete_read();
    logic [31:0] got;
    bit          data_good;
    int          latency;
    int          bound;
    int          reset_cycles;
    bit          disturbed;

    check_response("read", seen_rresp);
    check_refused("read", seen_rresp);
    got = seen_rdata & operation_mask;
    data_good = got == (operation_data & operation_mask) || (operation_flags[0] && got == (operation_alternative & operation_mask));
    if (!data_good) begin
      axi_mismatches++;
      if (operation_flags[0]) begin
        $display("ERROR cycle %0d: op %0d read 0x%04h data expected %08h or %08h (mask %08h) got %08h", cycle,
                 operation_index, operation_address, operation_data, operation_alternative, operation_mask, seen_rdata);
      end else begin
        $display("ERROR cycle %0d: op %0d read 0x%04h data expected %08h (mask %08h) got %08h", cycle, operation_index,
                 operation_address, operation_data, operation_mask, seen_rdata);
      end
      fail("AXI read data mismatch");
    end
    if (seen_rresp == 2'b10 && seen_rdata != 32'd0) begin
      axi_mismatches++;
      $display("ERROR cycle %0d: op %0d read 0x%04h SLVERR with data %08h, not 0", cycle, operation_index, operation_address,
               seen_rdata);
      fail("SLVERR read data not 0");
    end
    if (operation_flags[3:2] != 2'd0) begin
      take_probe(operation_flags[3:2], seen_rdata);
    end

    // a readout takes one turn unless a reset or realignment intervenes, else it times out at 512 cycles
    if (is_readout(operation_address)) begin
      latency = cycle - address_cycle;
      reset_cycles = 0;
      for (int at = address_cycle - 3; at < cycle; at++) begin
        reset_cycles += reset_at(at) ? 1 : 0;
      end
      disturbed = last_irregular >= address_cycle - SLACK;
      if (seen_rresp == 2'b00) begin
        bound = disturbed ? READOUT_TIMEOUT + SLACK : TURN + SLACK + reset_cycles;
        if (latency > bound) begin
          protocol_errors++;
          $display("ERROR cycle %0d: op %0d readout 0x%04h took %0d cycles, limit %0d", cycle, operation_index,
                   operation_address, latency, bound);
          fail("readout latency over one turn");
        end
        if (!disturbed && reset_cycles == 0) begin
          if (((operation_address - 16'h4000) >> 5) % 2 == 0) begin
            readout_okay_even++;
          end else begin
            readout_okay_odd++;
          end
        end
      end else begin
        if (latency > READOUT_TIMEOUT + SLACK + reset_cycles) begin
          protocol_errors++;
          $display("ERROR cycle %0d: op %0d readout 0x%04h SLVERR after %0d cycles, limit %0d", cycle, operation_index,
                   operation_address, latency, READOUT_TIMEOUT + SLACK + reset_cycles);
          fail("readout timeout late");
        end
        if (reset_cycles == 0 && latency < READOUT_TIMEOUT) begin
          protocol_errors++;
          $display("ERROR cycle %0d: op %0d readout 0x%04h SLVERR after %0d cycles with no core reset, before the %0d-cycle timeout",
                   cycle, operation_index, operation_address, latency, READOUT_TIMEOUT);
          fail("readout SLVERR before the timeout");
        end
        if (reset_cycles == 0) begin
          readout_timeouts++;
        end
      end
    end
    operation_outcome[operation_index] = OUTCOME_DONE;
    completed_count++;
    operation_active = 0;
  endtask

  // handshakes at this edge, from the outputs seen in the cycle before
  task automatic axi_edge();
    if (cycle == 0 || !aclken_at(cycle - 1)) begin
      return;
    end
    if (axi_reset_at(cycle - 1)) begin
      axi_slave_reset = 1;
      axi_reset_seen = 1;
      return;
    end
    axi_slave_reset = 0;
    if (!axi_reset_seen) begin
      return;
    end

    if (seen_bvalid) begin
      if (operation_active && operation_kind == KIND_WRITE && aw_done && w_done) begin
        complete_write();
      end else begin
        protocol_errors++;
        $display("ERROR cycle %0d: BVALID with no write whose address and data were both accepted", cycle);
        fail("unexpected BVALID");
      end
    end
    if (seen_rvalid) begin
      if (operation_active && operation_kind == KIND_READ && ar_done) begin
        complete_read();
      end else begin
        protocol_errors++;
        $display("ERROR cycle %0d: RVALID with no accepted read", cycle);
        fail("unexpected RVALID");
      end
    end

    if (operation_active && operation_kind == KIND_WRITE) begin
      if (s_axi_awvalid && seen_awready) begin
        aw_done = 1;
        operation_refused |= axi_core_reset_at(cycle);
      end
      if (s_axi_wvalid && seen_wready) begin
        w_done = 1;
        operation_refused |= axi_core_reset_at(cycle);
      end
      if (aw_done && w_done && operation_accept[operation_index] < 0) begin
        operation_accept[operation_index] = cycle;
        address_cycle = cycle;
      end
    end
    if (operation_active && operation_kind == KIND_READ && s_axi_arvalid && seen_arready) begin
      ar_done = 1;
      operation_refused = axi_core_reset_at(cycle);
      operation_accept[operation_index] = cycle;
      address_cycle = cycle;
    end
  endtask

  // master outputs change only right after axi_clk edges, or with the AXI reset
  task automatic axi_drive();
    if (axi_reset_at(cycle)) begin
      abort_operation();
    end else if (cycle > 0 && aclken_at(cycle - 1) && !axi_reset_at(cycle - 1) && axi_reset_seen) begin
      if (aw_done) begin
        s_axi_awvalid = 0;
      end
      if (w_done) begin
        s_axi_wvalid = 0;
      end
      if (ar_done) begin
        s_axi_arvalid = 0;
      end
      if (!operation_active && !stop && operation_next < operation_count && int'(operations[operation_next][159:128]) <= cycle) begin
        start_operation();
      end
    end
  endtask

  // output checks
  task automatic check_kicks();
    logic [67:0] expected;
    int          lanes;

    marker_seen[cycle] = kick_marker;
    expected = expected_kick[cycle];

    // where kick data are not compared after a reset, kick_marker still follows the lanes'
    // slot counters, aligned or free-running
    if (!expected[KICK_COMPARE] && expected[MARKER_COMPARE]) begin
      marker_cycles++;
      if (kick_marker != expected[64]) begin
        marker_mismatches++;
        if (marker_mismatches <= shown) begin
          $display("ERROR cycle %0d: kick_marker expected %0d got %0d after a reset", cycle, expected[64],
                   kick_marker);
        end
        fail("kick_marker mismatch after a reset");
      end
    end

    if (expected[KICK_COMPARE]) begin
      compared_cycles++;
      lanes = 0;
      for (int lane = 0; lane < 4; lane++) begin
        lanes += kick_data[16 * lane +: 16] == expected[16 * lane +: 16] ? 1 : 0;
      end
      if (lanes != 4 || kick_marker != expected[64]) begin
        kick_mismatches++;
        if (kick_mismatches <= shown) begin
          $display("ERROR cycle %0d: kick expected %016h marker %0d got %016h marker %0d", cycle, expected[63:0],
                   expected[64], kick_data, kick_marker);
        end
        fail("kick mismatch");
      end
      if (run_length == 0) begin
        run_start = cycle;
      end
      run_length++;
      run_lanes += lanes;
      if (run_length > best_length) begin
        best_length = run_length;
        best_lanes = run_lanes;
        best_start = run_start;
      end
    end else begin
      run_length = 0;
      run_lanes = 0;
    end

    // the kick output register holds 0 from the edge after the top sees the core reset
    if (reset_at(cycle - 2) && (kick_data != 64'd0 || kick_marker)) begin
      reset_errors++;
      if (reset_errors <= shown) begin
        $display("ERROR cycle %0d: core reset active, kick %016h marker %0d, expected 0", cycle, kick_data,
                 kick_marker);
      end
      fail("kick not 0 in core reset");
    end
  endtask

  task automatic check_xbus();
    if (cycle >= XBUS_LATENCY && xbus_out != xbus_history[(cycle - XBUS_LATENCY) % 8]) begin
      xbus_mismatches++;
      if (xbus_mismatches <= shown) begin
        $display("ERROR cycle %0d: xbus_out expected %018h got %018h", cycle,
                 xbus_history[(cycle - XBUS_LATENCY) % 8], xbus_out);
      end
      fail("xbus_out mismatch");
    end
    if (cycle >= 4) begin
      for (int latency = 1; latency <= 4; latency++) begin
        if (xbus_out != xbus_history[(cycle - latency) % 8]) begin
          xbus_candidate[latency] = 0;
        end
      end
    end
  endtask

  task automatic check_axi_outputs();
    bit axi_edge_before;
    bit readies;

    readies = s_axi_awready || s_axi_wready || s_axi_arready;

    // The readies fall at the first axi_clk edge that sees the core reset and rise at the first
    // edge that no longer sees it, when nothing of their channel is outstanding
    if (cycle > 0 && aclken_at(cycle - 1)) begin
      ready_edge_before = ready_edge;
      ready_edge = cycle;
    end
    if (axi_reset_seen && readies && axi_core_reset_at(ready_edge)) begin
      reset_errors++;
      if (reset_errors <= shown) begin
        $display("ERROR cycle %0d: core reset seen at edge %0d, awready %0d wready %0d arready %0d, expected 0", cycle,
                 ready_edge, s_axi_awready, s_axi_wready, s_axi_arready);
      end
      fail("ready high in core reset");
    end
    if (axi_reset_seen && ready_edge == cycle && axi_core_reset_at(ready_edge_before) && !axi_core_reset_at(cycle)
        && !axi_reset_at(cycle - 1) && !(operation_active && (aw_done || w_done || ar_done)) && !seen_bvalid
        && !seen_rvalid && !(s_axi_awready && s_axi_wready && s_axi_arready)) begin
      reset_errors++;
      if (reset_errors <= shown) begin
        $display("ERROR cycle %0d: core reset no longer seen, awready %0d wready %0d arready %0d, expected 1", cycle,
                 s_axi_awready, s_axi_wready, s_axi_arready);
      end
      fail("ready low after the core reset");
    end
    if (axi_slave_reset && (readies || s_axi_bvalid || s_axi_rvalid)) begin
      reset_errors++;
      if (reset_errors <= shown) begin
        $display("ERROR cycle %0d: AXI reset active, awready %0d wready %0d arready %0d bvalid %0d rvalid %0d, expected 0",
                 cycle, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
      end
      fail("AXI outputs not idle in AXI reset");
    end

    // axi_clk outputs change only at axi_clk edges
    axi_edge_before = aclken_at(cycle - 1);
    if (axi_reset_seen && cycle > 0 && !axi_edge_before) begin
      if (s_axi_bvalid != seen_bvalid || (s_axi_bvalid && s_axi_bresp != seen_bresp)
          || s_axi_rvalid != seen_rvalid || (s_axi_rvalid && (s_axi_rresp != seen_rresp || s_axi_rdata != seen_rdata))) begin
        protocol_errors++;
        if (protocol_errors <= shown) begin
          $display("ERROR cycle %0d: B or R channel changed between axi_clk edges", cycle);
        end
        fail("response channel changed between axi_clk edges");
      end
      if ((s_axi_awready != seen_awready || s_axi_wready != seen_wready || s_axi_arready != seen_arready)) begin
        protocol_errors++;
        if (protocol_errors <= shown) begin
          $display("ERROR cycle %0d: a ready changed between axi_clk edges", cycle);
        end
        fail("ready changed between axi_clk edges");
      end
    end

    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_arready = s_axi_arready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_rvalid = s_axi_rvalid;
    seen_rresp = s_axi_rresp;
    seen_rdata = s_axi_rdata;
  endtask

  // transfer watchdogs, not counting core reset cycles
  task automatic check_progress();
    if (!operation_active || core_reset_near(cycle) || axi_slave_reset) begin
      return;
    end
    if ((operation_kind == KIND_WRITE && !(aw_done && w_done)) || (operation_kind == KIND_READ && !ar_done)) begin
      address_wait++;
      if (address_wait > ADDRESS_WAIT_LIMIT) begin
        fatal($sformatf("watchdog: op %0d 0x%04h not accepted within %0d cycles", operation_index, operation_address,
                        ADDRESS_WAIT_LIMIT));
      end
    end else begin
      response_wait++;
      if (operation_kind == KIND_WRITE && response_wait > WRITE_RESPONSE_LIMIT) begin
        fatal($sformatf("watchdog: op %0d write 0x%04h has no response after %0d cycles", operation_index, operation_address,
                        WRITE_RESPONSE_LIMIT));
      end
      if (operation_kind == KIND_READ && response_wait > READOUT_TIMEOUT + 2 * SLACK) begin
        fatal($sformatf("watchdog: op %0d read 0x%04h has no response after %0d cycles", operation_index, operation_address,
                        READOUT_TIMEOUT + 2 * SLACK));
      end
    end
  endtask

  // with zero taps every kick of a turn carries the same drive value
  task automatic check_drive();
    if (!expected_kick[cycle][KICK_COMPARE]) begin
      turn_drive_valid = 0;
      return;
    end
    if (kick_marker) begin
      if (drive_values == 0) begin
        first_drive = kick_data[15:0];
        drive_values = 1;
      end else if (drive_values == 1 && kick_data[15:0] != first_drive) begin
        drive_values = 2;
      end
      turn_drive = kick_data[15:0];
      turn_drive_valid = 1;
    end
    if (turn_drive_valid && kick_data != {4{turn_drive}}) begin
      protocol_errors++;
      if (protocol_errors <= shown) begin
        $display("ERROR cycle %0d: drive run kicks %016h differ from the turn's drive %04h", cycle, kick_data,
                 turn_drive);
      end
      fail("drive changed within a turn");
    end
  endtask

  // figures and verdict
  task automatic finish_run();
    bit [LATENCY_SPAN:1] candidate;
    int                  clean_markers;
    int                  kick_latency;
    int                  xbus_latency;
    int                  milli;
    bit                  clean;
    int                  reset_end;
    int                  power_up_end;
    bit                  served;

    if (!stop || failures == 0) begin
      if (operation_active) begin
        fail($sformatf("op %0d 0x%04h still outstanding at the end", operation_index, operation_address));
        $display("ERROR op %0d 0x%04h still outstanding at the end", operation_index, operation_address);
      end
      if (operation_next < operation_count) begin
        fail($sformatf("%0d ops never started", operation_count - operation_next));
        $display("ERROR %0d ops never started (first at issue cycle %0d)", operation_count - operation_next,
                 int'(operations[operation_next][159:128]));
      end
    end

    // kick latency is one distance that holds for every marker outside reset
    candidate = '1;
    clean_markers = 0;
    for (int at = 4; at + LATENCY_SPAN < cycle_count && at + LATENCY_SPAN < cycle; at++) begin
      if (stimulus[at][STIM_MARKER]) begin
        clean = 1;
        for (int other = at - 4; other <= at + LATENCY_SPAN; other++) begin
          clean &= !reset_at(other);
        end
        for (int other = at + 1; other <= at + LATENCY_SPAN; other++) begin
          clean &= expected_kick[other][KICK_COMPARE];
        end
        if (clean) begin
          clean_markers++;
          for (int latency = 1; latency <= LATENCY_SPAN; latency++) begin
            candidate[latency] &= marker_seen[at + latency];
          end
        end
      end
    end
    kick_latency = 0;
    for (int latency = LATENCY_SPAN; latency >= 1; latency--) begin
      if (candidate[latency]) begin
        kick_latency = latency;
      end
    end
    if (clean_markers == 0) begin
      fail("no marker outside reset to measure the kick latency");
      $display("ERROR no marker outside reset to measure the kick latency");
      kick_latency = 99;
    end else if (kick_latency != KICK_LATENCY) begin
      fail("kick latency not 12 at every marker");
      $display("ERROR kick latency from %0d markers: %0d, expected %0d at every marker", clean_markers,
               kick_latency, KICK_LATENCY);
      if (kick_latency == 0) begin
        kick_latency = 99;
      end
    end

    xbus_latency = 0;
    for (int latency = 4; latency >= 1; latency--) begin
      if (xbus_candidate[latency]) begin
        xbus_latency = latency;
      end
    end
    if (xbus_latency != XBUS_LATENCY) begin
      fail("xbus latency not 2");
      $display("ERROR crossing bus latency measured %0d, expected %0d", xbus_latency, XBUS_LATENCY);
      if (xbus_latency == 0) begin
        xbus_latency = 99;
      end
    end

    // lane kicks that match the model per cycle, over the longest compared stretch
    milli = best_length == 0 ? 0 : int'((longint'(best_lanes) * 1000) / best_length);
    if (compared_cycles == 0) begin
      fail("kick.hex compares no cycle");
      $display("ERROR kick.hex compares no cycle");
    end
    if (meta[1] != 32'd0 && milli != int'(meta[1])) begin
      fail("samples per cycle below the expected figure");
      $display("ERROR samples per cycle %0d.%03d, expected %0d.%03d", milli / 1000, milli % 1000,
               meta[1] / 1000, meta[1] % 1000);
    end

    // run-specific coverage
    if (is_reset_test()) begin
      power_up_end = 0;
      while (power_up_end < cycle_count && (reset_at(power_up_end) || axi_reset_at(power_up_end))) begin
        power_up_end++;
      end
      reset_end = -100;
      for (int at = power_up_end + 1; at < cycle_count && at < cycle; at++) begin
        if ((reset_at(at - 1) && !reset_at(at)) || (axi_reset_at(at - 1) && !axi_reset_at(at))) begin
          if (at > reset_end + 4) begin
            served = 0;
            for (int index = 0; index < operation_next; index++) begin
              if (operation_start[index] >= at && operation_start[index] <= at + 4 && operation_outcome[index] == OUTCOME_DONE
                  && operation_accept[index] >= 0 && operation_accept[index] - operation_start[index] <= 8) begin
                served = 1;
              end
            end
            if (!served) begin
              fail("no access completes in the first cycles after a reset");
              $display("ERROR reset ending at cycle %0d: no access starts within 4 cycles, is accepted within 8 and completes",
                       at);
            end
          end
          reset_end = at;
        end
      end
    end
    if (test_name == "reset_core" && (refused_writes == 0 || refused_reads == 0)) begin
      fail("reset_core run has no transfer refused at the first edge of a core reset");
      $display("ERROR reset_core run refused %0d writes and %0d reads at the first edge of a core reset, both needed",
               refused_writes, refused_reads);
    end
    if (test_name == "readout" && (readout_okay_even == 0 || readout_okay_odd == 0)) begin
      fail("readout run misses even or odd slots");
      $display("ERROR readout run answered %0d even-slot and %0d odd-slot reads, both needed", readout_okay_even,
               readout_okay_odd);
    end
    if (test_name == "marker" && readout_timeouts == 0) begin
      fail("marker run has no readout timeout");
      $display("ERROR marker run ended no readout with the 512-cycle timeout");
    end
    if (meta[2] != 32'd0) begin
      if (settled_steps == 0 || early_error <= int'(meta[2])) begin
        fail("tracker convergence not shown");
        $display("ERROR tracker: %0d settled steps, early phase error %0d, both needed above 0 and the tolerance %0d",
                 settled_steps, early_error, meta[2]);
      end
      $display("run %s: tracker phase error %0d early, at most %0d over %0d settled steps, tolerance %0d", test_name,
               early_error, settled_error, settled_steps, meta[2]);
    end
    if (test_name == "drive" && drive_values < 2) begin
      fail("drive run shows no drive change");
      $display("ERROR drive run saw %0d distinct drive values at turn starts, at least 2 needed", drive_values);
    end

    $display("run %s: %0d cycles, %0d kick cycles compared, %0d kick mismatches, %0d xbus mismatches",
             test_name, cycle, compared_cycles, kick_mismatches, xbus_mismatches);
    $display("run %s: %0d cycles with kick_marker compared alone, %0d mismatches", test_name, marker_cycles,
             marker_mismatches);
    $display("run %s: %0d ops, %0d completed, %0d cancelled by AXI reset, %0d response or data mismatches, %0d protocol and %0d reset errors",
             test_name, operation_count, completed_count, aborted_count, axi_mismatches, protocol_errors,
             reset_errors);
    $display("run %s: kick latency from %0d markers, steady window cycles %0d..%0d", test_name, clean_markers,
             best_start, best_start + best_length - 1);
    $display("FIGURE samples_per_cycle %0d.%03d", milli / 1000, milli % 1000);
    $display("FIGURE kick_latency_cycles %0d", kick_latency);
    $display("FIGURE xbus_latency_cycles %0d", xbus_latency);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d failed checks)", first_failure, failures);
    end
    $finish;
  endtask

  initial begin
    clk = 0;
    rst_n = 0;
    axi_aclken = 0;
    adc_data = 32'd0;
    adc_marker = 0;
    xbus_in = 72'd0;
    s_axi_aresetn = 0;
    s_axi_awaddr = 16'd0;
    s_axi_awvalid = 0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = 16'd0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 10'd0;
    cycle = 0;

    clear_state();
    load_case();
    if (stop) begin
      finish_run();
    end
    drive_stimulus(0);

    fork
      forever #(half_period) clk = ~clk;
      begin
        #((cycle_count + 64) * period_ns);
        $display("ERROR watchdog: the run did not end after %0d cycles", cycle_count + 64);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    for (cycle = 0; cycle < cycle_count && !stop; cycle++) begin
      @(posedge clk);
      #(quarter_period);
      axi_edge();
      drive_stimulus(cycle);
      axi_drive();
      #(half_period);
      check_kicks();
      check_xbus();
      check_axi_outputs();
      check_progress();
      if (test_name == "drive") begin
        check_drive();
      end
    end
    finish_run();
  end

endmodule
