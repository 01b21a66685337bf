// One reorder bank: a lane's half-word writes on clk and blanking-plate reads on phy_clk.
module rhc_top_reorder_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // LANE GRAY LEVELS
  input  logic [1:0]  gray_valid,
  input  logic [15:0] gray_addr,
  input  logic [63:0] gray_data,

  // READ PORT
  input  logic        phy_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  // SLOT B HOLD
  // Both slots finish a half word in the same cycle and the bank has one write port,
  // so slot B's half word is written one cycle after slot A's.
  logic        hold_valid;
  logic [7:0]  hold_addr;
  logic [31:0] hold_data;
  logic        hold_clk;

  rhc_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (gray_valid[1] | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= gray_valid[1];
    end
  end

  // Slot B serves rows 4 to 7, so its high row bit is fixed and the lane's constant output is not read.
  always_ff @(posedge hold_clk) begin
    hold_addr <= {gray_addr[15], 1'b1, gray_addr[13:8]};
    hold_data <= gray_data[63:32];
  end

  // WRITE REGISTERS
  logic        write_enable;
  logic [6:0]  write_addr;
  logic        write_upper;
  logic [31:0] write_data;
  logic        write_clk;
  logic        write_next;

  assign write_next = gray_valid[0] | hold_valid;

  rhc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_next | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_next;
    end
  end

  always_ff @(posedge write_clk) begin
    if (gray_valid[0]) begin
      write_addr <= gray_addr[7:1];
      write_upper <= gray_addr[0];
      write_data <= gray_data[31:0];
    end else begin
      write_addr <= hold_addr[7:1];
      write_upper <= hold_addr[0];
      write_data <= hold_data;
    end
  end

  // BANK
  rhc_regfile_128x64 u_bank (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   ({write_data, write_data}),
    .write_mask   ({{32{write_upper}}, {32{~write_upper}}}),
    .read_clk     (phy_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

endmodule
