// Oldest-first scheduler of both lookup pipes, with the fetch records and the context update at WB.
module pcl_sched #(
  parameter  int CONTEXTS = 14,
  localparam int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // POWER CONTROL
  input  logic                         w_enable,
  input  logic                         w_loss,

  // LOAD INTERFACE
  input  logic                         load_request,
  input  logic                         load_pipe,
  input  logic                         load_read,
  input  logic [1:0]                   load_target,
  input  logic [9:0]                   load_addr,
  output logic                         load_done,
  output logic                         load_error,
  output logic [127:0]                 readback_data,

  // STATUS
  output logic                         empty,
  output logic                         w_idle,

  // ADMISSION
  input  logic                         admit_valid,
  input  logic                         admit_pair,
  input  logic                         admit_room,
  output logic                         admit_fire,
  output logic [CONTEXTS-1:0]          admit_enable,

  // POOL WRITES AT WB
  output logic [CONTEXTS-1:0]          move_target_a,
  output logic [CONTEXTS-1:0]          move_target_w,
  output logic [CONTEXTS-1:0][1:0]     best_enable_a,
  output logic [CONTEXTS-1:0][1:0]     best_enable_w,
  output logic [CONTEXTS-1:0][1:0]     best_clear,
  output logic [24:0]                  best_value_a,
  output logic [24:0]                  best_value_w,

  // POOL READ FOR WB
  output logic                         read_enable_a,
  output logic                         read_enable_w,
  output logic [CONTEXT_BITS-1:0]      read_context_a,
  output logic [CONTEXT_BITS-1:0]      read_context_w,
  input  logic [1:0][5:0]              wb_slot_a,
  input  logic [1:0][5:0]              wb_slot_w,
  input  logic [1:0][24:0]             wb_best_a,
  input  logic [1:0][24:0]             wb_best_w,

  // REORDER BUFFER WRITES (ports 0 and 1 from pipe A, 2 and 3 from pipe W)
  output logic [3:0]                   rob_write_pending,
  output logic [3:0]                   rob_write_valid,
  output logic [3:0][5:0]              rob_write_slot,
  output logic [3:0][17:0]             rob_write_result,

  // ISSUE REGISTER OF PIPE A
  output logic                         issue_valid_a,
  output logic [1:0]                   issue_kind_a,
  output logic [9:0]                   issue_addr_a,
  output logic [1:0]                   issue_mask_a,
  output logic [1:0]                   issue_target_a,
  output logic [CONTEXT_BITS-1:0]      issue_context_a,

  // ISSUE REGISTER OF PIPE W
  output logic                         issue_valid_w,
  output logic [1:0]                   issue_kind_w,
  output logic [9:0]                   issue_addr_w,
  output logic [1:0]                   issue_mask_w,
  output logic [1:0]                   issue_target_w,
  output logic [CONTEXT_BITS-1:0]      issue_context_w,

  // RETURNS
  input  logic                         ret_valid_a,
  input  logic [127:0]                 ret_word_a,
  input  logic                         ret_valid_w,
  input  logic [127:0]                 ret_word_w
);

  localparam int PIPES = 2;
  localparam int STAGES = 5;
  localparam int PIPE_A = 0;
  localparam int PIPE_W = 1;
  localparam int WB = STAGES - 1;
  localparam int ADD = STAGES - 2;

  localparam logic [1:0] KIND_NODE = 2'd0;
  localparam logic [1:0] KIND_RULE = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  typedef struct packed {
    logic        phase;      // next fetch is a rule
    logic [9:0]  node_addr;  // next node, or the continuation word after the rules
    logic [31:0] rules;      // rules of the leaf word still to fetch, next in [7:0]
    logic [2:0]  remaining;
    logic        last;
    logic [4:0]  reads;
  } walk_t;

  typedef struct packed {
    logic        together;
    walk_t [1:0] walk;
  } context_t;

  typedef struct packed {
    logic [9:0] addr;
    logic       kind;
    logic [1:0] mask;
  } fetch_t;

  // Count of set bits saturated at two, as {at least two, at least one}, by a
  // balanced tree so that the depth grows with the log of the width.
  function automatic logic [1:0] count_two(input logic [31:0] bits);
    logic [31:0] any_bits;
    logic [31:0] many_bits;
    any_bits = bits;
    many_bits = '0;
    for (int level = 1; level <= 5; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        many_bits[i] = many_bits[2*i] | many_bits[2*i+1] | (any_bits[2*i] & any_bits[2*i+1]);
        any_bits[i] = any_bits[2*i] | any_bits[2*i+1];
      end
    end
    return {many_bits[0], any_bits[0]};
  endfunction

  function automatic fetch_t next_fetch(input context_t state, input logic [1:0] walking);
    fetch_t fetch;
    logic   served;
    if (&walking && state.together) begin
      fetch.mask = 2'b11;
    end else if (&walking) begin
      fetch.mask = 2'b01;
    end else begin
      fetch.mask = walking;
    end
    served = !fetch.mask[0];
    fetch.kind = state.walk[served].phase;
    fetch.addr = state.walk[served].phase ? {2'b00, state.walk[served].rules[7:0]} : state.walk[served].node_addr;
    return fetch;
  endfunction

  // CONTEXT STATE
  logic [CONTEXTS-1:0]           ready;
  logic [CONTEXTS-1:0][1:0]      live;
  logic [CONTEXTS-1:0][1:0]      walking;
  logic [CONTEXTS-1:0][1:0][2:0] history;    // returns taken from pipe W, newest in [0]
  context_t [CONTEXTS-1:0]       state;
  fetch_t [CONTEXTS-1:0]         fetch;
  logic [CONTEXTS-1:0][CONTEXTS-1:0] older; // older[j][i]: context j is older than i

  logic [CONTEXTS-1:0]           ready_next;
  logic [CONTEXTS-1:0][1:0]      live_next;
  logic [CONTEXTS-1:0][1:0]      walking_next;
  logic [CONTEXTS-1:0][1:0][2:0] history_next;
  context_t [CONTEXTS-1:0]       state_next;
  logic [CONTEXTS-1:0]           state_write;

  // FETCH RECORDS
  logic [PIPES-1:0][STAGES-1:0]                   record_valid;
  logic [PIPES-1:0][STAGES-1:0][1:0]              record_kind;
  logic [PIPES-1:0][STAGES-1:0][1:0]              record_mask;
  logic [PIPES-1:0][STAGES-1:0][CONTEXT_BITS-1:0] record_context;

  // W LOSS
  logic [CONTEXTS-1:0]      tainted;
  logic [CONTEXTS-1:0][1:0] restart;
  logic [CONTEXTS-1:0]      cancel;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int p = 0; p < 2; p++) begin
        restart[c][p] = w_loss && live[c][p] && (history[c][p] != 3'b000);
      end
      tainted[c] = (history[c][0] != 3'b000) || (history[c][1] != 3'b000);
      cancel[c] = w_loss && tainted[c];
    end
  end

  // ARBITRATION
  logic [CONTEXTS-1:0] oldest;
  logic [CONTEXTS-1:0] second;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      logic [31:0] ahead;
      logic [1:0]  ahead_count;
      ahead = '0;
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j != i) begin
          ahead[j] = ready[j] && older[j][i];
        end
      end
      ahead_count = count_two(ahead);
      oldest[i] = ready[i] && !ahead_count[0];
      second[i] = ready[i] && ahead_count[0] && !ahead_count[1];
    end
  end

  fetch_t                  oldest_fetch;
  fetch_t                  second_fetch;
  logic [CONTEXT_BITS-1:0] oldest_context;
  logic [CONTEXT_BITS-1:0] second_context;

  always_comb begin
    oldest_fetch = '0;
    second_fetch = '0;
    oldest_context = '0;
    second_context = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      oldest_fetch = oldest_fetch | (fetch[i] & {$bits(fetch_t){oldest[i]}});
      second_fetch = second_fetch | (fetch[i] & {$bits(fetch_t){second[i]}});
      oldest_context = oldest_context | (CONTEXT_BITS'(i) & {CONTEXT_BITS{oldest[i]}});
      second_context = second_context | (CONTEXT_BITS'(i) & {CONTEXT_BITS{second[i]}});
    end
  end

  // A load takes its pipe's slot. The CSR holds load_request until load_done,
  // so a new load is taken only after the request has been seen low.
  logic load_armed;
  logic load_go;
  logic load_to_a;
  logic load_to_w;
  logic w_lookup;

  assign load_go = load_request && load_armed;
  assign load_to_a = load_go && !load_pipe;
  assign load_to_w = load_go && load_pipe;
  assign w_lookup = w_enable && !load_to_w;

  logic [PIPES-1:0][CONTEXTS-1:0]     select;
  logic [PIPES-1:0]                   lookup_issue;
  fetch_t [PIPES-1:0]                 select_fetch;
  logic [PIPES-1:0][CONTEXT_BITS-1:0] select_context;
  logic [CONTEXTS-1:0]                issued;

  always_comb begin
    select[PIPE_A] = load_to_a ? '0 : oldest;
    select_fetch[PIPE_A] = oldest_fetch;
    select_context[PIPE_A] = oldest_context;

    select[PIPE_W] = '0;
    if (w_lookup) begin
      select[PIPE_W] = load_to_a ? oldest : second;
    end
    select_fetch[PIPE_W] = load_to_a ? oldest_fetch : second_fetch;
    select_context[PIPE_W] = load_to_a ? oldest_context : second_context;

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      lookup_issue[pipe] = |select[pipe];
    end
    issued = select[PIPE_A] | select[PIPE_W];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_armed <= 1'b1;
    end else if (load_go) begin
      load_armed <= 1'b0;
    end else if (!load_request) begin
      load_armed <= 1'b1;
    end
  end

  // ISSUE REGISTERS
  logic [PIPES-1:0]                   issue_valid;
  logic [PIPES-1:0][1:0]              issue_kind;
  logic [PIPES-1:0][9:0]              issue_addr;
  logic [PIPES-1:0][1:0]              issue_mask;
  logic [PIPES-1:0][1:0]              issue_target;
  logic [PIPES-1:0]                   load_to;

  assign load_to[PIPE_A] = load_to_a;
  assign load_to[PIPE_W] = load_to_w;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        issue_valid[pipe] <= load_to[pipe] || lookup_issue[pipe];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (load_to[pipe]) begin
        issue_kind[pipe] <= {1'b1, load_read};
        issue_addr[pipe] <= load_addr;
        issue_mask[pipe] <= 2'b00;
        issue_target[pipe] <= load_target;
      end else begin
        issue_kind[pipe] <= {1'b0, select_fetch[pipe].kind};
        issue_addr[pipe] <= select_fetch[pipe].addr;
        issue_mask[pipe] <= select_fetch[pipe].mask;
        issue_target[pipe] <= 2'b00;
      end
    end
  end

  assign issue_valid_a = issue_valid[PIPE_A];
  assign issue_kind_a = issue_kind[PIPE_A];
  assign issue_addr_a = issue_addr[PIPE_A];
  assign issue_mask_a = issue_mask[PIPE_A];
  assign issue_target_a = issue_target[PIPE_A];
  assign issue_context_a = record_context[PIPE_A][0];

  assign issue_valid_w = issue_valid[PIPE_W];
  assign issue_kind_w = issue_kind[PIPE_W];
  assign issue_addr_w = issue_addr[PIPE_W];
  assign issue_mask_w = issue_mask[PIPE_W];
  assign issue_target_w = issue_target[PIPE_W];
  assign issue_context_w = record_context[PIPE_W][0];

  // RECORDS
  // Stage 0 is the issue register (MEM) and stage 4 is WB. On a loss of
  // VDD_W the records of restarted contexts are dropped, the one issued in
  // the same cycle included.
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= '0;
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        record_valid[pipe][0] <= load_to[pipe] || (lookup_issue[pipe] && !(|(select[pipe] & cancel)));
        for (int s = 1; s < STAGES; s++) begin
          record_valid[pipe][s] <= record_valid[pipe][s-1]
                                   && !(!record_kind[pipe][s-1][1] && cancel[record_context[pipe][s-1]]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      record_kind[pipe][0] <= load_to[pipe] ? {1'b1, load_read} : {1'b0, select_fetch[pipe].kind};
      record_mask[pipe][0] <= load_to[pipe] ? 2'b00 : select_fetch[pipe].mask;
      record_context[pipe][0] <= select_context[pipe];
      for (int s = 1; s < STAGES; s++) begin
        record_kind[pipe][s] <= record_kind[pipe][s-1];
        record_mask[pipe][s] <= record_mask[pipe][s-1];
        record_context[pipe][s] <= record_context[pipe][s-1];
      end
    end
  end

  // READ FOR WB
  // The context of a record is known in ADD, so its state is read into a
  // register then and WB starts from flops.
  logic [PIPES-1:0]               read_enable;
  logic [PIPES-1:0]               read_clk;
  context_t [PIPES-1:0]           pre;
  logic [PIPES-1:0][1:0]          pre_walking;
  logic [PIPES-1:0][CONTEXTS-1:0] wb_select;   // one-hot context of the lookup at WB

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_read
    assign read_enable[pipe] = record_valid[pipe][ADD] && !record_kind[pipe][ADD][1];

    pcl_clock_gate u_read_gate (
      .clk      (clk),
      .enable   (read_enable[pipe]),
      .scan_en  (scan_en),
      .gated_clk(read_clk[pipe])
    );

    context_t            read_state;
    context_t            read_next;
    logic [1:0]          read_walking;
    logic [1:0]          read_walking_next;
    logic [CONTEXTS-1:0] read_select;

    always_comb begin
      read_next = '0;
      read_walking_next = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        read_select[c] = record_context[pipe][ADD] == CONTEXT_BITS'(c);
        read_next = read_next | (state[c] & {$bits(context_t){read_select[c]}});
        read_walking_next = read_walking_next | (walking[c] & {2{read_select[c]}});
      end
    end

    always_ff @(posedge read_clk[pipe]) begin
      read_state <= read_next;
      read_walking <= read_walking_next;
    end

    assign pre[pipe] = read_state;
    assign pre_walking[pipe] = read_walking;

    always_ff @(posedge clk) begin
      if (rst) begin
        wb_select[pipe] <= '0;
      end else begin
        wb_select[pipe] <= read_enable[pipe] ? read_select & ~cancel : '0;
      end
    end
  end

  assign read_enable_a = read_enable[PIPE_A];
  assign read_enable_w = read_enable[PIPE_W];
  assign read_context_a = record_context[PIPE_A][ADD];
  assign read_context_w = record_context[PIPE_W][ADD];

  // WB
  logic [PIPES-1:0][127:0]        ret_word;
  logic [PIPES-1:0]               ret_valid;
  logic [PIPES-1:0][1:0][5:0]     wb_slot;
  logic [PIPES-1:0][1:0][24:0]    wb_best;

  assign ret_word[PIPE_A] = ret_word_a;
  assign ret_word[PIPE_W] = ret_word_w;
  assign ret_valid[PIPE_A] = ret_valid_a;
  assign ret_valid[PIPE_W] = ret_valid_w;
  assign wb_slot[PIPE_A] = wb_slot_a;
  assign wb_slot[PIPE_W] = wb_slot_w;
  assign wb_best[PIPE_A] = wb_best_a;
  assign wb_best[PIPE_W] = wb_best_w;

  logic [PIPES-1:0]               wb_lookup;
  logic [PIPES-1:0]               apply;
  logic [PIPES-1:0]               replay;
  logic [PIPES-1:0][CONTEXTS-1:0] wb_hit;
  logic [PIPES-1:0][CONTEXTS-1:0] wb_replay;
  context_t [PIPES-1:0]           update;
  context_t [PIPES-1:0]           outcome;
  context_t [PIPES-1:0]           moved;
  fetch_t [PIPES-1:0]             fetch_outcome;
  fetch_t [PIPES-1:0]             fetch_moved;
  logic [PIPES-1:0][1:0]          finish;
  logic [PIPES-1:0][1:0]          error;
  logic [PIPES-1:0][1:0]          replace;
  logic [PIPES-1:0]               split;
  logic [PIPES-1:0]               grant;
  logic [PIPES-1:0][24:0]         best_value;
  logic [PIPES-1:0][1:0]          result_pending;
  logic [PIPES-1:0][1:0]          result_valid;
  logic [PIPES-1:0][1:0][17:0]    result;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_wb
    logic [1:0] kind;
    logic [1:0] mask;
    logic [CONTEXT_BITS-1:0] context_number;
    logic       leaf;
    logic       last_word;
    logic [2:0] count;
    logic       served;
    logic [7:0] rule_number;

    assign kind = record_kind[pipe][WB];
    assign mask = record_mask[pipe][WB];
    assign context_number = record_context[pipe][WB];
    assign wb_lookup[pipe] = record_valid[pipe][WB] && !kind[1];
    assign apply[pipe] = wb_lookup[pipe] && ret_valid[pipe];
    assign replay[pipe] = wb_lookup[pipe] && !ret_valid[pipe];

    assign leaf = ret_word[pipe][20];
    assign last_word = ret_word[pipe][21];
    assign count = ret_word[pipe][24:22];
    assign served = !mask[0];
    assign rule_number = pre[pipe].walk[served].rules[7:0];

    always_comb begin
      for (int c = 0; c < CONTEXTS; c++) begin
        wb_hit[pipe][c] = apply[pipe] && (context_number == CONTEXT_BITS'(c));
        wb_replay[pipe][c] = replay[pipe] && (context_number == CONTEXT_BITS'(c));
      end
    end

    // Packet update
    always_comb begin
      update[pipe] = pre[pipe];
      finish[pipe] = 2'b00;
      error[pipe] = 2'b00;
      replace[pipe] = 2'b00;
      for (int p = 0; p < 2; p++) begin
        if (mask[p]) begin
          if (kind == KIND_NODE) begin
            update[pipe].walk[p].reads = pre[pipe].walk[p].reads + 5'd1;
            update[pipe].walk[p].node_addr = ret_word[pipe][10*p +: 10];
            update[pipe].walk[p].phase = 1'b0;
            if (leaf) begin
              update[pipe].walk[p].rules = ret_word[pipe][63:32];
              update[pipe].walk[p].remaining = count;
              update[pipe].walk[p].last = last_word;
              update[pipe].walk[p].phase = count != 3'd0;
            end
            if (!leaf || (count == 3'd0 && !last_word)) begin
              if (pre[pipe].walk[p].reads == 5'd15) begin
                finish[pipe][p] = 1'b1;
                error[pipe][p] = 1'b1;
              end
            end else if (count == 3'd0) begin
              finish[pipe][p] = 1'b1;
            end
          end else begin
            replace[pipe][p] = ret_word[pipe][p];
            update[pipe].walk[p].rules = {8'd0, pre[pipe].walk[p].rules[31:8]};
            update[pipe].walk[p].remaining = pre[pipe].walk[p].remaining - 3'd1;
            if (pre[pipe].walk[p].remaining == 3'd1) begin
              update[pipe].walk[p].phase = 1'b0;
              if (pre[pipe].walk[p].last) begin
                finish[pipe][p] = 1'b1;
              end else if (pre[pipe].walk[p].reads == 5'd16) begin
                finish[pipe][p] = 1'b1;
                error[pipe][p] = 1'b1;
              end
            end
          end
        end
      end
    end

    // Divergence
    // The pipe compares the child addresses of a pair in ADD and returns the
    // result in bit 25, so that WB starts the allocation from a register.
    assign split[pipe] = apply[pipe] && kind == KIND_NODE && mask == 2'b11 && ret_word[pipe][25]
                         && pre[pipe].walk[0].reads != 5'd15 && pre[pipe].walk[1].reads != 5'd15;

    always_comb begin
      outcome[pipe] = update[pipe];
      if (split[pipe]) begin
        outcome[pipe].together = 1'b0;
      end
    end

    always_comb begin
      moved[pipe] = '0;
      moved[pipe].walk[0] = update[pipe].walk[1];
    end

    // Next fetch of the context: the other packet's when it walks by turns,
    // else the served packet's new one, which is a short choice from the
    // return so that it stays off the update logic.
    always_comb begin
      fetch_t own [2];
      logic   other;
      for (int p = 0; p < 2; p++) begin
        if (kind == KIND_RULE) begin
          own[p].kind = pre[pipe].walk[p].remaining != 3'd1;
          own[p].addr = own[p].kind ? {2'b00, pre[pipe].walk[p].rules[15:8]} : pre[pipe].walk[p].node_addr;
        end else begin
          own[p].kind = leaf && count != 3'd0;
          own[p].addr = own[p].kind ? {2'b00, ret_word[pipe][39:32]} : ret_word[pipe][10*p +: 10];
        end
        own[p].mask = 2'b01 << p;
      end
      other = mask[0];
      if (mask == 2'b11) begin
        fetch_outcome[pipe] = own[0];
        fetch_outcome[pipe].mask = split[pipe] ? 2'b01 : 2'b11;
      end else if (pre_walking[pipe][other]) begin
        fetch_outcome[pipe].kind = pre[pipe].walk[other].phase;
        fetch_outcome[pipe].addr = pre[pipe].walk[other].phase ? {2'b00, pre[pipe].walk[other].rules[7:0]}
                                                                : pre[pipe].walk[other].node_addr;
        fetch_outcome[pipe].mask = 2'b01 << other;
      end else begin
        fetch_outcome[pipe] = own[served];
      end
    end

    assign fetch_moved[pipe] = '{addr: ret_word[pipe][19:10], kind: 1'b0, mask: 2'b01};

    // Best match and results
    assign best_value[pipe] = {1'b1, ret_word[pipe][15:8], rule_number, ret_word[pipe][23:16]};

    always_comb begin
      for (int p = 0; p < 2; p++) begin
        logic [24:0] best;
        best = replace[pipe][p] ? best_value[pipe] : wb_best[pipe][p];
        result_pending[pipe][p] = wb_lookup[pipe] && mask[p];
        result_valid[pipe][p] = apply[pipe] && finish[pipe][p];
        if (error[pipe][p]) begin
          result[pipe][p] = {1'b1, 17'd0};
        end else begin
          result[pipe][p] = {1'b0, best[24], best[7:0], best[15:8]};
        end
      end
    end
  end

  assign rob_write_pending = result_pending;
  assign rob_write_valid = result_valid;
  assign rob_write_slot = wb_slot;
  assign rob_write_result = result;

  // FREE CONTEXTS
  // Admission takes the highest free context, divergence on A the lowest of
  // the others and divergence on W the next. The targets come from registers
  // only, so the late divergence decision never selects data.
  logic [CONTEXTS-1:0] free;
  logic [CONTEXTS-1:0] first_free;
  logic [CONTEXTS-1:0] second_free;
  logic [CONTEXTS-1:0] highest_free;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      free[c] = live[c] == 2'b00;
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      logic [31:0] below;
      logic [1:0]  below_count;
      below = '0;
      for (int j = 0; j < i; j++) begin
        below[j] = free[j];
      end
      below_count = count_two(below);
      first_free[i] = free[i] && !below_count[0];
      second_free[i] = free[i] && below_count[0] && !below_count[1];
      highest_free[i] = free[i];
      for (int j = i + 1; j < CONTEXTS; j++) begin
        if (free[j]) begin
          highest_free[i] = 1'b0;
        end
      end
    end
  end

  logic [PIPES-1:0][CONTEXTS-1:0] move_target;
  logic [PIPES-1:0][CONTEXTS-1:0] move_dest;
  logic [CONTEXTS-1:0]            admit_dest;

  assign admit_fire = admit_valid && admit_room && free != '0;
  assign admit_dest = admit_fire ? highest_free : '0;
  assign move_target[PIPE_A] = first_free & ~admit_dest;
  assign move_target[PIPE_W] = second_free & ~admit_dest;

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      grant[pipe] = split[pipe] && move_target[pipe] != '0;
      move_dest[pipe] = grant[pipe] ? move_target[pipe] : '0;
    end
  end

  // CONTEXT UPDATE
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic [1:0] w_take;
    logic [1:0] moved_out;
    logic       context_clk;
    fetch_t     fetch_next;

    context_t   restart_state;
    logic [1:0] restart_walking;

    always_comb begin
      restart_state = state[c];
      for (int p = 0; p < 2; p++) begin
        if (restart[c][p]) begin
          restart_state.walk[p] = '0;
        end
      end
      restart_state.together = restart[c] == 2'b11;
      restart_walking = walking[c] | restart[c];
    end

    // The data come from early selects. A free context that is a move
    // target is loaded whether or not a packet moves in, because its state
    // has no meaning until it is allocated. Only the ungated flags wait for
    // the divergence decision.
    always_comb begin
      if (restart[c] != 2'b00) begin
        state_next[c] = restart_state;
        fetch_next = next_fetch(restart_state, restart_walking);
      end else if (wb_select[PIPE_A][c]) begin
        state_next[c] = outcome[PIPE_A];
        fetch_next = fetch_outcome[PIPE_A];
      end else if (wb_select[PIPE_W][c]) begin
        state_next[c] = outcome[PIPE_W];
        fetch_next = fetch_outcome[PIPE_W];
      end else if (move_target[PIPE_A][c]) begin
        state_next[c] = moved[PIPE_A];
        fetch_next = fetch_moved[PIPE_A];
      end else if (move_target[PIPE_W][c]) begin
        state_next[c] = moved[PIPE_W];
        fetch_next = fetch_moved[PIPE_W];
      end else begin
        state_next[c] = '0;
        state_next[c].together = admit_pair;
        fetch_next = '{addr: 10'd0, kind: 1'b0, mask: {admit_pair, 1'b1}};
      end
      state_write[c] = restart[c] != 2'b00 || wb_hit[PIPE_A][c] || wb_hit[PIPE_W][c]
                       || move_target[PIPE_A][c] || move_target[PIPE_W][c] || admit_dest[c];
    end

    always_comb begin
      moved_out = {wb_hit[PIPE_A][c] && grant[PIPE_A] || wb_hit[PIPE_W][c] && grant[PIPE_W], 1'b0};
      if (restart[c] != 2'b00) begin
        walking_next[c] = restart_walking;
      end else if (wb_hit[PIPE_A][c]) begin
        walking_next[c] = walking[c] & ~finish[PIPE_A] & ~moved_out;
      end else if (wb_hit[PIPE_W][c]) begin
        walking_next[c] = walking[c] & ~finish[PIPE_W] & ~moved_out;
      end else if (move_dest[PIPE_A][c] || move_dest[PIPE_W][c]) begin
        walking_next[c] = 2'b01;
      end else if (admit_dest[c]) begin
        walking_next[c] = {admit_pair, 1'b1};
      end else begin
        walking_next[c] = walking[c];
      end
    end

    // A packet keeps its context for three cycles after a return from W, so
    // a loss of VDD_W seen in that time can still restart it.
    always_comb begin
      w_take[0] = (wb_hit[PIPE_W][c] && record_mask[PIPE_W][WB][0]) || move_dest[PIPE_W][c];
      w_take[1] = wb_hit[PIPE_W][c] && record_mask[PIPE_W][WB][1] && !grant[PIPE_W];
      for (int p = 0; p < 2; p++) begin
        history_next[c][p] = restart[c][p] ? 3'b000 : {history[c][p][1:0], w_take[p]};
        live_next[c][p] = walking_next[c][p] || (live[c][p] && !moved_out[p] && history_next[c][p] != 3'b000);
      end
    end

    always_comb begin
      if (restart[c] != 2'b00) begin
        ready_next[c] = 1'b1;
      end else if (wb_hit[PIPE_A][c] || wb_hit[PIPE_W][c] || wb_replay[PIPE_A][c] || wb_replay[PIPE_W][c]) begin
        ready_next[c] = |walking_next[c];
      end else if (move_dest[PIPE_A][c] || move_dest[PIPE_W][c] || admit_dest[c]) begin
        ready_next[c] = 1'b1;
      end else begin
        ready_next[c] = ready[c] && !issued[c];
      end
    end

    pcl_clock_gate u_context_gate (
      .clk      (clk),
      .enable   (state_write[c]),
      .scan_en  (scan_en),
      .gated_clk(context_clk)
    );

    context_t state_stored;
    fetch_t   fetch_stored;

    always_ff @(posedge context_clk) begin
      state_stored <= state_next[c];
      fetch_stored <= fetch_next;
    end

    assign state[c] = state_stored;
    assign fetch[c] = fetch_stored;

    always_ff @(posedge clk) begin
      if (rst) begin
        ready[c] <= 1'b0;
        live[c] <= 2'b00;
        walking[c] <= 2'b00;
        history[c] <= '0;
      end else begin
        ready[c] <= ready_next[c];
        live[c] <= live_next[c];
        walking[c] <= walking_next[c];
        history[c] <= history_next[c];
      end
    end
  end

  // AGE
  // A context allocated now is younger than every other. Among those
  // allocated together, divergence on A is older than divergence on W, which
  // is older than admission.
  logic [CONTEXTS-1:0] allocated;

  assign allocated = move_dest[PIPE_A] | move_dest[PIPE_W] | admit_dest;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_age_row
    for (genvar j = 0; j < CONTEXTS; j++) begin : g_age_column
      if (i < j) begin : g_stored
        logic earlier;
        logic older_stored;

        assign earlier = (move_dest[PIPE_A][i] && (move_dest[PIPE_W][j] || admit_dest[j]))
                         || (move_dest[PIPE_W][i] && admit_dest[j]);

        always_ff @(posedge clk) begin
          if (rst) begin
            older_stored <= 1'b1;
          end else if (allocated[i] && allocated[j]) begin
            older_stored <= earlier;
          end else if (allocated[i] || allocated[j]) begin
            older_stored <= allocated[j];
          end
        end

        assign older[i][j] = older_stored;
        assign older[j][i] = !older_stored;
      end else if (i == j) begin : g_diagonal
        assign older[i][j] = 1'b0;
      end
    end
  end

  // POOL WRITES
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      best_enable_a[c] = (wb_hit[PIPE_A][c] && record_kind[PIPE_A][WB] == KIND_RULE) ? replace[PIPE_A] : 2'b00;
      best_enable_w[c] = (wb_hit[PIPE_W][c] && record_kind[PIPE_W][WB] == KIND_RULE) ? replace[PIPE_W] : 2'b00;
    end
  end

  assign best_clear = restart;
  assign best_value_a = best_value[PIPE_A];
  assign best_value_w = best_value[PIPE_W];
  assign move_target_a = move_target[PIPE_A];
  assign move_target_w = move_target[PIPE_W];
  assign admit_enable = admit_dest;

  // LOAD COMPLETION
  // A readback is answered three cycles after WB, so a loss of VDD_W seen
  // up to then can still mark a W readback as failed.
  logic       readback_clk;
  logic       readback_a;
  logic       readback_w;
  logic       readback_from_w;
  logic       readback_failed;
  logic [1:0] readback_wait;
  logic       write_done;

  assign readback_a = record_valid[PIPE_A][WB] && record_kind[PIPE_A][WB] == KIND_READ;
  assign readback_w = record_valid[PIPE_W][WB] && record_kind[PIPE_W][WB] == KIND_READ;

  pcl_clock_gate u_readback_gate (
    .clk      (clk),
    .enable   (readback_a || readback_w),
    .scan_en  (scan_en),
    .gated_clk(readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_data <= readback_w ? ret_word_w : ret_word_a;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_wait <= 2'd0;
      readback_from_w <= 1'b0;
      readback_failed <= 1'b0;
    end else if (readback_a || readback_w) begin
      readback_wait <= 2'd3;
      readback_from_w <= readback_w;
      readback_failed <= readback_w && !ret_valid_w;
    end else if (readback_wait != 2'd0) begin
      readback_wait <= readback_wait - 2'd1;
      readback_failed <= readback_failed || (readback_from_w && w_loss);
    end
  end

  assign write_done = record_valid[PIPE_A][0] && record_kind[PIPE_A][0] == KIND_WRITE
                      || record_valid[PIPE_W][0] && record_kind[PIPE_W][0] == KIND_WRITE;
  assign load_done = write_done || readback_wait == 2'd1;
  assign load_error = readback_wait == 2'd1 && (readback_failed || (readback_from_w && w_loss));

  // STATUS
  assign empty = live == '0 && record_valid == '0;
  assign w_idle = record_valid[PIPE_W] == '0;

  // ASSERTIONS
  // disable iff covers only the cycles of a reset, so a property that looks
  // five cycles back names the reset among its causes itself.
  logic drop_cause;

  assign drop_cause = rst || w_loss;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_loop_check
    // A record reaches WB five cycles after its arbitration.
    assert property (@(posedge clk) disable iff (rst)
      wb_lookup[pipe] |-> !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3) && !$past(rst, 4) && !$past(rst, 5)
      && $past(lookup_issue[pipe], 5) && record_context[pipe][WB] == $past(select_context[pipe], 5));

    // Only a loss of VDD_W or a core reset in between drops it.
    assert property (@(posedge clk) disable iff (rst)
      $past(lookup_issue[pipe], 5) && !$past(drop_cause, 1) && !$past(drop_cause, 2) && !$past(drop_cause, 3)
      && !$past(drop_cause, 4) && !$past(drop_cause, 5) |-> wb_lookup[pipe]);

    // Returns of a context are at least six cycles apart, so its history is
    // clear at WB and a loss never meets a record there.
    assert property (@(posedge clk) disable iff (rst)
      wb_lookup[pipe] |-> !tainted[record_context[pipe][WB]]);
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context_check
    logic [2*STAGES+1:0] in_flight;

    always_comb begin
      in_flight[0] = select[PIPE_A][c];
      in_flight[1] = select[PIPE_W][c];
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int s = 0; s < STAGES; s++) begin
          in_flight[2 + pipe*STAGES + s] = record_valid[pipe][s] && !record_kind[pipe][s][1]
                                           && record_context[pipe][s] == CONTEXT_BITS'(c);
        end
      end
    end

    // A context whose return was applied and that still walks can issue
    // again in the next cycle, six cycles after its previous issue.
    for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_ready_check
      assert property (@(posedge clk) disable iff (rst)
        wb_hit[pipe][c] && walking_next[c] != 2'b00 |=> ready[c]);
    end

    // Walking by turns, the packets alternate.
    for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_turn_check
      assert property (@(posedge clk) disable iff (rst)
        wb_hit[pipe][c] && record_mask[pipe][WB] != 2'b11 && walking_next[c] == 2'b11
        |=> fetch[c].mask == ~$past(record_mask[pipe][WB]));
    end

    // At most one fetch of a context is in flight.
    assert property (@(posedge clk) disable iff (rst) $countones(in_flight) <= 1);

    // A free context holds no packet history.
    assert property (@(posedge clk) disable iff (rst) free[c] |-> !tainted[c]);
  end

  // The divergence flag agrees with the child addresses. Only pipe A is
  // checked, because W's returns may be wrong while its rail fails.
  assert property (@(posedge clk) disable iff (rst)
    apply[PIPE_A] && record_kind[PIPE_A][WB] == KIND_NODE |->
    ret_word_a[25] == (record_mask[PIPE_A][WB] == 2'b11 && !ret_word_a[20] && ret_word_a[9:0] != ret_word_a[19:10]));

  // No context is issued to both pipes.
  assert property (@(posedge clk) disable iff (rst) (select[PIPE_A] & select[PIPE_W]) == '0);

  // The clamps are closed in the cycle that reports a loss of VDD_W.
  assert property (@(posedge clk) disable iff (rst) w_loss |-> !ret_valid_w);

endmodule
