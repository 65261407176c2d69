// Tonasket-PCL packet-classification walker slice.
module pcl_slice #(
  parameter  int CONTEXTS = 14,
  localparam int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  // KEY PORT
  input  logic [127:0] key_data,
  input  logic         key_valid,
  output logic         key_ready,

  // RESULT PORT
  output logic [31:0]  result_data,
  output logic         result_valid,
  input  logic         result_ready,

  // AXI4-LITE
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // POWER HANDSHAKE OF VDD_W
  output logic         w_pwr_req,
  input  logic         w_pwr_ack,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic axi_rst_n;
  logic core_rst;
  logic axi_rst;

  pcl_sync u_core_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_rst_n)
  );

  pcl_sync u_axi_reset_sync (
    .clk(aclk),
    .d  (aresetn),
    .q  (axi_rst_n)
  );

  // The core reset acts two cycles after its synchronizer, so that the ports
  // can refuse a transfer at every edge at which the core is in reset.
  logic       core_reset_pending;
  logic [1:0] core_reset_delay;

  assign core_reset_pending = !core_rst_n;

  always_ff @(posedge clk) begin
    core_reset_delay <= {core_reset_delay[0], core_reset_pending};
  end

  assign core_rst = core_reset_delay[1];
  assign axi_rst = !axi_rst_n;

  // KEY PORT AND ADMISSION
  logic         admit_valid;
  logic         admit_pair;
  logic [103:0] admit_key0;
  logic [103:0] admit_key1;
  logic [7:0]   admit_tag0;
  logic [7:0]   admit_tag1;
  logic         admit_fire;
  logic         admit_room;
  logic [5:0]   admit_slot;
  logic         hold;

  pcl_key_in u_key_in (
    .clk          (clk),
    .rst          (core_rst),
    .reset_pending(core_reset_pending),
    .scan_en      (scan_en),
    .key_data     (key_data),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .hold         (hold),
    .admit_valid  (admit_valid),
    .admit_pair   (admit_pair),
    .admit_key0   (admit_key0),
    .admit_key1   (admit_key1),
    .admit_tag0   (admit_tag0),
    .admit_tag1   (admit_tag1),
    .admit_fire   (admit_fire)
  );

  // POOL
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

  pcl_pool #(
    .CONTEXTS(CONTEXTS)
  ) u_pool (
    .clk            (clk),
    .scan_en        (scan_en),
    .admit_enable   (admit_enable),
    .admit_key0     (admit_key0),
    .admit_key1     (admit_key1),
    .admit_slot     (admit_slot),
    .move_target_a  (move_target_a),
    .move_target_w  (move_target_w),
    .best_enable_a  (best_enable_a),
    .best_enable_w  (best_enable_w),
    .best_clear     (best_clear),
    .best_value_a   (best_value_a),
    .best_value_w   (best_value_w),
    .read_enable_a  (read_enable_a),
    .read_enable_w  (read_enable_w),
    .read_context_a (read_context_a),
    .read_context_w (read_context_w),
    .wb_slot_a      (wb_slot_a),
    .wb_slot_w      (wb_slot_w),
    .wb_best_a      (wb_best_a),
    .wb_best_w      (wb_best_w),
    .issue_context_a(issue_context_a),
    .key0_a         (key0_a),
    .key1_a         (key1_a),
    .best0_a        (best0_a),
    .best1_a        (best1_a),
    .issue_context_w(issue_context_w),
    .key0_w         (key0_w),
    .key1_w         (key1_w),
    .best0_w        (best0_w),
    .best1_w        (best1_w)
  );

  // SCHEDULER
  logic           w_enable;
  logic           w_loss;
  logic           load_request;
  logic           load_pipe;
  logic           load_read;
  logic [1:0]     load_target;
  logic [9:0]     load_addr;
  logic [127:0]   load_data;
  logic           load_done;
  logic           load_error;
  logic [127:0]   readback_data;
  logic           empty;
  logic           w_idle;
  logic [3:0]     rob_write_pending;
  logic [3:0]     rob_write_valid;
  logic [3:0][5:0]  rob_write_slot;
  logic [3:0][17:0] rob_write_result;
  logic           issue_valid_a;
  logic [1:0]     issue_kind_a;
  logic [9:0]     issue_addr_a;
  logic [1:0]     issue_mask_a;
  logic [1:0]     issue_target_a;
  logic           issue_valid_w;
  logic [1:0]     issue_kind_w;
  logic [9:0]     issue_addr_w;
  logic [1:0]     issue_mask_w;
  logic [1:0]     issue_target_w;
  logic           ret_valid_a;
  logic [127:0]   ret_word_a;
  logic           ret_valid_w;
  logic [127:0]   ret_word_w;

  pcl_sched #(
    .CONTEXTS(CONTEXTS)
  ) u_sched (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .w_enable        (w_enable),
    .w_loss          (w_loss),
    .load_request    (load_request),
    .load_pipe       (load_pipe),
    .load_read       (load_read),
    .load_target     (load_target),
    .load_addr       (load_addr),
    .load_done       (load_done),
    .load_error      (load_error),
    .readback_data   (readback_data),
    .empty           (empty),
    .w_idle          (w_idle),
    .admit_valid     (admit_valid),
    .admit_pair      (admit_pair),
    .admit_room      (admit_room),
    .admit_fire      (admit_fire),
    .admit_enable    (admit_enable),
    .move_target_a   (move_target_a),
    .move_target_w   (move_target_w),
    .best_enable_a   (best_enable_a),
    .best_enable_w   (best_enable_w),
    .best_clear      (best_clear),
    .best_value_a    (best_value_a),
    .best_value_w    (best_value_w),
    .read_enable_a   (read_enable_a),
    .read_enable_w   (read_enable_w),
    .read_context_a  (read_context_a),
    .read_context_w  (read_context_w),
    .wb_slot_a       (wb_slot_a),
    .wb_slot_w       (wb_slot_w),
    .wb_best_a       (wb_best_a),
    .wb_best_w       (wb_best_w),
    .rob_write_pending(rob_write_pending),
    .rob_write_valid (rob_write_valid),
    .rob_write_slot  (rob_write_slot),
    .rob_write_result(rob_write_result),
    .issue_valid_a   (issue_valid_a),
    .issue_kind_a    (issue_kind_a),
    .issue_addr_a    (issue_addr_a),
    .issue_mask_a    (issue_mask_a),
    .issue_target_a  (issue_target_a),
    .issue_context_a (issue_context_a),
    .issue_valid_w   (issue_valid_w),
    .issue_kind_w    (issue_kind_w),
    .issue_addr_w    (issue_addr_w),
    .issue_mask_w    (issue_mask_w),
    .issue_target_w  (issue_target_w),
    .issue_context_w (issue_context_w),
    .ret_valid_a     (ret_valid_a),
    .ret_word_a      (ret_word_a),
    .ret_valid_w     (ret_valid_w),
    .ret_word_w      (ret_word_w)
  );

  // REORDER BUFFER
  pcl_rob u_rob (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .alloc_valid (admit_fire),
    .alloc_pair  (admit_pair),
    .alloc_tag0  (admit_tag0),
    .alloc_tag1  (admit_tag1),
    .alloc_slot  (admit_slot),
    .alloc_room  (admit_room),
    .write_pending(rob_write_pending),
    .write_valid (rob_write_valid),
    .write_slot  (rob_write_slot),
    .write_result(rob_write_result),
    .w_loss      (w_loss),
    .result_data (result_data),
    .result_valid(result_valid),
    .result_ready(result_ready)
  );

  // PIPE A
  pcl_pipe u_pipe_a (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .issue_valid (issue_valid_a),
    .issue_kind  (issue_kind_a),
    .issue_addr  (issue_addr_a),
    .issue_mask  (issue_mask_a),
    .issue_target(issue_target_a),
    .key0        (key0_a),
    .key1        (key1_a),
    .best0       (best0_a),
    .best1       (best1_a),
    .load_data   (load_data),
    .ret_valid   (ret_valid_a),
    .ret_word    (ret_word_a)
  );

  // PIPE W
  logic         w_clk;
  logic         w_rst;
  logic         clamp_enable;
  logic         pipe_w_ret_valid;
  logic [127:0] pipe_w_ret_word;

  pcl_pipe u_pipe_w (
    .clk         (w_clk),
    .rst         (w_rst),
    .scan_en     (scan_en),
    .issue_valid (issue_valid_w),
    .issue_kind  (issue_kind_w),
    .issue_addr  (issue_addr_w),
    .issue_mask  (issue_mask_w),
    .issue_target(issue_target_w),
    .key0        (key0_w),
    .key1        (key1_w),
    .best0       (best0_w),
    .best1       (best1_w),
    .load_data   (load_data),
    .ret_valid   (pipe_w_ret_valid),
    .ret_word    (pipe_w_ret_word)
  );

  // The flow stitches pipe W's two chains and connects their tails here.
  pcl_w_clamp u_w_clamp (
    .clamp_enable  (clamp_enable),
    .pipe_ret_valid(pipe_w_ret_valid),
    .pipe_ret_word (pipe_w_ret_word),
    .pipe_scan_tail(2'b00),
    .ret_valid     (ret_valid_w),
    .ret_word      (ret_word_w),
    .scan_out      (scan_out[1:0])
  );

  assign scan_out[7:2] = 6'd0;

  // CONTROL
  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [31:0] acknowledge_rdata;
  logic        ctrl_write;
  logic [2:0]  ctrl_wdata;
  logic        lost_clear;
  logic        ctrl_w_en;
  logic        ctrl_w_iso;
  logic        ctrl_w_pwr_req;
  logic        status_w_ack;
  logic        status_w_lost;
  logic        status_w_reset;

  pcl_axi_slave u_axi_slave (
    .aclk              (aclk),
    .rst               (axi_rst),
    .core_rst          (core_rst),
    .core_reset_pending(core_reset_pending),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata)
  );

  pcl_csr #(
    .CONTEXTS(CONTEXTS)
  ) u_csr (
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

endmodule
