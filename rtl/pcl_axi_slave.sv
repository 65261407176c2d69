// AXI4-Lite slave that passes one register access at a time to pcl_csr.
module pcl_axi_slave (
  input  logic        aclk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        core_reset_pending,

  // AXI4-LITE
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // REQUEST TO PCL_CSR
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   core_reset_seen;
  logic   last_write;
  logic   write_waiting;
  logic   read_waiting;
  logic   start_allowed;
  logic   start;
  logic   start_write;

  // CORE RESET ON ACLK
  always_ff @(posedge aclk) begin
    core_reset_seen <= core_rst;
  end

  // ARBITRATION
  // An access waits one aclk cycle in CHECK before the readies rise. A core
  // reset whose pin fell up to one clk cycle before the access was offered is
  // pending by then, and the core reset acts two clk cycles after pending
  // rises, so no handshake falls on an edge at which the core is in reset.
  assign write_waiting = s_axi_awvalid & s_axi_wvalid;
  assign read_waiting = s_axi_arvalid;
  assign start_allowed = ~core_reset_pending & ~core_reset_seen & ~acknowledge & (write_waiting | read_waiting);
  assign start = (state == CHECK) & start_allowed;
  assign start_write = write_waiting & (~read_waiting | ~last_write);

  // TRANSACTION STATE
  // The ready registers rise with the request and fall one cycle later. The
  // address and data are taken when ready rises, which is safe because AXI
  // holds them stable until the handshake in that cycle.
  always_ff @(posedge aclk) begin
    if (rst) begin
      state <= IDLE;
      last_write <= 1'b0;
      request <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;

      case (state)
        IDLE: begin
          if (start_allowed) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          if (start) begin
            state <= WAIT;
            last_write <= start_write;
            request <= 1'b1;
            s_axi_awready <= start_write;
            s_axi_wready <= start_write;
            s_axi_arready <= ~start_write;
          end else begin
            state <= IDLE;
          end
        end

        WAIT: begin
          if (acknowledge || core_reset_seen) begin
            state <= RESPOND;
            request <= 1'b0;
            if (request_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= (acknowledge && !acknowledge_error) ? RESP_OKAY : RESP_SLVERR;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= (acknowledge && !acknowledge_error) ? RESP_OKAY : RESP_SLVERR;
              s_axi_rdata <= (acknowledge && !acknowledge_error) ? acknowledge_rdata : '0;
            end
          end
        end

        default: begin
          if (s_axi_bvalid && s_axi_bready) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            state <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // ACCESS FIELDS
  always_ff @(posedge aclk) begin
    if (start) begin
      request_write <= start_write;
      request_addr <= start_write ? s_axi_awaddr : s_axi_araddr;
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end
  end

endmodule
