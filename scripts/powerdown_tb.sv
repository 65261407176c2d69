`timescale 1ps/1ps
// The clocks are stretched by their delays, not by the time unit: Icarus
// scales the SDF's wire delays by the time unit of the module that calls
// $sdf_annotate, so a longer unit there lengthens every wire.
`ifdef STRETCHED_CLOCK
`define CLOCK_STRETCH 10
`endif
module powerdown_tb;

  `include "pcl_bench.svh"
  `include "powerdown_hooks.svh"

  localparam logic [31:0] EMPTY = 32'h1;
  localparam logic [31:0] W_LOST = 32'h8;

  localparam int RESULT_TIMEOUT = 20000;
  localparam int OFF_HOLD_CYCLES = 300;   // the rail stays off at least this long after it goes
  localparam int CLAMP_DELAY = 3;         // cycles from a failing rail to closed clamps
  localparam int RESET_CYCLES = 24;       // long enough for the rail to drop inside a core reset

  // PHASES
  // Each phase ends when its results are in. W's reloads run with the keys
  // held back, and every power event falls in traffic.
  localparam int POWER_DOWN_AT = 120;
  localparam int RESTART_AT = 400;
  localparam int RAIL_LOSS_AT = 560;
  localparam int RECOVERY_AT = 720;
  localparam int CORE_RESET_AT = 860;
  localparam int TOTAL_KEYS = 1100;

  // +fault=open_clamp or +fault=no_reload
  string fault = "";
  int last_phase = 4;

  // +keep_going runs every phase after a failure, and +dump=FILE writes the
  // nets of the top from just before the rail loss until the clamps close.
  logic keep_going = 1'b0;
  string dump_file = "";

  // DELAYS
  // With SDF the outputs must settle before the falling edge of clk, where
  // the bench samples them.
  string sdf_file;
  logic timed = 1'b0;
  realtime last_edge = 0;
  realtime settle = 0;
  longint settle_cycle = 0;

  initial
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      timed = 1'b1;
      $sdf_annotate(sdf_file, dut);
    end

  always @(posedge clk)
    last_edge = $realtime;

  always @(key_ready or result_valid or result_data or w_pwr_req)
    if (timed && check_outputs && $realtime - last_edge > settle) begin
      settle = $realtime - last_edge;
      settle_cycle = cycle;
    end

  // RETURNS FROM PIPE W
  // The clamp output of ret_valid counts the returns that reach the pool.
  int w_returns = 0;

  always @(negedge clk)
    if (w_return_valid() === 1'b1)
      w_returns++;

  // RAIL EVENTS
  // Every always-on flop and block output that is known when the rail goes
  // must stay known until the rail goes again.
  localparam int OUTPUT_BITS = 84;

  logic [AON_BITS-1:0] aon_state;
  logic [AON_BITS-1:0] aon_mask = '0;
  logic [OUTPUT_BITS-1:0] output_mask = '0;
  logic watching = 1'b0;
  int aon_known = 0;
  int outputs_known = 0;
  int x_cycles = 0;
  int rail_downs = 0;
  int results_at_rail_down = 0;

  function automatic logic [OUTPUT_BITS-1:0] outputs();
    return {key_ready, result_data, result_valid, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
            s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, w_pwr_req, scan_out};
  endfunction

  // Returns of a failing rail pass the open clamps with random words until
  // the clamps close, as the specification allows for a loss. A four-state
  // value there would only show the simulator's pessimism. The tails of W's
  // scan chains pass the same clamps to scan_out[1:0] and get random values
  // too.
  logic failing = 1'b0;
  int failing_cycles = 0;

  function automatic logic [130:0] random_outputs();
    return {2'($urandom), $urandom, $urandom, $urandom, $urandom, 1'($urandom)};
  endfunction

  task automatic rail_down();
    logic [OUTPUT_BITS-1:0] output_state;
    string clamp_state;
    w_rail_off();
    rail_downs++;
    results_at_rail_down = results_taken;
    x_cycles = 0;
    if (!clamps_closed()) begin
      failing = 1'b1;
      failing_cycles = 0;
      failing_outputs = random_outputs();
      force_failing_outputs();
    end
    sample_aon(aon_state);
    output_state = outputs();
    aon_known = 0;
    outputs_known = 0;
    for (int i = 0; i < AON_BITS; i++) begin
      aon_mask[i] = !`is_unknown(aon_state[i]);
      aon_known += aon_mask[i];
    end
    for (int i = 0; i < OUTPUT_BITS; i++) begin
      output_mask[i] = !`is_unknown(output_state[i]);
      outputs_known += output_mask[i];
    end
    watching = 1'b1;
    clamp_state = "closed";
    if (failing)
      clamp_state = "open";
    $display("rail of W off in cycle %0d with the clamps %s: %0d of %0d always-on flop bits and %0d of %0d output bits known, %0d signals of W forced unknown",
             cycle, clamp_state, aon_known, AON_BITS, outputs_known, OUTPUT_BITS, W_FORCED);
  endtask

  always @(negedge clk)
    if (failing) begin
      failing_cycles++;
      if (clamps_closed()) begin
        failing = 1'b0;
        release_failing_outputs();
        w_rail_off();
        $display("clamps closed %0d cycles after the rail failed", failing_cycles);
      end else if (failing_cycles > CLAMP_DELAY) begin
        fail($sformatf("clamps still open %0d cycles after the rail failed", failing_cycles));
        failing = 1'b0;
        release_failing_outputs();
        w_rail_off();
      end else begin
        failing_outputs = random_outputs();
        force_failing_outputs();
      end
    end

  task automatic rail_up();
    w_rail_on();
    if (watching)
      $display("rail of W on in cycle %0d, its cells start unknown", cycle);
  endtask

  always @(negedge clk)
    if (watching) begin
      sample_aon(aon_state);
      if (^(aon_state & aon_mask) === 1'bx || ^(outputs() & output_mask) === 1'bx) begin
        x_cycles++;
        if (x_cycles == 1) begin
          fail("an always-on flop or block output became unknown");
          report_aon(aon_state, aon_mask, 10);
          if (^(outputs() & output_mask) === 1'bx)
            $display("  outputs: %b", outputs());
        end
      end
    end

  // The regulator model raises the rail 30 cycles after a request. While
  // rail_held is set its count is cleared at every rising edge, so the rail
  // stays off with the request set.
  logic rail_held = 1'b0;

  always @(posedge clk)
    if (rail_held)
      rail_count = 0;

  // PROGRESS
  // A run with delays takes hours, and its log shows how far it got.
  always @(posedge clk)
    if (timed && cycle % 2000 == 0) begin
      $display("cycle %0d, %0d results", cycle, results_taken);
      $fflush();
    end

  // ACCESSES AS A RESET ENDS
  // These start at the aclk point at which the caller released the reset, so
  // the first rising edge of aclk after the release sees them.
  task automatic read_now(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1) begin
      aclk_point();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h offered as a reset ended not taken", address));
        $finish;
      end
    end
    aclk_point();
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      aclk_point();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h offered as a reset ended not answered", address));
        $finish;
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    aclk_point();
    s_axi_rready = 1'b0;
  endtask

  task automatic write_now(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) begin
      aclk_point();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h offered as a reset ended not taken", address));
        $finish;
      end
    end
    aclk_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      aclk_point();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h offered as a reset ended not answered", address));
        $finish;
      end
    end
    response = s_axi_bresp;
    aclk_point();
    s_axi_bready = 1'b0;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string when);
    logic [31:0] data;
    read_okay(address, data);
    if ((data & mask) !== value)
      fail($sformatf("%s reads %h %s, expected %h under mask %h", address == CTRL ? "CTRL" : "STATUS", data, when,
                     value, mask));
  endtask

  // POWER STEPS
  // Tonasket-PCL interface specification, Power sequencing of pipe W.
  // W_ISO is cleared by a write offered in the first aclk cycle after W's
  // reset ends, which must take effect.
  task automatic wait_w_reset_end();
    logic [1:0] response;
    int waited;
    waited = 0;
    while (w_in_reset() !== 1'b0) begin
      @(negedge clk);
      if (++waited > 1000) begin
        fail("pipe W never left reset");
        $finish;
      end
    end
    if (aclk !== 1'b0)
      @(negedge clk);
    // The write opens the clamps before its response comes, and the tails of
    // W's scan chains then show W's own flops, which no reset clears.
    output_mask[1:0] = 2'b00;
    write_now(CTRL, W_PWR_REQ, response);
    if (response !== OKAY)
      fail($sformatf("CTRL write offered as W left reset answered %b", response));
    expect_register(CTRL, 32'hf, W_PWR_REQ, "after the write offered as W left reset");
    expect_register(STATUS, W_ACK | W_RESET, W_ACK, "with W out of reset");
  endtask

  task automatic power_up_w();
    write_okay(CTRL, W_ISO | W_PWR_REQ);
    wait_w_reset_end();
  endtask

  task automatic enable_w();
    write_okay(LOST_CLEAR, 32'h1);
    write_okay(CTRL, W_PWR_REQ | W_EN);
    expect_register(CTRL, 32'hf, W_PWR_REQ | W_EN, "with W enabled");
  endtask

  task automatic power_down_w();
    write_okay(CTRL, W_PWR_REQ);
    wait_status(W_IDLE, W_IDLE);
    write_okay(CTRL, W_PWR_REQ | W_ISO);
    write_okay(CTRL, W_ISO);
  endtask

  task automatic reload_w(input string when);
    if (fault == "no_reload") begin
      $display("fault no_reload: W's rules not reloaded %s", when);
    end else begin
      load_image(1'b0, 1'b1);
      read_back(0, 0, 1'b1);
      read_back(0, 1023, 1'b1);
      read_back(1, 7, 1'b1);
      read_back(2, 255, 1'b1);
    end
  endtask

  task automatic wait_rail_off();
    int waited;
    waited = 0;
    while (rail_on) begin
      @(negedge clk);
      if (++waited > 1000) begin
        fail("the rail of W never went off");
        $finish;
      end
    end
  endtask

  // A run stops at the end of the first phase with a failure.
  task automatic end_phase(input int number, input string name);
    $display("phase %0d, %s, ended in cycle %0d with %0d results and %0d errors", number, name, cycle, results_taken,
             errors);
    $fflush();
    if (timed) begin
      $display("outputs settled at most %0.1f ps after the rising edge of clk, in cycle %0d", settle,
               settle_cycle);
      if (settle >= 471.0 * `CLOCK_STRETCH)
        fail("an output settled after the falling edge of clk");
    end
    if (errors > 0 && (!keep_going || number == last_phase)) begin
      $display("POWERDOWN FAIL: %0d errors by the end of phase %0d, %s", errors, number, name);
      $finish;
    end
    if (number == last_phase && number < 4) begin
      $display("POWERDOWN STOPPED: no error in phases 0 to %0d, the run was cut short by +last_phase", number);
      $finish;
    end
  endtask

  // RUN
  initial begin : run
    string folder;
    logic [31:0] data;
    logic [1:0] response;
    int returns_before;
    int returns_after;
    int results_during_axi_reset;
    int off_results [0:2];

    if (!$value$plusargs("case=%s", folder))
      folder = "tests/cases/ref";
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (!$value$plusargs("last_phase=%d", last_phase))
      last_phase = 4;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "";
    if (fault != "" && fault != "open_clamp" && fault != "no_reload") begin
      fail($sformatf("unknown fault %s", fault));
      $finish;
    end
    read_image(folder);
    read_keys(folder);
    if (key_count < TOTAL_KEYS) begin
      fail($sformatf("%s has only %0d keys", folder, key_count));
      $finish;
    end

    // PHASE 0: RESET AND LOAD
    // Both resets end at one aclk point, where a CTRL read is offered.
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (8) @(negedge clk);
    check_outputs = 1'b1;
    repeat (8) @(negedge clk);
    aclk_point();
    rst_n = 1'b1;
    aresetn = 1'b1;
    read_now(CTRL, data, response);
    if (response !== OKAY || data !== W_ISO)
      fail($sformatf("CTRL read offered as both resets ended answered %b with %h, expected OKAY with %h", response,
                     data, W_ISO));
    power_up_w();
    load_image(1'b1, 1'b1);
    enable_w();
    $display("both pipes loaded in cycle %0d", cycle);
    end_phase(0, "reset and load");

    // PHASE 1: ORDERLY POWER-DOWN IN TRAFFIC
    key_limit = RESTART_AT;
    wait_results(POWER_DOWN_AT, RESULT_TIMEOUT);
    returns_before = w_returns;
    if (fault == "open_clamp") begin
      open_valid_clamp();
      $display("fault open_clamp: clamp of ret_valid held open from cycle %0d", cycle);
    end
    power_down_w();
    wait_rail_off();
    expect_register(CTRL, 32'hf, W_ISO, "after the power-down");
    expect_register(STATUS, W_ACK | W_LOST | W_RESET, W_RESET, "after the power-down");

    // An AXI4-Lite reset alone, with A serving keys, and a STATUS read
    // offered as it ends.
    results_during_axi_reset = results_taken;
    aclk_point();
    aresetn = 1'b0;
    repeat (5) aclk_point();
    aresetn = 1'b1;
    read_now(STATUS, data, response);
    results_during_axi_reset = results_taken - results_during_axi_reset;
    if (response !== OKAY || (data & ~EMPTY) !== (W_IDLE | W_RESET))
      fail($sformatf("STATUS read offered as aresetn rose answered %b with %h, expected OKAY with %h", response, data,
                     W_IDLE | W_RESET));
    if (results_during_axi_reset == 0)
      fail("no result came during the AXI4-Lite reset");
    wait_results(RESTART_AT, RESULT_TIMEOUT);
    repeat (OFF_HOLD_CYCLES) @(negedge clk);
    off_results[0] = results_taken - results_at_rail_down;
    $display("%0d results while W was off, %0d during the AXI4-Lite reset, %0d W returns before the power-down",
             off_results[0], results_during_axi_reset, returns_before);
    if (returns_before == 0)
      fail("pipe W served no lookup before the power-down");
    if (off_results[0] == 0)
      fail("no result came while W was off");
    end_phase(1, "orderly power-down");

    // PHASE 2: RESTART AND RELOAD
    power_up_w();
    reload_w("after the power-down");
    enable_w();
    returns_after = w_returns;
    key_limit = RECOVERY_AT;
    wait_results(RAIL_LOSS_AT, RESULT_TIMEOUT);
    returns_after = w_returns - returns_after;
    $display("%0d W returns after the restart", returns_after);
    if (returns_after == 0)
      fail("pipe W served no lookup after the restart");
    end_phase(2, "restart");

    // PHASE 3: RAIL LOSS IN TRAFFIC
    // The rail and the acknowledge drop together with the request still set,
    // and come back once the hold ends.
    rail_held = 1'b1;
    if (dump_file != "") begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
      fork
        begin
          repeat (CLAMP_DELAY + 8) @(negedge clk);
          $dumpoff;
        end
      join_none
    end
    rail_fault = 1'b1;
    wait_rail_off();
    repeat (8) @(negedge clk);
    expect_register(CTRL, 32'hf, W_ISO | W_PWR_REQ, "after the rail loss");
    expect_register(STATUS, W_ACK | W_LOST | W_RESET, W_LOST | W_RESET, "after the rail loss");
    wait_results(RECOVERY_AT, RESULT_TIMEOUT);
    repeat (OFF_HOLD_CYCLES) @(negedge clk);
    off_results[1] = results_taken - results_at_rail_down;
    rail_held = 1'b0;
    wait_w_reset_end();
    reload_w("after the rail loss");

    // W_LOST must keep W_EN clear until LOST_CLEAR is written.
    write_okay(CTRL, W_PWR_REQ | W_EN);
    expect_register(CTRL, 32'hf, W_PWR_REQ, "after setting W_EN with W_LOST set");
    enable_w();
    expect_register(STATUS, W_LOST, 32'h0, "after LOST_CLEAR");
    $display("%0d results while W was off after the loss", off_results[1]);
    if (off_results[1] == 0)
      fail("no result came while W was off after the loss");
    end_phase(3, "rail loss");

    // PHASE 4: CORE RESET WITH W UP
    // The reset clears W_PWR_REQ, so the rail drops while it lasts, and it
    // must close the clamps itself.
    key_limit = TOTAL_KEYS;
    returns_after = w_returns;
    wait_results(CORE_RESET_AT, RESULT_TIMEOUT);
    returns_after = w_returns - returns_after;
    if (returns_after == 0)
      fail("pipe W served no lookup after the recovery");
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    // The reset drops the keys in the block and the results not yet taken.
    $display("core reset in cycle %0d drops %0d results", cycle, keys_taken - results_taken);
    results_taken = keys_taken;
    repeat (RESET_CYCLES - 6) @(negedge clk);
    if (rail_on)
      fail("the rail of W is still on at the end of the core reset");
    aclk_point();
    rst_n = 1'b1;
    read_now(CTRL, data, response);
    if (response !== OKAY || data !== W_ISO)
      fail($sformatf("CTRL read offered as rst_n rose answered %b with %h, expected OKAY with %h", response, data,
                     W_ISO));
    expect_register(STATUS, W_ACK | W_LOST | W_RESET, W_RESET, "after the core reset");
    off_results[2] = results_taken;
    power_up_w();
    read_back(0, 0, 1'b0);
    read_back(1, 7, 1'b0);
    reload_w("after the core reset");
    enable_w();
    wait_results(TOTAL_KEYS, RESULT_TIMEOUT);
    off_results[2] = results_taken - off_results[2];
    repeat (20) @(negedge clk);
    $display("%0d results after the core reset, run ended in cycle %0d", off_results[2], cycle);
    if (rail_downs != 3)
      fail($sformatf("the rail went down %0d times, expected 3", rail_downs));
    end_phase(4, "core reset");

    $display("POWERDOWN PASS: %0d results match in %0d cycles, no unknown at the known always-on flop bits or outputs after 3 rail drops, W restarted 3 times",
             results_taken, cycle);
    $finish;
  end

endmodule
