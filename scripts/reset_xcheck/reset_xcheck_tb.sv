`timescale 1ns/1ps
// Four-state check that every control output is known once the resets of minimum length end.
module reset_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 16;  // rst_n minimum, in clk cycles
  localparam int REG_RESET_CYCLES = 4;    // reg_rst_n minimum, in reg_clk cycles
  localparam int KNOWN_WITHIN = 0;        // clock edges after the reset rises
  localparam int IDLE_CYCLES = 600;       // past both SRAM clear sweeps
  localparam int CONTROLS = 25;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always #5 reg_clk = ~reg_clk;

  // PORTS
  // Data inputs stay unknown, as they may while their valid or request is low.
  logic        dose_ready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [11:0] scan_out;
  logic [3:0]  tx_serial_p;
  logic [3:0]  tx_serial_n;

  kalausi_rhc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .dose_valid  (1'b0),
    .dose_ready  (dose_ready),
    .dose_data   (64'bx),
    .dose_step   (16'bx),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (1'b0),
    .reg_write   (1'bx),
    .reg_addr    (12'bx),
    .reg_wdata   (32'bx),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (12'bx),
    .scan_out    (scan_out),
    .phy_refclk  (1'b0),
    .tx_serial_p (tx_serial_p),
    .tx_serial_n (tx_serial_n)
  );

  // CONTROL OUTPUTS
  // Top ports first, then the partitions' own control outputs.
  string names [CONTROLS];
  logic [11:0] values [CONTROLS];
  int last_unknown [CONTROLS];
  int unknown_samples [CONTROLS];
  int core_cycle = 1 - CORE_RESET_CYCLES;
  int reg_cycle = 1 - REG_RESET_CYCLES;

  initial begin
    names[0] = "dose_ready";
    names[1] = "scan_out";
    names[2] = "reg_ack";
    names[3] = "u_coarse.cfg_ready";
    names[4] = "u_coarse.base_valid";
    names[5] = "u_lane0.cfg_ready";
    names[6] = "u_lane0.gray_valid";
    names[7] = "u_lane0.heat_valid";
    names[8] = "u_lane0.edge_to_east_valid";
    names[9] = "u_lane0.edge_to_west_valid";
    names[10] = "u_lane1.cfg_ready";
    names[11] = "u_lane1.gray_valid";
    names[12] = "u_lane1.heat_valid";
    names[13] = "u_lane1.edge_to_east_valid";
    names[14] = "u_lane1.edge_to_west_valid";
    names[15] = "u_lane2.cfg_ready";
    names[16] = "u_lane2.gray_valid";
    names[17] = "u_lane2.heat_valid";
    names[18] = "u_lane2.edge_to_east_valid";
    names[19] = "u_lane2.edge_to_west_valid";
    names[20] = "u_lane3.cfg_ready";
    names[21] = "u_lane3.gray_valid";
    names[22] = "u_lane3.heat_valid";
    names[23] = "u_lane3.edge_to_east_valid";
    names[24] = "u_lane3.edge_to_west_valid";
  end

  // The RTL is elaborated flat, so partition ports are reached by their escaped names.
  always_comb begin
    values[0] = dose_ready;
    values[1] = scan_out;
    values[2] = reg_ack;
    values[3] = dut.\u_coarse.cfg_ready ;
    values[4] = dut.\u_coarse.base_valid ;
    values[5] = dut.\u_lane0.cfg_ready ;
    values[6] = dut.\u_lane0.gray_valid ;
    values[7] = dut.\u_lane0.heat_valid ;
    values[8] = dut.\u_lane0.edge_to_east_valid ;
    values[9] = dut.\u_lane0.edge_to_west_valid ;
    values[10] = dut.\u_lane1.cfg_ready ;
    values[11] = dut.\u_lane1.gray_valid ;
    values[12] = dut.\u_lane1.heat_valid ;
    values[13] = dut.\u_lane1.edge_to_east_valid ;
    values[14] = dut.\u_lane1.edge_to_west_valid ;
    values[15] = dut.\u_lane2.cfg_ready ;
    values[16] = dut.\u_lane2.gray_valid ;
    values[17] = dut.\u_lane2.heat_valid ;
    values[18] = dut.\u_lane2.edge_to_east_valid ;
    values[19] = dut.\u_lane2.edge_to_west_valid ;
    values[20] = dut.\u_lane3.cfg_ready ;
    values[21] = dut.\u_lane3.gray_valid ;
    values[22] = dut.\u_lane3.heat_valid ;
    values[23] = dut.\u_lane3.edge_to_east_valid ;
    values[24] = dut.\u_lane3.edge_to_west_valid ;
  end

  // SAMPLING
  // Samples are taken at the falling edge, so that cycle n shows what the nth rising
  // edge after the reset's release left behind.
  task automatic sample(input int first, input int last, input int cycle);
    for (int index = first; index <= last; index++)
      if ($isunknown(values[index])) begin
        last_unknown[index] = cycle;
        if (cycle >= KNOWN_WITHIN)
          unknown_samples[index]++;
      end
  endtask

  always @(negedge clk) begin
    sample(0, 1, core_cycle);
    sample(3, CONTROLS - 1, core_cycle);
    core_cycle++;
  end

  always @(negedge reg_clk) begin
    sample(2, 2, reg_cycle);
    reg_cycle++;
  end

  // STIMULUS
  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      last_unknown[index] = -1000;
      unknown_samples[index] = 0;
    end
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    wait (core_cycle == IDLE_CYCLES);
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    int failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (names[index] == "") continue;
      if (unknown_samples[index] > 0) begin
        failures++;
        $display("FAIL  %-28s unknown in %0d samples, last at edge %0d after reset", names[index],
                 unknown_samples[index], last_unknown[index]);
      end else if (last_unknown[index] < 1 - CORE_RESET_CYCLES) begin
        $display("PASS  %-28s always known, ends at %b", names[index], values[index]);
      end else begin
        $display("PASS  %-28s known from edge %0d, ends at %b", names[index],
                 last_unknown[index] + 1, values[index]);
      end
    end
    $display("dose_ready %b, reg_ack %b after %0d clk cycles", dose_ready, reg_ack, IDLE_CYCLES);
    $display("RESET XCHECK %s", failures == 0 ? "PASS" : "FAIL");
  endtask

endmodule
