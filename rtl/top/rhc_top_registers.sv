// Core side of the register port: execution, top-level registers and the configuration bus.
module rhc_top_registers
  import rhc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // REQUEST FROM THE PORT
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [11:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,

  // STATUS
  input  logic        sweeps_done,
  input  logic        pll_lock,
  input  logic        reorder_active,
  input  logic [15:0] dropped,
  input  logic [31:0] steps,
  input  logic [31:0] stamp,

  // CONFIGURATION BUS
  output logic        cfg_valid,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata
);

  // SYNCHRONIZERS
  // The request synchronizer and the acknowledge have no core reset. A request that clk
  // executed before a core reset keeps its acknowledge until the port drops the request,
  // so it is not executed again while the port may still be taking its read data.
  logic req_sync;
  logic lock_sync;

  rhc_sync u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (cross_req),
    .sync_out (req_sync)
  );

  rhc_sync u_lock_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pll_lock),
    .sync_out (lock_sync)
  );

  // EXECUTE
  // The held request is read only in the cycle in which the synchronized request first shows.
  logic execute;
  logic execute_write;

  assign execute = rst_n & req_sync & ~cross_ack;
  assign execute_write = execute & cross_write;

  always_ff @(posedge clk) begin
    if (execute) begin
      cross_ack <= 1'b1;
    end else if (!req_sync) begin
      cross_ack <= 1'b0;
    end
  end

  // TOP REGISTERS
  logic        write_clk;
  logic [15:0] level_energy;
  logic [23:0] coarse_kern;

  rhc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (execute_write | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      level_energy <= LEVEL_ENERGY_RESET;
      coarse_kern <= COARSE_KERN_RESET;
    end else begin
      if (cross_addr == ADDR_LEVEL_ENERGY) begin
        level_energy <= cross_wdata[15:0];
      end
      if (cross_addr == ADDR_COARSE_KERN) begin
        coarse_kern <= cross_wdata[23:0];
      end
    end
  end

  // CONFIGURATION BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= execute_write;
    end
  end

  always_ff @(posedge write_clk) begin
    cfg_addr <= cross_addr;
    cfg_wdata <= cross_wdata;
  end

  // READ DATA
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (cross_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_LEVEL_ENERGY: read_value = {16'd0, level_energy};
      ADDR_COARSE_KERN:  read_value = {8'd0, coarse_kern};
      ADDR_STATUS:       read_value = {29'd0, reorder_active, lock_sync, sweeps_done};
      ADDR_DROPPED:      read_value = {16'd0, dropped};
      ADDR_STEPS:        read_value = steps;
      ADDR_STAMP:        read_value = stamp;
      default:           read_value = 32'd0;
    endcase
  end

  // No reset here, and the gate stays shut in reset, so a word whose acknowledge is still
  // crossing to reg_clk holds through a core reset.
  rhc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (execute),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cross_rdata <= read_value;
  end

endmodule
