// One lookup pipe: node and rule banks, node decode and leaf engine from MEM to ADD.
module pcl_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [1:0]   issue_kind,
  input  logic [9:0]   issue_addr,
  input  logic [1:0]   issue_mask,
  input  logic [1:0]   issue_target,
  input  logic [103:0] key0,
  input  logic [103:0] key1,
  input  logic [16:0]  best0,
  input  logic [16:0]  best1,
  input  logic [127:0] load_data,
  output logic         ret_valid,
  output logic [127:0] ret_word
);

  localparam logic [1:0] KIND_NODE = 2'd0;
  localparam logic [1:0] KIND_RULE = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  localparam logic [1:0] TARGET_NODE = 2'd0;
  localparam logic [1:0] TARGET_ADDRESS = 2'd1;
  localparam logic [1:0] TARGET_PORT = 2'd2;

  // MEM
  logic       load;
  logic       write;
  logic       node_access;
  logic       address_access;
  logic       port_access;
  logic [3:0] node_enable;
  logic       address_enable;
  logic       port_enable;
  logic       lookup_valid;

  assign load = issue_kind[1];
  assign write = issue_kind == KIND_WRITE;
  assign node_access = (issue_kind == KIND_NODE) || (load && issue_target == TARGET_NODE);
  assign address_access = (issue_kind == KIND_RULE) || (load && issue_target == TARGET_ADDRESS);
  assign port_access = (issue_kind == KIND_RULE) || (load && issue_target == TARGET_PORT);

  assign address_enable = issue_valid && address_access;
  assign port_enable = issue_valid && port_access;
  assign lookup_valid = issue_valid && !load;

  // NODE AND RULE BANKS
  logic [63:0]  node_read [4];
  logic [127:0] address_read;
  logic [127:0] port_read;

  for (genvar bank = 0; bank < 4; bank++) begin : g_node_bank
    assign node_enable[bank] = issue_valid && node_access && (issue_addr[9:8] == bank);

    pcl_sram_node u_node_bank (
      .clk         (clk),
      .chip_enable (node_enable[bank]),
      .write_enable(node_enable[bank] && write),
      .address     (issue_addr[7:0]),
      .write_data  (load_data[63:0]),
      .read_data   (node_read[bank])
    );
  end

  pcl_sram_rule u_address_bank (
    .clk         (clk),
    .chip_enable (address_enable),
    .write_enable(address_enable && write),
    .address     (issue_addr[7:0]),
    .write_data  (load_data),
    .read_data   (address_read)
  );

  pcl_sram_rule u_port_bank (
    .clk         (clk),
    .chip_enable (port_enable),
    .write_enable(port_enable && write),
    .address     (issue_addr[7:0]),
    .write_data  (load_data),
    .read_data   (port_read)
  );

  // MEM STAGE REGISTER
  // A write ends in MEM, so only fetches and readbacks travel on.
  logic       mem_valid;
  logic [1:0] mem_kind;
  logic [9:0] mem_address;
  logic [1:0] mem_mask;
  logic [3:0] mem_select_node;
  logic       mem_select_address;
  logic       mem_select_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_valid <= 1'b0;
    end else begin
      mem_valid <= issue_valid && !write;
    end
  end

  // A rule fetch takes the port half from its own register, so the port bank
  // enters the read mux only for a readback.
  always_ff @(posedge clk) begin
    mem_kind <= issue_kind;
    mem_address <= issue_addr;
    mem_mask <= issue_mask;
    mem_select_node <= node_enable;
    mem_select_address <= address_enable;
    mem_select_port <= port_enable && load;
  end

  // KEY REGISTER 1
  // Each packet's key and best match load only when the fetch serves it.
  logic         key_clk0_mem;
  logic         key_clk1_mem;
  logic [103:0] mem_key0;
  logic [103:0] mem_key1;
  logic [16:0]  mem_best0;
  logic [16:0]  mem_best1;

  pcl_clock_gate u_key0_mem_gate (
    .clk      (clk),
    .enable   (lookup_valid && issue_mask[0]),
    .scan_en  (scan_en),
    .gated_clk(key_clk0_mem)
  );

  pcl_clock_gate u_key1_mem_gate (
    .clk      (clk),
    .enable   (lookup_valid && issue_mask[1]),
    .scan_en  (scan_en),
    .gated_clk(key_clk1_mem)
  );

  always_ff @(posedge key_clk0_mem) begin
    mem_key0 <= key0;
    mem_best0 <= best0;
  end

  always_ff @(posedge key_clk1_mem) begin
    mem_key1 <= key1;
    mem_best1 <= best1;
  end

  // RD
  logic [127:0] read_mux;

  // One-hot selects from the MEM stage register
  assign read_mux[63:0] = (node_read[0] & {64{mem_select_node[0]}})
                        | (node_read[1] & {64{mem_select_node[1]}})
                        | (node_read[2] & {64{mem_select_node[2]}})
                        | (node_read[3] & {64{mem_select_node[3]}})
                        | (address_read[63:0] & {64{mem_select_address}})
                        | (port_read[63:0] & {64{mem_select_port}});
  assign read_mux[127:64] = (address_read[127:64] & {64{mem_select_address}})
                          | (port_read[127:64] & {64{mem_select_port}});

  // READ REGISTER
  // The low half carries the node word, the rule's address half or the
  // readback word. The port half of a rule fetch has its own register.
  logic         read_low_clk;
  logic         read_high_clk;
  logic         read_port_clk;
  logic         mem_rule;
  logic         mem_wide;
  logic [63:0]  read_low;
  logic [63:0]  read_high;
  logic [127:0] read_word;
  logic [79:0]  read_port;

  assign mem_rule = mem_kind == KIND_RULE;
  assign mem_wide = mem_rule || mem_kind == KIND_READ;

  pcl_clock_gate u_read_low_gate (
    .clk      (clk),
    .enable   (mem_valid),
    .scan_en  (scan_en),
    .gated_clk(read_low_clk)
  );

  pcl_clock_gate u_read_high_gate (
    .clk      (clk),
    .enable   (mem_valid && mem_wide),
    .scan_en  (scan_en),
    .gated_clk(read_high_clk)
  );

  pcl_clock_gate u_read_port_gate (
    .clk      (clk),
    .enable   (mem_valid && mem_rule),
    .scan_en  (scan_en),
    .gated_clk(read_port_clk)
  );

  always_ff @(posedge read_low_clk) begin
    read_low <= read_mux[63:0];
  end

  always_ff @(posedge read_high_clk) begin
    read_high <= read_mux[127:64];
  end

  assign read_word = {read_high, read_low};

  always_ff @(posedge read_port_clk) begin
    read_port <= port_read[79:0];
  end

  // RD STAGE REGISTER
  logic       read_valid;
  logic [1:0] read_kind;
  logic [9:0] read_address;
  logic [1:0] read_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= mem_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_kind <= mem_kind;
    read_address <= mem_address;
    read_mask <= mem_mask;
  end

  // KEY REGISTER 2
  logic         key_clk0_read;
  logic         key_clk1_read;
  logic         mem_lookup;
  logic [103:0] read_key0;
  logic [103:0] read_key1;
  logic [16:0]  read_best0;
  logic [16:0]  read_best1;

  assign mem_lookup = mem_valid && !mem_kind[1];

  pcl_clock_gate u_key0_read_gate (
    .clk      (clk),
    .enable   (mem_lookup && mem_mask[0]),
    .scan_en  (scan_en),
    .gated_clk(key_clk0_read)
  );

  pcl_clock_gate u_key1_read_gate (
    .clk      (clk),
    .enable   (mem_lookup && mem_mask[1]),
    .scan_en  (scan_en),
    .gated_clk(key_clk1_read)
  );

  always_ff @(posedge key_clk0_read) begin
    read_key0 <= mem_key0;
    read_best0 <= mem_best0;
  end

  always_ff @(posedge key_clk1_read) begin
    read_key1 <= mem_key1;
    read_best1 <= mem_best1;
  end

  // CUT
  logic read_node;
  logic read_rule;
  logic read_readback;

  assign read_node = read_valid && read_kind == KIND_NODE;
  assign read_rule = read_valid && read_kind == KIND_RULE;
  assign read_readback = read_valid && read_kind == KIND_READ;

  logic [9:0] next_address0;
  logic [9:0] next_address1;
  logic       diverged;

  pcl_node_decode u_node_decode (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (read_node),
    .node_word    (read_word[63:0]),
    .node_address (read_address),
    .key0         (read_key0),
    .key1         (read_key1),
    .next_address0(next_address0),
    .next_address1(next_address1),
    .diverged     (diverged)
  );

  logic [1:0] replace;
  logic [7:0] rule_priority;
  logic [7:0] rule_action;

  pcl_leaf_engine u_leaf_engine (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (read_rule),
    .address_half (read_word),
    .port_half    (read_port),
    .rule_number  (read_address[7:0]),
    .key0         (read_key0),
    .key1         (read_key1),
    .best0        (read_best0),
    .best1        (read_best1),
    .replace      (replace),
    .rule_priority(rule_priority),
    .rule_action  (rule_action)
  );

  // CUT WORD REGISTER
  // Bits [39:0] hold a leaf's fields for the return word, and all 128 bits
  // the word of a readback.
  logic         cut_low_clk;
  logic         cut_high_clk;
  logic [39:0]  cut_low;
  logic [87:0]  cut_high;
  logic [127:0] cut_word;

  pcl_clock_gate u_cut_low_gate (
    .clk      (clk),
    .enable   (read_node || read_readback),
    .scan_en  (scan_en),
    .gated_clk(cut_low_clk)
  );

  pcl_clock_gate u_cut_high_gate (
    .clk      (clk),
    .enable   (read_readback),
    .scan_en  (scan_en),
    .gated_clk(cut_high_clk)
  );

  always_ff @(posedge cut_low_clk) begin
    cut_low <= read_word[39:0];
  end

  always_ff @(posedge cut_high_clk) begin
    cut_high <= read_word[127:40];
  end

  assign cut_word = {cut_high, cut_low};

  // CUT STAGE REGISTER
  logic       cut_valid;
  logic [1:0] cut_kind;
  logic [1:0] cut_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    cut_kind <= read_kind;
    cut_mask <= read_mask;
  end

  // ADD
  // A packet outside the fetch's mask gets 0 in its fields, because its key
  // registers were not loaded for this fetch.
  logic         leaf;
  logic [127:0] node_return;
  logic [127:0] rule_return;
  logic [127:0] return_word;

  assign leaf = cut_word[0];

  assign node_return = {64'b0,
                        cut_word[39:8] & {32{leaf}},
                        6'b0,
                        diverged && cut_mask == 2'b11,
                        cut_word[4:2] & {3{leaf}},
                        leaf && cut_word[1],
                        leaf,
                        next_address1 & {10{cut_mask[1]}},
                        next_address0 & {10{cut_mask[0]}}};

  assign rule_return = {104'b0, rule_action, rule_priority, 6'b0, replace & cut_mask};

  always_comb begin
    case (cut_kind)
      KIND_NODE: return_word = node_return;
      KIND_RULE: return_word = rule_return;
      default: return_word = cut_word;
    endcase
  end

  // RETURN REGISTER
  // The return word resets, because the free contexts of pcl_sched load it in
  // every cycle and would otherwise hold unknowns after pipe W powers up.
  logic return_clk;

  pcl_clock_gate u_return_gate (
    .clk      (clk),
    .enable   (cut_valid || rst),
    .scan_en  (scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= cut_valid;
    end
  end

  always_ff @(posedge return_clk) begin
    if (rst) begin
      ret_word <= '0;
    end else begin
      ret_word <= return_word;
    end
  end

endmodule
