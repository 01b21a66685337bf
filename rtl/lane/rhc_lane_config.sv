// Lane copies of the kernel table, the temperature scale table and the deposit energy per gray level.
module rhc_lane_config
  import rhc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  input  logic                            cfg_valid,
  input  logic [11:0]                     cfg_addr,
  input  logic [15:0]                     cfg_wdata,

  output logic [3:0][15:0][WEIGHT_W-1:0]  kernel,
  output logic [63:0][SCALE_W-1:0]        scale,
  output logic [15:0]                     level_energy
);

  logic kernel_write;
  logic scale_write;
  logic level_write;

  assign kernel_write = cfg_valid && cfg_addr[11:6] == ADDR_KERNEL_BASE[11:6];
  assign scale_write = cfg_valid && cfg_addr[11:6] == ADDR_SCALE_BASE[11:6];
  assign level_write = cfg_valid && cfg_addr == ADDR_LEVEL_ENERGY;

  // KERNEL TABLE
  for (genvar entry = 0; entry < 64; entry++) begin : g_kernel
    logic                entry_clk;
    logic [WEIGHT_W-1:0] weight;

    rhc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((kernel_write && cfg_addr[5:0] == 6'(entry)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        weight <= '0;
      end else begin
        weight <= cfg_wdata[WEIGHT_W-1:0];
      end
    end

    assign kernel[entry/16][entry%16] = weight;
  end

  // TEMPERATURE SCALE TABLE
  for (genvar entry = 0; entry < 64; entry++) begin : g_scale
    logic               entry_clk;
    logic [SCALE_W-1:0] factor;

    rhc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((scale_write && cfg_addr[5:0] == 6'(entry)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        factor <= SCALE_RESET;
      end else begin
        factor <= cfg_wdata;
      end
    end

    assign scale[entry] = factor;
  end

  // LEVEL ENERGY
  logic level_clk;

  rhc_clock_gate u_level_gate (
    .clk       (clk),
    .enable    (level_write || !rst_n),
    .test_mode (test_mode),
    .gated_clk (level_clk)
  );

  always_ff @(posedge level_clk) begin
    if (!rst_n) begin
      level_energy <= LEVEL_ENERGY_RESET;
    end else begin
      level_energy <= cfg_wdata;
    end
  end

endmodule
