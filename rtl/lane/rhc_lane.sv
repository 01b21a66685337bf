// Dose correction lane for 128 columns of all eight rows, two beamlets a cycle.
module rhc_lane
  import rhc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out,

  input  logic                        dose_valid,
  input  logic                        dose_drain,
  input  logic                        dose_first,
  input  logic [2*DOSE_W-1:0]         dose_value,
  input  logic [STAMP_W-1:0]          dose_stamp,
  input  logic [2:0]                  dose_step,
  input  logic                        dose_advance,

  output logic [1:0]                  gray_valid,
  output logic [15:0]                 gray_addr,
  output logic [63:0]                 gray_data,

  output logic                        heat_valid,
  output logic [3:0]                  heat_block,
  output logic [HEAT_W-1:0]           heat_value,
  output logic                        heat_advance,

  input  logic                        base_valid,
  input  logic [3:0]                  base_block,
  input  logic [BASE_W-1:0]           base_value,
  input  logic                        base_set,

  output logic                        edge_to_east_valid,
  output logic [2:0]                  edge_to_east_row,
  output logic [RECORD_W-1:0]         edge_to_east_record,
  output logic                        edge_to_west_valid,
  output logic [2:0]                  edge_to_west_row,
  output logic [RECORD_W-1:0]         edge_to_west_record,
  input  logic                        edge_from_west_valid,
  input  logic [2:0]                  edge_from_west_row,
  input  logic [RECORD_W-1:0]         edge_from_west_record,
  input  logic                        edge_from_east_valid,
  input  logic [2:0]                  edge_from_east_row,
  input  logic [RECORD_W-1:0]         edge_from_east_record,

  input  logic                        cfg_valid,
  input  logic [11:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ready
);

  // Chains are stitched by the scan flow.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic                 reset_n;
  logic                 dose_valid_q;
  logic                 dose_drain_q;
  logic                 dose_first_q;
  logic [2*DOSE_W-1:0]  dose_value_q;
  logic [STAMP_W-1:0]   dose_stamp_q;
  logic [2:0]           dose_step_q;
  logic                 dose_advance_q;
  logic                 base_valid_q;
  logic [3:0]           base_block_q;
  logic [BASE_W-1:0]    base_value_q;
  logic                 base_set_q;
  logic                 from_west_valid_q;
  logic [2:0]           from_west_row_q;
  logic [RECORD_W-1:0]  from_west_record_q;
  logic                 from_east_valid_q;
  logic [2:0]           from_east_row_q;
  logic [RECORD_W-1:0]  from_east_record_q;
  logic                 cfg_valid_q;
  logic [11:0]          cfg_addr_q;
  logic [15:0]          cfg_wdata_q;   // no lane register is wider

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dose_valid_q <= 1'b0;
      dose_drain_q <= 1'b0;
      base_valid_q <= 1'b0;
      from_west_valid_q <= 1'b0;
      from_east_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      dose_valid_q <= dose_valid;
      dose_drain_q <= dose_drain;
      base_valid_q <= base_valid;
      from_west_valid_q <= edge_from_west_valid;
      from_east_valid_q <= edge_from_east_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    dose_first_q <= dose_first;
    dose_value_q <= dose_value;
    dose_stamp_q <= dose_stamp;
    dose_step_q <= dose_step;
    dose_advance_q <= dose_advance;
    base_block_q <= base_block;
    base_value_q <= base_value;
    base_set_q <= base_set;
    from_west_row_q <= edge_from_west_row;
    from_west_record_q <= edge_from_west_record;
    from_east_row_q <= edge_from_east_row;
    from_east_record_q <= edge_from_east_record;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[15:0];
  end

  // CONFIGURATION AND BASE TEMPERATURES
  logic [3:0][15:0][WEIGHT_W-1:0]          kernel;
  logic [63:0][SCALE_W-1:0]                scale;
  logic [15:0]                             level_energy;
  logic [1:0][LANE_BLOCKS-1:0][BASE_W-1:0] base;

  rhc_lane_config u_config (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .cfg_valid    (cfg_valid_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_wdata    (cfg_wdata_q),
    .kernel       (kernel),
    .scale        (scale),
    .level_energy (level_energy)
  );

  rhc_lane_base u_base (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .base_valid (base_valid_q),
    .base_block (base_block_q),
    .base_value (base_value_q),
    .base_set   (base_set_q),
    .base       (base)
  );

  // ISSUE
  logic [1:0]              issue_valid;
  logic [1:0][1:0]         issue_row;
  logic [1:0][6:0]         issue_column;
  logic [1:0][2:0]         issue_step;
  logic [1:0][DOSE_W-1:0]  issue_dose;
  logic [ROWS-1:0]         read_enable;
  logic [ROWS-1:0][6:0]    read_addr;
  logic                    column0_valid;
  logic [2:0]              column0_row;
  logic [1:0][STAMP_W-1:0] step_stamp;
  logic [1:0][STAMP_W-15:0] step_high_less_one;
  logic [1:0]              step_advance;

  rhc_lane_issue u_issue (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .dose_valid         (dose_valid_q),
    .dose_drain         (dose_drain_q),
    .dose_first         (dose_first_q),
    .dose_value         (dose_value_q),
    .dose_stamp         (dose_stamp_q),
    .dose_step          (dose_step_q),
    .dose_advance       (dose_advance_q),
    .issue_valid        (issue_valid),
    .issue_row          (issue_row),
    .issue_column       (issue_column),
    .issue_step         (issue_step),
    .issue_dose         (issue_dose),
    .read_enable        (read_enable),
    .read_addr          (read_addr),
    .column0_valid      (column0_valid),
    .column0_row        (column0_row),
    .step_stamp         (step_stamp),
    .step_high_less_one (step_high_less_one),
    .step_advance       (step_advance)
  );

  // HISTORY BANKS
  logic [ROWS-1:0][63:0]      bank_data;
  logic [ROWS-1:0]            bank_write_enables;
  logic [ROWS-1:0]            bank_write_clks;
  logic [1:0]                 record_valid;
  logic [1:0][2:0]            record_row;
  logic [1:0][6:0]            record_column;
  logic [1:0][2:0]            record_step;
  logic [1:0][STAMP_W-1:0]    record_stamp;
  logic [1:0][ENERGY_W-1:0]   record_energy;
  logic [1:0][GRAY_W-1:0]     record_gray;

  rhc_lane_banks u_banks (
    .clk          (clk),
    .rst_n        (reset_n),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (bank_data),
    .write_valid  (record_valid),
    .write_row    (record_row),
    .write_column (record_column),
    .write_stamp  (record_stamp),
    .write_energy (record_energy),
    .write_enables (bank_write_enables),
    .write_clks    (bank_write_clks),
    .cfg_ready    (cfg_ready)
  );

  // SLOTS
  // Slot B's row 4 takes its north deposit from slot A's row 3. No row of slot A has its north row in
  // slot B, so slot B's forwarding buffer leaves the slot only for its own rows.
  logic [2:0]                forward_tag_valid;
  logic [2:0][2:0]           forward_tag_row;
  logic [2:0][6:0]           forward_tag_column;
  logic [2:0][ENERGY_W-1:0]  forward_energy;

  rhc_lane_slot #(
    .FIRST_ROW (0)
  ) u_slot_a (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .issue_valid        (issue_valid[0]),
    .issue_row          (issue_row[0]),
    .issue_column       (issue_column[0]),
    .issue_step         (issue_step[0]),
    .issue_dose         (issue_dose[0]),
    .bank_data          (bank_data),
    .column0_valid      (column0_valid),
    .column0_row        (column0_row),
    .from_west_valid    (from_west_valid_q),
    .from_west_row      (from_west_row_q),
    .from_west_record   (from_west_record_q),
    .from_east_valid    (from_east_valid_q),
    .from_east_row      (from_east_row_q),
    .from_east_record   (from_east_record_q),
    .step_stamp         (step_stamp),
    .step_high_less_one (step_high_less_one),
    .kernel             (kernel),
    .scale              (scale),
    .level_energy       (level_energy),
    .base               (base),
    .peer_tag_valid     (3'd0),
    .peer_tag_row       ('0),
    .peer_tag_column    ('0),
    .peer_energy        ('0),
    .forward_tag_valid  (forward_tag_valid),
    .forward_tag_row    (forward_tag_row),
    .forward_tag_column (forward_tag_column),
    .forward_energy     (forward_energy),
    .record_valid       (record_valid[0]),
    .record_row         (record_row[0]),
    .record_column      (record_column[0]),
    .record_step        (record_step[0]),
    .record_stamp       (record_stamp[0]),
    .record_energy      (record_energy[0]),
    .record_gray        (record_gray[0])
  );

  rhc_lane_slot #(
    .FIRST_ROW (4)
  ) u_slot_b (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .issue_valid        (issue_valid[1]),
    .issue_row          (issue_row[1]),
    .issue_column       (issue_column[1]),
    .issue_step         (issue_step[1]),
    .issue_dose         (issue_dose[1]),
    .bank_data          (bank_data),
    .column0_valid      (column0_valid),
    .column0_row        (column0_row),
    .from_west_valid    (from_west_valid_q),
    .from_west_row      (from_west_row_q),
    .from_west_record   (from_west_record_q),
    .from_east_valid    (from_east_valid_q),
    .from_east_row      (from_east_row_q),
    .from_east_record   (from_east_record_q),
    .step_stamp         (step_stamp),
    .step_high_less_one (step_high_less_one),
    .kernel             (kernel),
    .scale              (scale),
    .level_energy       (level_energy),
    .base               (base),
    .peer_tag_valid     (forward_tag_valid),
    .peer_tag_row       (forward_tag_row),
    .peer_tag_column    (forward_tag_column),
    .peer_energy        (forward_energy),
    .forward_tag_valid  (),
    .forward_tag_row    (),
    .forward_tag_column (),
    .forward_energy     (),
    .record_valid       (record_valid[1]),
    .record_row         (record_row[1]),
    .record_column      (record_column[1]),
    .record_step        (record_step[1]),
    .record_stamp       (record_stamp[1]),
    .record_energy      (record_energy[1]),
    .record_gray        (record_gray[1])
  );

  // OUTPUTS
  rhc_lane_collect u_collect (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_mode           (test_mode),
    .record_valid        (record_valid),
    .record_row          (record_row),
    .record_column       (record_column),
    .record_step         (record_step),
    .record_stamp        (record_stamp),
    .record_energy       (record_energy),
    .record_gray         (record_gray),
    .step_advance        (step_advance),
    .bank_data           (bank_data),
    .column0_valid       (column0_valid),
    .column0_row         (column0_row),
    .gray_valid          (gray_valid),
    .gray_addr           (gray_addr),
    .gray_data           (gray_data),
    .heat_valid          (heat_valid),
    .heat_block          (heat_block),
    .heat_value          (heat_value),
    .heat_advance        (heat_advance),
    .edge_to_east_valid  (edge_to_east_valid),
    .edge_to_east_row    (edge_to_east_row),
    .edge_to_east_record (edge_to_east_record),
    .edge_to_west_valid  (edge_to_west_valid),
    .edge_to_west_row    (edge_to_west_row),
    .edge_to_west_record (edge_to_west_record)
  );

  // BANK WRITE CLOCK GATES
  for (genvar bank = 0; bank < ROWS; bank++) begin : g_write_gate
    rhc_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_write_enables[bank]),
      .test_mode (test_mode),
      .gated_clk (bank_write_clks[bank])
    );
  end

endmodule
