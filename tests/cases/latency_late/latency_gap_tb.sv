// One lane fed a single flash step with an input gap between rows 0 and 1 of the first block.
module latency_gap_tb;
  import rhc_pkg::*;

  localparam int GAP_POSITION = 8;       // first word of row 1, eight positions after its north row
  localparam int DRAIN_CYCLES = 32;
  localparam int TAIL_CYCLES = 200;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  dose_valid = 1'b0;
  logic                  dose_drain = 1'b0;
  logic                  dose_first = 1'b0;
  logic [2*DOSE_W-1:0]   dose_value = '0;
  logic                  cfg_ready;
  int                    gap;

  always #470ps clk = ~clk;

  // LANE
  rhc_lane u_lane0 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (1'b0),
    .scan_en               (1'b0),
    .scan_in               ('0),
    .scan_out              (),
    .dose_valid            (dose_valid),
    .dose_drain            (dose_drain),
    .dose_first            (dose_first),
    .dose_value            (dose_value),
    .dose_stamp            (32'd4096),
    .dose_step             (3'd0),
    .dose_advance          (1'b0),
    .gray_valid            (),
    .gray_addr             (),
    .gray_data             (),
    .heat_valid            (),
    .heat_block            (),
    .heat_value            (),
    .heat_advance          (),
    .base_valid            (1'b0),
    .base_block            ('0),
    .base_value            ('0),
    .base_set              (1'b0),
    .edge_to_east_valid    (),
    .edge_to_east_row      (),
    .edge_to_east_record   (),
    .edge_to_west_valid    (),
    .edge_to_west_row      (),
    .edge_to_west_record   (),
    .edge_from_west_valid  (1'b0),
    .edge_from_west_row    ('0),
    .edge_from_west_record ('0),
    .edge_from_east_valid  (1'b0),
    .edge_from_east_row    ('0),
    .edge_from_east_record ('0),
    .cfg_valid             (1'b0),
    .cfg_addr              ('0),
    .cfg_wdata             ('0),
    .cfg_ready             (cfg_ready)
  );

  // SOURCE
  // The bench is the lane's source and never waits, so every cycle without a word is a source gap.
  rhc_lane_latency_source u_latency_source (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (dose_valid),
    .ready (1'b1)
  );

  // STIMULUS
  // The drain follows the last word at once, as the top drives it, so that slot B's last block keeps
  // its eight-position distance.
  initial begin
    if (!$value$plusargs("test=gap%d", gap)) $fatal(1, "no +test=gapN given");

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    for (int cycles = 0; cfg_ready !== 1'b1; cycles++) begin
      if (cycles > 2000) $fatal(1, "lane clear sweep did not end");
      @(negedge clk);
    end
    repeat (10) @(negedge clk);

    for (int position = 0; position < STEP_POSITIONS; position++) begin
      if (position == GAP_POSITION) begin
        dose_valid = 1'b0;
        repeat (gap) @(negedge clk);
      end
      dose_valid = 1'b1;
      dose_first = (position == 0);
      dose_value = 16'($urandom());
      @(negedge clk);
    end

    dose_valid = 1'b0;
    dose_first = 1'b0;
    dose_drain = 1'b1;
    repeat (DRAIN_CYCLES) @(negedge clk);
    dose_drain = 1'b0;
    repeat (TAIL_CYCLES) @(negedge clk);

    $display("latency gap: position %0d issued %0d cycles late, step and drain sent", GAP_POSITION, gap);
    $finish;
  end

endmodule
