module rhc_reg_crossing_check (
  // READ DATA, ON CLK
  input  logic        clk,
  input  logic        execute,
  input  logic [31:0] cross_rdata,

  // HANDSHAKE AND REQUEST FIELDS, ON REG_CLK
  input  logic        reg_clk,
  input  logic        port_rst_n,
  input  logic        start,
  input  logic        finish,
  input  logic        cross_write,
  input  logic [11:0] cross_addr,
  input  logic [31:0] cross_wdata,

  // STEP NUMBERS, ON CLK
  input  logic        step_start,
  input  logic        step_half,
  input  logic [15:0] half_step0,
  input  logic [15:0] half_step1
);

  // Every block samples on the rising edge before the design's registers update, as a flop
  // does, so a value loaded at an edge is seen at the next one.
  string           test_name;
  longint unsigned cycle = 0;
  longint unsigned reg_edge = 0;
  longint unsigned read_words = 0;
  longint unsigned requests = 0;
  longint unsigned step_numbers = 0;
  longint unsigned changes = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  end

  function automatic void changed(input string what);
    changes++;
    $display("BENCH FAIL crossing hold: %s (test %s, clk cycle %0d, reg_clk edge %0d)", what, test_name, cycle,
             reg_edge);
    $error("held crossing data changed");
  endfunction

  // READ DATA
  logic [31:0] held_rdata;
  bit          rdata_armed = 1'b0;
  bit          rdata_loading = 1'b0;     // an execute at the last edge
  bit          loaded_since_start = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rdata_loading) begin
      held_rdata = cross_rdata;
      rdata_armed = 1'b1;
    end else if (rdata_armed && cross_rdata !== held_rdata) begin
      changed($sformatf("cross_rdata changed from %08h to %08h without an execute", held_rdata, cross_rdata));
      held_rdata = cross_rdata;
    end
    rdata_loading = (execute === 1'b1);
    if (rdata_loading) loaded_since_start = 1'b1;
  end

  // REQUEST FIELDS AND FINISH
  // The acknowledge that a finish takes was high before the first of the two synchronizer
  // edges, so the word that the execute loaded with it was in place at that edge.
  logic [44:0] held_request;
  bit          request_armed = 1'b0;
  bit          request_loading = 1'b0;   // a start at the last edge
  logic [31:0] rdata_seen [2];           // cross_rdata at the last two reg_clk edges

  always @(posedge reg_clk) begin
    reg_edge++;
    if (request_loading) begin
      held_request = {cross_write, cross_addr, cross_wdata};
      request_armed = 1'b1;
      requests++;
    end else if (request_armed && {cross_write, cross_addr, cross_wdata} !== held_request) begin
      changed($sformatf("request fields changed from %0d %03h %08h to %0d %03h %08h without a start",
                        held_request[44], held_request[43:32], held_request[31:0], cross_write, cross_addr,
                        cross_wdata));
      held_request = {cross_write, cross_addr, cross_wdata};
    end
    request_loading = (start === 1'b1);
    if (request_loading) loaded_since_start = 1'b0;

    // word taken at finish
    if (port_rst_n === 1'b1 && finish === 1'b1) begin
      if (!loaded_since_start) begin
        changed($sformatf("the port took %08h at finish with no execute since its start", cross_rdata));
      end else if (cross_rdata !== rdata_seen[1]) begin
        changed($sformatf("the port took %08h at finish, but its acknowledge crossed with %08h", cross_rdata,
                          rdata_seen[1]));
      end else begin
        read_words++;
      end
    end
    rdata_seen[1] = rdata_seen[0];
    rdata_seen[0] = cross_rdata;
  end

  // STEP NUMBERS
  logic [15:0] held_step [2];
  bit          step_armed [2] = '{1'b0, 1'b0};
  bit          step_loading [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      logic [15:0] number;
      number = (half == 0) ? half_step0 : half_step1;
      if (step_loading[half]) begin
        held_step[half] = number;
        step_armed[half] = 1'b1;
        step_numbers++;
      end else if (step_armed[half] && number !== held_step[half]) begin
        changed($sformatf("half_step%0d changed from %0d to %0d without a step start of its half", half,
                          held_step[half], number));
        held_step[half] = number;
      end
      step_loading[half] = (step_start === 1'b1 && step_half === 1'(half));
    end
  end

  // SUMMARY
  final begin
    $display("crossing hold: %0d read words, %0d requests, %0d step numbers held, %0d changes", read_words, requests,
             step_numbers, changes);
  end

endmodule

bind kalausi_rhc rhc_reg_crossing_check u_crossing_check (
  .clk         (u_registers.clk),
  .execute     (u_registers.execute),
  .cross_rdata (u_registers.cross_rdata),
  .reg_clk     (u_reg_port.clk),
  .port_rst_n  (u_reg_port.rst_n),
  .start       (u_reg_port.start),
  .finish      (u_reg_port.finish),
  .cross_write (u_reg_port.cross_write),
  .cross_addr  (u_reg_port.cross_addr),
  .cross_wdata (u_reg_port.cross_wdata),
  .step_start  (u_reorder_control.step_start),
  .step_half   (u_reorder_control.step_half),
  .half_step0  (u_reorder_control.half_step0),
  .half_step1  (u_reorder_control.half_step1)
);
