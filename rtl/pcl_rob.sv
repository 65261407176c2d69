// Reorder buffer of 64 results in flops, released to the result port in arrival order.
module pcl_rob (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // ALLOCATION AT ADMISSION
  input  logic             alloc_valid,
  input  logic             alloc_pair,
  input  logic [7:0]       alloc_tag0,
  input  logic [7:0]       alloc_tag1,
  output logic [5:0]       alloc_slot,
  output logic             alloc_room,

  // RESULT WRITES AT WB (ports 0 and 1 from pipe A, 2 and 3 from pipe W)
  input  logic [3:0]       write_pending,
  input  logic [3:0]       write_valid,
  input  logic [3:0][5:0]  write_slot,
  input  logic [3:0][17:0] write_result,
  input  logic             w_loss,

  // RESULT PORT
  output logic [31:0]      result_data,
  output logic             result_valid,
  input  logic             result_ready
);

  localparam int ENTRIES = 64;

  // A result is {error, hit, action, rule}.
  logic [ENTRIES-1:0][7:0]  tag;
  logic [ENTRIES-1:0][17:0] result;
  logic [ENTRIES-1:0]       done;
  logic [ENTRIES-1:0][1:0]  recent;    // cycles left in which the entry counts as just written
  logic [ENTRIES-1:0]       from_w;

  logic [5:0] head;
  logic [5:0] tail;
  logic [6:0] occupancy;
  logic [6:0] occupancy_next;
  logic [6:0] occupancy_allocated;
  logic       room_held;
  logic       room_released;

  // ALLOCATION
  logic [ENTRIES-1:0] alloc_enable0;
  logic [ENTRIES-1:0] alloc_enable1;
  logic [5:0]         tail_next1;

  assign tail_next1 = tail + 6'd1;
  assign alloc_slot = tail;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      alloc_enable0[i] = alloc_valid && tail == 6'(i);
      alloc_enable1[i] = alloc_valid && alloc_pair && tail_next1 == 6'(i);
    end
  end

  // RESULT WRITES
  // A pending port serves a packet of a record at WB, so pending ports hold
  // different slots and select the data before the late write decision.
  logic [ENTRIES-1:0][3:0] write_select;
  logic [ENTRIES-1:0][3:0] write_enable;
  logic [ENTRIES-1:0]      written;
  logic [ENTRIES-1:0]      written_by_w;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int port = 0; port < 4; port++) begin
        write_select[i][port] = write_pending[port] && write_slot[port] == 6'(i);
        write_enable[i][port] = write_valid[port] && write_slot[port] == 6'(i);
      end
      written[i] = write_enable[i] != 4'b0000;
      written_by_w[i] = write_enable[i][3:2] != 2'b00;
    end
  end

  // RELEASE
  logic release_head;
  logic head_ready;

  logic [ENTRIES-1:0] head_select;
  logic [25:0]        head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_select[i] = head == 6'(i);
      head_entry = head_entry | ({result[i], tag[i]} & {26{head_select[i]}});
    end
  end

  assign head_ready = occupancy != 7'd0 && (done & head_select) != '0 && recent[head] == 2'd0;
  assign release_head = head_ready && (!result_valid || result_ready);

  // ENTRY PAYLOAD
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        tag_clk;
    logic        result_clk;
    logic [7:0]  tag_stored;
    logic [17:0] result_stored;
    logic [17:0] result_next;

    pcl_clock_gate u_tag_gate (
      .clk      (clk),
      .enable   (alloc_enable0[i] || alloc_enable1[i]),
      .scan_en  (scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_stored <= alloc_enable0[i] ? alloc_tag0 : alloc_tag1;
    end

    always_comb begin
      result_next = write_result[3];
      for (int port = 2; port >= 0; port--) begin
        if (write_select[i][port]) begin
          result_next = write_result[port];
        end
      end
    end

    // A pending write opens the gate, and only the ungated done flag waits
    // for the finish decision. The result of an entry has no meaning until
    // its packet finishes, and a finished packet writes no more.
    pcl_clock_gate u_result_gate (
      .clk      (clk),
      .enable   (write_select[i] != 4'b0000),
      .scan_en  (scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_stored <= result_next;
    end

    assign tag[i] = tag_stored;
    assign result[i] = result_stored;
  end

  // ENTRY STATUS
  // On a loss of VDD_W, results that W wrote in the last three cycles are
  // withdrawn, because their packets restart. None of them has been
  // released, since a result waits three cycles after its write.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        done[i] <= 1'b0;
        recent[i] <= 2'd0;
        from_w[i] <= 1'b0;
      end else if (written[i]) begin
        done[i] <= 1'b1;
        recent[i] <= 2'd3;
        from_w[i] <= written_by_w[i];
      end else begin
        // A released entry keeps its done flag until it is given out again.
        if (alloc_enable0[i] || alloc_enable1[i] || (w_loss && from_w[i] && recent[i] != 2'd0)) begin
          done[i] <= 1'b0;
        end
        if (recent[i] != 2'd0) begin
          recent[i] <= recent[i] - 2'd1;
        end
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
      alloc_room <= 1'b1;
    end else begin
      if (release_head) begin
        head <= head + 6'd1;
      end
      if (alloc_valid) begin
        tail <= alloc_pair ? tail + 6'd2 : tail_next1;
      end
      occupancy <= occupancy_next;
      alloc_room <= release_head ? room_released : room_held;
    end
  end

  // The room for a pair is registered a cycle ahead, because admission
  // feeds the gate enables of the pool, the scheduler and the tags.
  // result_ready arrives late in the cycle, so the release only selects
  // between two comparisons that are made without it.
  assign occupancy_allocated = occupancy + (alloc_valid ? (alloc_pair ? 7'd2 : 7'd1) : 7'd0);
  assign occupancy_next = occupancy_allocated - (release_head ? 7'd1 : 7'd0);
  assign room_held = occupancy_allocated <= 7'(ENTRIES - 2);
  assign room_released = occupancy_allocated - 7'd1 <= 7'(ENTRIES - 2);

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_data <= '0;
    end else begin
      if (release_head) begin
        result_valid <= 1'b1;
        result_data <= {6'd0, head_entry};
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

endmodule
