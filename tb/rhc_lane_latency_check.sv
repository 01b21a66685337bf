module rhc_lane_latency_check
  import rhc_pkg::*;
  import rhc_lane_latency_pkg::*;
#(
  parameter int FIRST_ROW = 0
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                read_valid,      // stage 0, loaded at the history read edge
  input  logic [1:0]          read_row,        // row within the slot
  input  logic [6:0]          read_column,
  input  logic [2:0]          read_step,

  input  logic                north_valid,     // stage 2, north term taken
  input  logic [1:0]          north_row,
  input  logic [6:0]          north_column,
  input  logic [2:0]          north_step,
  input  logic [ENERGY_W-1:0] north_energy,

  input  logic                sum_valid,       // stage 5, five-term sum registered
  input  logic [1:0]          sum_row,
  input  logic [6:0]          sum_column,
  input  logic [2:0]          sum_step,

  input  logic                record_valid,
  input  logic [2:0]          record_row,
  input  logic [6:0]          record_column,
  input  logic [2:0]          record_step,
  input  logic [ENERGY_W-1:0] record_energy
);

  // A use counts when beamlet (r+1, c) takes its north term in the same flash step and lane as the
  // deposit of (r, c), forwarded or read from the bank. Its distance is every clock cycle from that
  // deposit's history read to the register of the consumer's five-term sum, less the cycles between
  // the two issues in which neither slot issued because the source offered no word. Cycles in which
  // the design held dose_ready low, and drain cycles, count. The every-cycle distance is reported
  // beside it with no limit.
  localparam int SLOT = FIRST_ROW / 4;
  localparam int QUIET_CYCLES = 100;     // idle cycles before the running figures are printed

  typedef struct packed {
    logic [12:0] consumer;
    logic [12:0] producer;
  } use_t;

  int              lane;
  string           test_name;
  longint unsigned cycle = 0;
  use_t            pending [$];          // north terms taken, sums not yet registered
  bit              mapping_failed = 1'b0;

  // LANE
  // The lane is the scope two levels above this instance, and %m here names this function.
  function automatic string lane_path();
    string path;
    int    dots [$];

    path = $sformatf("%m");
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") dots.push_back(i);
    end
    return path.substr(0, dots[dots.size() - 3] - 1);
  endfunction

  initial begin
    lane = lane_index(lane_path());
    if (lane >= MAX_LANES) $fatal(1, "more lanes than the latency check holds");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  end

  // FAILURE
  function automatic void fail(input string reason);
    failed = 1'b1;
    $display("BENCH FAIL latency: %s (test %s, cycle %0d)", reason, test_name, cycle);
    $error("deposit latency check failed");
  endfunction

  function automatic string beamlet(input int entry);
    return $sformatf("%s row %0d column %0d step %0d mod 8", lane_names[lane], entry[9:7], entry[6:0],
                     entry[12:10]);
  endfunction

  // NORTH TERM
  // The deposit must be registered before the edge that takes the north term, and the energy taken
  // must be that deposit's.
  function automatic void check_north();
    int              consumer;
    int              producer;
    longint unsigned read;
    longint unsigned ready;

    consumer = key(north_step, FIRST_ROW + north_row, north_column);
    producer = key(north_step, FIRST_ROW + north_row - 1, north_column);
    read = deposit_read[lane][producer];
    ready = deposit_ready[lane][producer];

    if (read <= reset_cycle[lane] || read >= deposit_read[lane][consumer]) begin
      fail($sformatf("%s took its north term, but its north neighbour was not read before it", beamlet(consumer)));
    end else if (ready <= read || ready >= cycle) begin
      fail($sformatf("deposit of %s missed the sum of the beamlet south of it: %s, but the north term was taken %0d cycles after its read",
                     beamlet(producer),
                     ready <= read ? "not yet registered" : $sformatf("registered %0d cycles after its read", ready - read),
                     cycle - read));
    end else if (32'(north_energy) != deposit_energy[lane][producer]) begin
      fail($sformatf("deposit of %s missed the sum of the beamlet south of it: the north term taken %0d cycles after its read holds energy %0d, the deposit %0d",
                     beamlet(producer), cycle - read, north_energy, deposit_energy[lane][producer]));
    end
    pending.push_back('{consumer: 13'(consumer), producer: 13'(producer)});
  endfunction

  // SUM
  function automatic void check_sum();
    use_t            entry;
    int              consumer;
    longint unsigned read;
    longint unsigned consumer_read;
    int              gap_cycles;
    int              every_cycle;
    int              distance;

    consumer = key(sum_step, FIRST_ROW + sum_row, sum_column);
    if (pending.size() == 0 || int'(pending[0].consumer) != consumer) begin
      fail($sformatf("sum of %s registered without its north term", beamlet(consumer)));
      return;
    end
    entry = pending.pop_front();
    read = deposit_read[lane][entry.producer];
    consumer_read = deposit_read[lane][consumer];
    if (consumer_read - read >= HISTORY) begin
      fail($sformatf("%s was read %0d cycles after its north neighbour, beyond the issue history", beamlet(consumer),
                     consumer_read - read));
      return;
    end

    gap_cycles = 0;
    for (longint unsigned t = read + 1; t <= consumer_read; t++) begin
      if (!issued[lane][0][t % HISTORY] && !issued[lane][1][t % HISTORY] &&
          source_gap[(t - source_offset[lane]) % HISTORY]) gap_cycles++;
    end
    every_cycle = int'(cycle - read);
    distance = every_cycle - gap_cycles;

    uses++;
    if (gap_cycles > 0) gap_uses++;
    if (every_cycle > worst_every_cycle) worst_every_cycle = every_cycle;
    if (gap_cycles > worst_gap) worst_gap = gap_cycles;
    if (distance > LIMIT) begin
      late_uses++;
      late_by_distance[distance]++;
    end
    if (distance > worst) begin
      worst = distance;
      worst_deposit = beamlet(entry.producer);
      worst_read = read;
      worst_sum = cycle;
      worst_deposit_gap = gap_cycles;
    end
  endfunction

  // SOURCE MAPPING
  // Slot A issues exactly one position for each word that the source transfers, a fixed number of
  // cycles later. That distance is taken at the first issue after reset and then held every cycle, so
  // a no-issue cycle of the lane is matched to the source's cycle that caused it.
  function automatic void check_source();
    if (mapping_failed) return;
    if (!offset_known[lane]) begin
      if (!read_valid) return;
      if (!source_bound || first_accept == 0) begin
        mapping_failed = 1'b1;
        fail("slot A issued with no source transfer recorded before it");
        return;
      end
      source_offset[lane] = cycle - first_accept;
      offset_known[lane] = 1'b1;
    end
    if (read_valid != source_accept[(cycle - source_offset[lane]) % HISTORY]) begin
      mapping_failed = 1'b1;
      if (read_valid) begin
        fail($sformatf("slot A issued, but the source transferred no word %0d cycles before", source_offset[lane]));
      end else begin
        fail($sformatf("slot A did not issue, but the source transferred a word %0d cycles before", source_offset[lane]));
      end
    end
  endfunction

  // RESULTS
  function automatic void report();
    $display("latency: worst %0d cycles over %0d deposits, source gaps left out; %0d had a source gap between the two issues",
             worst, uses, gap_uses);
    $display("latency: every cycle counted, worst %0d cycles, no limit; source gaps up to %0d cycles",
             worst_every_cycle, worst_gap);
    $display("latency: worst case %s, read at cycle %0d, in the sum south of it at cycle %0d, source gap cycles between the issues %0d",
             worst_deposit, worst_read, worst_sum, worst_deposit_gap);
    if (late_uses > 0) begin
      string counts;
      counts = "";
      foreach (late_by_distance[distance]) begin
        counts = {counts, $sformatf(", %0d at %0d", late_by_distance[distance], distance)};
      end
      $display("latency: %0d deposits over %0d cycles%s", late_uses, LIMIT, counts);
    end
    reported_uses = uses;
  endfunction

  // MONITOR
  always @(negedge clk) begin
    cycle++;
    issued[lane][SLOT][cycle % HISTORY] = read_valid;

    if (!rst_n) begin
      reset_cycle[lane] = cycle;
      pending.delete();
      if (SLOT == 0) offset_known[lane] = 1'b0;
    end else begin
      if (SLOT == 0) check_source();

      if (read_valid) begin
        deposit_read[lane][key(read_step, FIRST_ROW + read_row, read_column)] = cycle;
        last_read_cycle = cycle;
      end

      if (record_valid) begin
        deposit_ready[lane][key(record_step, record_row, record_column)] = cycle;
        deposit_energy[lane][key(record_step, record_row, record_column)] = 32'(record_energy);
      end

      if (north_valid && FIRST_ROW + north_row > 0) check_north();
      if (sum_valid && FIRST_ROW + sum_row > 0) check_sum();
    end

    if (lane == 0 && SLOT == 0 && cycle == last_read_cycle + QUIET_CYCLES && uses > reported_uses) report();
  end

  // VERDICT
  // A use over the limit does not stop the run, so that the worst case of the whole run is known. The
  // verdict comes after the bench's own last line, and a run that checked no north term fails.
  final begin
    if (lane == 0 && SLOT == 0 && !failed) begin
      if (uses > reported_uses) report();
      if (uses == 0) begin
        $display("BENCH FAIL latency: no north term was checked (test %s, cycle %0d)", test_name, cycle);
        $error("deposit latency check saw no deposit");
      end else if (late_uses > 0) begin
        $display("BENCH FAIL latency: deposit of %s entered the sum of the beamlet south of it %0d cycles after its read with source gaps left out, over %0d, the worst of %0d such deposits (test %s, cycle %0d)",
                 worst_deposit, worst, LIMIT, late_uses, test_name, worst_sum);
        $error("deposit latency over the limit");
      end
    end
  end

endmodule

bind rhc_lane_slot rhc_lane_latency_check #(
  .FIRST_ROW (FIRST_ROW)
) u_latency_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .read_valid    (stage_valid[0]),
  .read_row      (stage_row[0]),
  .read_column   (stage_column[0]),
  .read_step     (stage_step[0]),
  .north_valid   (stage_valid[2]),
  .north_row     (stage_row[2]),
  .north_column  (stage_column[2]),
  .north_step    (stage_step[2]),
  .north_energy  (energy_t2[4]),
  .sum_valid     (stage_valid[5]),
  .sum_row       (stage_row[5]),
  .sum_column    (stage_column[5]),
  .sum_step      (stage_step[5]),
  .record_valid  (record_valid),
  .record_row    (record_row),
  .record_column (record_column),
  .record_step   (record_step),
  .record_energy (record_energy)
);
