// Key port with a two-key pairing buffer that offers pairs, or a lone key after 8 idle cycles, for admission.
module pcl_key_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_pending,
  input  logic         scan_en,

  // KEY PORT
  input  logic [127:0] key_data,
  input  logic         key_valid,
  output logic         key_ready,

  // ADMISSION
  input  logic         hold,
  output logic         admit_valid,
  output logic         admit_pair,
  output logic [103:0] admit_key0,
  output logic [103:0] admit_key1,
  output logic [7:0]   admit_tag0,
  output logic [7:0]   admit_tag1,
  input  logic         admit_fire
);

  localparam logic [3:0] LONE_WAIT = 4'd8;

  // Buffer entry 0 holds the older key. An entry is {tag, key}.
  logic [1:0][111:0] entry;
  logic [1:0]        count;
  logic [3:0]        idle;
  logic              take;
  logic [1:0]        count_kept;
  logic [1:0]        count_next;
  logic [3:0]        idle_next;
  logic              offer;       // a pair or a lone key waits

  assign take = key_valid && key_ready;

  // OFFER
  assign admit_pair = count == 2'd2;
  assign admit_valid = !hold && offer;
  assign admit_key0 = entry[0][103:0];
  assign admit_key1 = entry[1][103:0];
  assign admit_tag0 = entry[0][111:104];
  assign admit_tag1 = entry[1][111:104];

  // BUFFER
  assign count_kept = admit_fire ? 2'd0 : count;
  assign count_next = count_kept + {1'b0, take};

  always_comb begin
    if (take) begin
      idle_next = 4'd0;
    end else if (idle != LONE_WAIT) begin
      idle_next = idle + 4'd1;
    end else begin
      idle_next = idle;
    end
  end

  // The free entry is loaded in every cycle in which key_ready is high,
  // taken or not, so that key_valid reaches only the counters. An entry
  // beyond count holds no key.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    pcl_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (key_ready && count_kept == 2'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [111:0] entry_stored;

    always_ff @(posedge entry_clk) begin
      entry_stored <= key_data[111:0];
    end

    assign entry[i] = entry_stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      idle <= 4'd0;
      key_ready <= 1'b0;
      offer <= 1'b0;
    end else begin
      count <= count_next;
      idle <= idle_next;
      key_ready <= count_next != 2'd2 && !reset_pending;
      offer <= count_next == 2'd2 || (count_next == 2'd1 && idle_next == LONE_WAIT);
    end
  end

endmodule
