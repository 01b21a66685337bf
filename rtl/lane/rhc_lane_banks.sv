// Eight history banks, one per beam-array row, with the zero sweep after reset.
module rhc_lane_banks
  import rhc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [ROWS-1:0]            read_enable,
  input  logic [ROWS-1:0][6:0]       read_addr,
  output logic [ROWS-1:0][63:0]      read_data,

  input  logic [1:0]                 write_valid,
  input  logic [1:0][2:0]            write_row,
  input  logic [1:0][6:0]            write_column,
  input  logic [1:0][STAMP_W-1:0]    write_stamp,
  input  logic [1:0][ENERGY_W-1:0]   write_energy,

  output logic [ROWS-1:0]            write_enables,
  input  logic [ROWS-1:0]            write_clks,

  output logic                       cfg_ready
);

  // ZERO SWEEP
  logic       sweeping;
  logic [6:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
      cfg_ready <= 1'b0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 7'd1;
      if (sweep_addr == 7'd127) begin
        sweeping <= 1'b0;
        cfg_ready <= 1'b1;
      end
    end
  end

  // BANKS
  for (genvar bank = 0; bank < ROWS; bank++) begin : g_bank
    logic        write_enable;
    logic [6:0]  write_addr;
    logic [63:0] write_data;

    always_comb begin
      write_enable = sweeping && rst_n;
      write_addr = sweep_addr;
      write_data = '0;
      for (int slot = 0; slot < 2; slot++) begin
        if (write_valid[slot] && write_row[slot] == 3'(bank)) begin
          write_enable = 1'b1;
          write_addr = write_column[slot];
          write_data = {write_stamp[slot], 12'd0, write_energy[slot]};
        end
      end
    end

    assign write_enables[bank] = write_enable;

    rhc_regfile_128x64 u_history (
      .write_clk    (write_clks[bank]),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .write_mask   ('1),
      .read_clk     (clk),
      .read_enable  (read_enable[bank]),
      .read_addr    (read_addr[bank]),
      .read_data    (read_data[bank])
    );
  end

endmodule
