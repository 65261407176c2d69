`timescale 1ns/1ps

// Directed bench of the lookup core: key port, pool, scheduler, reorder buffer and both pipes, with
// the rule loads, the clamps and the power events of pipe W driven by the bench.
module core_tb;

  parameter int CONTEXTS = 16;
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // DUT SIGNALS
  logic [127:0] key_data = '0;
  logic         key_valid = 1'b0;
  logic         key_ready;
  logic [31:0]  result_data;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic         hold = 1'b0;
  logic         w_enable = 1'b0;
  logic         w_loss = 1'b0;
  logic         clamp = 1'b0;
  logic         garbage = 1'b0;
  logic         garbage_valid;
  logic [127:0] garbage_word;
  logic [3:0]   garbage_flip;
  logic [23:0]  garbage_noise;
  logic         aimed = 1'b0;        // corrupt W's returns in a fixed way instead of at random
  logic         load_request = 1'b0;
  logic         load_pipe = 1'b0;
  logic         load_read = 1'b0;
  logic [1:0]   load_target = '0;
  logic [9:0]   load_addr = '0;
  logic [127:0] load_data = '0;
  logic         load_done;
  logic         load_error;
  logic [127:0] readback_data;
  logic         empty;
  logic         w_idle;

  logic         admit_valid;
  logic         admit_pair;
  logic [103:0] admit_key0;
  logic [103:0] admit_key1;
  logic [7:0]   admit_tag0;
  logic [7:0]   admit_tag1;
  logic         admit_fire;
  logic         admit_room;
  logic [5:0]   admit_slot;

  logic [CONTEXTS-1:0]      admit_enable;
  logic [CONTEXTS-1:0]      move_target_a;
  logic [CONTEXTS-1:0]      move_target_w;
  logic [CONTEXTS-1:0][1:0] best_enable_a;
  logic [CONTEXTS-1:0][1:0] best_enable_w;
  logic [CONTEXTS-1:0][1:0] best_clear;
  logic [24:0]              best_value_a;
  logic [24:0]              best_value_w;
  logic                     read_enable_a;
  logic                     read_enable_w;
  logic [CONTEXT_BITS-1:0]  read_context_a;
  logic [CONTEXT_BITS-1:0]  read_context_w;
  logic [1:0][5:0]          wb_slot_a;
  logic [1:0][5:0]          wb_slot_w;
  logic [1:0][24:0]         wb_best_a;
  logic [1:0][24:0]         wb_best_w;
  logic [CONTEXT_BITS-1:0]  issue_context_a;
  logic [CONTEXT_BITS-1:0]  issue_context_w;
  logic [103:0]             key0_a;
  logic [103:0]             key1_a;
  logic [16:0]              best0_a;
  logic [16:0]              best1_a;
  logic [103:0]             key0_w;
  logic [103:0]             key1_w;
  logic [16:0]              best0_w;
  logic [16:0]              best1_w;
  logic [3:0]               rob_write_pending;
  logic [3:0]               rob_write_valid;
  logic [3:0][5:0]          rob_write_slot;
  logic [3:0][17:0]         rob_write_result;
  logic                     issue_valid_a;
  logic [1:0]               issue_kind_a;
  logic [9:0]               issue_addr_a;
  logic [1:0]               issue_mask_a;
  logic [1:0]               issue_target_a;
  logic                     issue_valid_w;
  logic [1:0]               issue_kind_w;
  logic [9:0]               issue_addr_w;
  logic [1:0]               issue_mask_w;
  logic [1:0]               issue_target_w;
  logic                     ret_valid_a;
  logic [127:0]             ret_word_a;
  logic                     pipe_w_ret_valid;
  logic [127:0]             pipe_w_ret_word;
  logic                     ret_valid_w;
  logic [127:0]             ret_word_w;

  // UNITS
  pcl_key_in u_key_in (
    .clk(clk), .rst(rst), .reset_pending(1'b0), .scan_en(1'b0), .key_data(key_data), .key_valid(key_valid),
    .key_ready(key_ready),
    .hold(hold), .admit_valid(admit_valid), .admit_pair(admit_pair), .admit_key0(admit_key0),
    .admit_key1(admit_key1), .admit_tag0(admit_tag0), .admit_tag1(admit_tag1), .admit_fire(admit_fire)
  );

  pcl_pool #(.CONTEXTS(CONTEXTS)) u_pool (
    .clk(clk), .scan_en(1'b0), .admit_enable(admit_enable), .admit_key0(admit_key0),
    .admit_key1(admit_key1), .admit_slot(admit_slot), .move_target_a(move_target_a),
    .move_target_w(move_target_w), .best_enable_a(best_enable_a), .best_enable_w(best_enable_w),
    .best_clear(best_clear), .best_value_a(best_value_a), .best_value_w(best_value_w),
    .read_enable_a(read_enable_a), .read_enable_w(read_enable_w), .read_context_a(read_context_a),
    .read_context_w(read_context_w), .wb_slot_a(wb_slot_a), .wb_slot_w(wb_slot_w),
    .wb_best_a(wb_best_a), .wb_best_w(wb_best_w), .issue_context_a(issue_context_a),
    .key0_a(key0_a), .key1_a(key1_a), .best0_a(best0_a), .best1_a(best1_a),
    .issue_context_w(issue_context_w), .key0_w(key0_w), .key1_w(key1_w), .best0_w(best0_w),
    .best1_w(best1_w)
  );

  pcl_sched #(.CONTEXTS(CONTEXTS)) u_sched (
    .clk(clk), .rst(rst), .scan_en(1'b0), .w_enable(w_enable), .w_loss(w_loss),
    .load_request(load_request), .load_pipe(load_pipe), .load_read(load_read),
    .load_target(load_target), .load_addr(load_addr), .load_done(load_done),
    .load_error(load_error), .readback_data(readback_data), .empty(empty), .w_idle(w_idle),
    .admit_valid(admit_valid), .admit_pair(admit_pair), .admit_room(admit_room),
    .admit_fire(admit_fire), .admit_enable(admit_enable), .move_target_a(move_target_a),
    .move_target_w(move_target_w), .best_enable_a(best_enable_a), .best_enable_w(best_enable_w),
    .best_clear(best_clear), .best_value_a(best_value_a), .best_value_w(best_value_w),
    .read_enable_a(read_enable_a), .read_enable_w(read_enable_w), .read_context_a(read_context_a),
    .read_context_w(read_context_w), .wb_slot_a(wb_slot_a), .wb_slot_w(wb_slot_w),
    .wb_best_a(wb_best_a), .wb_best_w(wb_best_w), .rob_write_pending(rob_write_pending), .rob_write_valid(rob_write_valid),
    .rob_write_slot(rob_write_slot), .rob_write_result(rob_write_result),
    .issue_valid_a(issue_valid_a), .issue_kind_a(issue_kind_a), .issue_addr_a(issue_addr_a),
    .issue_mask_a(issue_mask_a), .issue_target_a(issue_target_a), .issue_context_a(issue_context_a),
    .issue_valid_w(issue_valid_w), .issue_kind_w(issue_kind_w), .issue_addr_w(issue_addr_w),
    .issue_mask_w(issue_mask_w), .issue_target_w(issue_target_w), .issue_context_w(issue_context_w),
    .ret_valid_a(ret_valid_a), .ret_word_a(ret_word_a), .ret_valid_w(ret_valid_w),
    .ret_word_w(ret_word_w)
  );

  pcl_rob u_rob (
    .clk(clk), .rst(rst), .scan_en(1'b0), .alloc_valid(admit_fire), .alloc_pair(admit_pair),
    .alloc_tag0(admit_tag0), .alloc_tag1(admit_tag1), .alloc_slot(admit_slot),
    .alloc_room(admit_room), .write_pending(rob_write_pending), .write_valid(rob_write_valid), .write_slot(rob_write_slot),
    .write_result(rob_write_result), .w_loss(w_loss), .result_data(result_data),
    .result_valid(result_valid), .result_ready(result_ready)
  );

  pcl_pipe u_pipe_a (
    .clk(clk), .rst(rst), .scan_en(1'b0), .issue_valid(issue_valid_a), .issue_kind(issue_kind_a),
    .issue_addr(issue_addr_a), .issue_mask(issue_mask_a), .issue_target(issue_target_a),
    .key0(key0_a), .key1(key1_a), .best0(best0_a), .best1(best1_a), .load_data(load_data),
    .ret_valid(ret_valid_a), .ret_word(ret_word_a)
  );

  pcl_pipe u_pipe_w (
    .clk(clk), .rst(rst), .scan_en(1'b0), .issue_valid(issue_valid_w), .issue_kind(issue_kind_w),
    .issue_addr(issue_addr_w), .issue_mask(issue_mask_w), .issue_target(issue_target_w),
    .key0(key0_w), .key1(key1_w), .best0(best0_w), .best1(best1_w), .load_data(load_data),
    .ret_valid(pipe_w_ret_valid), .ret_word(pipe_w_ret_word)
  );

  // A failing rail drives any value on W's outputs until the clamps close.
  assign ret_valid_w = clamp ? 1'b0 : (garbage ? garbage_valid : pipe_w_ret_valid);
  assign ret_word_w = clamp ? '0 : (garbage ? garbage_word : pipe_w_ret_word);

  // An aimed node return sends packet 1 to an unloaded word, whose loop ends
  // in an error result, so a pair parts with a false address. An aimed rule
  // return beats both best matches with a false action.
  localparam logic [9:0] UNLOADED_NODE = 10'd1023;

  always_comb begin
    garbage_valid = pipe_w_ret_valid ^ (garbage_flip[3] && !aimed);
    garbage_word = pipe_w_ret_word ^ {104'd0, garbage_noise};
    if (aimed && u_sched.record_kind[1][4] == 2'd0) begin
      garbage_word = pipe_w_ret_word;
      garbage_word[20] = 1'b0;
      garbage_word[19:10] = UNLOADED_NODE;
      garbage_word[25] = 1'b1;
    end else if (aimed) begin
      garbage_word = pipe_w_ret_word;
      garbage_word[1:0] = 2'b11;
      garbage_word[15:8] = 8'hff;
      garbage_word[23:16] = 8'hee;
    end
  end

  always @(posedge clk) begin
    garbage_flip <= 4'($urandom);
    garbage_noise <= 24'($urandom);
  end

  `include "rule_image.svh"

  // LOAD PROTOCOL OF PCL_CSR
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle++;

  task automatic load_op(input logic pipe, input logic read, input logic [1:0] target, input logic [9:0] address,
                         input logic [127:0] data, output logic [127:0] read_word, output logic failed);
    @(negedge clk);
    load_request = 1'b1;
    load_pipe = pipe;
    load_read = read;
    load_target = target;
    load_addr = address;
    load_data = data;
    do @(negedge clk); while (!load_done);
    read_word = readback_data;
    failed = load_error;
    load_request = 1'b0;
  endtask

  task automatic load_image(input logic pipe);
    logic [127:0] unused_word;
    logic         failed;
    for (int i = 0; i < node_next; i++) begin
      load_op(pipe, 1'b0, 2'd0, 10'(i), {64'd0, node_image[i]}, unused_word, failed);
    end
    for (int r = 0; r < 256; r++) begin
      load_op(pipe, 1'b0, 2'd1, 10'(r), address_image[r], unused_word, failed);
      load_op(pipe, 1'b0, 2'd2, 10'(r), port_image[r], unused_word, failed);
    end
  endtask

  task automatic check_readback(input logic pipe, input logic expect_failure);
    logic [127:0] word;
    logic         failed;
    int           address;
    address = $urandom_range(0, node_next - 1);
    load_op(pipe, 1'b1, 2'd0, 10'(address), '0, word, failed);
    if (failed != expect_failure || (!failed && word != {64'd0, node_image[address]})) begin
      $display("ERROR readback of node %0d from pipe %0d: failed %0b, word %h", address, pipe, failed, word);
      errors++;
    end
    address = $urandom_range(0, 255);
    load_op(pipe, 1'b1, 2'd2, 10'(address), '0, word, failed);
    if (failed != expect_failure || (!failed && word != port_image[address])) begin
      $display("ERROR readback of rule %0d from pipe %0d: failed %0b, word %h", address, pipe, failed, word);
      errors++;
    end
  endtask

  // KEY SOURCE AND RESULT CHECK
  logic [31:0] expected [$];
  int          keys_sent = 0;
  int          keys_wanted = 0;
  int          results_seen = 0;
  int          key_mode = 0;          // 0 coalesced pairs, 1 random keys
  int          key_gap = 0;           // percent of cycles without a key
  int          result_stall = 0;      // percent of cycles with result_ready low
  int          first_mark = 0;
  int          last_mark = 0;
  int          mark_from = 0;
  int          mark_to = 0;
  logic [103:0] pair_key;

  function automatic logic [103:0] random_key();
    logic [103:0] key;
    key = {$urandom, $urandom, $urandom, $urandom};
    key[103:96] = 8'($urandom_range(0, 3));
    return key;
  endfunction

  logic         key_taken = 1'b0;
  logic         result_taken = 1'b0;
  logic [31:0]  result_word;
  logic [111:0] sent_keys [$];
  int           keys_admitted = 0;

  always @(posedge clk) begin
    key_taken <= key_valid && key_ready;
    result_taken <= result_valid && result_ready;
    result_word <= result_data;
    if (admit_fire) keys_admitted <= keys_admitted + (admit_pair ? 2 : 1);
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (key_taken) begin
        expected.push_back(reference(key_data[103:0]) | {24'd0, key_data[111:104]});
        sent_keys.push_back(key_data[111:0]);
        keys_sent++;
        key_valid = 1'b0;
      end
      if (!key_valid && keys_sent < keys_wanted && $urandom_range(0, 99) >= key_gap) begin
        logic [103:0] key;
        if (key_mode == 0 && keys_sent % 2 == 1) begin
          key = pair_key;
        end else if (key_mode == 3 && keys_sent % 2 == 1) begin
          key = pair_key;
          key[0] = !key[0];
        end else if (key_mode == 2 && keys_sent % 2 == 1) begin
          // The partner differs in a few bits, so the pair parts deep in the tree or not at all.
          key = pair_key;
          repeat ($urandom_range(1, 3)) key[$urandom_range(0, 103)] ^= 1'b1;
          key[103:96] = pair_key[103:96];
        end else begin
          key = random_key();
        end
        pair_key = key;
        key_data = {16'd0, 8'(keys_sent), key};
        key_valid = 1'b1;
      end

      if (result_taken) begin
        if (expected.size() == 0) begin
          $display("ERROR result %h with no key outstanding", result_word);
          errors++;
        end else begin
          logic [31:0]  want;
          logic [111:0] sent;
          want = expected.pop_front();
          sent = sent_keys.pop_front();
          if (result_word != want) begin
            $display("ERROR result %0d (key %h): got %h, expected %h", results_seen, sent, result_word, want);
            errors++;
          end
        end
        results_seen++;
        if (results_seen == mark_from) first_mark = cycle;
        if (results_seen == mark_to) last_mark = cycle;
      end
      result_ready = $urandom_range(0, 99) >= result_stall;
    end
  end

  task automatic run_keys(input int count, input int mode, input int gap, input int stall);
    key_mode = mode;
    key_gap = gap;
    result_stall = stall;
    keys_wanted += count;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((results_seen != keys_wanted || !empty) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited == limit) begin
      $display("ERROR drain timed out: %0d keys wanted, %0d sent, %0d results", keys_wanted, keys_sent, results_seen);
      errors++;
    end
  endtask

  // Loss of VDD_W as pcl_pwr_ctrl reports it: W's outputs are wrong for
  // three cycles, the acknowledge has been seen low for one, then w_loss
  // rises for one cycle with the clamps closed.
  task automatic lose_w();
    garbage = 1'b1;
    @(negedge clk);
    @(negedge clk);
    w_enable = 1'b0;
    @(negedge clk);
    garbage = 1'b0;
    clamp = 1'b1;
    w_loss = 1'b1;
    @(negedge clk);
    w_loss = 1'b0;
  endtask

  // W's macros lose their contents without power.
  task automatic scramble_w();
    for (int i = 0; i < 256; i++) begin
      u_pipe_w.g_node_bank[0].u_node_bank.u_macro.memory[i] = {$urandom, $urandom};
      u_pipe_w.g_node_bank[1].u_node_bank.u_macro.memory[i] = {$urandom, $urandom};
      u_pipe_w.g_node_bank[2].u_node_bank.u_macro.memory[i] = {$urandom, $urandom};
      u_pipe_w.g_node_bank[3].u_node_bank.u_macro.memory[i] = {$urandom, $urandom};
      u_pipe_w.u_address_bank.u_macro.memory[i] = {$urandom, $urandom, $urandom, $urandom};
      u_pipe_w.u_port_bank.u_macro.memory[i] = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // EVENT COUNTS
  int splits_moved = 0;
  int splits_by_turns = 0;
  int replays = 0;
  int restarts = 0;
  int error_results = 0;
  int hit_results = 0;
  int linger_restarts = 0;
  int withdrawn = 0;
  int moved_with_best = 0;
  int withdrawn_head = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (u_sched.split[pipe] && u_sched.grant[pipe]) splits_moved++;
        if (u_sched.split[pipe] && u_sched.grant[pipe] && u_sched.wb_best[pipe][1][24]) moved_with_best++;
        if (u_sched.split[pipe] && !u_sched.grant[pipe]) splits_by_turns++;
        if (u_sched.replay[pipe]) replays++;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int p = 0; p < 2; p++) begin
          if (u_sched.restart[c][p]) restarts++;
          if (u_sched.restart[c][p] && !u_sched.walking[c][p]) linger_restarts++;
        end
      end
      for (int i = 0; i < 64; i++) begin
        if (w_loss && u_rob.from_w[i] && u_rob.recent[i] != 0 && u_rob.done[i]) withdrawn++;
        if (w_loss && u_rob.from_w[i] && u_rob.recent[i] != 0 && u_rob.done[i] && u_rob.head == 6'(i)) withdrawn_head++;
      end
      for (int port = 0; port < 4; port++) begin
        if (rob_write_valid[port] && rob_write_result[port][17]) error_results++;
        if (rob_write_valid[port] && rob_write_result[port][16]) hit_results++;
      end
    end
  end

  // LOSS WINDOW CASES
  // A packet that a corrupt return of W finished must keep its context until
  // the loss is seen. A loss holds off a reuse when, in its window, such a
  // context lingers and a divergence or an admission would have taken it had
  // it been freed. Admission takes the highest free context, divergence on A
  // the lowest of the others and divergence on W the next.
  logic [CONTEXTS-1:0] corrupt_finish = '0;
  bit                  divergence_seen = 1'b0;
  bit                  admission_seen = 1'b0;
  int                  corrupt_finishes = 0;
  int                  divergence_held_off = 0;
  int                  admission_held_off = 0;
  int                  moved_corrupt = 0;

  function automatic int lowest_set(input logic [CONTEXTS-1:0] bits);
    for (int c = 0; c < CONTEXTS; c++) if (bits[c]) return c;
    return CONTEXTS;
  endfunction

  function automatic int highest_set(input logic [CONTEXTS-1:0] bits);
    for (int c = CONTEXTS - 1; c >= 0; c--) if (bits[c]) return c;
    return -1;
  endfunction

  always @(posedge clk) begin
    if (!rst && aimed) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (corrupt_finish[c] && u_sched.walking[c] == 2'b00 && u_sched.live[c] != 2'b00) begin
          for (int pipe = 0; pipe < 2; pipe++) begin
            if (u_sched.split[pipe] && (!u_sched.grant[pipe] || c < lowest_set(u_sched.move_dest[pipe])))
              divergence_seen = 1'b1;
          end
          if (u_sched.admit_dest != '0 && c > highest_set(u_sched.admit_dest)) admission_seen = 1'b1;
          if (admit_valid && admit_room && !admit_fire && u_sched.split == 2'b00 && u_sched.free == '0)
            admission_seen = 1'b1;
        end
      end
      if (garbage && u_sched.split[1] && u_sched.grant[1]) moved_corrupt++;
      if (garbage && rob_write_valid[3:2] != 2'b00) begin
        corrupt_finish[u_sched.record_context[1][4]] = 1'b1;
        corrupt_finishes++;
      end
      if (w_loss) begin
        divergence_held_off += int'(divergence_seen);
        admission_held_off += int'(admission_seen);
        divergence_seen = 1'b0;
        admission_seen = 1'b0;
        corrupt_finish = '0;
      end
    end
  end

  task automatic restore_w();
    for (int i = 0; i < 256; i++) begin
      u_pipe_w.g_node_bank[0].u_node_bank.u_macro.memory[i] = node_image[i];
      u_pipe_w.g_node_bank[1].u_node_bank.u_macro.memory[i] = node_image[256 + i];
      u_pipe_w.g_node_bank[2].u_node_bank.u_macro.memory[i] = node_image[512 + i];
      u_pipe_w.g_node_bank[3].u_node_bank.u_macro.memory[i] = node_image[768 + i];
      u_pipe_w.u_address_bank.u_macro.memory[i] = address_image[i];
      u_pipe_w.u_port_bank.u_macro.memory[i] = port_image[i];
    end
  endtask

  // A load to A sends the oldest ready context to W, so readbacks of A in
  // the background let a lone packet walk on W.
  logic background = 1'b0;
  logic background_busy = 1'b0;

  task automatic background_reads();
    background_busy = 1'b1;
    while (background) check_readback(1'b0, 1'b0);
    background_busy = 1'b0;
  endtask

  // SEQUENCE
  real both_pipes;
  real one_pipe;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Reference shape: depth 6, four rules a leaf, coalesced pairs.
    make_rules();
    make_tree(6, 1'b1, 1'b0);
    load_image(1'b0);
    load_image(1'b1);
    check_readback(1'b0, 1'b0);
    check_readback(1'b1, 1'b0);

    w_enable = 1'b1;
    mark_from = results_seen + 100;
    mark_to = results_seen + 700;
    run_keys(800, 0, 0, 0);
    drain(20000);
    both_pipes = real'(last_mark - first_mark) / 600.0;
    $display("FIGURE cycles_per_packet %0.3f", both_pipes);
    // Fewer than 14 contexts cannot cover the loop of a pair and its refill.
    if (both_pipes > 2.5 && CONTEXTS >= 14) begin
      $display("ERROR %0.3f cycles a packet with both pipes", both_pipes);
      errors++;
    end

    w_enable = 1'b0;
    mark_from = results_seen + 100;
    mark_to = results_seen + 500;
    run_keys(600, 0, 0, 0);
    drain(20000);
    one_pipe = real'(last_mark - first_mark) / 400.0;
    $display("FIGURE cycles_per_packet_w_off %0.3f", one_pipe);
    if (one_pipe > 5.0) begin
      $display("ERROR %0.3f cycles a packet with pipe W off", one_pipe);
      errors++;
    end

    // Random trees with loops, long leaves and back-pressure.
    make_late_split();
    load_image(1'b0);
    load_image(1'b1);
    run_keys(200, 3, 0, 0);
    drain(40000);

    make_tree(8, 1'b0, 1'b1);
    load_image(1'b0);
    load_image(1'b1);
    w_enable = 1'b1;
    run_keys(1500, 1, 30, 30);
    repeat (1500) begin
      @(negedge clk);
      // Setting W_ISO clears W_EN in the same cycle, so returns in flight are clamped and repeated on A.
      if ($urandom_range(0, 59) == 0) begin
        w_enable = 1'b0;
        clamp = 1'b1;
        repeat ($urandom_range(1, 12)) @(negedge clk);
        clamp = 1'b0;
        w_enable = 1'b1;
      end else if ($urandom_range(0, 199) == 0) begin
        w_enable = 1'b0;
        repeat ($urandom_range(1, 12)) @(negedge clk);
        w_enable = 1'b1;
      end
    end
    drain(40000);

    run_keys(1500, 0, 10, 10);
    drain(40000);
    run_keys(1500, 2, 10, 10);
    drain(40000);

    // The limit of 16 node reads.
    make_chains();
    load_image(1'b0);
    load_image(1'b1);
    run_keys(200, 1, 0, 0);
    drain(40000);

    make_late_split();
    load_image(1'b0);
    load_image(1'b1);
    run_keys(200, 3, 0, 0);
    drain(40000);

    make_tree(8, 1'b0, 1'b1);
    load_image(1'b0);
    load_image(1'b1);

    // Loss of VDD_W in mid-traffic, at a random phase of the loop.
    for (int loss = 0; loss < 90; loss++) begin
      // Light traffic, so that a withdrawn result is often at the head.
      if (loss % 3 == 0) begin
        run_keys(200 + loss % 2, loss % 6 / 2, 5, 5);
        repeat ($urandom_range(50, 200)) @(negedge clk);
      end else if (loss % 6 == 1) begin
        run_keys(41, 1, 90, 0);
        repeat ($urandom_range(50, 200)) @(negedge clk);
      end else begin
        background = 1'b1;
        fork
          background_reads();
        join_none
        run_keys(1, 1, 0, 0);
      end
      // Start while W returns a rule, or while W finishes a packet.
      for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
        if (loss % 3 == 0 && u_sched.record_valid[1][4] && u_sched.record_kind[1][4] == 2'd1) break;
        if (loss % 3 != 0 && rob_write_valid[3:2] != 2'b00) break;
        @(negedge clk);
      end
      lose_w();
      background = 1'b0;
      while (background_busy) @(negedge clk);
      scramble_w();
      check_readback(1'b1, 1'b1);
      drain(40000);
      clamp = 1'b0;
      if (loss < 3) begin
        load_image(1'b1);
      end else begin
        restore_w();
      end
      check_readback(1'b1, 1'b0);
      w_enable = 1'b1;
    end

    // Losses aimed at the window, in turn at a W return that finishes a packet
    // while the next W return serves a pair, which the aimed return then
    // parts, and at a W node return for a pair while a context is free for a
    // divergence on W. Only the returns are corrupted, so W keeps its image.
    make_tree(6, 1'b1, 1'b0);
    if (node_image[UNLOADED_NODE] != '0) begin
      $display("ERROR node %0d is loaded, so an aimed return cannot end in an error result", UNLOADED_NODE);
      errors++;
    end
    load_image(1'b0);
    load_image(1'b1);
    aimed = 1'b1;
    run_keys(4000, 2, 0, 0);
    for (int loss = 0; loss < 80; loss++) begin
      repeat ($urandom_range(20, 60)) @(negedge clk);
      for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
        if (loss % 2 == 0 && rob_write_valid[3:2] != 2'b00 && u_sched.record_valid[1][3]
            && u_sched.record_kind[1][3] == 2'd0 && u_sched.record_mask[1][3] == 2'b11) break;
        if (loss % 2 == 1 && u_sched.record_valid[1][4] && u_sched.record_kind[1][4] == 2'd0
            && u_sched.record_mask[1][4] == 2'b11 && u_sched.move_target[1] != '0) break;
        @(negedge clk);
      end
      lose_w();
      repeat (8) @(negedge clk);
      clamp = 1'b0;
      w_enable = 1'b1;
    end
    drain(40000);
    aimed = 1'b0;
    $display("core_tb: aimed losses: %0d finishes by a corrupt return, %0d held off a divergence, %0d an admission, %0d moved a packet to node %0d",
             corrupt_finishes, divergence_held_off, admission_held_off, moved_corrupt, UNLOADED_NODE);
    if (divergence_held_off == 0 || moved_corrupt == 0) begin
      $display("ERROR the aimed losses missed a case: %0d held off a divergence, %0d moved a packet", divergence_held_off,
               moved_corrupt);
      errors++;
    end

    // HOLD, drain, then a new rule image in pipe A while W is off.
    run_keys(300, 1, 0, 0);
    repeat (200) @(negedge clk);
    hold = 1'b1;
    w_enable = 1'b0;
    repeat (10) @(negedge clk);
    while (!empty) @(negedge clk);
    if (keys_sent > keys_wanted || expected.size() != keys_sent - results_seen) begin
      $display("ERROR bookkeeping after HOLD");
      errors++;
    end
    make_tree(7, 1'b0, 1'b1);
    // Keys taken into the pairing buffer under HOLD classify against the new image.
    for (int i = keys_admitted - results_seen; i < expected.size(); i++) begin
      expected[i] = reference(sent_keys[i][103:0]) | {24'd0, sent_keys[i][111:104]};
    end
    load_image(1'b0);
    hold = 1'b0;
    drain(40000);
    run_keys(300, 1, 20, 20);
    drain(40000);

    $display("core_tb: %0d moved with a best match", moved_with_best);
    $display("core_tb: %0d moved, %0d by turns, %0d replays, %0d restarts (%0d finished, %0d withdrawn, %0d at the head), %0d errors, %0d hits",
             splits_moved, splits_by_turns, replays, restarts, linger_restarts, withdrawn, withdrawn_head, error_results, hit_results);
    $display("core_tb: CONTEXTS %0d, %0d keys, %0d results, %0d errors", CONTEXTS, keys_sent, results_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
