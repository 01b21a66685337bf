// Kalausi-RHC top level: partitions, dose input, register port, reorder buffer and framer.
module kalausi_rhc
  import rhc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // DOSE INPUT
  input  logic        dose_valid,
  output logic        dose_ready,
  input  logic [63:0] dose_data,
  input  logic [15:0] dose_step,

  // REGISTER PORT
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,   // bits 1:0 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out,

  // PHY SERIAL SIDE
  input  logic        phy_refclk,
  output logic [3:0]  tx_serial_p,
  output logic [3:0]  tx_serial_n
);

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic phy_clk;
  logic phy_rst_n;
  logic reg_side_clk;
  logic reg_side_rst_n;
  logic word_clk_out;
  logic pll_lock;

  rhc_top_clocking u_clocking (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .word_clk       (word_clk_out),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .phy_clk        (phy_clk),
    .phy_rst_n      (phy_rst_n),
    .reg_side_clk   (reg_side_clk),
    .reg_side_rst_n (reg_side_rst_n)
  );

  // DOSE INPUT
  logic [4:0]  cfg_ready;            // [0] coarse, [4:1] lanes
  logic        reorder_ready;
  logic [1:0]  half_free;
  logic        sweeps_done;
  logic        step_start;
  logic [31:0] steps;
  logic [31:0] stamp;
  logic        lane_valid;
  logic        lane_drain;
  logic        lane_first;
  logic [63:0] lane_value;
  logic [2:0]  lane_step;
  logic        lane_advance;

  rhc_top_dose u_dose (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .dose_valid    (dose_valid),
    .dose_ready    (dose_ready),
    .dose_data     (dose_data),
    .dose_step     (dose_step),
    .cfg_ready     (cfg_ready),
    .reorder_ready (reorder_ready),
    .half_free     (half_free),
    .sweeps_done   (sweeps_done),
    .step_start    (step_start),
    .steps         (steps),
    .stamp         (stamp),
    .lane_valid    (lane_valid),
    .lane_drain    (lane_drain),
    .lane_first    (lane_first),
    .lane_value    (lane_value),
    .lane_step     (lane_step),
    .lane_advance  (lane_advance)
  );

  // REGISTER PORT
  logic        cross_req;
  logic        cross_write;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        reorder_active;
  logic [15:0] dropped;
  logic        cfg_valid;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;

  rhc_top_reg_port u_reg_port (
    .clk         (reg_side_clk),
    .rst_n       (reg_side_rst_n),
    .test_mode   (test_mode),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  rhc_top_registers u_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .cross_req      (cross_req),
    .cross_write    (cross_write),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_rdata    (cross_rdata),
    .sweeps_done    (sweeps_done),
    .pll_lock       (pll_lock),
    .reorder_active (reorder_active),
    .dropped        (dropped),
    .steps          (steps),
    .stamp          (stamp),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata)
  );

  // LANE SIGNALS
  logic [1:0]          gray_valid [LANES];
  logic [15:0]         gray_addr [LANES];
  logic [63:0]         gray_data [LANES];
  logic [3:0]          heat_valid;
  logic [15:0]         heat_block;
  logic [63:0]         heat_value;
  logic [3:0]          heat_advance;
  logic                base_valid;
  logic [5:0]          base_column;
  logic [15:0]         base_value;
  logic                base_set;
  logic [3:0]          lane_base_valid;
  logic                east_valid [LANES];    // edge_to_east of each lane
  logic [2:0]          east_row [LANES];
  logic [RECORD_W-1:0] east_record [LANES];
  logic                west_valid [LANES];    // edge_to_west of each lane
  logic [2:0]          west_row [LANES];
  logic [RECORD_W-1:0] west_record [LANES];
  logic                from_west_valid [LANES];
  logic [2:0]          from_west_row [LANES];
  logic [RECORD_W-1:0] from_west_record [LANES];
  logic                from_east_valid [LANES];
  logic [2:0]          from_east_row [LANES];
  logic [RECORD_W-1:0] from_east_record [LANES];

  // BASE ROUTING
  // Coarse column 16l + j is block j of lane l.
  for (genvar l = 0; l < LANES; l++) begin : g_base
    assign lane_base_valid[l] = base_valid & (base_column[5:4] == 2'(l));
  end

  // EDGE PATHS
  assign from_west_valid[0] = 1'b0;
  assign from_west_row[0] = 3'd0;
  assign from_west_record[0] = '0;
  assign from_east_valid[LANES-1] = 1'b0;
  assign from_east_row[LANES-1] = 3'd0;
  assign from_east_record[LANES-1] = '0;

  for (genvar l = 0; l < LANES - 1; l++) begin : g_edge
    rhc_top_edge_pipe u_eastward (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .in_valid   (east_valid[l]),
      .in_row     (east_row[l]),
      .in_record  (east_record[l]),
      .out_valid  (from_west_valid[l+1]),
      .out_row    (from_west_row[l+1]),
      .out_record (from_west_record[l+1])
    );

    rhc_top_edge_pipe u_westward (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .in_valid   (west_valid[l+1]),
      .in_row     (west_row[l+1]),
      .in_record  (west_record[l+1]),
      .out_valid  (from_east_valid[l]),
      .out_row    (from_east_row[l]),
      .out_record (from_east_record[l])
    );
  end

  // LANES
  rhc_lane u_lane0 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[5:4]),
    .scan_out              (scan_out[5:4]),
    .dose_valid            (lane_valid),
    .dose_drain            (lane_drain),
    .dose_first            (lane_first),
    .dose_value            (lane_value[15:0]),
    .dose_stamp            (stamp),
    .dose_step             (lane_step),
    .dose_advance          (lane_advance),
    .gray_valid            (gray_valid[0]),
    .gray_addr             (gray_addr[0]),
    .gray_data             (gray_data[0]),
    .heat_valid            (heat_valid[0]),
    .heat_block            (heat_block[3:0]),
    .heat_value            (heat_value[15:0]),
    .heat_advance          (heat_advance[0]),
    .base_valid            (lane_base_valid[0]),
    .base_block            (base_column[3:0]),
    .base_value            (base_value),
    .base_set              (base_set),
    .edge_to_east_valid    (east_valid[0]),
    .edge_to_east_row      (east_row[0]),
    .edge_to_east_record   (east_record[0]),
    .edge_to_west_valid    (west_valid[0]),
    .edge_to_west_row      (west_row[0]),
    .edge_to_west_record   (west_record[0]),
    .edge_from_west_valid  (from_west_valid[0]),
    .edge_from_west_row    (from_west_row[0]),
    .edge_from_west_record (from_west_record[0]),
    .edge_from_east_valid  (from_east_valid[0]),
    .edge_from_east_row    (from_east_row[0]),
    .edge_from_east_record (from_east_record[0]),
    .cfg_valid             (cfg_valid),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ready             (cfg_ready[1])
  );

  rhc_lane u_lane1 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:6]),
    .scan_out              (scan_out[7:6]),
    .dose_valid            (lane_valid),
    .dose_drain            (lane_drain),
    .dose_first            (lane_first),
    .dose_value            (lane_value[31:16]),
    .dose_stamp            (stamp),
    .dose_step             (lane_step),
    .dose_advance          (lane_advance),
    .gray_valid            (gray_valid[1]),
    .gray_addr             (gray_addr[1]),
    .gray_data             (gray_data[1]),
    .heat_valid            (heat_valid[1]),
    .heat_block            (heat_block[7:4]),
    .heat_value            (heat_value[31:16]),
    .heat_advance          (heat_advance[1]),
    .base_valid            (lane_base_valid[1]),
    .base_block            (base_column[3:0]),
    .base_value            (base_value),
    .base_set              (base_set),
    .edge_to_east_valid    (east_valid[1]),
    .edge_to_east_row      (east_row[1]),
    .edge_to_east_record   (east_record[1]),
    .edge_to_west_valid    (west_valid[1]),
    .edge_to_west_row      (west_row[1]),
    .edge_to_west_record   (west_record[1]),
    .edge_from_west_valid  (from_west_valid[1]),
    .edge_from_west_row    (from_west_row[1]),
    .edge_from_west_record (from_west_record[1]),
    .edge_from_east_valid  (from_east_valid[1]),
    .edge_from_east_row    (from_east_row[1]),
    .edge_from_east_record (from_east_record[1]),
    .cfg_valid             (cfg_valid),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ready             (cfg_ready[2])
  );

  rhc_lane u_lane2 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[9:8]),
    .scan_out              (scan_out[9:8]),
    .dose_valid            (lane_valid),
    .dose_drain            (lane_drain),
    .dose_first            (lane_first),
    .dose_value            (lane_value[47:32]),
    .dose_stamp            (stamp),
    .dose_step             (lane_step),
    .dose_advance          (lane_advance),
    .gray_valid            (gray_valid[2]),
    .gray_addr             (gray_addr[2]),
    .gray_data             (gray_data[2]),
    .heat_valid            (heat_valid[2]),
    .heat_block            (heat_block[11:8]),
    .heat_value            (heat_value[47:32]),
    .heat_advance          (heat_advance[2]),
    .base_valid            (lane_base_valid[2]),
    .base_block            (base_column[3:0]),
    .base_value            (base_value),
    .base_set              (base_set),
    .edge_to_east_valid    (east_valid[2]),
    .edge_to_east_row      (east_row[2]),
    .edge_to_east_record   (east_record[2]),
    .edge_to_west_valid    (west_valid[2]),
    .edge_to_west_row      (west_row[2]),
    .edge_to_west_record   (west_record[2]),
    .edge_from_west_valid  (from_west_valid[2]),
    .edge_from_west_row    (from_west_row[2]),
    .edge_from_west_record (from_west_record[2]),
    .edge_from_east_valid  (from_east_valid[2]),
    .edge_from_east_row    (from_east_row[2]),
    .edge_from_east_record (from_east_record[2]),
    .cfg_valid             (cfg_valid),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ready             (cfg_ready[3])
  );

  rhc_lane u_lane3 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[11:10]),
    .scan_out              (scan_out[11:10]),
    .dose_valid            (lane_valid),
    .dose_drain            (lane_drain),
    .dose_first            (lane_first),
    .dose_value            (lane_value[63:48]),
    .dose_stamp            (stamp),
    .dose_step             (lane_step),
    .dose_advance          (lane_advance),
    .gray_valid            (gray_valid[3]),
    .gray_addr             (gray_addr[3]),
    .gray_data             (gray_data[3]),
    .heat_valid            (heat_valid[3]),
    .heat_block            (heat_block[15:12]),
    .heat_value            (heat_value[63:48]),
    .heat_advance          (heat_advance[3]),
    .base_valid            (lane_base_valid[3]),
    .base_block            (base_column[3:0]),
    .base_value            (base_value),
    .base_set              (base_set),
    .edge_to_east_valid    (east_valid[3]),
    .edge_to_east_row      (east_row[3]),
    .edge_to_east_record   (east_record[3]),
    .edge_to_west_valid    (west_valid[3]),
    .edge_to_west_row      (west_row[3]),
    .edge_to_west_record   (west_record[3]),
    .edge_from_west_valid  (from_west_valid[3]),
    .edge_from_west_row    (from_west_row[3]),
    .edge_from_west_record (from_west_record[3]),
    .edge_from_east_valid  (from_east_valid[3]),
    .edge_from_east_row    (from_east_row[3]),
    .edge_from_east_record (from_east_record[3]),
    .cfg_valid             (cfg_valid),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ready             (cfg_ready[4])
  );

  // COARSE PARTITION
  rhc_coarse u_coarse (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .heat_valid   (heat_valid),
    .heat_block   (heat_block),
    .heat_value   (heat_value),
    .heat_advance (heat_advance),
    .base_valid   (base_valid),
    .base_column  (base_column),
    .base_value   (base_value),
    .base_set     (base_set),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ready    (cfg_ready[0])
  );

  // TOP SCAN CHAINS
  // Chains 1:0 are stitched by the scan flow, so the RTL leaves them tied.
  assign scan_out[1:0] = 2'b00;

  // REORDER BUFFER
  logic        reorder_req;
  logic        reorder_ack;
  logic        lock_lost;
  logic        handover_toggle;
  logic        handover_half;
  logic [15:0] half_step0;
  logic [15:0] half_step1;
  logic        release_toggle;
  logic [3:0]  read_enable;
  logic [6:0]  read_addr;
  logic [63:0] read_data [LANES];

  rhc_top_reorder_control u_reorder_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .step_start      (step_start),
    .step_number     (steps[15:0]),
    .last_valid      (gray_valid[0][1]),
    .last_addr       (gray_addr[0][15:8]),
    .half_free       (half_free),
    .reorder_ready   (reorder_ready),
    .reorder_active  (reorder_active),
    .dropped         (dropped),
    .reorder_req     (reorder_req),
    .reorder_ack     (reorder_ack),
    .lock_lost       (lock_lost),
    .handover_toggle (handover_toggle),
    .handover_half   (handover_half),
    .half_step0      (half_step0),
    .half_step1      (half_step1),
    .release_toggle  (release_toggle)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_reorder
    rhc_top_reorder_bank u_bank (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode),
      .gray_valid  (gray_valid[l]),
      .gray_addr   (gray_addr[l]),
      .gray_data   (gray_data[l]),
      .phy_clk     (phy_clk),
      .read_enable (read_enable[l]),
      .read_addr   (read_addr),
      .read_data   (read_data[l])
    );
  end

  // FRAMER
  logic [39:0] tx_data;

  rhc_top_framer u_framer (
    .clk             (phy_clk),
    .rst_n           (phy_rst_n),
    .test_mode       (test_mode),
    .pll_lock        (pll_lock),
    .reorder_req     (reorder_req),
    .reorder_ack     (reorder_ack),
    .lock_lost       (lock_lost),
    .handover_toggle (handover_toggle),
    .handover_half   (handover_half),
    .half_step0      (half_step0),
    .half_step1      (half_step1),
    .release_toggle  (release_toggle),
    .read_enable     (read_enable),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .tx_data         (tx_data)
  );

  // PHY
  tx_phy u_phy (
    .phy_refclk   (phy_refclk),
    .pll_lock     (pll_lock),
    .word_clk_out (word_clk_out),
    .word_clk     (phy_clk),
    .tx_data      (tx_data),
    .tx_serial_p  (tx_serial_p),
    .tx_serial_n  (tx_serial_n)
  );

endmodule
