module pcl_slice_tb;

  // REGISTER MAP
  localparam logic [15:0] CTRL_ADDRESS = 16'h000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h004;
  localparam logic [15:0] LOST_CLEAR_ADDRESS = 16'h008;
  localparam logic [15:0] PARAMS_ADDRESS = 16'h00C;
  localparam logic [15:0] LOAD_ADDRESS = 16'h010;
  localparam logic [15:0] DATA_ADDRESS = 16'h020;

  localparam logic [31:0] W_EN = 32'h1;
  localparam logic [31:0] W_ISO = 32'h2;
  localparam logic [31:0] W_PWR_REQ = 32'h4;
  localparam logic [31:0] HOLD = 32'h8;

  localparam logic [31:0] EMPTY = 32'h1;
  localparam logic [31:0] W_IDLE = 32'h2;
  localparam logic [31:0] W_ACK = 32'h4;
  localparam logic [31:0] W_LOST = 32'h8;
  localparam logic [31:0] W_RESET = 32'h10;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // LIMITS
  localparam int MAX_KEYS = 4096;
  localparam int MAX_LOADS = 2048;
  localparam int MAX_ERRORS = 20;
  localparam int AXI_TIMEOUT = 4000;          // aclk cycles for one handshake
  localparam int PROGRESS_TIMEOUT = 20000;    // clk cycles without a result while one is owed
  localparam int WATCHDOG_CYCLES = 1500000;
  localparam int NO_SWITCH = 32'h7fff_ffff;

  // PORTS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic [127:0] key_data = '0;
  logic key_valid = 1'b0;
  logic key_ready;
  logic [31:0] result_data;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic w_pwr_req;
  logic w_pwr_ack;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pcl_slice dut (
    .clk          (clk),
    .aclk         (aclk),
    .rst_n        (rst_n),
    .aresetn      (aresetn),
    .key_data     (key_data),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .w_pwr_req    (w_pwr_req),
    .w_pwr_ack    (w_pwr_ack),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  longint period_ps = 943;
  longint low_ps = 471;
  longint cycle = 0;
  int error_count = 0;
  string first_error = "";

  // FAILURES
  // A failure is only queued where it is found. Verilator copies a function into every place that calls it, so
  // printing is left to one process.
  string failures [$];
  realtime failure_times [$];
  int failures_found = 0;
  int failures_reported = 0;
  bit stop_requested = 1'b0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    failures.push_back(message);
    failure_times.push_back($realtime);
    failures_found++;
  endfunction

  function automatic void fail_and_stop(input string message);
    fail(message);
    stop_requested = 1'b1;
  endfunction

  task automatic report_failures();
    while (failures.size() != 0) begin
      error_count++;
      if (error_count == 1)
        first_error = failures[0];
      if (error_count <= MAX_ERRORS)
        $display("BENCH FAIL at %0.3f ns: %s", failure_times[0], failures[0]);
      void'(failures.pop_front());
      void'(failure_times.pop_front());
      failures_reported++;
    end
  endtask

  // Every rising edge of clk that time has passed must have been seen, in a failing run too.
  task automatic check_clock_edges();
    real now_ns;
    longint now_ps;
    longint edges;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    edges = (now_ps < low_ps) ? 0 : (now_ps - low_ps) / period_ps + 1;
    if (edges != cycle) begin
      error_count++;
      if (error_count == 1)
        first_error = "the simulation lost rising edges of clk";
      $display("BENCH FAIL at %0.3f ns: the simulation saw %0d rising edges of clk, where the clock gives %0d", now_ns,
               cycle, edges);
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    report_failures();
    check_clock_edges();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  initial begin : failure_reporter
    while (!finished) begin
      wait (failures_found != failures_reported || stop_requested);
      report_failures();
      if (stop_requested || error_count >= MAX_ERRORS)
        finish_run();
    end
  end

  // CLOCKS
  // Both clocks rise together; aclk toggles on every rising edge of clk.
  initial begin : clock_generator
    real low_ns;
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = longint'(period_ns * 1000.0);
    low_ps = period_ps / 2;
    low_ns = (period_ps / 2) / 1000.0;
    high_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;


  initial begin : watchdog
    real limit_ns;
    if (!$value$plusargs("period_ns=%f", limit_ns))
      limit_ns = 0.943;
    #(limit_ns * WATCHDOG_CYCLES);
    fail_and_stop($sformatf("watchdog: the run passed %0d cycles (%0d keys taken, %0d results, %0d owed, %0d AXI %s)",
                            WATCHDOG_CYCLES, keys_total, results_total, expect_index.size(), axi_accept_count,
                            "accesses"));
  end

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : int'(random_next() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // CASE FILES
  string main_name = "";
  int main_load_count = 0;
  int main_key_count = 0;
  logic [159:0] main_load [MAX_LOADS];
  logic [127:0] main_key [MAX_KEYS];
  logic [31:0] main_expect [MAX_KEYS];
  logic [7:0] main_fetches [MAX_KEYS];

  string alternative_name = "";
  int alternative_load_count = 0;
  int alternative_key_count = 0;
  logic [159:0] alternative_load [MAX_LOADS];
  logic [127:0] alternative_key [MAX_KEYS];
  logic [31:0] alternative_expect [MAX_KEYS];

  function automatic string case_file(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  function automatic bit readable(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic case_read(input string name, input bit alternative);
    logic [31:0] counts [2];
    string files [5];
    int loads;
    int keys;
    files = '{"count.hex", "load.hex", "keys.hex", "expect.hex", "fetches.hex"};
    foreach (files[i])
      if (!readable(case_file(name, files[i]))) begin
        fail_and_stop($sformatf("case file %s cannot be read", case_file(name, files[i])));
        return;
      end
    counts = '{32'd0, 32'd0};
    $readmemh(case_file(name, "count.hex"), counts, 0, 1);
    loads = int'(counts[0]);
    keys = int'(counts[1]);
    if (loads < 1 || loads > MAX_LOADS || keys < 1 || keys > MAX_KEYS) begin
      fail_and_stop($sformatf("case %s: count.hex gives %0d loads and %0d keys", name, loads, keys));
      return;
    end
    if (alternative) begin
      alternative_name = name;
      alternative_load_count = loads;
      alternative_key_count = keys;
      $readmemh(case_file(name, "load.hex"), alternative_load, 0, loads - 1);
      $readmemh(case_file(name, "keys.hex"), alternative_key, 0, keys - 1);
      $readmemh(case_file(name, "expect.hex"), alternative_expect, 0, keys - 1);
    end else begin
      main_name = name;
      main_load_count = loads;
      main_key_count = keys;
      $readmemh(case_file(name, "load.hex"), main_load, 0, loads - 1);
      $readmemh(case_file(name, "keys.hex"), main_key, 0, keys - 1);
      $readmemh(case_file(name, "expect.hex"), main_expect, 0, keys - 1);
      $readmemh(case_file(name, "fetches.hex"), main_fetches, 0, keys - 1);
      for (int i = 0; i < keys; i++)
        if (main_expect[i][7:0] !== main_key[i][111:104] || main_expect[i][31:26] !== 6'd0) begin
          fail_and_stop($sformatf("case %s: expect.hex line %0d does not fit key %0d", name, i + 1, i));
          return;
        end
    end
    $display("case %s: %0d load lines, %0d keys", name, loads, keys);
  endtask

  // Word key of a load line: target * 1024 + address.
  function automatic int word_key(input logic [31:0] command);
    return int'(command[11:10]) * 1024 + int'(command[9:0]);
  endfunction

  function automatic bit is_node(input int key);
    return key < 1024;
  endfunction

  function automatic logic [31:0] load_command(input int key, input bit pipe_w, input bit readback);
    logic [31:0] command;
    command = '0;
    command[9:0] = key[9:0];
    command[11:10] = key[11:10];
    command[12] = pipe_w;
    command[13] = readback;
    return command;
  endfunction

  // KEY SOURCE AND RESULT CHECKER
  bit source_on = 1'b0;
  int source_count = 0;            // keys of this phase taken, the index of the key on offer
  int source_limit = 0;
  int gap_percent = 0;
  bit sink_on = 1'b1;
  int ready_percent = 100;
  bit progress_watch = 1'b1;
  int switch_index = NO_SWITCH;    // keys from here on are judged by the alternative case
  int expect_index [$];
  longint expect_cycle [$];
  int phase_results = 0;
  longint results_total = 0;
  longint keys_total = 0;
  longint last_latency = 0;
  longint last_progress_cycle = 0;
  longint last_key_cycle = 0;
  int measure_start = -1;
  int measure_end = -1;
  longint measure_start_cycle = 0;
  longint measure_end_cycle = 0;
  realtime measure_start_time = 0;
  realtime measure_end_time = 0;
  longint completion_cycle [$];    // cycle of each result from measure_start to measure_end
  bit key_fire = 1'b0;
  bit result_fire = 1'b0;
  logic [31:0] result_seen = '0;
  bit result_stalled = 1'b0;
  logic [31:0] stalled_result = '0;
  longint reset_assert_cycle = 0;
  longint reset_release_cycle = -100;

  function automatic logic [31:0] expected_result(input int index);
    if (index >= switch_index)
      return alternative_expect[index % alternative_key_count];
    return main_expect[index % main_key_count];
  endfunction

  function automatic string result_text(input logic [31:0] word);
    return $sformatf("%08h (tag %0d rule %0d action %0d hit %0d error %0d)", word, word[7:0], word[15:8],
                     word[23:16], word[24], word[25]);
  endfunction

  // TRANSFERS WHILE THE CORE IS IN RESET
  // With rst_n changed at a falling clk edge, the core is reset at the clk
  // edges from the fifth after the fall to the fourth after the rise. No port
  // may take a transfer at one of them.
  function automatic bit core_in_reset_at(input longint edge_index);
    if (reset_assert_cycle > reset_release_cycle)
      return edge_index >= reset_assert_cycle + 5;
    return edge_index >= reset_assert_cycle + 5 && edge_index <= reset_release_cycle + 4;
  endfunction

  function automatic bit core_running_at(input longint edge_index);
    if (reset_assert_cycle > reset_release_cycle)
      return reset_release_cycle >= 0 && edge_index < reset_assert_cycle + 5;
    return edge_index > reset_release_cycle + 4;
  endfunction

  always @(posedge clk) begin : reset_key_monitor
    if (core_in_reset_at(cycle + 1) && key_valid === 1'b1 && key_ready === 1'b1)
      fail("the key port took a key at a clk edge at which the core is in reset");
  end

  always @(posedge aclk) begin : reset_axi_monitor
    if (core_in_reset_at(cycle + 1) && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1))
      fail("an AXI4-Lite ready is high at an aclk edge at which the core is in reset");
  end

  always @(negedge clk) begin : port_monitor
    int index;
    logic [31:0] expected;

    // TRANSFERS AT THE LAST RISING EDGE
    if (key_fire) begin
      expect_index.push_back(source_count);
      expect_cycle.push_back(cycle);
      source_count++;
      keys_total++;
      key_valid = 1'b0;
    end
    if (result_fire) begin
      phase_results++;
      results_total++;
      last_progress_cycle = cycle;
      if (expect_index.size() == 0) begin
        fail($sformatf("result %s arrived with no key outstanding", result_text(result_seen)));
      end else begin
        index = expect_index.pop_front();
        last_latency = cycle - expect_cycle.pop_front();
        expected = expected_result(index);
        if (result_seen !== expected)
          fail($sformatf("result %0d of this phase, key %0d of %s: expected %s, seen %s", phase_results, index,
                         (index >= switch_index) ? alternative_name : main_name, result_text(expected),
                         result_text(result_seen)));
      end
      if (measure_start >= 0 && phase_results >= measure_start && phase_results <= measure_end)
        completion_cycle.push_back(cycle);
      if (phase_results == measure_start) begin
        measure_start_cycle = cycle;
        measure_start_time = $realtime;
      end
      if (phase_results == measure_end) begin
        measure_end_cycle = cycle;
        measure_end_time = $realtime;
      end
    end

    // RESET BEHAVIOUR AT THE PORTS
    // The synchronizer takes two to three cycles, the core reset acts two
    // cycles after it and the port register follows one cycle later.
    // key_ready already falls while the reset is pending.
    if (rst_n === 1'b0) begin
      if (cycle >= reset_assert_cycle + 4 && key_ready !== 1'b0)
        fail("key_ready is not low during the core reset");
      if (cycle >= reset_assert_cycle + 6 && result_valid !== 1'b0)
        fail("result_valid is not low during the core reset");
    end else begin
      if (cycle == reset_release_cycle + 6 && key_ready !== 1'b1)
        fail("key_ready has not risen 6 cycles after rst_n rose");
      if (cycle > reset_release_cycle + 6 && result_stalled
          && (result_valid !== 1'b1 || result_data !== stalled_result))
        fail($sformatf("the result port changed %s to %s while result_ready was low", result_text(stalled_result),
                       result_valid === 1'b1 ? result_text(result_data) : "no result"));
      if (cycle > reset_release_cycle + 6 && (key_ready === 1'bx || result_valid === 1'bx || w_pwr_req === 1'bx))
        fail("key_ready, result_valid or w_pwr_req is unknown after reset");
    end

    // PROGRESS
    if (expect_index.size() == 0 || !progress_watch || !sink_on || rst_n !== 1'b1)
      last_progress_cycle = cycle;
    else if (cycle - last_progress_cycle > PROGRESS_TIMEOUT)
      fail_and_stop($sformatf("no result for %0d cycles with %0d keys outstanding", PROGRESS_TIMEOUT,
                              expect_index.size()));

    if (!key_valid || key_ready === 1'b1 || !progress_watch || rst_n !== 1'b1)
      last_key_cycle = cycle;
    else if (cycle - last_key_cycle > PROGRESS_TIMEOUT)
      fail_and_stop($sformatf("key_ready stayed low for %0d cycles with a key on offer", PROGRESS_TIMEOUT));

    // KEY SOURCE
    // A key on offer stays on offer until it is taken, whatever the source settings.
    if (!key_valid && source_on && source_count < source_limit && !chance(gap_percent)) begin
      key_valid = 1'b1;
      key_data = main_key[source_count % main_key_count];
    end

    // RESULT SINK
    result_ready = sink_on && chance(ready_percent);

    // The ports are judged only at edges at which the core runs. Until the
    // first reset acts, the registers hold their power-up state.
    key_fire = key_valid && key_ready === 1'b1 && core_running_at(cycle + 1);
    result_fire = result_valid === 1'b1 && result_ready && core_running_at(cycle + 1);
    result_seen = result_data;
    result_stalled = result_valid === 1'b1 && !result_ready;
    stalled_result = result_data;
  end

  // VDD_W REGULATOR
  int ack_rise_cycles = 30;
  int ack_fall_cycles = 12;
  int regulator_count = 0;
  logic regulator_good = 1'b0;
  logic ack_lost = 1'b0;

  assign w_pwr_ack = regulator_good && !ack_lost;

  always @(negedge clk) begin : regulator
    if (ack_lost) begin
      regulator_good = 1'b0;
      regulator_count = 0;
    end else if ((w_pwr_req === 1'b1) != regulator_good) begin
      regulator_count++;
      if (regulator_count >= (regulator_good ? ack_fall_cycles : ack_rise_cycles)) begin
        regulator_good = ~regulator_good;
        regulator_count = 0;
      end
    end else begin
      regulator_count = 0;
    end
  end

  // The rail fails at an arbitrary point of the clk period and comes back after low_cycles and the rise delay.
  task automatic drop_ack(input real offset_ns, input int low_cycles);
    #(offset_ns);
    ack_lost = 1'b1;
    repeat (low_cycles) @(negedge clk);
    ack_lost = 1'b0;
  endtask

  // AXI4-LITE MASTER
  // Inputs change half a clk period before a rising edge of aclk, so gated clocks see no race.
  int axi_skew = 0;
  int axi_response_delay = 0;
  bit axi_write_active = 1'b0;
  bit axi_read_active = 1'b0;
  int axi_accept_count = 0;
  longint axi_accept_cycle = 0;

  task automatic axi_point();
    do
      @(negedge clk);
    while (aclk !== 1'b0);
  endtask

  task automatic axi_align();
    if (!(clk === 1'b0 && aclk === 1'b0))
      axi_point();
  endtask

  task automatic axi_master_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Each channel group has one engine process, so the handshake code is not inlined at every register access.
  int write_requests = 0;
  int writes_done = 0;
  logic [15:0] write_address = '0;
  logic [31:0] write_value = '0;
  logic [3:0] write_strobe = '0;
  logic [1:0] write_response = '0;
  bit write_aborted = 1'b0;
  int read_requests = 0;
  int reads_done = 0;
  logic [15:0] read_address = '0;
  logic [31:0] read_value = '0;
  logic [1:0] read_response = '0;
  bit read_aborted = 1'b0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit aborted);
    write_address = address;
    write_value = data;
    write_strobe = strobe;
    write_requests++;
    wait (writes_done == write_requests);
    response = write_response;
    aborted = write_aborted;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    read_address = address;
    read_requests++;
    wait (reads_done == read_requests);
    data = read_value;
    response = read_response;
    aborted = read_aborted;
  endtask

  initial begin : write_engine
    int address_delay;
    int data_delay;
    int response_delay;
    int waited;
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    forever begin
      wait (write_requests != writes_done);
      axi_align();
      write_aborted = 1'b0;
      write_response = 2'b11;
      address_delay = (axi_skew < 0) ? -axi_skew : 0;
      data_delay = (axi_skew > 0) ? axi_skew : 0;
      response_delay = axi_response_delay;
      address_done = 1'b0;
      data_done = 1'b0;
      response_fire = 1'b0;
      waited = 0;
      axi_write_active = 1'b1;
      s_axi_awaddr = write_address;
      s_axi_wdata = write_value;
      s_axi_wstrb = write_strobe;
      while (!(address_done && data_done) && !write_aborted) begin
        s_axi_awvalid = !address_done && address_delay == 0;
        s_axi_wvalid = !data_done && data_delay == 0;
        address_fire = s_axi_awvalid && s_axi_awready === 1'b1;
        data_fire = s_axi_wvalid && s_axi_wready === 1'b1;
        axi_point();
        if (address_delay > 0)
          address_delay--;
        if (data_delay > 0)
          data_delay--;
        address_done |= address_fire;
        data_done |= data_fire;
        waited++;
        if (aresetn !== 1'b1 || waited > AXI_TIMEOUT) begin
          if (aresetn === 1'b1)
            fail($sformatf("AXI write to %03h was not taken in %0d aclk cycles", write_address, AXI_TIMEOUT));
          write_aborted = 1'b1;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      if (!write_aborted) begin
        axi_accept_count++;
        axi_accept_cycle = cycle;
        waited = 0;
      end
      while (!response_fire && !write_aborted) begin
        s_axi_bready = response_delay == 0;
        if (response_delay > 0)
          response_delay--;
        response_fire = s_axi_bready && s_axi_bvalid === 1'b1;
        write_response = s_axi_bresp;
        axi_point();
        waited++;
        if (!response_fire && (aresetn !== 1'b1 || waited > AXI_TIMEOUT)) begin
          if (aresetn === 1'b1)
            fail($sformatf("AXI write to %03h got no response in %0d aclk cycles", write_address, AXI_TIMEOUT));
          write_aborted = 1'b1;
        end
      end
      s_axi_bready = 1'b0;
      axi_write_active = 1'b0;
      writes_done++;
    end
  end

  initial begin : read_engine
    int response_delay;
    int waited;
    bit address_fire;
    bit response_fire;
    forever begin
      wait (read_requests != reads_done);
      axi_align();
      read_aborted = 1'b0;
      read_response = 2'b11;
      read_value = 32'hDEAD_DEAD;
      response_delay = axi_response_delay;
      address_fire = 1'b0;
      response_fire = 1'b0;
      waited = 0;
      axi_read_active = 1'b1;
      s_axi_araddr = read_address;
      while (!address_fire && !read_aborted) begin
        s_axi_arvalid = 1'b1;
        address_fire = s_axi_arready === 1'b1;
        axi_point();
        waited++;
        if (!address_fire && (aresetn !== 1'b1 || waited > AXI_TIMEOUT)) begin
          if (aresetn === 1'b1)
            fail($sformatf("AXI read of %03h was not taken in %0d aclk cycles", read_address, AXI_TIMEOUT));
          read_aborted = 1'b1;
        end
      end
      s_axi_arvalid = 1'b0;
      if (!read_aborted) begin
        axi_accept_count++;
        axi_accept_cycle = cycle;
        waited = 0;
      end
      while (!response_fire && !read_aborted) begin
        s_axi_rready = response_delay == 0;
        if (response_delay > 0)
          response_delay--;
        response_fire = s_axi_rready && s_axi_rvalid === 1'b1;
        read_response = s_axi_rresp;
        read_value = s_axi_rdata;
        axi_point();
        waited++;
        if (!response_fire && (aresetn !== 1'b1 || waited > AXI_TIMEOUT)) begin
          if (aresetn === 1'b1)
            fail($sformatf("AXI read of %03h got no response in %0d aclk cycles", read_address, AXI_TIMEOUT));
          read_aborted = 1'b1;
        end
      end
      s_axi_rready = 1'b0;
      axi_read_active = 1'b0;
      reads_done++;
    end
  end

  // A response with nothing outstanding is a stale one, such as the response of an access cut off by a reset.
  always @(negedge clk) begin : axi_monitor
    if (aclk === 1'b0 && aresetn === 1'b1) begin
      if (s_axi_bvalid !== 1'b0 && !axi_write_active)
        fail("s_axi_bvalid is high with no write outstanding");
      if (s_axi_rvalid !== 1'b0 && !axi_read_active)
        fail("s_axi_rvalid is high with no read outstanding");
      if (s_axi_bvalid === 1'b1 && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)
        fail($sformatf("write response %0d is neither OKAY nor SLVERR", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR)
        fail($sformatf("read response %0d is neither OKAY nor SLVERR", s_axi_rresp));
    end
  end

  // The clk edge that raised the last write response, for checks of the cycle in which a write took effect.
  longint response_cycle = 0;
  bit response_before = 1'b0;

  always @(negedge clk) begin : response_timer
    if (s_axi_bvalid === 1'b1 && !response_before)
      response_cycle = cycle;
    response_before = s_axi_bvalid === 1'b1;
  end

  // REGISTER ACCESS
  logic [31:0] ctrl_shadow = 32'h2;
  logic [31:0] data_shadow [4] = '{default: '0};
  bit data_known [4] = '{default: 1'b0};

  function automatic string register_name(input logic [15:0] address);
    case (address)
      CTRL_ADDRESS: return "CTRL";
      STATUS_ADDRESS: return "STATUS";
      LOST_CLEAR_ADDRESS: return "LOST_CLEAR";
      PARAMS_ADDRESS: return "PARAMS";
      LOAD_ADDRESS: return "LOAD";
      DATA_ADDRESS: return "DATA0";
      DATA_ADDRESS + 16'h4: return "DATA1";
      DATA_ADDRESS + 16'h8: return "DATA2";
      DATA_ADDRESS + 16'hC: return "DATA3";
      default: return $sformatf("address %04h", address);
    endcase
  endfunction

  function automatic string response_name(input logic [1:0] response);
    return (response === OKAY) ? "OKAY" : (response === SLVERR) ? "SLVERR" : $sformatf("%b", response);
  endfunction

  function automatic void forget_data();
    data_known = '{default: 1'b0};
  endfunction

  task automatic register_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected,
                                input logic [3:0] strobe);
    logic [1:0] response;
    bit aborted;
    axi_write(address, data, strobe, response, aborted);
    if (!aborted && response !== expected)
      fail($sformatf("write of %08h to %s (strobe %b) answered %s, expected %s", data, register_name(address), strobe,
                     response_name(response), response_name(expected)));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    if (!aborted && response !== expected)
      fail($sformatf("read of %s answered %s, expected %s", register_name(address), response_name(response),
                     response_name(expected)));
    if (!aborted && response === SLVERR && data !== 32'd0)
      fail($sformatf("read of %s answered SLVERR with data %08h, not 0", register_name(address), data));
  endtask

  task automatic register_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    register_read(address, data, OKAY);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", register_name(address), data, expected, mask));
  endtask

  // Writes CTRL and checks what the interlocks leave of it.
  task automatic ctrl_write(input logic [31:0] value, input logic [31:0] expected, input string why);
    logic [31:0] data;
    register_write(CTRL_ADDRESS, value, OKAY, 4'hF);
    register_read(CTRL_ADDRESS, data, OKAY);
    if (data !== expected)
      fail($sformatf("%s: CTRL write %08h reads %08h, expected %08h", why, value, data, expected));
    ctrl_shadow = expected;
  endtask

  task automatic status_poll(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int i = 0; i < 500; i++) begin
      register_read(STATUS_ADDRESS, data, OKAY);
      if ((data & mask) === value)
        return;
    end
    fail_and_stop($sformatf("STATUS did not show %s after 500 reads (last %08h)", what, data));
  endtask

  task automatic data_write(input int index, input logic [31:0] value);
    if (data_known[index] && data_shadow[index] === value)
      return;
    register_write(DATA_ADDRESS + 16'(4 * index), value, OKAY, 4'hF);
    data_shadow[index] = value;
    data_known[index] = 1'b1;
  endtask

  task automatic command_run(input logic [31:0] command, output logic [1:0] response);
    bit aborted;
    axi_write(LOAD_ADDRESS, command, 4'hF, response, aborted);
    if (command[13])
      forget_data();
  endtask

  task automatic word_read(input int key, input bit pipe_w, output logic [127:0] value, output logic [1:0] response);
    logic [31:0] data;
    command_run(load_command(key, pipe_w, 1'b1), response);
    value = '0;
    if (response === OKAY)
      for (int i = 0; i < 4; i++) begin
        register_read(DATA_ADDRESS + 16'(4 * i), data, OKAY);
        value[32 * i +: 32] = data;
      end
  endtask

  task automatic word_check(input int key, input bit pipe_w, input logic [127:0] expected);
    logic [127:0] value;
    logic [1:0] response;
    word_read(key, pipe_w, value, response);
    if (is_node(key))
      expected[127:64] = '0;
    if (response !== OKAY)
      fail($sformatf("readback of word %0d from pipe %s answered %s", key, pipe_w ? "W" : "A",
                     response_name(response)));
    else if (value !== expected)
      fail($sformatf("readback of word %0d from pipe %s gives %032h, expected %032h", key, pipe_w ? "W" : "A",
                     value, expected));
  endtask

  // RULE IMAGES
  // What each pipe holds, as far as the bench wrote it; words never written count as zero.
  logic [127:0] image_a [int];
  logic [127:0] image_w [int];

  function automatic logic [127:0] image_word(input bit pipe_w, input int key);
    if (pipe_w)
      return image_w.exists(key) ? image_w[key] : '0;
    return image_a.exists(key) ? image_a[key] : '0;
  endfunction

  task automatic word_store(input int key, input logic [127:0] value, input bit to_a, input bit to_w);
    logic [1:0] response;
    bit need_a;
    bit need_w;
    need_a = to_a && image_word(1'b0, key) !== value;
    need_w = to_w && image_word(1'b1, key) !== value;
    if (!need_a && !need_w)
      return;
    data_write(0, value[31:0]);
    data_write(1, value[63:32]);
    if (!is_node(key)) begin
      data_write(2, value[95:64]);
      data_write(3, value[127:96]);
    end
    if (need_a) begin
      command_run(load_command(key, 1'b0, 1'b0), response);
      if (response !== OKAY)
        fail($sformatf("load of word %0d into pipe A answered %s", key, response_name(response)));
      if (value === '0)
        image_a.delete(key);
      else
        image_a[key] = value;
    end
    if (need_w) begin
      command_run(load_command(key, 1'b1, 1'b0), response);
      if (response !== OKAY)
        fail($sformatf("load of word %0d into pipe W answered %s", key, response_name(response)));
      if (value === '0)
        image_w.delete(key);
      else
        image_w[key] = value;
    end
  endtask

  // Loads a case's rule image, and clears words of the previous image that the new one leaves at zero.
  task automatic image_load(input bit alternative, input bit to_a, input bit to_w);
    logic [127:0] wanted [int];
    int order [$];
    int count;
    longint started;
    logic [159:0] line;
    started = cycle;
    count = alternative ? alternative_load_count : main_load_count;
    for (int i = 0; i < count; i++) begin
      line = alternative ? alternative_load[i] : main_load[i];
      if (line[159:128] !== load_command(word_key(line[159:128]), 1'b0, 1'b0)) begin
        fail_and_stop($sformatf("case %s: load.hex line %0d has LOAD value %08h",
                                alternative ? alternative_name : main_name, i + 1, line[159:128]));
        return;
      end
      wanted[word_key(line[159:128])] = line[127:0];
      order.push_back(word_key(line[159:128]));
    end
    if (to_a)
      foreach (image_a[key])
        if (!wanted.exists(key))
          order.push_back(key);
    if (to_w)
      foreach (image_w[key])
        if (!wanted.exists(key))
          order.push_back(key);
    foreach (order[i])
      word_store(order[i], wanted.exists(order[i]) ? wanted[order[i]] : '0, to_a, to_w);
    $display("loaded %s into pipe%s%s in %0d cycles", alternative ? alternative_name : main_name, to_a ? " A" : "",
             to_w ? " W" : "", cycle - started);
  endtask

  // OPERATIONS
  // One process carries out every register, load and case-file operation, and the tasks that the tests call
  // only hand it their operands. Verilator copies a task into every place that calls it, and with hundreds of
  // accesses the bench would otherwise take many minutes to compile.
  typedef enum int {
    WRITE_REGISTER,
    READ_REGISTER,
    CHECK_REGISTER,
    WRITE_CTRL,
    POLL_STATUS,
    WRITE_DATA,
    RUN_COMMAND,
    READ_WORD,
    CHECK_WORD,
    STORE_WORD,
    LOAD_IMAGE,
    READ_CASE
  } operation_kind;

  operation_kind operation = WRITE_REGISTER;
  int operations_requested = 0;
  int operations_done = 0;
  logic [15:0] operand_address = '0;
  logic [31:0] operand_value = '0;
  logic [31:0] operand_mask = '0;
  logic [3:0] operand_strobe = '0;
  logic [1:0] operand_response = '0;
  logic [127:0] operand_word = '0;
  int operand_key = 0;
  bit operand_select = 1'b0;       // pipe W, or the alternative case
  bit operand_to_a = 1'b0;
  bit operand_to_w = 1'b0;
  string operand_text = "";
  logic [31:0] outcome_value = '0;
  logic [1:0] outcome_response = '0;
  logic [127:0] outcome_word = '0;

  initial begin : operation_engine
    forever begin
      wait (operations_requested != operations_done);
      case (operation)
        WRITE_REGISTER: register_write(operand_address, operand_value, operand_response, operand_strobe);
        READ_REGISTER: register_read(operand_address, outcome_value, operand_response);
        CHECK_REGISTER: register_check(operand_address, operand_value, operand_mask);
        WRITE_CTRL: ctrl_write(operand_value, operand_mask, operand_text);
        POLL_STATUS: status_poll(operand_mask, operand_value, operand_text);
        WRITE_DATA:
          for (int i = 0; i < 4; i++)
            data_write(i, operand_word[32 * i +: 32]);
        RUN_COMMAND: command_run(operand_value, outcome_response);
        READ_WORD: word_read(operand_key, operand_select, outcome_word, outcome_response);
        CHECK_WORD: word_check(operand_key, operand_select, operand_word);
        STORE_WORD: word_store(operand_key, operand_word, operand_to_a, operand_to_w);
        LOAD_IMAGE: image_load(operand_select, operand_to_a, operand_to_w);
        default: case_read(operand_text, operand_select);
      endcase
      operations_done++;
    end
  end

  task automatic perform(input operation_kind kind);
    operation = kind;
    operations_requested++;
    wait (operations_done == operations_requested);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected,
                                input logic [3:0] strobe = 4'hF);
    operand_address = address;
    operand_value = data;
    operand_response = expected;
    operand_strobe = strobe;
    perform(WRITE_REGISTER);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    operand_address = address;
    operand_response = expected;
    perform(READ_REGISTER);
    data = outcome_value;
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    operand_address = address;
    operand_value = expected;
    operand_mask = mask;
    perform(CHECK_REGISTER);
  endtask

  task automatic write_ctrl_expect(input logic [31:0] value, input logic [31:0] expected, input string why);
    operand_value = value;
    operand_mask = expected;
    operand_text = why;
    perform(WRITE_CTRL);
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    operand_mask = mask;
    operand_value = value;
    operand_text = what;
    perform(POLL_STATUS);
  endtask

  task automatic write_data_words(input logic [127:0] value);
    operand_word = value;
    perform(WRITE_DATA);
  endtask

  task automatic run_command(input logic [31:0] command, output logic [1:0] response);
    operand_value = command;
    perform(RUN_COMMAND);
    response = outcome_response;
  endtask

  task automatic read_word(input int key, input bit pipe_w, output logic [127:0] value, output logic [1:0] response);
    operand_key = key;
    operand_select = pipe_w;
    perform(READ_WORD);
    value = outcome_word;
    response = outcome_response;
  endtask

  task automatic check_word(input int key, input bit pipe_w, input logic [127:0] expected);
    operand_key = key;
    operand_select = pipe_w;
    operand_word = expected;
    perform(CHECK_WORD);
  endtask

  task automatic store_word(input int key, input logic [127:0] value, input bit to_a, input bit to_w);
    operand_key = key;
    operand_word = value;
    operand_to_a = to_a;
    operand_to_w = to_w;
    perform(STORE_WORD);
  endtask

  task automatic load_image(input bit alternative, input bit to_a, input bit to_w);
    operand_select = alternative;
    operand_to_a = to_a;
    operand_to_w = to_w;
    perform(LOAD_IMAGE);
  endtask

  task automatic read_case(input string name, input bit alternative);
    operand_text = name;
    operand_select = alternative;
    perform(READ_CASE);
  endtask

  // POWER SEQUENCES OF PIPE W
  task automatic power_up_w();
    write_ctrl_expect(ctrl_shadow | W_ISO | W_PWR_REQ, (ctrl_shadow | W_ISO | W_PWR_REQ) & ~W_EN, "power up");
    poll_status(W_ACK | W_RESET, W_ACK, "W_ACK high and W_RESET low");
    write_ctrl_expect((ctrl_shadow | W_PWR_REQ) & ~W_ISO, (ctrl_shadow | W_PWR_REQ) & ~W_ISO, "clear W_ISO");
  endtask

  task automatic enable_w();
    write_register(LOST_CLEAR_ADDRESS, 32'h1, OKAY);
    check_register(STATUS_ADDRESS, 32'h0, W_LOST);
    write_ctrl_expect(ctrl_shadow | W_EN, ctrl_shadow | W_EN, "set W_EN");
    if (w_pwr_req !== 1'b1)
      fail("w_pwr_req is low with W_PWR_REQ set");
  endtask

  task automatic power_down_w();
    write_ctrl_expect(ctrl_shadow & ~W_EN, ctrl_shadow & ~W_EN, "clear W_EN");
    poll_status(W_IDLE, W_IDLE, "W_IDLE");
    write_ctrl_expect(ctrl_shadow | W_ISO, ctrl_shadow | W_ISO, "set W_ISO");
    write_ctrl_expect(ctrl_shadow & ~W_PWR_REQ, ctrl_shadow & ~W_PWR_REQ, "clear W_PWR_REQ");
    repeat (3) @(negedge clk);
    if (w_pwr_req !== 1'b0)
      fail("w_pwr_req is high with W_PWR_REQ clear");
    poll_status(W_ACK | W_RESET, W_RESET, "W_ACK low and W_RESET high");
    image_w.delete();
  endtask

  // TRAFFIC
  task automatic start_traffic(input int limit, input int gaps, input int readiness);
    source_count = 0;
    phase_results = 0;
    source_limit = limit;
    gap_percent = gaps;
    ready_percent = readiness;
    sink_on = 1'b1;
    switch_index = NO_SWITCH;
    measure_start = -1;
    measure_end = -1;
    completion_cycle.delete();
    source_on = 1'b1;
  endtask

  task automatic wait_results(input int count);
    while (phase_results < count) begin
      @(negedge clk);
      if (source_count >= source_limit && !key_valid && expect_index.size() == 0 && phase_results < count)
        fail_and_stop($sformatf("the keys ran out after %0d results of this phase, %0d were awaited", phase_results,
                                count));
    end
  endtask

  task automatic wait_drain();
    while ((source_on && source_count < source_limit) || key_valid || expect_index.size() != 0)
      @(negedge clk);
    source_on = 1'b0;
  endtask

  task automatic stop_traffic();
    source_limit = source_count + (key_valid ? 1 : 0);
    wait_drain();
  endtask

  function automatic real measured_cycles_per_packet();
    if (measure_end <= measure_start || measure_end_cycle <= measure_start_cycle)
      return 0.0;
    return real'(measure_end_cycle - measure_start_cycle) / real'(measure_end - measure_start);
  endfunction

  // In the steady state the completions repeat. The period is the shortest
  // count of results after which every result of the window completes the
  // same number of cycles later. A window of any other length adds the
  // difference between the phases of its two ends.
  int steady_period = 0;
  longint steady_period_cycles = 0;

  function automatic real steady_cycles_per_packet();
    steady_period = 0;
    steady_period_cycles = 0;
    for (int period = 1; period <= completion_cycle.size() / 2; period++) begin
      longint span;
      bit repeats;
      span = completion_cycle[period] - completion_cycle[0];
      repeats = 1'b1;
      for (int k = period + 1; k < completion_cycle.size() && repeats; k++)
        repeats = completion_cycle[k] - completion_cycle[k - period] == span;
      if (repeats) begin
        steady_period = period;
        steady_period_cycles = span;
        return real'(span) / real'(period);
      end
    end
    return 0.0;
  endfunction

  // Prints the steady-state figure, or fails and prints the window's figure
  // when the window holds no two periods.
  task automatic report_steady_figure(input string what, input string figure);
    real steady;
    steady = steady_cycles_per_packet();
    $display("%s: results %0d to %0d in %0d cycles, %0.4f a packet", what, measure_start, measure_end,
             measure_end_cycle - measure_start_cycle, measured_cycles_per_packet());
    if (steady_period == 0) begin
      fail($sformatf("%s: results %0d to %0d do not repeat with any period up to half their count", what,
                     measure_start, measure_end));
      $display("FIGURE %s %0.3f", figure, measured_cycles_per_packet());
    end else begin
      $display("%s: the steady state repeats every %0d results in %0d cycles", what, steady_period,
               steady_period_cycles);
      $display("FIGURE %s %0.3f", figure, steady);
    end
  endtask

  // RESETS
  task automatic start_run();
    axi_master_idle();
    core_reset_assert();
    aresetn = 1'b0;
    repeat (8) @(negedge clk);
    axi_align();
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    aresetn = 1'b1;
    ctrl_shadow = 32'h2;
    forget_data();
    repeat (6) @(negedge clk);
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    reset_assert_cycle = cycle;
  endtask

  // Releases rst_n at an aclk point, so that an AXI access can start in the same cycle.
  // After a short pulse the core may not have entered reset yet. Its results
  // until the first reset edge are still expected, and the port monitor
  // counts a result taken at that edge at the next falling edge.
  task automatic core_reset_release();
    axi_align();
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    while (cycle < reset_assert_cycle + 6)
      @(negedge clk);
    expect_index.delete();
    expect_cycle.delete();
    ctrl_shadow = 32'h2;
    forget_data();
    image_w.delete();
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    core_reset_assert();
    repeat (low_cycles) @(negedge clk);
    core_reset_release();
  endtask

  // LOOP CHECK
  int loop_constant = -1;
  int loop_keys = 0;
  int loop_fetch_low = 1000;
  int loop_fetch_high = -1;

  // Sends one key into an empty slice and compares its latency with 6 cycles a fetch.
  task automatic isolated_key(input int index);
    longint started;
    int offset;
    wait_drain();
    repeat (30) @(negedge clk);
    source_count = index;
    source_limit = index + 1;
    phase_results = 0;
    source_on = 1'b1;
    started = cycle;
    while (source_count == index || expect_index.size() != 0) begin
      @(negedge clk);
      if (cycle - started > 2000)
        fail_and_stop($sformatf("isolated key %0d of %s got no result in 2000 cycles", index, main_name));
    end
    source_on = 1'b0;
    offset = int'(last_latency) - 6 * int'(main_fetches[index]);
    loop_keys++;
    if (int'(main_fetches[index]) < loop_fetch_low)
      loop_fetch_low = int'(main_fetches[index]);
    if (int'(main_fetches[index]) > loop_fetch_high)
      loop_fetch_high = int'(main_fetches[index]);
    if (loop_constant < 0)
      loop_constant = offset;
    else if (offset != loop_constant)
      fail($sformatf("loop check: key %0d of %s with %0d fetches took %0d cycles, so %0d beyond 6 a fetch, not %0d",
                     index, main_name, main_fetches[index], last_latency, offset, loop_constant));
  endtask

  task automatic report_loop_check();
    if (loop_keys < 2 || loop_fetch_low == loop_fetch_high)
      fail($sformatf("loop check saw %0d keys with fetch counts %0d to %0d, too few to judge", loop_keys,
                     loop_fetch_low, loop_fetch_high));
    else
      $display("loop check: %0d isolated keys with %0d to %0d fetches, latency = %0d + 6 x fetches", loop_keys,
               loop_fetch_low, loop_fetch_high, loop_constant);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    read_case("ref", 1'b0);
    start_run();
    power_up_w();
    load_image(1'b0, 1'b1, 1'b1);
    enable_w();

    if (main_key_count - 800 < 1000) begin
      fail_and_stop($sformatf("case ref has %0d keys, too few for a window of 1,000 results", main_key_count));
      return;
    end
    start_traffic(main_key_count, 0, 100);
    measure_start = 500;
    measure_end = main_key_count - 300;
    wait_drain();
    report_steady_figure("ref on both pipes", "cycles_per_packet");

    read_case("diverged", 1'b0);
    load_image(1'b0, 1'b1, 1'b1);
    if (main_key_count < 600) begin
      fail_and_stop($sformatf("case diverged has %0d keys, too few for a peak window", main_key_count));
      return;
    end
    start_traffic(main_key_count, 0, 100);
    measure_start = 200;
    measure_end = main_key_count - 200;
    wait_drain();
    $display("diverged on both pipes: %0.3f cycles a packet over results %0d to %0d", measured_cycles_per_packet(),
             measure_start, measure_end);
    $display("FIGURE peak_start_ns %0.3f", measure_start_time);
    $display("FIGURE peak_end_ns %0.3f", measure_end_time);
  endtask

  // TEST: W_OFF
  task automatic test_w_off();
    int begin_at;
    read_case("ref", 1'b0);
    start_run();
    power_up_w();
    load_image(1'b0, 1'b1, 1'b1);
    enable_w();

    start_traffic(main_key_count, 0, 100);
    wait_results(300);
    power_down_w();
    check_register(STATUS_ADDRESS, W_IDLE | W_RESET, W_IDLE | W_ACK | W_LOST | W_RESET);
    check_register(CTRL_ADDRESS, W_ISO);
    begin_at = phase_results + 200;
    measure_start = begin_at;
    measure_end = main_key_count - 300;
    if (measure_end - measure_start < 1000) begin
      fail_and_stop($sformatf("power-down ended after %0d results, too late for a window of 1,000", begin_at));
      return;
    end
    wait_drain();
    report_steady_figure("ref on pipe A alone", "cycles_per_packet_w_off");
  endtask

  // TEST: RANDOM
  bit traffic_done = 1'b0;

  task automatic random_control();
    logic [31:0] data;
    logic [127:0] value;
    logic [1:0] response;
    logic [159:0] line;
    int pick;
    while (!traffic_done) begin
      repeat (50 + random_below(400)) @(negedge clk);
      if (traffic_done)
        break;
      axi_skew = random_below(5) - 2;
      axi_response_delay = random_below(3);
      pick = random_below(5);
      case (pick)
        0: check_register(STATUS_ADDRESS, W_ACK, 32'hFFFF_FFFF & ~(EMPTY | W_IDLE));
        1: begin
          write_ctrl_expect(ctrl_shadow | HOLD, ctrl_shadow | HOLD, "set HOLD");
          repeat (random_below(120)) @(negedge clk);
          write_ctrl_expect(ctrl_shadow & ~HOLD, ctrl_shadow & ~HOLD, "clear HOLD");
        end
        2: begin
          write_ctrl_expect(ctrl_shadow & ~W_EN, ctrl_shadow & ~W_EN, "clear W_EN");
          repeat (random_below(200)) @(negedge clk);
          write_ctrl_expect(ctrl_shadow | W_EN, ctrl_shadow | W_EN, "set W_EN again");
        end
        3: begin
          line = main_load[random_below(main_load_count)];
          check_word(word_key(line[159:128]), random_below(2) == 1, line[127:0]);
        end
        default: begin
          check_register(CTRL_ADDRESS, ctrl_shadow);
          read_register(PARAMS_ADDRESS, data);
          if (data[15:8] !== 8'd64)
            fail($sformatf("PARAMS reads %08h during traffic", data));
        end
      endcase
    end
    axi_skew = 0;
    axi_response_delay = 0;
  endtask

  task automatic test_random();
    string name;
    name = $sformatf("random_%0d", ((seed - 1) % 3 + 3) % 3 + 1);
    read_case(name, 1'b0);
    start_run();
    power_up_w();
    load_image(1'b0, 1'b1, 1'b1);
    enable_w();

    traffic_done = 1'b0;
    start_traffic(main_key_count, 5 + random_below(40), 30 + random_below(66));
    $display("random: %s with %0d%% key gaps and result_ready %0d%% of cycles", name, gap_percent, ready_percent);
    fork
      begin
        wait_drain();
        traffic_done = 1'b1;
      end
      random_control();
    join
  endtask

  // TEST: CORE_RESET
  task automatic check_reset_registers();
    check_register(CTRL_ADDRESS, 32'h2);
    check_register(STATUS_ADDRESS, W_IDLE | W_RESET, 32'hFFFF_FFFF & ~EMPTY);
    check_register(LOAD_ADDRESS, 32'h0);
    for (int i = 0; i < 4; i++)
      check_register(DATA_ADDRESS + 16'(4 * i), 32'h0);
    if (w_pwr_req !== 1'b0)
      fail("w_pwr_req is high after a core reset");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int accepted_before;
    longint released;
    logic [159:0] line;
    read_case("ref", 1'b0);
    start_run();
    power_up_w();
    load_image(1'b0, 1'b1, 1'b1);
    enable_w();
    start_traffic(main_key_count, 10, 80);
    wait_results(300);

    // READBACK CUT OFF, WITH W UP
    line = main_load[0];
    accepted_before = axi_accept_count;
    fork
      begin
        run_command(load_command(word_key(line[159:128]), 1'b0, 1'b1), response);
        if (response !== SLVERR)
          fail($sformatf("readback cut off by the core reset answered %s, expected SLVERR", response_name(response)));
      end
      begin
        wait (axi_accept_count != accepted_before);
        gap_percent = 0;
        core_reset_pulse(8);
        axi_read(CTRL_ADDRESS, data, response, aborted);
        if (response !== OKAY || data !== 32'h2)
          fail($sformatf("CTRL read offered as rst_n rose answered %s with %08h, expected OKAY with 00000002",
                         response_name(response), data));
      end
    join
    gap_percent = 10;
    poll_status(W_ACK, 32'h0, "W_ACK low once the core reset removed the request");
    check_reset_registers();
    for (int i = 0; i < main_load_count; i += 1 + main_load_count / 8) begin
      line = main_load[i];
      check_word(word_key(line[159:128]), 1'b0, line[127:0]);
    end
    wait_results(phase_results + 200);

    // PLAIN ACCESSES CUT OFF
    for (int offset = 0; offset < 6; offset++) begin
      fork
        begin
          if (offset % 2 == 0) begin
            axi_read(STATUS_ADDRESS, data, response, aborted);
            if (response === SLVERR && data !== 32'd0)
              fail($sformatf("STATUS read cut off by the core reset answered SLVERR with data %08h", data));
            if (response === OKAY && data[31:5] !== 27'd0)
              fail($sformatf("STATUS read around the core reset gives %08h", data));
          end else begin
            axi_write(DATA_ADDRESS, 32'hA5A5_0000 + offset, 4'hF, response, aborted);
          end
          if (aborted || (response !== OKAY && response !== SLVERR))
            fail($sformatf("access %0d around the core reset answered %s", offset, response_name(response)));
        end
        begin
          repeat (1 + offset / 2) @(negedge clk);
          core_reset_pulse(6);
        end
      join
      forget_data();
      wait_results(phase_results + 100);
    end

    // ACCESS WHILE THE CORE IS IN RESET
    core_reset_assert();
    repeat (6) @(negedge clk);
    released = 0;
    fork
      begin
        axi_write(DATA_ADDRESS + 16'h4, 32'h1234_5678, 4'hF, response, aborted);
        if (aborted || response !== OKAY)
          fail($sformatf("DATA1 write offered during the core reset answered %s", response_name(response)));
        if (released == 0 || axi_accept_cycle <= released)
          fail("the AXI port took a write while the core was in reset");
      end
      begin
        repeat (30) @(negedge clk);
        core_reset_release();
        released = cycle;
      end
    join
    check_register(DATA_ADDRESS + 16'h4, 32'h1234_5678);
    check_register(CTRL_ADDRESS, 32'h2);

    wait_drain();
    if (phase_results < 1000)
      fail($sformatf("only %0d results came back around the core resets", phase_results));
  endtask

  // TEST: RESET_ACCESS
  // A write or a read is offered from each aclk point after rst_n falls, for
  // both phases of the fall against aclk. Each must wait for the end of the
  // core reset, be answered OKAY and take effect. CTRL holds HOLD before the
  // reset, so a read served before the reset would return it.
  task automatic reset_access_trial(input int phase, input int points, input bit write);
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    longint released;
    value = 32'h0000_1234 + 32'(16 * phase + points);
    write_ctrl_expect(W_ISO | HOLD, W_ISO | HOLD, "set HOLD ahead of the core reset");
    axi_align();
    repeat (phase) @(negedge clk);
    core_reset_assert();
    released = 0;
    fork
      begin
        repeat (points) axi_point();
        if (write)
          axi_write(DATA_ADDRESS, value, 4'hF, response, aborted);
        else
          axi_read(CTRL_ADDRESS, data, response, aborted);
        if (aborted || response !== OKAY)
          fail($sformatf("%s offered %0d aclk points after rst_n fell (phase %0d) answered %s",
                         write ? "DATA0 write" : "CTRL read", points, phase, response_name(response)));
        if (released == 0 || axi_accept_cycle - 1 < released + 5)
          fail($sformatf("%s offered %0d aclk points after rst_n fell (phase %0d) was taken before the core left reset",
                         write ? "DATA0 write" : "CTRL read", points, phase));
        if (!write && data !== 32'h2)
          fail($sformatf("CTRL read offered %0d aclk points after rst_n fell (phase %0d) returned %08h, expected 00000002",
                         points, phase, data));
      end
      begin
        repeat (12) @(negedge clk);
        core_reset_release();
        released = cycle;
      end
    join
    if (write)
      check_register(DATA_ADDRESS, value);
    check_register(CTRL_ADDRESS, 32'h2);
  endtask

  task automatic test_reset_access();
    read_case("ref", 1'b0);
    start_run();
    for (int phase = 0; phase < 2; phase++)
      for (int points = 0; points < 12; points++)
        for (int write = 0; write < 2; write++)
          reset_access_trial(phase, points, write == 1);
  endtask

  // TEST: SHORT_RESET
  // Core resets of the shortest legal length, 4 and 5 cycles, fall into
  // full-rate traffic on pipe A at every offset against aclk. Run with the
  // design's assertions on.
  task automatic test_short_reset();
    read_case("ref", 1'b0);
    start_run();
    load_image(1'b0, 1'b1, 1'b0);
    start_traffic(1 << 30, 0, 100);
    wait_results(200);
    for (int trial = 0; trial < 40; trial++) begin
      repeat (trial % 7) @(negedge clk);
      core_reset_pulse(4 + trial % 2);
      wait_results(phase_results + 60);
    end
    stop_traffic();
  endtask

  // TEST: AXI_RESET
  task automatic axi_reset_with_status_read(input int low_aclk_cycles);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    aresetn = 1'b0;
    axi_master_idle();
    repeat (low_aclk_cycles) axi_point();
    aresetn = 1'b1;
    axi_read(STATUS_ADDRESS, data, response, aborted);
    if (aborted || response !== OKAY)
      fail($sformatf("STATUS read offered as aresetn rose answered %s", response_name(response)));
    else if ((data & ~EMPTY) !== (W_IDLE | W_RESET))
      fail($sformatf("STATUS read offered as aresetn rose returned %08h, not STATUS", data));
  endtask

  // Runs one load command and pulses aresetn delay_points aclk cycles after the command was taken.
  task automatic command_with_axi_reset(input logic [31:0] command, input int delay_points, input int low_points);
    logic [1:0] response;
    int accepted_before;
    accepted_before = axi_accept_count;
    fork
      run_command(command, response);
      begin
        wait (axi_accept_count != accepted_before);
        repeat (delay_points) axi_point();
        axi_reset_with_status_read(low_points);
      end
    join
    forget_data();
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [127:0] value;
    logic [127:0] pattern;
    logic [159:0] line;
    logic [1:0] response;
    int node;
    int spare;
    int trial;
    longint results_before;
    read_case("ref", 1'b0);
    start_run();
    load_image(1'b0, 1'b1, 1'b0);
    start_traffic(main_key_count, 10, 80);
    wait_results(300);

    // READBACKS CUT OFF
    node = -1;
    for (int i = 0; i < main_load_count && node < 0; i++)
      if (is_node(word_key(main_load[i][159:128])) && main_load[i][31:5] != 0 && main_load[i][63:32] != 0)
        node = i;
    if (node < 0) begin
      fail_and_stop("case ref has no node word to read back");
      return;
    end
    line = main_load[node];
    trial = 0;
    for (int low_points = 4; low_points <= 5; low_points++)
      for (int delay_points = 0; delay_points < 3; delay_points++) begin
        pattern = {4{16'hC3C3, 16'(trial)}};
        trial++;
        write_data_words(pattern);
        command_with_axi_reset(load_command(word_key(line[159:128]), 1'b0, 1'b1), delay_points, low_points);
        read_register(DATA_ADDRESS, data);
        value[31:0] = data;
        read_register(DATA_ADDRESS + 16'h4, data);
        value[63:32] = data;
        if (value[63:0] !== line[63:0] && value[63:0] !== pattern[63:0])
          fail($sformatf("after a readback cut off by aresetn DATA1:DATA0 hold %016h, neither %016h nor %016h",
                         value[63:0], line[63:0], pattern[63:0]));
      end

    // WRITES CUT OFF
    spare = -1;
    for (int address = 1023; address > 0 && spare < 0; address--)
      if (!image_a.exists(address))
        spare = address;
    if (spare < 0) begin
      fail_and_stop("case ref leaves no node address free");
      return;
    end
    for (int low_points = 4; low_points <= 5; low_points++) begin
      image_a[spare] = 128'h1;
      store_word(spare, '0, 1'b1, 1'b0);
      pattern = {64'd0, 16'h5A5A, 16'(low_points), 16'h5A5A, 16'h0};
      write_data_words(pattern);
      command_with_axi_reset(load_command(spare, 1'b0, 1'b0), 0, low_points);
      read_word(spare, 1'b0, value, response);
      if (response !== OKAY || (value !== '0 && value !== pattern))
        fail($sformatf("node %0d after a write cut off by aresetn reads %032h (%s), expected 0 or %032h", spare, value,
                       response_name(response), pattern));
      image_a[spare] = 128'h1;
      store_word(spare, '0, 1'b1, 1'b0);
    end

    // LOOKUPS GO ON
    results_before = results_total;
    aresetn = 1'b0;
    axi_master_idle();
    repeat (100) axi_point();
    if (results_total - results_before < 10)
      fail($sformatf("only %0d results left during 100 aclk cycles of AXI reset", results_total - results_before));
    aresetn = 1'b1;
    write_register(DATA_ADDRESS + 16'h8, 32'h0BAD_F00D, OKAY);
    check_register(DATA_ADDRESS + 16'h8, 32'h0BAD_F00D);
    forget_data();
    wait_drain();
  endtask

  // The bench raises w_pwr_ack itself after the negedge of cycle risen and offers a CTRL write that clears W_ISO
  // delay cycles later, or before it when delay is negative. W_ACK is high at the earliest after edge risen + 2, and
  // W leaves reset 4 cycles after that, so a write must be ignored unless its response came after edge risen + 6.
  task automatic reset_release_trial(input int skew, input int delay);
    logic [31:0] data;
    longint risen;
    write_ctrl_expect(W_ISO, W_ISO, "drop the request");
    poll_status(W_ACK | W_RESET, W_RESET, "W_ACK low and W_RESET high");
    ack_rise_cycles = NO_SWITCH;
    write_ctrl_expect(W_ISO | W_PWR_REQ, W_ISO | W_PWR_REQ, "request power");
    axi_align();
    repeat (2 + skew) @(negedge clk);
    fork
      begin
        repeat (delay < 0 ? -delay : 0) @(negedge clk);
        regulator_good = 1'b1;
        risen = cycle;
      end
      begin
        repeat (delay > 0 ? delay : 0) @(negedge clk);
        write_register(CTRL_ADDRESS, W_PWR_REQ, OKAY);
      end
    join
    read_register(CTRL_ADDRESS, data);
    if ((data & W_ISO) == 0 && response_cycle <= risen + 6)
      fail($sformatf("W_ISO cleared by a write answered %0d cycles after w_pwr_ack rose, before W left reset",
                     response_cycle - risen));
    ack_rise_cycles = 30;
    poll_status(W_ACK | W_RESET, W_ACK, "W_ACK high and W_RESET low");
    write_ctrl_expect(W_ISO | W_PWR_REQ, W_ISO | W_PWR_REQ, "set W_ISO again");
  endtask

  // TEST: W_POWER
  task automatic test_w_power();
    logic [31:0] data;
    logic [1:0] response;
    logic [127:0] pattern;
    logic [159:0] line;
    real off_rate;
    real on_rate;
    int begin_at;
    read_case("ref", 1'b0);
    start_run();
    power_up_w();
    load_image(1'b0, 1'b1, 1'b1);
    enable_w();
    start_traffic(1 << 30, 0, 100);
    wait_results(300);

    // W_ISO WITH W_EN SET
    write_ctrl_expect(W_EN | W_ISO | W_PWR_REQ, W_ISO | W_PWR_REQ, "set W_ISO with W_EN set");
    wait_results(phase_results + 500);

    // POWER DOWN
    poll_status(W_IDLE, W_IDLE, "W_IDLE");
    write_ctrl_expect(W_ISO, W_ISO, "clear W_PWR_REQ");
    poll_status(W_ACK | W_RESET, W_RESET, "W_ACK low and W_RESET high");
    image_w.delete();

    // OUT-OF-ORDER STEPS
    write_ctrl_expect(32'h0, W_ISO, "clear W_ISO with W_PWR_REQ clear");
    write_ctrl_expect(W_EN, W_ISO, "set W_EN with W_ISO set");
    ack_rise_cycles = 300;
    write_ctrl_expect(W_PWR_REQ, W_ISO | W_PWR_REQ, "clear W_ISO with the acknowledge low");
    write_ctrl_expect(W_EN | W_PWR_REQ, W_ISO | W_PWR_REQ, "set W_EN with the acknowledge low");
    poll_status(W_ACK | W_RESET, W_ACK, "W_ACK high and W_RESET low");
    ack_rise_cycles = 30;
    write_ctrl_expect(W_EN | W_ISO | W_PWR_REQ, W_ISO | W_PWR_REQ, "set W_EN with W_ISO set");
    pattern = 128'h3C3C_0003_3C3C_0002_3C3C_0001_3C3C_0000;
    write_data_words(pattern);
    run_command(load_command(word_key(main_load[0][159:128]), 1'b1, 1'b1), response);
    if (response !== SLVERR)
      fail($sformatf("readback from W with W_ISO set answered %s", response_name(response)));
    for (int i = 0; i < 4; i++)
      check_register(DATA_ADDRESS + 16'(4 * i), pattern[32 * i +: 32]);

    // RESET OF W AFTER THE ACKNOWLEDGE
    for (int trial = 0; trial < 16; trial++)
      reset_release_trial(trial % 2, trial / 2 - 2);

    // POWER UP AND RELOAD IN TRAFFIC
    write_ctrl_expect(W_PWR_REQ, W_PWR_REQ, "clear W_ISO");
    begin_at = phase_results + 20;
    measure_start = begin_at;
    measure_end = begin_at + 400;
    load_image(1'b0, 1'b0, 1'b1);
    for (int i = 0; i < main_load_count; i += 1 + main_load_count / 16) begin
      line = main_load[i];
      check_word(word_key(line[159:128]), 1'b1, line[127:0]);
    end
    wait_results(measure_end);
    off_rate = measured_cycles_per_packet();
    enable_w();
    begin_at = phase_results + 100;
    measure_start = begin_at;
    measure_end = begin_at + 600;
    wait_results(measure_end);
    on_rate = measured_cycles_per_packet();
    $display("w_power: %0.3f cycles a packet on pipe A alone, %0.3f after W came back", off_rate, on_rate);
    if (!(on_rate < 0.8 * off_rate))
      fail($sformatf("after the reload pipe W takes no lookups: %0.3f cycles a packet against %0.3f on A alone",
                     on_rate, off_rate));

    // CORE RESET WITH W UP
    core_reset_pulse(8);
    repeat (4) @(negedge clk);
    check_register(CTRL_ADDRESS, W_ISO);
    if (w_pwr_req !== 1'b0)
      fail("w_pwr_req is high after a core reset");
    write_ctrl_expect(32'h0, W_ISO, "clear W_ISO after a core reset");
    poll_status(W_ACK, 32'h0, "W_ACK low after the core reset");
    check_register(STATUS_ADDRESS, W_RESET, W_LOST | W_RESET);
    write_ctrl_expect(W_PWR_REQ, W_ISO | W_PWR_REQ, "clear W_ISO with the acknowledge low after a core reset");
    write_ctrl_expect(W_ISO, W_ISO, "drop the request again");
    wait_results(phase_results + 300);
    stop_traffic();
  endtask

  // TEST: W_ACK_LOSS
  task automatic recover_after_loss(input string phase);
    poll_status(W_LOST, W_LOST, {"W_LOST after a loss ", phase});
    check_register(CTRL_ADDRESS, W_ISO | W_PWR_REQ);
    check_register(STATUS_ADDRESS, W_LOST | W_RESET, W_ACK | W_LOST | W_RESET);
    write_ctrl_expect(W_EN | W_PWR_REQ, W_ISO | W_PWR_REQ, {"set W_EN and clear W_ISO after a loss ", phase});
    poll_status(W_ACK | W_RESET, W_ACK, "the acknowledge back and W out of reset");
    write_ctrl_expect(W_PWR_REQ, W_PWR_REQ, {"clear W_ISO after a loss ", phase});
    write_ctrl_expect(W_EN | W_PWR_REQ, W_PWR_REQ, {"set W_EN with W_LOST set ", phase});
    image_w.delete();
    load_image(1'b0, 1'b0, 1'b1);
    write_register(LOST_CLEAR_ADDRESS, 32'h1, OKAY);
    check_register(STATUS_ADDRESS, 32'h0, W_LOST);
    write_ctrl_expect(W_EN | W_PWR_REQ, W_EN | W_PWR_REQ, {"set W_EN after LOST_CLEAR ", phase});
  endtask

  task automatic test_w_ack_loss();
    logic [1:0] response;
    logic [127:0] pattern;
    logic [127:0] value;
    logic [31:0] data;
    int accepted_before;
    real offset_ns;
    real loss_fraction [6];
    read_case("ref", 1'b0);
    start_run();
    power_up_w();
    load_image(1'b0, 1'b1, 1'b1);
    enable_w();
    start_traffic(1 << 30, 0, 100);
    wait_results(200);

    // LOSSES IN TRAFFIC
    // The loss times stay clear of both clock edges. Verilator loses a rising edge of clk when a delayed process
    // wakes in the same time step as the clock generator.
    loss_fraction = '{0.1, 0.25, 0.4, 0.6, 0.75, 0.9};
    for (int phase = 0; phase < 6; phase++) begin
      wait_results(phase_results + 150);
      while (cycle % 6 != phase)
        @(negedge clk);
      offset_ns = period_ns * loss_fraction[phase];
      $display("w_ack_loss: w_pwr_ack falls at %0.3f ns, %0.3f ns after the falling edge of clk in cycle %0d",
               $realtime + offset_ns, offset_ns, cycle);
      fork
        drop_ack(offset_ns, 300);
      join_none
      repeat (5) @(negedge clk);
      recover_after_loss($sformatf("at cycle %0d phase %0d", cycle, phase));
    end

    // LOSS DURING A READBACK FROM W
    wait_results(phase_results + 150);
    pattern = 128'h7E7E_0003_7E7E_0002_7E7E_0001_7E7E_0000;
    write_data_words(pattern);
    accepted_before = axi_accept_count;
    fork
      begin
        run_command(load_command(word_key(main_load[0][159:128]), 1'b1, 1'b1), response);
        if (response !== SLVERR)
          fail($sformatf("readback from W during a loss answered %s, expected SLVERR", response_name(response)));
      end
      begin
        wait (axi_accept_count != accepted_before);
        fork
          drop_ack(0.3 * period_ns, 300);
        join_none
      end
    join
    for (int i = 0; i < 4; i++) begin
      read_register(DATA_ADDRESS + 16'(4 * i), data);
      value[32 * i +: 32] = data;
    end
    if (value !== pattern)
      fail($sformatf("a readback clamped by a loss changed DATA3..DATA0 to %032h", value));
    recover_after_loss("during a readback");
    wait_results(phase_results + 300);
    stop_traffic();
  endtask

  // TEST: RESULT_STALL
  task automatic test_result_stall();
    read_case("equal_priority", 1'b0);
    start_run();
    power_up_w();
    load_image(1'b0, 1'b1, 1'b1);
    enable_w();

    // SLOW RESULT PORT
    // With result_ready in 8% of cycles the reorder buffer stays full, and each pair of results taken lets one
    // more pair in, so the buffer wraps around several times while full.
    start_traffic(1 << 30, 0, 8);
    wait_results(250);
    ready_percent = 100;

    // LOSSES WITH RESULTS WAITING
    // A long stall leaves the reorder buffer full of finished results and the pool idle. A short one leaves walks
    // in flight behind the waiting results.
    for (int trial = 0; trial < 12; trial++) begin
      wait_results(phase_results + 100);
      sink_on = 1'b0;
      repeat (trial % 2 == 0 ? 300 + 5 * trial : 30 + 5 * trial) @(negedge clk);
      fork
        drop_ack(period_ns * (0.2 + 0.1 * trial), 20);
      join_none
      repeat (10) @(negedge clk);
      sink_on = 1'b1;
      recover_after_loss($sformatf("with the result port held, trial %0d", trial));
    end
    wait_results(phase_results + 200);
    stop_traffic();
  endtask

  // TEST: REGISTERS
  task automatic check_error_responses();
    logic [31:0] data;
    logic [15:0] unmapped [6];
    unmapped = '{16'h014, 16'h018, 16'h01C, 16'h030, 16'h100, 16'hFFFC};
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data, SLVERR);
      write_register(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end
    for (int i = 1; i < 4; i++) begin
      read_register(CTRL_ADDRESS + 16'(i), data, SLVERR);
      read_register(DATA_ADDRESS + 16'(i), data, SLVERR);
    end

    write_register(DATA_ADDRESS, 32'hA5A5_5A5A, OKAY);
    for (int i = 1; i < 4; i++)
      write_register(DATA_ADDRESS + 16'(i), 32'h0000_0000, SLVERR);
    write_register(DATA_ADDRESS, 32'h1111_1111, SLVERR, 4'b0001);
    write_register(DATA_ADDRESS, 32'h2222_2222, SLVERR, 4'b0111);
    write_register(DATA_ADDRESS, 32'h3333_3333, SLVERR, 4'b1110);
    write_register(DATA_ADDRESS, 32'h4444_4444, SLVERR, 4'b0000);
    check_register(DATA_ADDRESS, 32'hA5A5_5A5A);
    write_register(CTRL_ADDRESS, HOLD | W_ISO, SLVERR, 4'b0001);
    check_register(CTRL_ADDRESS, 32'h2);

    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF, SLVERR);
    check_register(STATUS_ADDRESS, W_IDLE | W_RESET | EMPTY);
    read_register(PARAMS_ADDRESS, data);
    write_register(PARAMS_ADDRESS, 32'h0, SLVERR);
    check_register(PARAMS_ADDRESS, data);

    write_ctrl_expect(32'hFFFF_FFFA, HOLD | W_ISO, "CTRL bits 31:4");
    write_ctrl_expect(32'hFFFF_FFF3, W_ISO, "CTRL bits 31:4 with W_EN");
    write_register(LOST_CLEAR_ADDRESS, 32'h1, OKAY);
    check_register(LOST_CLEAR_ADDRESS, 32'h0);
    forget_data();
  endtask

  // A read and a write of DATA0 offered in the same cycle to an idle port. The read returns the old value when it
  // goes first. Rounds set up a write or a read as the access served last, or follow the previous pair.
  task automatic check_arbitration();
    logic [31:0] data;
    logic [31:0] current;
    logic [31:0] new_value;
    logic [1:0] write_answer;
    logic [1:0] read_answer;
    bit write_cut;
    bit read_cut;
    bit last_write;
    current = 32'h0;
    last_write = 1'b0;
    for (int round = 0; round < 8; round++) begin
      if (round % 2 == 0) begin
        current = 32'h6A00_0000 + round;
        write_register(DATA_ADDRESS, current, OKAY);
        last_write = 1'b1;
        if (round % 4 == 2) begin
          read_register(PARAMS_ADDRESS, data);
          last_write = 1'b0;
        end
      end
      new_value = 32'h9500_0000 + round;
      fork
        axi_write(DATA_ADDRESS, new_value, 4'hF, write_answer, write_cut);
        axi_read(DATA_ADDRESS, data, read_answer, read_cut);
      join
      if (write_answer !== OKAY || read_answer !== OKAY || write_cut || read_cut)
        fail($sformatf("DATA0 write and read offered together answered %s and %s", response_name(write_answer),
                       response_name(read_answer)));
      else if (data !== (last_write ? current : new_value))
        fail($sformatf("a read and a write offered together after a %s: the read gives %08h, so the %s went first",
                       last_write ? "write" : "read", data, data === current ? "read" : "write"));
      current = new_value;
    end
    forget_data();
  endtask

  task automatic check_load_register();
    logic [1:0] response;
    logic [127:0] value;
    logic [127:0] pattern;
    logic [127:0] other;

    // NODE AND RULE READBACK
    pattern = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
    write_data_words(pattern);
    run_command(load_command(1023, 1'b0, 1'b0), response);
    if (response !== OKAY)
      fail($sformatf("node write answered %s", response_name(response)));
    check_register(LOAD_ADDRESS, 32'h0000_03FF);
    image_a[1023] = {64'd0, pattern[63:0]};
    check_word(1023, 1'b0, pattern);
    check_register(LOAD_ADDRESS, 32'h0000_23FF);
    write_data_words(pattern);
    store_word(1024 + 255, pattern, 1'b1, 1'b0);
    check_word(1024 + 255, 1'b0, pattern);
    other = ~pattern;
    write_data_words(other);
    store_word(2048 + 255, other, 1'b1, 1'b0);
    check_word(2048 + 255, 1'b0, other);
    check_word(1024 + 255, 1'b0, pattern);

    // COMMAND ERRORS
    other = 128'h5555_AAAA_5555_AAAA_5555_AAAA_5555_AAAA;
    write_data_words(other);
    run_command(32'h0000_0C05, response);
    if (response !== SLVERR)
      fail($sformatf("LOAD with target 3 answered %s", response_name(response)));
    check_register(LOAD_ADDRESS, 32'h0000_0C05);
    run_command(32'h0000_2C05, response);
    if (response !== SLVERR)
      fail($sformatf("LOAD readback with target 3 answered %s", response_name(response)));
    write_data_words(other);
    run_command(32'h0000_05FF, response);
    if (response !== SLVERR)
      fail($sformatf("rule write with address bits 9:8 at 1 answered %s", response_name(response)));
    run_command(32'h0000_0AFF, response);
    if (response !== SLVERR)
      fail($sformatf("rule write with address bits 9:8 at 2 answered %s", response_name(response)));
    run_command(32'h0000_27FF, response);
    if (response !== SLVERR)
      fail($sformatf("rule readback with address bits 9:8 at 3 answered %s", response_name(response)));
    check_word(1024 + 255, 1'b0, pattern);
    check_word(2048 + 255, 1'b0, ~pattern);
    write_data_words(other);
    run_command(load_command(5, 1'b1, 1'b0), response);
    if (response !== SLVERR)
      fail($sformatf("write into unpowered pipe W answered %s", response_name(response)));
    run_command(load_command(5, 1'b1, 1'b1), response);
    if (response !== SLVERR)
      fail($sformatf("readback from unpowered pipe W answered %s", response_name(response)));
    check_register(DATA_ADDRESS, other[31:0]);
    check_register(DATA_ADDRESS + 16'hC, other[127:96]);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [127:0] value;
    logic [127:0] pattern;
    logic [159:0] line;
    string directed [$];
    int kept;
    int admitted;
    int buffered;
    start_run();

    // RESET VALUES
    check_register(CTRL_ADDRESS, 32'h2);
    check_register(STATUS_ADDRESS, EMPTY | W_IDLE | W_RESET);
    check_register(LOST_CLEAR_ADDRESS, 32'h0);
    check_register(LOAD_ADDRESS, 32'h0);
    for (int i = 0; i < 4; i++)
      check_register(DATA_ADDRESS + 16'(4 * i), 32'h0);
    read_register(PARAMS_ADDRESS, data);
    if (data[31:16] !== 16'd0 || data[15:8] !== 8'd64 || data[7:0] < 8'd14 || data[7:0] > 8'd24)
      fail($sformatf("PARAMS reads %08h, expected 64 reorder-buffer entries and 14 to 24 contexts", data));
    $display("PARAMS: %0d contexts, %0d reorder-buffer entries", data[7:0], data[15:8]);
    if (w_pwr_req !== 1'b0)
      fail("w_pwr_req is high after reset");

    check_error_responses();
    check_arbitration();
    check_load_register();

    // DIRECTED CASES ON PIPE A, KEYS ALONE
    directed = '{"long_leaf", "self_loop", "shared_rule", "best_first", "equal_priority"};
    foreach (directed[c]) begin
      read_case(directed[c], 1'b0);
      load_image(1'b0, 1'b1, 1'b0);
      for (int i = 0; i < main_key_count && i < 16; i++)
        isolated_key(i);
    end
    report_loop_check();

    // W READBACK WITH W_ISO SET
    write_ctrl_expect(W_ISO | W_PWR_REQ, W_ISO | W_PWR_REQ, "request power");
    poll_status(W_ACK | W_RESET, W_ACK, "W_ACK high and W_RESET low");
    pattern = 128'h9999_0003_9999_0002_9999_0001_9999_0000;
    write_data_words(pattern);
    run_command(load_command(0, 1'b1, 1'b1), response);
    if (response !== SLVERR)
      fail($sformatf("readback from W with W_ISO set answered %s", response_name(response)));
    for (int i = 0; i < 4; i++)
      check_register(DATA_ADDRESS + 16'(4 * i), pattern[32 * i +: 32]);
    forget_data();
    write_ctrl_expect(W_PWR_REQ, W_PWR_REQ, "clear W_ISO");
    load_image(1'b0, 1'b0, 1'b1);
    enable_w();

    // DIRECTED CASES ON BOTH PIPES
    directed = '{"best_first", "shared_rule", "long_leaf", "self_loop"};
    foreach (directed[c]) begin
      read_case(directed[c], 1'b0);
      load_image(1'b0, 1'b1, 1'b1);
      start_traffic(2 * main_key_count, 0, 100);
      wait_drain();
    end
    for (int i = 0; i < main_load_count; i++) begin
      line = main_load[i];
      check_word(word_key(line[159:128]), 1'b0, line[127:0]);
      check_word(word_key(line[159:128]), 1'b1, line[127:0]);
    end
    power_down_w();
    check_register(STATUS_ADDRESS, EMPTY | W_IDLE | W_RESET);

    // HOLD, EMPTY AND A RELOAD OF PIPE A IN TRAFFIC
    read_case("ref", 1'b0);
    read_case("reload", 1'b1);
    if (alternative_key_count != main_key_count) begin
      fail_and_stop("cases ref and reload hold different keys");
      return;
    end
    for (int i = 0; i < main_key_count; i++)
      if (alternative_key[i] !== main_key[i]) begin
        fail_and_stop($sformatf("cases ref and reload differ at key %0d", i));
        return;
      end
    load_image(1'b0, 1'b1, 1'b0);
    start_traffic(main_key_count, 0, 100);
    wait_results(400);
    check_register(STATUS_ADDRESS, 32'h0, EMPTY);
    write_ctrl_expect(ctrl_shadow | HOLD, ctrl_shadow | HOLD, "set HOLD");
    progress_watch = 1'b0;
    sink_on = 1'b0;
    poll_status(EMPTY, EMPTY, "EMPTY with results not yet taken");
    kept = source_count;
    repeat (40) @(negedge clk);
    if (source_count != kept)
      fail($sformatf("%0d keys were taken with HOLD set and the pool empty", source_count - kept));
    sink_on = 1'b1;
    repeat (400) @(negedge clk);
    admitted = phase_results;
    buffered = source_count - admitted;
    if (buffered < 0 || buffered > 2)
      fail($sformatf("HOLD left %0d keys unanswered, more than the pairing buffer holds", buffered));
    switch_index = admitted;
    $display("HOLD: %0d keys admitted under ref, %0d waiting in the pairing buffer", admitted, buffered);
    load_image(1'b1, 1'b1, 1'b0);
    write_ctrl_expect(ctrl_shadow & ~HOLD, ctrl_shadow & ~HOLD, "clear HOLD");
    progress_watch = 1'b1;
    wait_drain();

    // SCAN ENABLE RAISES THE POWER REQUEST
    @(negedge clk);
    scan_en = 1'b1;
    #(period_ns / 4);
    if (w_pwr_req !== 1'b1)
      fail("w_pwr_req is low with scan_en high");
    scan_en = 1'b0;
  endtask

  // SEQUENCER
  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    $display("pcl_slice_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "w_off": test_w_off();
      "random": test_random();
      "core_reset": test_core_reset();
      "reset_access": test_reset_access();
      "short_reset": test_short_reset();
      "reset_ports": begin
        test_reset_access();
        test_short_reset();
      end
      "axi_reset": test_axi_reset();
      "w_power": test_w_power();
      "w_ack_loss": test_w_ack_loss();
      "result_stall": test_result_stall();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d keys taken, %0d results checked", test_name, keys_total, results_total);
    finish_run();
  end

endmodule
