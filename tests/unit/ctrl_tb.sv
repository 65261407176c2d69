`timescale 1ns/100fs

module ctrl_tb;

  localparam real HALF = 0.4715;
  localparam real SAMPLE = 0.1;
  localparam real OBSERVE = 0.05;
  localparam int CONTEXTS = 16;

  localparam logic [15:0] CTRL = 16'h000;
  localparam logic [15:0] STATUS = 16'h004;
  localparam logic [15:0] LOST_CLEAR = 16'h008;
  localparam logic [15:0] PARAMS = 16'h00C;
  localparam logic [15:0] LOAD = 16'h010;
  localparam logic [15:0] DATA0 = 16'h020;
  localparam logic [15:0] DATA1 = 16'h024;
  localparam logic [15:0] DATA2 = 16'h028;
  localparam logic [15:0] DATA3 = 16'h02C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCKS
  // aclk toggles on every rising edge of clk, so their rising edges align.
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    forever begin
      #(HALF);
      clk = 1'b1;
      aclk = !aclk;
      #(HALF);
      clk = 1'b0;
    end
  end

  // DUT SIGNALS
  logic         core_rst = 1'b1;
  logic         axi_rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         w_pwr_ack = 1'b0;

  logic [15:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [15:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;

  logic         request;
  logic         request_write;
  logic [15:0]  request_addr;
  logic [31:0]  request_wdata;
  logic [3:0]   request_wstrb;
  logic         acknowledge;
  logic         acknowledge_error;
  logic [31:0]  acknowledge_rdata;

  logic         load_request;
  logic         load_pipe;
  logic         load_read;
  logic [1:0]   load_target;
  logic [9:0]   load_addr;
  logic [127:0] load_data;
  logic         load_done = 1'b0;
  logic         load_error = 1'b0;
  logic [127:0] readback_data = '0;
  logic         hold;
  logic         empty = 1'b1;
  logic         w_idle = 1'b1;

  logic         ctrl_write;
  logic [2:0]   ctrl_wdata;
  logic         lost_clear;
  logic         ctrl_w_en;
  logic         ctrl_w_iso;
  logic         ctrl_w_pwr_req;
  logic         status_w_ack;
  logic         status_w_lost;
  logic         status_w_reset;
  logic         w_enable;
  logic         w_loss;
  logic         clamp_enable;
  logic         w_clk;
  logic         w_rst;
  logic         w_pwr_req;

  logic         pipe_ret_valid = 1'b0;
  logic [127:0] pipe_ret_word = '0;
  logic [1:0]   pipe_scan_tail = '0;
  logic         ret_valid;
  logic [127:0] ret_word;
  logic [1:0]   scan_out;

  // UNITS
  pcl_axi_slave u_axi_slave (
    .aclk              (aclk),
    .rst               (axi_rst),
    .core_rst          (core_rst),
    .core_reset_pending(core_rst),
    .s_axi_awaddr      (awaddr),
    .s_axi_awvalid     (awvalid),
    .s_axi_awready     (awready),
    .s_axi_wdata       (wdata),
    .s_axi_wstrb       (wstrb),
    .s_axi_wvalid      (wvalid),
    .s_axi_wready      (wready),
    .s_axi_bresp       (bresp),
    .s_axi_bvalid      (bvalid),
    .s_axi_bready      (bready),
    .s_axi_araddr      (araddr),
    .s_axi_arvalid     (arvalid),
    .s_axi_arready     (arready),
    .s_axi_rdata       (rdata),
    .s_axi_rresp       (rresp),
    .s_axi_rvalid      (rvalid),
    .s_axi_rready      (rready),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata)
  );

  pcl_csr #(.CONTEXTS(CONTEXTS)) u_csr (
    .clk              (clk),
    .rst              (core_rst),
    .axi_rst          (axi_rst),
    .scan_en          (scan_en),
    .request          (request),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .request_wstrb    (request_wstrb),
    .acknowledge      (acknowledge),
    .acknowledge_error(acknowledge_error),
    .acknowledge_rdata(acknowledge_rdata),
    .load_request     (load_request),
    .load_pipe        (load_pipe),
    .load_read        (load_read),
    .load_target      (load_target),
    .load_addr        (load_addr),
    .load_data        (load_data),
    .load_done        (load_done),
    .load_error       (load_error),
    .readback_data    (readback_data),
    .hold             (hold),
    .empty            (empty),
    .w_idle           (w_idle),
    .ctrl_write       (ctrl_write),
    .ctrl_wdata       (ctrl_wdata),
    .lost_clear       (lost_clear),
    .ctrl_w_en        (ctrl_w_en),
    .ctrl_w_iso       (ctrl_w_iso),
    .ctrl_w_pwr_req   (ctrl_w_pwr_req),
    .status_w_ack     (status_w_ack),
    .status_w_lost    (status_w_lost),
    .status_w_reset   (status_w_reset)
  );

  pcl_pwr_ctrl u_pwr_ctrl (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .ctrl_write    (ctrl_write),
    .ctrl_wdata    (ctrl_wdata),
    .lost_clear    (lost_clear),
    .ctrl_w_en     (ctrl_w_en),
    .ctrl_w_iso    (ctrl_w_iso),
    .ctrl_w_pwr_req(ctrl_w_pwr_req),
    .status_w_ack  (status_w_ack),
    .status_w_lost (status_w_lost),
    .status_w_reset(status_w_reset),
    .w_enable      (w_enable),
    .w_loss        (w_loss),
    .clamp_enable  (clamp_enable),
    .w_clk         (w_clk),
    .w_rst         (w_rst),
    .w_pwr_req     (w_pwr_req),
    .w_pwr_ack     (w_pwr_ack)
  );

  pcl_w_clamp u_w_clamp (
    .clamp_enable  (clamp_enable),
    .pipe_ret_valid(pipe_ret_valid),
    .pipe_ret_word (pipe_ret_word),
    .pipe_scan_tail(pipe_scan_tail),
    .ret_valid     (ret_valid),
    .ret_word      (ret_word),
    .scan_out      (scan_out)
  );

  // CHECKING
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $realtime, message);
    end
  endtask

  task automatic check_value(input logic [31:0] seen, input logic [31:0] expected, input string message);
    if (seen !== expected) begin
      errors++;
      $display("%0t ERROR %s: read 0x%08h, expected 0x%08h", $realtime, message, seen, expected);
    end
  endtask

  task automatic aclk_step();
    @(posedge aclk);
    #(SAMPLE);
  endtask

  task automatic clk_step();
    @(posedge clk);
    #(SAMPLE);
  endtask

  // SCHEDULER LOAD MODEL
  // Takes load_request, answers load_done after load_delay cycles, and keeps
  // the written words so that a readback returns them.
  int           load_delay = 5;
  bit           error_next = 1'b0;
  int           load_count = 0;
  int           load_done_count = 0;
  realtime      load_done_time = 0;
  logic         model_busy = 1'b0;
  logic         model_taken = 1'b0;
  int           model_wait = 0;
  logic [13:0]  model_command;
  logic [127:0] model_store [logic [12:0]];
  logic [127:0] model_word;
  logic         load_done_seen = 1'b0;

  always @(posedge clk) begin
    load_done <= 1'b0;
    load_error <= 1'b0;
    if (core_rst) begin
      model_busy <= 1'b0;
      model_taken <= 1'b0;
    end else begin
      if (!load_request) begin
        model_taken <= 1'b0;
      end
      if (load_request && !model_taken && !model_busy) begin
        model_busy <= 1'b1;
        model_taken <= 1'b1;
        model_wait <= load_delay;
        model_command <= {load_read, load_pipe, load_target, load_addr};
        load_count <= load_count + 1;
        if (!load_read) begin
          model_store[{load_pipe, load_target, load_addr}] = (load_target == 2'd0) ? {64'd0, load_data[63:0]} : load_data;
        end
      end else if (model_busy) begin
        if (model_wait == 0) begin
          model_busy <= 1'b0;
          load_done <= 1'b1;
          load_error <= error_next;
          load_done_count <= load_done_count + 1;
          load_done_time <= $realtime;
          model_word = model_store.exists(model_command[12:0]) ? model_store[model_command[12:0]] : '0;
          readback_data <= model_command[13] ? model_word : 128'hdead_beef_dead_beef_dead_beef_dead_beef;
        end else begin
          model_wait <= model_wait - 1;
        end
      end
    end
  end

  // The load fields and data must hold while the request is up, and the
  // request must fall in the cycle after load_done.
  logic [141:0] load_fields_previous;
  logic         load_request_previous = 1'b0;

  always @(posedge clk) begin
    #(OBSERVE);
    if (load_request && load_request_previous) begin
      check({load_read, load_pipe, load_target, load_addr, load_data} == load_fields_previous, "load fields changed during a command");
    end
    if (load_done_seen) begin
      check(!load_request, "load_request still high after load_done");
    end
    load_done_seen = load_done;
    load_request_previous = load_request;
    load_fields_previous = {load_read, load_pipe, load_target, load_addr, load_data};
  end

  // POWER CONTROL CHECKER
  // Runs every clk cycle and holds the interlocks and the loss pulse against
  // the values of the cycle before.
  logic ack_previous = 1'b0;
  logic ack_before = 1'b0;
  logic pwr_req_previous = 1'b0;
  logic reset_previous = 1'b1;
  int   loss_count = 0;

  always @(posedge clk) begin
    #(OBSERVE);
    if (!core_rst) begin
      check(w_pwr_req == (ctrl_w_pwr_req || scan_en), "w_pwr_req is not W_PWR_REQ or scan_en");
      check(clamp_enable == (ctrl_w_iso && !scan_en), "clamp_enable is not W_ISO and not scan_en");
      check(w_enable == (ctrl_w_en && !ctrl_w_iso && status_w_ack && !w_rst), "w_enable is wrong");
      check(!(ctrl_w_en && ctrl_w_iso), "W_EN set together with W_ISO");
      check(!(ctrl_w_en && status_w_lost), "W_EN set together with W_LOST");
      check(w_rst == status_w_reset, "w_rst differs from W_RESET");
      if (!ctrl_w_pwr_req || !ack_previous || reset_previous) begin
        check(ctrl_w_iso, "W_ISO clear while the request, acknowledge or reset forbids it");
      end
      if (!pwr_req_previous || !ack_previous) begin
        check(w_rst, "pipe W out of reset without request and acknowledge");
      end
      check(w_loss == (pwr_req_previous && ack_before && !ack_previous), "w_loss pulse out of place");
      if (w_loss) begin
        loss_count++;
        check(ctrl_w_iso && !ctrl_w_en && status_w_lost && w_rst && !w_enable, "state after a loss");
      end
    end
    ack_before = ack_previous;
    ack_previous = status_w_ack;
    pwr_req_previous = ctrl_w_pwr_req;
    reset_previous = status_w_reset;
  end

  // W reset edges of the running W clock after the acknowledge rises
  int reset_edges = 0;

  always @(posedge w_clk) begin
    if (w_rst) begin
      reset_edges <= reset_edges + 1;
    end
  end

  // CLAMP CHECKER
  always @(negedge clk) begin
    pipe_ret_valid <= $urandom_range(1, 0) == 1;
    pipe_ret_word <= {$urandom, $urandom, $urandom, $urandom};
    pipe_scan_tail <= 2'($urandom_range(3, 0));
  end

  always @(posedge clk) begin
    #(OBSERVE);
    check(ret_valid == (pipe_ret_valid && !clamp_enable), "clamped ret_valid");
    check(ret_word == (pipe_ret_word & {128{!clamp_enable}}), "clamped ret_word");
    check(scan_out == (pipe_scan_tail & {2{!clamp_enable}}), "clamped scan tails");
  end

  // AXI PORT CHECKER
  logic [31:0] rdata_held;
  logic        rvalid_previous = 1'b0;

  always @(posedge aclk) begin
    #(OBSERVE);
    if (!axi_rst) begin
      check(!(bvalid && rvalid), "two responses at once");
      check(!(awready && arready), "write and read taken together");
      check(awready == wready, "write address and data taken apart");
      if (rvalid_previous && !rready) begin
        check(rvalid && rdata == rdata_held, $sformatf("read response not held (rvalid %0d rdata 0x%08h)", rvalid, rdata));
      end
    end
    rvalid_previous = rvalid;
    rdata_held = rdata;
  end

  // AXI MASTER
  // Every task starts just after an aclk edge and returns just after one.
  // A task that sees the AXI reset drops its valid signals and gives up.
  bit      aborted;
  bit      axi_reset_seen = 1'b0;
  realtime response_time = 0;
  int      request_order [$];
  logic    request_previous = 1'b0;

  always @(posedge aclk) begin
    if (axi_rst) begin
      axi_reset_seen <= 1'b1;
    end
  end

  always @(posedge aclk) begin
    #(OBSERVE);
    if (request && !request_previous) begin
      request_order.push_back(int'(request_write));
    end
    request_previous = request;
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_taken;
    bit data_taken;

    aborted = 1'b0;
    axi_reset_seen = 1'b0;
    response = 2'bxx;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      aclk_step();
      if (address_taken) begin
        awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (axi_reset_seen) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    bready = 1'b1;
    while (!bvalid) begin
      aclk_step();
      if (axi_reset_seen) begin
        bready = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    response = bresp;
    response_time = $realtime;
    aclk_step();
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int ready_delay = 0);
    bit address_taken;

    aborted = 1'b0;
    axi_reset_seen = 1'b0;
    response = 2'bxx;
    data = 'x;
    araddr = address;
    arvalid = 1'b1;
    do begin
      address_taken = arready;
      aclk_step();
      if (axi_reset_seen) begin
        arvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
    end while (!address_taken);
    arvalid = 1'b0;
    repeat (ready_delay) begin
      aclk_step();
      if (axi_reset_seen) begin
        aborted = 1'b1;
        return;
      end
    end
    rready = 1'b1;
    while (!rvalid) begin
      aclk_step();
      if (axi_reset_seen) begin
        rready = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    response = rresp;
    data = rdata;
    aclk_step();
    rready = 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data, input string message);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    check(!aborted && response == OKAY, {message, ": write not OKAY"});
  endtask

  task automatic write_error(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input string message);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    check(!aborted && response == SLVERR, {message, ": write not SLVERR"});
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string message);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(!aborted && response == OKAY, {message, ": read not OKAY"});
    check_value(data, expected, message);
  endtask

  task automatic read_error(input logic [15:0] address, input string message);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(!aborted && response == SLVERR, {message, ": read not SLVERR"});
    check_value(data, 32'd0, {message, ": read data of an error"});
  endtask

  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] data;
    logic [1:0] response;
    int tries = 0;
    do begin
      axi_read(STATUS, data, response);
      tries++;
    end while (data[bit_index] !== value && tries < 50);
    check(data[bit_index] === value, $sformatf("STATUS bit %0d never reached %0d", bit_index, value));
  endtask

  function automatic logic [31:0] load_command(input bit read, input bit pipe, input logic [1:0] target,
                                               input logic [9:0] address);
    return {18'd0, read, pipe, target, address};
  endfunction

  // TESTS
  logic [31:0] data;
  logic [1:0]  response;
  int          count;
  realtime     time_mark;

  task automatic test_reset_values();
    read_expect(CTRL, 32'h0000_0002, "CTRL reset value");
    read_expect(STATUS, 32'h0000_0013, "STATUS reset value");
    read_expect(LOST_CLEAR, 32'h0, "LOST_CLEAR reads 0");
    read_expect(PARAMS, {16'd0, 8'd64, 8'(CONTEXTS)}, "PARAMS");
    read_expect(LOAD, 32'h0, "LOAD reset value");
    read_expect(DATA0, 32'h0, "DATA0 reset value");
    read_expect(DATA1, 32'h0, "DATA1 reset value");
    read_expect(DATA2, 32'h0, "DATA2 reset value");
    read_expect(DATA3, 32'h0, "DATA3 reset value");
    check(!hold && w_rst && clamp_enable && !w_pwr_req && !w_enable, "control outputs after reset");
  endtask

  task automatic test_decode_errors();
    write_ok(DATA0, 32'h1111_1111, "DATA0 write");
    write_error(DATA0, 32'h2222_2222, 4'b0111, "partial strobe");
    write_error(DATA0, 32'h2222_2222, 4'b0000, "empty strobe");
    write_error(16'h0022, 32'h2222_2222, 4'hF, "misaligned write");
    read_expect(DATA0, 32'h1111_1111, "DATA0 unchanged by failed writes");
    write_error(CTRL, 32'h0000_0008, 4'b0001, "partial strobe on CTRL");
    read_expect(CTRL, 32'h0000_0002, "CTRL unchanged by a partial strobe");
    write_error(STATUS, 32'h0, 4'hF, "write to STATUS");
    write_error(PARAMS, 32'h0, 4'hF, "write to PARAMS");
    read_expect(PARAMS, {16'd0, 8'd64, 8'(CONTEXTS)}, "PARAMS after a write");
    write_error(16'h0014, 32'h0, 4'hF, "write to a hole");
    read_error(16'h0014, "read of 0x014");
    read_error(16'h001C, "read of 0x01C");
    read_error(16'h0030, "read of 0x030");
    read_error(16'h1000, "read of 0x1000");
    read_error(16'h8020, "read of 0x8020");
    read_error(16'h0002, "misaligned read");
    read_error(16'h0021, "misaligned DATA0 read");
    write_ok(CTRL, 32'hFFFF_FFF8, "CTRL write with upper bits");
    read_expect(CTRL, 32'h0000_000A, "CTRL keeps only HOLD");
    check(hold, "hold output");
    write_ok(CTRL, 32'h0000_0002, "CTRL clear HOLD");
    check(!hold, "hold output cleared");
    write_ok(LOST_CLEAR, 32'h1, "LOST_CLEAR write");
  endtask

  task automatic test_load();
    load_delay = 9;
    write_ok(DATA0, 32'h0123_4567, "DATA0");
    write_ok(DATA1, 32'h89AB_CDEF, "DATA1");
    write_ok(DATA2, 32'h0F1E_2D3C, "DATA2");
    write_ok(DATA3, 32'h4B5A_6978, "DATA3");
    count = load_count;
    time_mark = $realtime;
    write_ok(LOAD, load_command(0, 0, 2'd1, 10'h042), "rule write to pipe A");
    check(load_count == count + 1, "rule write issued once");
    check(load_done_time > time_mark && response_time > load_done_time, "response before load_done");
    check(model_store[{1'b0, 2'd1, 10'h042}] == 128'h4B5A6978_0F1E2D3C_89ABCDEF_01234567, "rule write data");
    read_expect(LOAD, load_command(0, 0, 2'd1, 10'h042), "LOAD reads the last value");
    read_expect(DATA0, 32'h0123_4567, "DATA0 kept by a write command");

    write_ok(DATA0, 32'hCAFE_0001, "DATA0");
    write_ok(DATA1, 32'hCAFE_0002, "DATA1");
    write_ok(LOAD, load_command(0, 0, 2'd0, 10'h3FF), "node write to pipe A");
    check(model_store[{1'b0, 2'd0, 10'h3FF}][63:0] == 64'hCAFE0002_CAFE0001, "node write data");

    write_ok(DATA0, 32'h0, "DATA0 clear");
    write_ok(DATA1, 32'h0, "DATA1 clear");
    write_ok(DATA2, 32'h0, "DATA2 clear");
    write_ok(DATA3, 32'h0, "DATA3 clear");
    load_delay = 14;
    write_ok(LOAD, load_command(1, 0, 2'd1, 10'h042), "rule readback from pipe A");
    read_expect(DATA0, 32'h0123_4567, "readback DATA0");
    read_expect(DATA1, 32'h89AB_CDEF, "readback DATA1");
    read_expect(DATA2, 32'h0F1E_2D3C, "readback DATA2");
    read_expect(DATA3, 32'h4B5A_6978, "readback DATA3");
    write_ok(LOAD, load_command(1, 0, 2'd0, 10'h3FF), "node readback from pipe A");
    read_expect(DATA0, 32'hCAFE_0001, "node readback DATA0");
    read_expect(DATA1, 32'hCAFE_0002, "node readback DATA1");
    read_expect(DATA2, 32'h0, "node readback DATA2");
    read_expect(DATA3, 32'h0, "node readback DATA3");

    // command errors
    load_delay = 3;
    count = load_count;
    write_error(LOAD, load_command(0, 0, 2'd3, 10'h001), 4'hF, "target 3");
    write_error(LOAD, load_command(0, 0, 2'd1, 10'h100), 4'hF, "rule number above 255");
    write_error(LOAD, load_command(1, 0, 2'd2, 10'h200), 4'hF, "rule readback above 255");
    write_error(LOAD, load_command(0, 1, 2'd0, 10'h001), 4'hF, "pipe W write without acknowledge");
    write_error(LOAD, load_command(1, 1, 2'd0, 10'h001), 4'hF, "pipe W readback without acknowledge");
    check(load_count == count, "a failed command was issued");
    write_ok(LOAD, load_command(0, 0, 2'd0, 10'h100), "node 256 is in range");
    check(load_count == count + 1, "node write issued");

    // a readback whose return was clamped
    write_ok(DATA0, 32'h5555_AAAA, "DATA0");
    error_next = 1'b1;
    write_error(LOAD, load_command(1, 0, 2'd0, 10'h3FF), 4'hF, "readback with load_error");
    error_next = 1'b0;
    read_expect(DATA0, 32'h5555_AAAA, "DATA0 unchanged by a failed readback");
  endtask

  task automatic test_arbitration();
    logic [1:0] write_response [2];
    logic [1:0] read_response [2];
    logic [31:0] read_data [2];

    request_order.delete();
    fork
      begin
        axi_write(DATA2, 32'h0000_00A1, 4'hF, write_response[0]);
        axi_write(DATA2, 32'h0000_00A2, 4'hF, write_response[1]);
      end
      begin
        axi_read(DATA2, read_data[0], read_response[0]);
        axi_read(DATA2, read_data[1], read_response[1]);
      end
    join
    check(request_order.size() == 4, "four accesses");
    for (int i = 1; i < request_order.size(); i++) begin
      check(request_order[i] != request_order[i - 1], "read and write do not alternate");
    end
    check(write_response[0] == OKAY && write_response[1] == OKAY, "arbitration write responses");
    check(read_response[0] == OKAY && read_response[1] == OKAY, "arbitration read responses");
  endtask

  task automatic test_power();
    // clamps stay closed without power
    write_ok(CTRL, 32'h0, "clear W_ISO with nothing requested");
    read_expect(CTRL, 32'h2, "W_ISO kept without request");
    write_ok(CTRL, 32'h6, "request VDD_W");
    read_expect(CTRL, 32'h6, "request set");
    check(w_pwr_req, "w_pwr_req pin");
    write_ok(CTRL, 32'h4, "clear W_ISO with acknowledge low");
    read_expect(CTRL, 32'h6, "W_ISO kept with acknowledge low");
    read_expect(STATUS, 32'h13, "STATUS before acknowledge");

    // acknowledge and W reset
    reset_edges = 0;
    #(0.37);
    w_pwr_ack = 1'b1;
    wait_status(4, 1'b0);
    check(reset_edges == 4, $sformatf("pipe W saw %0d reset edges, expected 4", reset_edges));
    read_expect(STATUS, 32'h07, "STATUS after power-up");

    // W_EN is refused while W_ISO stays set
    write_ok(CTRL, 32'h7, "set W_EN with W_ISO");
    read_expect(CTRL, 32'h6, "W_EN refused with W_ISO");
    write_ok(CTRL, 32'h4, "clear W_ISO");
    read_expect(CTRL, 32'h4, "W_ISO cleared");
    check(!clamp_enable, "clamps open");

    // loads into pipe W
    load_delay = 4;
    write_ok(DATA0, 32'h7777_0000, "DATA0");
    write_ok(DATA1, 32'h7777_0001, "DATA1");
    write_ok(LOAD, load_command(0, 1, 2'd0, 10'h010), "node write to pipe W");
    write_ok(DATA0, 32'h0, "DATA0 clear");
    write_ok(LOAD, load_command(1, 1, 2'd0, 10'h010), "node readback from pipe W");
    read_expect(DATA0, 32'h7777_0000, "pipe W readback");

    write_ok(CTRL, 32'h5, "enable pipe W");
    read_expect(CTRL, 32'h5, "W_EN set");
    check(w_enable, "w_enable");

    // loss of the acknowledge
    count = loss_count;
    #(0.61);
    w_pwr_ack = 1'b0;
    repeat (8) clk_step();
    check(loss_count == count + 1, "one w_loss pulse");
    read_expect(CTRL, 32'h6, "CTRL after a loss");
    read_expect(STATUS, 32'h1B, "STATUS after a loss");
    count = load_count;
    write_error(LOAD, load_command(0, 1, 2'd0, 10'h010), 4'hF, "pipe W write after a loss");
    check(load_count == count, "pipe W write issued after a loss");

    // W_EN is refused while W_LOST stays set
    #(0.2);
    w_pwr_ack = 1'b1;
    wait_status(4, 1'b0);
    write_ok(CTRL, 32'h4, "clear W_ISO after the loss");
    write_ok(CTRL, 32'h5, "set W_EN with W_LOST");
    read_expect(CTRL, 32'h4, "W_EN refused with W_LOST");
    write_ok(LOST_CLEAR, 32'h0, "LOST_CLEAR with bit 0 clear");
    read_expect(STATUS, 32'h0F, "W_LOST kept");
    write_ok(LOST_CLEAR, 32'h1, "LOST_CLEAR");
    read_expect(STATUS, 32'h07, "W_LOST cleared");
    write_ok(CTRL, 32'h5, "set W_EN after LOST_CLEAR");
    read_expect(CTRL, 32'h5, "W_EN set after LOST_CLEAR");

    // readback refused with W_ISO set
    write_ok(CTRL, 32'h6, "isolate pipe W");
    read_expect(CTRL, 32'h6, "W_ISO clears W_EN");
    count = load_count;
    write_error(LOAD, load_command(1, 1, 2'd0, 10'h010), 4'hF, "pipe W readback with W_ISO");
    check(load_count == count, "readback issued with W_ISO");
    write_ok(LOAD, load_command(0, 1, 2'd0, 10'h011), "pipe W write with W_ISO");

    // dropping the request and W_ISO together closes the clamps at once
    write_ok(CTRL, 32'h4, "clear W_ISO");
    write_ok(CTRL, 32'h0, "drop request and W_ISO together");
    read_expect(CTRL, 32'h2, "W_ISO forced by a dropped request");
    read_expect(STATUS, 32'h17, "W held in reset while acknowledged");
    count = load_count;
    write_error(LOAD, load_command(0, 1, 2'd0, 10'h010), 4'hF, "pipe W write in reset");
    check(load_count == count, "pipe W write issued in reset");
    count = loss_count;
    w_pwr_ack = 1'b0;
    repeat (6) clk_step();
    check(loss_count == count, "a requested power-down counted as a loss");
    read_expect(STATUS, 32'h13, "STATUS after power-down");

    // scan shift keeps the rail and opens the clamps
    clk_step();
    scan_en = 1'b1;
    count = reset_edges;
    repeat (4) clk_step();
    check(w_pwr_req && !clamp_enable, "scan shift pins");
    check(reset_edges == count + 4, "W clock not running in scan shift");
    scan_en = 1'b0;
    clk_step();
  endtask

  task automatic test_core_reset();
    // a core reset with pipe W up
    w_pwr_ack = 1'b1;
    write_ok(CTRL, 32'h6, "request VDD_W");
    wait_status(4, 1'b0);
    write_ok(CTRL, 32'h4, "clear W_ISO");
    write_ok(CTRL, 32'hD, "enable pipe W with HOLD");
    read_expect(CTRL, 32'hD, "W_EN and HOLD set");
    write_ok(DATA3, 32'h3333_3333, "DATA3");

    // a load write cut off by the core reset
    load_delay = 40;
    fork
      begin
        axi_write(LOAD, load_command(0, 0, 2'd0, 10'h001), 4'hF, response);
      end
      begin
        wait (load_request);
        repeat (3) clk_step();
        core_rst = 1'b1;
        repeat (7) clk_step();
        core_rst = 1'b0;
      end
    join
    check(!aborted && response == SLVERR, "load write cut off by a core reset is not SLVERR");
    check(!load_request, "load request survived the core reset");
    check(clamp_enable && !w_pwr_req && !w_enable && w_rst && !hold, "pipe W state after a core reset");
    load_delay = 3;

    // first aclk cycle after the core reset
    read_expect(CTRL, 32'h2, "CTRL read right after a core reset");
    read_expect(DATA3, 32'h0, "DATA3 after a core reset");

    // an access that meets the core reset
    clk_step();
    core_rst = 1'b1;
    axi_read(CTRL, data, response);
    check(!aborted && response == SLVERR && data == 32'h0, "read that meets a core reset");
    core_rst = 1'b0;
    write_ok(CTRL, 32'h8, "set HOLD");
    clk_step();
    core_rst = 1'b1;
    axi_write(CTRL, 32'h0, 4'hF, response);
    check(!aborted && response == SLVERR, "write that meets a core reset");
    repeat (2) clk_step();
    core_rst = 1'b0;
    read_expect(CTRL, 32'h2, "CTRL after a write met the core reset");

    // an access offered during the core reset waits for its end
    core_rst = 1'b1;
    repeat (2) aclk_step();
    fork
      begin
        read_expect(PARAMS, {16'd0, 8'd64, 8'(CONTEXTS)}, "PARAMS offered during the core reset");
      end
      begin
        repeat (10) begin
          aclk_step();
          check(!arready && !request, "access taken during the core reset");
        end
        core_rst = 1'b0;
      end
    join

    w_pwr_ack = 1'b0;
    repeat (4) clk_step();
  endtask

  task automatic test_axi_reset();
    // a readback cut off by the AXI reset
    write_ok(DATA0, 32'hABCD_0000, "DATA0");
    write_ok(DATA1, 32'hABCD_0001, "DATA1");
    write_ok(LOAD, load_command(0, 0, 2'd0, 10'h077), "node write");
    write_ok(DATA0, 32'h0, "DATA0 clear");
    write_ok(DATA1, 32'h0, "DATA1 clear");
    load_delay = 30;
    count = load_done_count;
    fork
      begin
        axi_write(LOAD, load_command(1, 0, 2'd0, 10'h077), 4'hF, response);
        check(aborted, "readback not cut off by the AXI reset");
      end
      begin
        wait (load_request);
        aclk_step();
        axi_rst = 1'b1;
        repeat (2) aclk_step();
        axi_rst = 1'b0;
      end
    join
    check(load_done_count == count, "readback finished before the test could meet it");
    axi_read(STATUS, data, response);
    check(!aborted && response == OKAY, "STATUS right after an AXI reset");
    check_value(data, 32'h13, "STATUS right after an AXI reset");
    check(load_done_count == count + 1, "STATUS answered before the readback finished");
    read_expect(DATA0, 32'hABCD_0000, "readback completed in the block");
    read_expect(DATA1, 32'hABCD_0001, "readback completed in the block");

    // a rule write cut off by the AXI reset
    write_ok(DATA0, 32'h1234_5678, "DATA0");
    count = load_count;
    fork
      begin
        axi_write(LOAD, load_command(0, 0, 2'd2, 10'h0FE), 4'hF, response);
        check(aborted, "rule write not cut off by the AXI reset");
      end
      begin
        wait (load_request);
        repeat (3) clk_step();
        axi_rst = 1'b1;
        aclk_step();
        axi_rst = 1'b0;
      end
    join
    axi_read(STATUS, data, response);
    check(!aborted && response == OKAY, "STATUS right after an AXI reset");
    check_value(data, 32'h13, "STATUS right after an AXI reset");
    check(load_count == count + 1, "cut-off rule write issued once");
    check(model_store[{1'b0, 2'd2, 10'h0FE}][31:0] == 32'h1234_5678, "cut-off rule write done");

    // an AXI reset during a read response
    load_delay = 3;
    fork
      begin
        axi_read(DATA0, data, response, 4);
        check(aborted, "read response not dropped by the AXI reset");
      end
      begin
        wait (rvalid);
        aclk_step();
        axi_rst = 1'b1;
        aclk_step();
        check(!rvalid && !request, "response or request kept in AXI reset");
        axi_rst = 1'b0;
      end
    join
    write_ok(DATA1, 32'h0000_0BAD, "write right after an AXI reset");
    read_expect(DATA1, 32'h0000_0BAD, "DATA1 after an AXI reset");
  endtask

  // SEQUENCE
  initial begin
    repeat (6) aclk_step();
    core_rst = 1'b0;
    axi_rst = 1'b0;

    test_reset_values();
    test_decode_errors();
    test_load();
    test_arbitration();
    test_power();
    test_core_reset();
    test_axi_reset();

    repeat (4) aclk_step();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(100us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
