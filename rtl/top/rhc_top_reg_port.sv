// Register port on reg_clk: host handshake and the request level into the core clock.
module rhc_top_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // HOST
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  output logic        cross_req,
  output logic        cross_write,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  // ACKNOWLEDGE SYNCHRONIZER
  // It resets to busy, so after a port reset a new request waits for a fresh idle level from the core.
  logic ack_sync;

  rhc_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cross_ack),
    .sync_out (ack_sync)
  );

  // HANDSHAKE
  // A request dropped in flight still completes, but its acknowledge is not shown. The host
  // may already hold its next request high and would take that acknowledge as its own.
  logic start;
  logic finish;
  logic held;                        // request high at every edge since it was taken

  assign start = reg_req & ~cross_req & ~reg_ack & ~ack_sync;
  assign finish = cross_req & ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_req <= 1'b0;
      held <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        cross_req <= 1'b1;
      end else if (finish) begin
        cross_req <= 1'b0;
      end

      if (start) begin
        held <= 1'b1;
      end else if (!reg_req) begin
        held <= 1'b0;
      end

      if (finish && held && reg_req) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // HELD REQUEST
  // These fields have no reset, and the gate stays shut in reset, because clk may still be
  // reading them for a request that the reset cut short.
  logic request_clk;

  rhc_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cross_write <= reg_write;
    cross_addr <= reg_addr;
    cross_wdata <= reg_wdata;
  end

  // READ DATA
  logic rdata_clk;

  rhc_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (finish | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= cross_rdata;
  end

endmodule
