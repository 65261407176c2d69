  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h000;
  localparam logic [15:0] STATUS = 16'h004;
  localparam logic [15:0] LOST_CLEAR = 16'h008;
  localparam logic [15:0] PARAMS = 16'h00C;
  localparam logic [15:0] LOAD = 16'h010;
  localparam logic [15:0] DATA0 = 16'h020;

  localparam logic [31:0] W_EN = 32'h1;
  localparam logic [31:0] W_ISO = 32'h2;
  localparam logic [31:0] W_PWR_REQ = 32'h4;
  localparam logic [31:0] W_IDLE = 32'h2;
  localparam logic [31:0] W_ACK = 32'h4;
  localparam logic [31:0] W_RESET = 32'h10;

  localparam logic [1:0] OKAY = 2'd0;
  localparam int AXI_TIMEOUT = 4000;   // aclk cycles for one handshake
  localparam int RAIL_RISE = 30;       // clk cycles from request to acknowledge
  localparam int RAIL_FALL = 12;       // clk cycles from the request's fall to the rail's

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
  logic w_pwr_ack = 1'b0;
  logic [7:0] scan_out;

  // 943 ps core clock; aclk toggles on each rising edge of clk
`ifndef CLOCK_STRETCH
`define CLOCK_STRETCH 1
`endif
  always begin
    #(471 * `CLOCK_STRETCH);
    clk = 1'b1;
    aclk = !aclk;
    #(472 * `CLOCK_STRETCH);
    clk = 1'b0;
  end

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
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Icarus 13 gives $isunknown of a concatenation as 1, so a reduction is used.
  `define is_unknown(value) ((^(value)) === 1'bx)

  // FAILURES
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle++;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("error in cycle %0d: %s", cycle, message);
  endfunction

  // CONTROL OUTPUTS
  // Checked from the fourth aclk cycle of reset on, since the core reset acts
  // four to five clk cycles after its pin and the AXI4-Lite reset two to three
  // aclk cycles after its pin. Response fields are checked while they are valid.
  logic check_outputs = 1'b0;

  always @(negedge clk)
    if (check_outputs) begin
      if (`is_unknown({key_ready, result_valid, w_pwr_req, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                      s_axi_rvalid}))
        fail($sformatf("control output unknown: key_ready %b result_valid %b w_pwr_req %b awready %b wready %b arready %b bvalid %b rvalid %b",
                       key_ready, result_valid, w_pwr_req, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                       s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && `is_unknown(s_axi_bresp))
        fail($sformatf("bresp %b while bvalid", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && `is_unknown({s_axi_rresp, s_axi_rdata}))
        fail($sformatf("rresp %b rdata %h while rvalid", s_axi_rresp, s_axi_rdata));
      if (result_valid === 1'b1 && `is_unknown(result_data))
        fail($sformatf("result_data %h while result_valid", result_data));
    end

  // RESET
  task automatic reset_block();
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (8) @(negedge clk);
    check_outputs = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // VDD_W REGULATOR
  // The rail changes between clock edges, with the acknowledge.
  logic rail_on = 1'b0;
  logic rail_fault = 1'b0;   // drops the rail at once, whatever the request
  int rail_count = 0;

  always @(negedge clk) begin
    if (w_pwr_req === 1'b1 && !rail_on) begin
      rail_count++;
      if (rail_count >= RAIL_RISE) begin
        rail_on = 1'b1;
        rail_count = 0;
        rail_up();
        w_pwr_ack = 1'b1;
      end
    end else if ((w_pwr_req !== 1'b1 || rail_fault) && rail_on) begin
      rail_count++;
      if (rail_count >= RAIL_FALL || rail_fault) begin
        rail_on = 1'b0;
        rail_fault = 1'b0;
        rail_count = 0;
        w_pwr_ack = 1'b0;
        rail_down();
      end
    end else begin
      rail_count = 0;
    end
  end

  // AXI4-LITE MASTER
  // Inputs change at the falling edge of clk before a rising edge of aclk.
  task automatic aclk_point();
    do
      @(negedge clk);
    while (aclk !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    aclk_point();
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
        fail($sformatf("write to %h not taken", address));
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
        fail($sformatf("write to %h not answered", address));
        $finish;
      end
    end
    response = s_axi_bresp;
    aclk_point();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    aclk_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1) begin
      aclk_point();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not taken", address));
        $finish;
      end
    end
    aclk_point();
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      aclk_point();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not answered", address));
        $finish;
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    aclk_point();
    s_axi_rready = 1'b0;
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_okay(STATUS, status);
      if (++polls > 1000) begin
        fail($sformatf("STATUS %h never reached %h under mask %h", status, value, mask));
        $finish;
      end
    end while ((status & mask) !== value);
  endtask

  // RULE IMAGE
  // Every word of the image is written, zeros included, because a macro
  // holds unknown data after power-up.
  logic [63:0] node_image [0:1023];
  logic [127:0] rule_address_image [0:255];
  logic [127:0] rule_port_image [0:255];
  logic [127:0] data_written = 'x;

  task automatic read_image(input string folder);
    $readmemh({folder, "/node.hex"}, node_image);
    $readmemh({folder, "/rule_addr.hex"}, rule_address_image);
    $readmemh({folder, "/rule_port.hex"}, rule_port_image);
    if (`is_unknown(node_image[1023]) || `is_unknown(rule_address_image[255]) || `is_unknown(rule_port_image[255])) begin
      fail($sformatf("rule image in %s is incomplete", folder));
      $finish;
    end
  endtask

  task automatic load_word(input int target, input int address, input logic [127:0] word, input bit to_a,
                           input bit to_w);
    for (int i = 0; i < (target == 0 ? 2 : 4); i++)
      if (data_written[32*i +: 32] !== word[32*i +: 32]) begin
        write_okay(DATA0 + 16'(4 * i), word[32*i +: 32]);
        data_written[32*i +: 32] = word[32*i +: 32];
      end
    if (to_a)
      write_okay(LOAD, 32'(address) | 32'(target) << 10);
    if (to_w)
      write_okay(LOAD, 32'(address) | 32'(target) << 10 | 32'h1000);
  endtask

  task automatic load_image(input bit to_a, input bit to_w);
    for (int address = 0; address < 1024; address++)
      load_word(0, address, {64'd0, node_image[address]}, to_a, to_w);
    for (int address = 0; address < 256; address++)
      load_word(1, address, rule_address_image[address], to_a, to_w);
    for (int address = 0; address < 256; address++)
      load_word(2, address, rule_port_image[address], to_a, to_w);
  endtask

  // Reads a word back from a pipe and compares it with the image.
  task automatic read_back(input int target, input int address, input bit pipe_w);
    logic [127:0] word;
    logic [127:0] expected;
    logic [31:0] data;
    write_okay(LOAD, 32'(address) | 32'(target) << 10 | (pipe_w ? 32'h1000 : 32'h0) | 32'h2000);
    for (int i = 0; i < 4; i++) begin
      read_okay(DATA0 + 16'(4 * i), data);
      word[32*i +: 32] = data;
    end
    data_written = word;
    expected = target == 0 ? {64'd0, node_image[address]} : target == 1 ? rule_address_image[address]
                                                                          : rule_port_image[address];
    if (word !== expected)
      fail($sformatf("readback of target %0d address %0d from pipe %s gave %h, expected %h", target, address,
                     pipe_w ? "W" : "A", word, expected));
  endtask

  // KEYS AND RESULTS
  localparam int MAX_KEYS = 4096;
  logic [127:0] keys [0:MAX_KEYS-1];
  logic [31:0] expected_results [0:MAX_KEYS-1];
  int key_count = 0;
  int key_limit = 0;
  int keys_taken = 0;
  int results_taken = 0;
  logic key_ready_seen = 1'b0;
  logic result_seen = 1'b0;
  logic [31:0] result_seen_data;

  task automatic read_keys(input string folder);
    logic [31:0] counts [0:1];
    $readmemh({folder, "/count.hex"}, counts);
    key_count = counts[1];
    $readmemh({folder, "/keys.hex"}, keys, 0, key_count - 1);
    $readmemh({folder, "/expect.hex"}, expected_results, 0, key_count - 1);
    if (key_count == 0 || key_count > MAX_KEYS || `is_unknown(expected_results[key_count - 1])) begin
      fail($sformatf("key files in %s are incomplete", folder));
      $finish;
    end
  endtask

  // A transfer happens at the rising edge after the point where valid and
  // ready were both seen high.
  always @(negedge clk) begin
    if (key_valid && key_ready_seen)
      keys_taken++;
    if (result_ready && result_seen) begin
      if (results_taken >= keys_taken)
        fail($sformatf("result %h with no key owed", result_seen_data));
      else if (result_seen_data !== expected_results[results_taken])
        fail($sformatf("result %0d is %h, expected %h", results_taken, result_seen_data,
                       expected_results[results_taken]));
      results_taken++;
    end
    key_valid = keys_taken < key_limit;
    key_data = key_valid ? keys[keys_taken] : '0;
    key_ready_seen = key_ready === 1'b1;
    result_ready = 1'b1;
    result_seen = result_valid === 1'b1;
    result_seen_data = result_data;
  end

  task automatic wait_results(input int count, input int timeout);
    int waited;
    waited = 0;
    while (results_taken < count) begin
      @(negedge clk);
      if (++waited > timeout) begin
        fail($sformatf("%0d results of %0d after %0d cycles", results_taken, count, timeout));
        $finish;
      end
    end
  endtask
