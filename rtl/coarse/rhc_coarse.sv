// Coarse heating partition: heat accumulation, map decay and convolution, base temperature broadcast.
module rhc_coarse
  import rhc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out,
  input  logic [LANES-1:0]         heat_valid,
  input  logic [4*LANES-1:0]       heat_block,
  input  logic [HEAT_W*LANES-1:0]  heat_value,
  input  logic [LANES-1:0]         heat_advance,
  output logic                     base_valid,
  output logic [5:0]               base_column,
  output logic [BASE_W-1:0]        base_value,
  output logic                     base_set,
  input  logic                     cfg_valid,
  input  logic [11:0]              cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ready
);

  // Chains are stitched by the scan flow.
  assign scan_out = '0;

  // RESET AND INPUT REGISTERS
  logic                    reset_n_q;
  logic                    reset;
  logic [LANES-1:0]        heat_valid_q;
  logic [4*LANES-1:0]      heat_block_q;
  logic [HEAT_W*LANES-1:0] heat_value_q;
  logic [LANES-1:0]        heat_advance_q;
  logic                    cfg_valid_q;
  logic [11:0]             cfg_addr_q;
  logic [23:0]             cfg_wdata_q;  // COARSE_KERN uses bits 23:0 only

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      heat_valid_q <= '0;
      cfg_valid_q <= 1'b0;
    end else begin
      heat_valid_q <= heat_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    heat_block_q <= heat_block;
    heat_value_q <= heat_value;
    heat_advance_q <= heat_advance;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[23:0];
  end

  // WEIGHTS
  logic [7:0] centre_weight;
  logic [7:0] edge_weight;
  logic [7:0] corner_weight;

  rhc_coarse_weights u_weights (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .cfg_valid     (cfg_valid_q),
    .cfg_addr      (cfg_addr_q),
    .cfg_wdata     (cfg_wdata_q),
    .centre_weight (centre_weight),
    .edge_weight   (edge_weight),
    .corner_weight (corner_weight)
  );

  // HEAT ACCUMULATORS
  logic        group_ready;
  logic        group_advance;
  logic        group_parity;
  logic        group_accept;
  logic        merge_parity;
  logic        merge_request;
  logic [3:0]  merge_word;
  logic [63:0] merge_cells;

  rhc_coarse_accumulator u_accumulator (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .heat_valid    (heat_valid_q),
    .heat_block    (heat_block_q),
    .heat_value    (heat_value_q),
    .heat_advance  (heat_advance_q),
    .group_accept  (group_accept),
    .group_ready   (group_ready),
    .group_advance (group_advance),
    .group_parity  (group_parity),
    .merge_parity  (merge_parity),
    .merge_request (merge_request),
    .merge_word    (merge_word),
    .merge_cells   (merge_cells)
  );

  // SEQUENCER
  logic        sweep;
  logic [7:0]  sweep_address;
  logic        sweep_done;
  logic        stream_enable;
  logic        read_request;
  logic [1:0]  read_bank;
  logic [7:0]  read_address;
  logic        write_request;
  logic [1:0]  write_bank;
  logic [7:0]  write_address;
  logic        word_valid;
  logic        left_edge;
  logic        right_edge;
  logic        broadcast;
  logic [5:0]  broadcast_column;
  logic        set;

  rhc_coarse_sequencer u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .group_ready      (group_ready),
    .group_advance    (group_advance),
    .group_parity     (group_parity),
    .group_accept     (group_accept),
    .sweep            (sweep),
    .sweep_address    (sweep_address),
    .sweep_done       (sweep_done),
    .stream_enable    (stream_enable),
    .read_request     (read_request),
    .read_bank        (read_bank),
    .read_address     (read_address),
    .write_request    (write_request),
    .write_bank       (write_bank),
    .write_address    (write_address),
    .merge_request    (merge_request),
    .merge_word       (merge_word),
    .word_valid       (word_valid),
    .left_edge        (left_edge),
    .right_edge       (right_edge),
    .broadcast        (broadcast),
    .broadcast_column (broadcast_column),
    .set              (set)
  );

  assign merge_parity = set;

  // MAP BANKS
  logic [63:0] read_data;
  logic [63:0] result;

  rhc_coarse_map u_map (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .sweep         (sweep),
    .sweep_address (sweep_address),
    .read_request  (read_request),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .write_request (write_request),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (result),
    .read_data     (read_data)
  );

  // PASS DATAPATH
  // The stream registers, both line buffers and the kernel stages share one gate.
  logic        stream_clk;
  logic [95:0] previous_row;
  logic [95:0] middle_row;
  logic [95:0] next_row;

  rhc_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (stream_enable),
    .test_mode (test_mode),
    .gated_clk (stream_clk)
  );

  rhc_coarse_stream u_stream (
    .clk          (stream_clk),
    .merge_cells  (merge_cells),
    .word_valid   (word_valid),
    .read_data    (read_data),
    .previous_row (previous_row),
    .middle_row   (middle_row),
    .next_row     (next_row)
  );

  rhc_coarse_kernel u_kernel (
    .clk           (stream_clk),
    .previous_row  (previous_row),
    .middle_row    (middle_row),
    .next_row      (next_row),
    .left_edge     (left_edge),
    .right_edge    (right_edge),
    .centre_weight (centre_weight),
    .edge_weight   (edge_weight),
    .corner_weight (corner_weight),
    .result        (result)
  );

  // OUTPUT REGISTERS
  // Base outputs hold between broadcasts to keep the wires to the four lanes quiet.
  always_ff @(posedge clk) begin
    if (reset) begin
      base_valid <= 1'b0;
      base_column <= '0;
      base_value <= '0;
      base_set <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      base_valid <= broadcast;
      cfg_ready <= sweep_done;
      if (broadcast) begin
        base_column <= broadcast_column;
        base_value <= read_data[CELL_W*broadcast_column[1:0] +: CELL_W];
        base_set <= set;
      end
    end
  end

endmodule
