module kalausi_rhc_tb;

  localparam int STEP_WORDS = 512;
  localparam int PAYLOAD_WORDS = 410;
  localparam int PATTERNS = 10;
  localparam int MAX_STEPS = 512;
  localparam int MAX_CONFIG = 512;
  localparam int MAX_PAYLOADS = 40;
  localparam int QUIET_CYCLES = 1500;        // longer than a coarse pass and its broadcast
  localparam int READY_LATENCY = 5;          // clk edges for rst_n to reach dose_ready
  localparam int ACK_LATENCY = 3;            // reg_clk edges for reg_rst_n to reach reg_ack
  localparam int SWEEP_CYCLES = 256;         // coarse map clear after a core reset
  localparam int LOCK_SETTLE = 60;           // clk cycles after lock returns before the dose port must be back
  localparam int HANDOVER_FIRST = 45;        // a step's last half word is written about 45 cycles into the next step
  localparam int HANDOVER_OFFSETS = 10;
  localparam int DRAIN_SLACK = 40;           // slot B drains its last block for 32 cycles
  localparam int RELEASE_SLACK = 16;         // clk cycles from a frame's last word until its half is free
  localparam int HANDSHAKE_EDGES = 2;        // word clock edges the PHY side needs to answer both levels
  localparam int REG_PERIOD_PS = 10000;
  localparam int WINDOW_HALF_STEPS = 6;      // rst_n ends up to 3 clk cycles either side of reg_rst_n
  localparam int WINDOW_ACK_FIRST = 7;       // taken four to six reg_clk edges after the reset, acknowledged three or four later
  localparam int WINDOW_ACK_LAST = 10;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic phy_refclk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real period_ns = 0.941;
  int unsigned clk_high_ps;
  int unsigned clk_low_ps;

  // DUT PORTS
  logic        dose_valid = 1'b0;
  logic        dose_ready;
  logic [63:0] dose_data = '0;
  logic [15:0] dose_step = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic [3:0]  tx_serial_p;
  logic [3:0]  tx_serial_n;

  kalausi_rhc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .dose_valid  (dose_valid),
    .dose_ready  (dose_ready),
    .dose_data   (dose_data),
    .dose_step   (dose_step),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .phy_refclk  (phy_refclk),
    .tx_serial_p (tx_serial_p),
    .tx_serial_n (tx_serial_n)
  );

  // SCENARIO DATA
  string       test_name;
  string       scenario;
  logic [63:0] pattern_words [0:PATTERNS*STEP_WORDS];
  logic [63:0] config_entries [0:MAX_CONFIG];
  logic [111:0] step_entries [0:MAX_STEPS];
  logic [39:0] payload_words [0:MAX_PAYLOADS*PAYLOAD_WORDS];
  int          step_count;
  int          config_count;

  // register contents that the cases assume
  logic [15:0] level_energy_shadow;
  logic [23:0] coarse_kern_shadow;
  logic [11:0] kernel_shadow [0:63];
  logic [15:0] scale_shadow [0:63];

  // BOOKKEEPING
  longint unsigned cycle = 0;
  int          epoch = 0;
  bit          epoch_checked = 1'b0;
  bit          checker_on = 1'b0;
  int          steps_started = 0;      // first words accepted in this epoch
  int          steps_input_done = 0;   // last words accepted in this epoch
  longint unsigned start_cycle [0:MAX_STEPS];
  longint unsigned input_done_cycle [0:MAX_STEPS];
  longint unsigned framed_cycle [0:MAX_STEPS];   // 0 while the step's frame is not complete
  longint unsigned rst_release_cycle = 0;
  longint unsigned ready_rise_cycle = 0;
  longint unsigned ready_rise_edges = 0;
  longint unsigned ready_hold_edges = 0;   // dose_ready stays low until the PHY model has counted this many word clocks
  bit          ready_seen_since_reset = 1'b0;
  bit          driver_abort = 1'b0;
  bit          driver_stop = 1'b0;
  bit          driver_busy = 1'b0;
  bit          reg_busy = 1'b0;
  bit          reg_checks_on = 1'b0;
  bit          core_checks_on = 1'b0;
  int          stall_coverage [0:31][1:4];
  int unsigned random_state = 32'h1234_5678;
  bit          trace = 1'b0;

  // frame checker
  bit          in_frame = 1'b0;
  int          frame_step = 0;
  int          frame_index = 0;
  logic [31:0] frame_crc = '0;
  int          next_step = 0;
  int          frames_received = 0;
  int          skipped_total = 0;
  int          aborted_total = 0;
  int          drop_limit = 0;
  bit          abort_window = 1'b0;
  bit          core_window = 1'b0;
  bit          next_epoch_checked = 1'b1;
  bit          lock_window_open = 1'b0;
  bit          lock_returned = 1'b0;
  longint unsigned lock_return_cycle = 0;
  int          lock_events = 0;
  longint unsigned last_header_ps = 0;
  int          last_header_step = -1;
  int          headers_seen = 0;
  longint unsigned last_progress_cycle = 0;
  string       case_label = "";        // the case in progress, for failure messages

  // FAILURE
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s%s, cycle %0d)", reason, test_name, case_label, cycle);
    $finish;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = clk_low_ps / 2;
    clk_low_ps = clk_low_ps - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin
    #(1237ps);
    forever #(5ns) reg_clk = ~reg_clk;
  end

  initial forever #(3200ps) phy_refclk = ~phy_refclk;

  always @(posedge clk) cycle <= cycle + 1;

  // DATA LOADING
  task automatic load_scenario(input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    scenario = name;
    $readmemh("tests/cases/dose_patterns.hex", pattern_words);
    $readmemh({directory, "config.hex"}, config_entries);
    $readmemh({directory, "steps.hex"}, step_entries);
    $readmemh({directory, "payloads.hex"}, payload_words);
    if ($isunknown(step_entries[0]) || $isunknown(config_entries[0]) || $isunknown(payload_words[0]))
      fail({"case files missing in ", directory});
    step_count = int'(step_entries[0]);
    config_count = int'(config_entries[0]);
    if (pattern_words[0] != PATTERNS || step_count > MAX_STEPS || config_count > MAX_CONFIG
        || int'(payload_words[0]) > MAX_PAYLOADS)
      fail({"case files do not fit the bench: ", directory});
  endtask

  function automatic logic [15:0] step_sideband(input int step);
    return step_entries[1 + step][15:0];
  endfunction

  function automatic int step_pattern(input int step);
    return int'(step_entries[1 + step][31:16]);
  endfunction

  function automatic int step_payload(input int step);
    return int'(step_entries[1 + step][47:32]);
  endfunction

  function automatic logic [31:0] step_stamp(input int step);
    return step_entries[1 + step][79:48];
  endfunction

  function automatic logic [31:0] step_crc(input int step);
    return step_entries[1 + step][111:80];
  endfunction

  function automatic bit step_has_words(input int step);
    return step_entries[1 + step][47:32] != 16'hFFFF;
  endfunction

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [39:0] word);
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      logic feedback;
      feedback = crc[0] ^ word[bit_index];
      crc = crc >> 1;
      if (feedback) crc = crc ^ 32'hEDB8_8320;
    end
    return crc;
  endfunction

  function automatic logic [39:0] expected_word(input int step, input int index);
    return payload_words[1 + PAYLOAD_WORDS * step_payload(step) + index];
  endfunction

  function automatic logic [39:0] header_word(input int step);
    return {8'hA7, step[15:0], 16'h5A3C};
  endfunction

  function automatic bit is_header(input logic [39:0] word);
    return word[39:32] == 8'hA7 && word[15:0] == 16'h5A3C;
  endfunction

  // FRAME CHECKER
  function automatic void skip_step(input int step);
    if (step >= drop_limit) begin
      $display("BENCH FAIL step %0d was never framed (test %s, cycle %0d)", step, test_name, cycle);
      $finish;
    end
    skipped_total++;
  endfunction

  function automatic void start_frame(input int step, input longint unsigned time_ps);
    if (trace) $display("header of step %0d at cycle %0d, %0d steps in, %0d started", step, cycle, steps_input_done, steps_started);
    if (step < next_step) begin
      $display("BENCH FAIL frame of step %0d after step %0d (test %s, cycle %0d)", step, next_step - 1, test_name, cycle);
      $finish;
    end
    if (epoch_checked && !core_window && step >= steps_input_done) begin
      $display("BENCH FAIL frame of step %0d before its input ended, %0d steps in (test %s, cycle %0d)",
               step, steps_input_done, test_name, cycle);
      $finish;
    end
    for (int skipped = next_step; skipped < step; skipped++) skip_step(skipped);
    in_frame = 1'b1;
    frame_step = step;
    frame_index = 0;
    frame_crc = 32'hFFFF_FFFF;
    last_header_ps = time_ps;
    last_header_step = step;
    headers_seen++;
  endfunction

  function automatic void check_word(input logic [39:0] word, input longint unsigned time_ps);
    logic [39:0] expected;
    if ($isunknown(word)) begin
      $display("BENCH FAIL tx_data unknown (test %s, cycle %0d)", test_name, cycle);
      $finish;
    end
    if (!in_frame) begin
      if (word == 40'h0) return;
      if (is_header(word)) begin
        start_frame(int'(word[31:16]), time_ps);
        return;
      end
      $display("BENCH FAIL word %010h outside a frame after step %0d (test %s, cycle %0d)",
               word, next_step - 1, test_name, cycle);
      $finish;
    end

    // steps without kept words are checked by the CRC of their payload
    if (epoch_checked && !step_has_words(frame_step)) begin
      frame_crc = crc_update(frame_crc, word);
      frame_index++;
      if (frame_index == PAYLOAD_WORDS) begin
        if ((frame_crc ^ 32'hFFFF_FFFF) != step_crc(frame_step)) begin
          $display("BENCH FAIL step %0d payload CRC expected %08h got %08h (test %s, epoch %0d, cycle %0d)",
                   frame_step, step_crc(frame_step), frame_crc ^ 32'hFFFF_FFFF, test_name, epoch, cycle);
          $finish;
        end
        in_frame = 1'b0;
        frames_received++;
        framed_cycle[frame_step] = cycle;
        next_step = frame_step + 1;
        last_progress_cycle = cycle;
      end
      return;
    end

    expected = expected_word(frame_step, frame_index);
    if (!epoch_checked || word == expected) begin
      frame_index++;
      if (frame_index == PAYLOAD_WORDS) begin
        in_frame = 1'b0;
        frames_received++;
        framed_cycle[frame_step] = cycle;
        next_step = frame_step + 1;
        last_progress_cycle = cycle;
      end
      return;
    end

    // a reorder reset may cut the frame in progress
    if (abort_window && frame_step < drop_limit && (word == 40'h0 || is_header(word))) begin
      in_frame = 1'b0;
      aborted_total++;
      skipped_total++;
      next_step = frame_step + 1;
      if (is_header(word)) start_frame(int'(word[31:16]), time_ps);
      return;
    end
    $display("BENCH FAIL step %0d payload word %0d expected %010h got %010h (test %s, epoch %0d, cycle %0d)",
             frame_step, frame_index, expected, word, test_name, epoch, cycle);
    $finish;
  endfunction

  function automatic void drain_words();
    while (rhc_phy_link_pkg::tx_words.size() > 0) begin
      logic [39:0] word;
      longint unsigned time_ps;
      word = rhc_phy_link_pkg::tx_words.pop_front();
      time_ps = rhc_phy_link_pkg::tx_times_ps.pop_front();
      if (checker_on) check_word(word, time_ps);
    end
  endfunction

  always @(posedge clk) drain_words();

  // CORE SIDE MONITOR
  int rst_low_edges = 0;
  always @(negedge clk) begin
    if (!rst_n) begin
      rst_low_edges++;
      if (core_checks_on && rst_low_edges > READY_LATENCY && dose_ready !== 1'b0)
        fail("dose_ready is not low during rst_n");
    end else begin
      rst_low_edges = 0;
    end
    if (core_checks_on && rst_n && $isunknown(dose_ready)) fail("dose_ready unknown");
    if (core_checks_on && rst_n && dose_ready === 1'b1 && rhc_phy_link_pkg::word_clock_edges < ready_hold_edges) begin
      if (!rhc_phy_link_pkg::clock_running) fail("dose_ready high while the word clock is stopped after a core reset");
      fail($sformatf("dose_ready high after %0d word clocks since the restart, before the reorder handshake can end",
                     rhc_phy_link_pkg::word_clock_edges + HANDSHAKE_EDGES - ready_hold_edges));
    end
    if (core_checks_on && rst_n && dose_ready === 1'b1 && !ready_seen_since_reset) begin
      ready_seen_since_reset = 1'b1;
      ready_rise_cycle = cycle;
      ready_rise_edges = rhc_phy_link_pkg::word_clock_edges;
      if (cycle - rst_release_cycle < SWEEP_CYCLES)
        fail($sformatf("dose_ready rose %0d cycles after rst_n, before the clear sweeps end", cycle - rst_release_cycle));
      switch_epoch();
    end

    // the lock window closes once the dose port is back after the lock returned
    if (lock_window_open) begin
      if (steps_started > drop_limit) drop_limit = steps_started;
      if (lock_returned && cycle - lock_return_cycle >= LOCK_SETTLE && dose_ready === 1'b1) begin
        lock_window_open = 1'b0;
        abort_window = 1'b0;
      end
    end
  end

  // REGISTER PORT MONITOR
  logic        previous_req = 1'b0;
  logic        previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;
  int          reg_rst_low_edges = 0;
  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rst_low_edges++;
      if (reg_checks_on && reg_rst_low_edges > ACK_LATENCY && reg_ack !== 1'b0)
        fail("reg_ack is not low during reg_rst_n");
    end else begin
      if (reg_checks_on && $isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_checks_on && reg_rst_low_edges == 0) begin
        if (!previous_ack && reg_ack && !previous_req) fail("reg_ack rose without a request");
        if (previous_ack && !reg_ack && previous_req) fail("reg_ack fell while reg_req was high");
        if (previous_ack && reg_ack && !reg_write && reg_rdata != previous_rdata) fail("reg_rdata changed while reg_ack was high");
        if (reg_ack && !reg_write && $isunknown(reg_rdata)) fail("reg_rdata unknown");
      end
      reg_rst_low_edges = 0;
    end
    previous_req = reg_req;
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  end

  // REGISTER ACCESS
  task automatic reg_lock();
    while (reg_busy) @(negedge reg_clk);
    reg_busy = 1'b1;
  endtask

  task automatic reg_unlock();
    reg_busy = 1'b0;
  endtask

  // four-phase transfer; returns 0 when a register reset abandoned it
  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 4000) fail($sformatf("no reg_ack for address %03h", address));
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 4000) fail($sformatf("reg_ack stuck high for address %03h", address));
    end while (reg_ack !== 1'b0 && reg_rst_n);
    done = 1'b1;
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_lock();
    reg_transfer(1'b1, address, data, unused, done);
    reg_unlock();
    if (!done) fail($sformatf("register write to %03h lost", address));
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_lock();
    reg_transfer(1'b0, address, '0, data, done);
    reg_unlock();
    if (!done) fail($sformatf("register read of %03h lost", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected) fail($sformatf("%s read %08h, expected %08h", what, value, expected));
  endtask

  function automatic void shadow_reset();
    level_energy_shadow = 16'h0100;
    coarse_kern_shadow = 24'h081C40;
    for (int index = 0; index < 64; index++) begin
      kernel_shadow[index] = '0;
      scale_shadow[index] = 16'h8000;
    end
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data);
    if (address == 12'h002) level_energy_shadow = data[15:0];
    else if (address == 12'h003) coarse_kern_shadow = data[23:0];
    else if (address >= 12'h100 && address < 12'h140) kernel_shadow[address - 12'h100] = data[11:0];
    else if (address >= 12'h200 && address < 12'h240) scale_shadow[address - 12'h200] = data[15:0];
  endfunction

  // writes of the scenario that come before a step
  task automatic apply_config(input int step);
    for (int entry = 1; entry <= config_count; entry++) begin
      if (int'(config_entries[entry][63:48]) == step) begin
        reg_write_word(config_entries[entry][43:32], config_entries[entry][31:0]);
        shadow_write(config_entries[entry][43:32], config_entries[entry][31:0]);
      end
    end
  endtask

  function automatic bit config_before(input int step);
    for (int entry = 1; entry <= config_count; entry++)
      if (int'(config_entries[entry][63:48]) == step) return 1'b1;
    return 1'b0;
  endfunction

  // DOSE DRIVER
  task automatic idle_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      dose_valid = 1'b0;
      dose_data = {next_random(), next_random()};
      dose_step = 16'(next_random());
    end
  endtask

  // Outside resets and lock losses, dose_ready may be low only between steps: while slot B drains, and
  // until the half of step s-2 is free again for step s.
  task automatic check_ready_low(input int step, input int position);
    longint unsigned due;
    if (!core_checks_on || !rst_n || !ready_seen_since_reset || !epoch_checked) return;
    if (lock_window_open || abort_window || core_window) return;
    if (position > 0)
      fail($sformatf("dose_ready low at word %0d of step %0d", position, step));
    if (step == 0) return;
    due = input_done_cycle[step - 1] + DRAIN_SLACK;
    if (step >= 2) begin
      if (framed_cycle[step - 2] == 0) return;
      if (framed_cycle[step - 2] + RELEASE_SLACK > due) due = framed_cycle[step - 2] + RELEASE_SLACK;
    end
    if (cycle > due)
      fail($sformatf("dose_ready low at step %0d, %0d cycles after the last word of step %0d%s", step,
                     cycle - input_done_cycle[step - 1], step - 1,
                     step >= 2 ? $sformatf(" and %0d after the frame of step %0d", cycle - framed_cycle[step - 2], step - 2) : ""));
  endtask

  // offers one word from the next negedge until it is accepted; returns 0 on abort
  task automatic send_word(input logic [63:0] data, input logic [15:0] sideband, input int step, input int position,
                           output bit sent);
    int waited;
    sent = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk);
      if (driver_abort) begin
        dose_valid = 1'b0;
        return;
      end
      dose_valid = 1'b1;
      dose_data = data;
      dose_step = sideband;
      if (dose_ready === 1'b1) break;
      check_ready_low(step, position);
      waited++;
      if (waited > 200000) fail("dose_ready low for 200000 cycles");
    end
    sent = 1'b1;
    last_progress_cycle = cycle;
  endtask

  function automatic int stall_before(input int step, input int position);
    int length;
    if (test_name == "stalls") begin
      if ((position + 5 * step) % 13 == 0) begin
        length = 1 + ((position / 13 + step) % 4);
        stall_coverage[position % 32][length]++;
        return length;
      end
      return 0;
    end
    if (test_name == "gaps") begin
      if (step == 5 && position == 100) return 1200;
      if (step == 9 && position == 479) return 40;
      if (step == 13 && position == 31) return 33;
      return 0;
    end
    if (test_name == "registers" || test_name == "phy_rates") begin
      return (next_random() % 16 == 0) ? int'(next_random() % 3) : 0;
    end
    return 0;
  endfunction

  function automatic int gap_after(input int step);
    int gaps [16] = '{0, 1, 2, 6000, 31, 32, 33, 47, 64, 3, 200, 0, 5, 0, 1, 0};
    if (test_name == "gaps") return gaps[step % 16];
    return 0;
  endfunction

  // drives steps first to last of the scenario; stops early on driver_abort or driver_stop
  task automatic drive_steps(input int first, input int last, input bit with_config = 1'b1);
    bit sent;
    driver_busy = 1'b1;
    for (int step = first; step <= last; step++) begin
      if (driver_abort || driver_stop) break;
      if (with_config && step > 0 && config_before(step)) begin
        idle_cycles(QUIET_CYCLES);
        apply_config(step);
      end
      for (int position = 0; position < STEP_WORDS; position++) begin
        int stall;
        logic [15:0] sideband;
        stall = stall_before(step, position);
        if (stall > 0) idle_cycles(stall);
        sideband = (position == 0) ? step_sideband(step) : 16'(next_random());
        send_word(pattern_words[1 + STEP_WORDS * step_pattern(step) + position], sideband, step, position, sent);
        if (!sent) begin
          driver_busy = 1'b0;
          return;
        end
        if (position == 0) begin
          start_cycle[step] = cycle + 1;
          steps_started = step + 1;
        end
        if (position == STEP_WORDS - 1) begin
          input_done_cycle[step] = cycle + 1;
          steps_input_done = step + 1;
        end
      end
      idle_cycles(gap_after(step));
    end
    @(negedge clk);
    dose_valid = 1'b0;
    driver_busy = 1'b0;
  endtask

  // random words of no scenario, to leave the design in an arbitrary state
  task automatic drive_random(input int cycles);
    repeat (cycles) begin
      if (driver_abort) break;
      @(negedge clk);
      dose_valid = next_random() % 4 != 0;
      dose_data = {next_random(), next_random()};
      dose_step = 16'(next_random());
    end
    @(negedge clk);
    dose_valid = 1'b0;
  endtask

  // RESETS
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The checker takes words sampled before the dose port first opens after a core reset as the old epoch's.
  function automatic void switch_epoch();
    drain_words();
    if (trace) $display("epoch %0d starts at cycle %0d", epoch + 1, cycle);
    epoch++;
    epoch_checked = next_epoch_checked;
    in_frame = 1'b0;
    next_step = 0;
    frames_received = 0;
    skipped_total = 0;
    aborted_total = 0;
    drop_limit = 0;
    abort_window = 1'b0;
    core_window = 1'b0;
    lock_window_open = 1'b0;
    lock_events = 0;
    headers_seen = 0;
    last_header_step = -1;
    for (int step = 0; step < MAX_STEPS; step++) framed_cycle[step] = 0;
    checker_on = 1'b1;
  endfunction

  task automatic start_epoch(input bit checked);
    int waited;
    next_epoch_checked = checked;
    waited = 0;
    while (!ready_seen_since_reset) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) fail("dose_ready did not rise after reset");
    end
  endtask

  // the checker accepts cut frames from a core reset until the next epoch
  function automatic void core_reset_start();
    abort_window = 1'b1;
    core_window = 1'b1;
    drop_limit = MAX_STEPS;
    rst_n = 1'b0;
    ready_seen_since_reset = 1'b0;
  endfunction

  function automatic void core_reset_end();
    rst_n = 1'b1;
    rst_release_cycle = cycle;
    steps_started = 0;
    steps_input_done = 0;
    driver_abort = 1'b0;
    driver_stop = 1'b0;
    shadow_reset();
  endfunction

  task automatic core_reset(input int cycles);
    @(negedge clk);
    core_reset_start();
    wait_clk(cycles);
    core_reset_end();
  endtask

  task automatic reg_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // pll_lock low for some word clocks, optionally with the word clock stopped in between
  task automatic lock_loss(input int word_cycles, input int stopped_cycles);
    lock_window_open = 1'b1;
    abort_window = 1'b1;
    lock_returned = 1'b0;
    lock_events++;
    if (steps_started > drop_limit) drop_limit = steps_started;
    rhc_phy_link_pkg::lock = 1'b0;
    if (trace) $display("lock lost at cycle %0d, %0d steps started", cycle, steps_started);
    #(word_cycles * rhc_phy_link_pkg::word_period_ps * 1ps);
    if (stopped_cycles > 0) begin
      rhc_phy_link_pkg::clock_running = 1'b0;
      wait_clk(stopped_cycles);
      rhc_phy_link_pkg::clock_running = 1'b1;
      #(4 * rhc_phy_link_pkg::word_period_ps * 1ps);
    end
    rhc_phy_link_pkg::lock = 1'b1;
    lock_returned = 1'b1;
    lock_return_cycle = cycle;
  endtask

  task automatic power_up();
    rhc_phy_link_pkg::lock = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    shadow_reset();
    wait_clk(20);
    rhc_phy_link_pkg::lock = 1'b1;
    wait_clk(44);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    rst_release_cycle = cycle;
    ready_seen_since_reset = 1'b0;
    core_checks_on = 1'b1;
    reg_checks_on = 1'b1;
  endtask

  // END OF TRAFFIC
  task automatic wait_frames(input int timeout_cycles);
    longint unsigned limit;
    limit = cycle + timeout_cycles;
    while (next_step < steps_input_done || in_frame) begin
      @(negedge clk);
      if (cycle > limit)
        fail($sformatf("frames stopped at step %0d of %0d", next_step, steps_input_done));
    end
  endtask

  task automatic check_final_registers(input int dropped);
    logic [31:0] value;
    expect_register(12'h000, 32'h5248_4301, "ID");
    expect_register(12'h004, 32'h0000_0003, "STATUS");
    expect_register(12'h005, 32'(dropped), "DROPPED");
    expect_register(12'h006, 32'(steps_started), "STEPS");
    expect_register(12'h007, steps_started > 0 ? step_stamp(steps_started - 1) : 32'h0, "STAMP");
    expect_register(12'h002, {16'h0, level_energy_shadow}, "LEVEL_ENERGY");
    expect_register(12'h003, {8'h0, coarse_kern_shadow}, "COARSE_KERN");
  endtask

  task automatic finish_pass();
    $display("epoch %0d: %0d steps framed, %0d dropped, %0d cut", epoch, frames_received, skipped_total, aborted_total);
    $display("BENCH PASS");
    $finish;
  endtask

  // RUNS
  // Core reset 200 cycles into step steps+2, once history and map hold heat, then the scenario again
  // from step 0, so that every record, map word and table must be back at its reset value. With steps
  // at 2 mod 4 the reset falls inside the coarse pass of the group that step steps+1 ends, while heat
  // of the next group arrives. That step's writes are left out, because the reset cuts its frame anyway.
  task automatic reset_and_replay(input int steps);
    fork
      drive_steps(steps, steps + 2, 1'b0);
      begin
        wait (steps_started > steps + 2);
        wait_clk(200);
        driver_abort = 1'b1;
      end
    join
    core_reset(16);
    start_epoch(1'b1);
    apply_config(0);
    drive_steps(0, steps - 1);
    wait_frames(20000);
  endtask

  task automatic run_sustained(input int steps);
    power_up();
    start_epoch(1'b1);
    apply_config(0);
    if (test_name == "gaps") begin
      fork
        drive_steps(0, steps - 1);
        begin
          wait (steps_started >= 2);
          register_reset_sweep();
        end
      join
    end else begin
      drive_steps(0, steps - 1);
    end
    wait_frames(20000);
    if (test_name == "workload") begin
      longint unsigned span;
      span = start_cycle[11] - start_cycle[2];
      $display("FIGURE flash_cycles %0d", (span + 8) / 9);
    end
    if (test_name == "stalls") begin
      for (int phase = 0; phase < 32; phase++)
        for (int length = 1; length <= 4; length++)
          if (stall_coverage[phase][length] == 0)
            fail($sformatf("no stall of %0d cycles at block phase %0d", length, phase));
      reset_and_replay(steps);
    end
    check_final_registers(0);
    if (frames_received != steps) fail($sformatf("%0d frames of %0d steps", frames_received, steps));
  endtask

  task automatic run_phy_rates();
    power_up();
    rhc_phy_link_pkg::word_period_ps = 1600;
    start_epoch(1'b1);
    apply_config(0);
    fork
      drive_steps(0, 9);
      begin
        wait (steps_started >= 4);
        rhc_phy_link_pkg::word_period_ps = 700;
        wait (steps_started >= 7);
        rhc_phy_link_pkg::clock_running = 1'b0;
        wait_clk(1500);
        rhc_phy_link_pkg::clock_running = 1'b1;
        rhc_phy_link_pkg::word_period_ps = 1013;
      end
    join
    wait_frames(40000);
    check_final_registers(0);
  endtask

  task automatic register_traffic();
    logic [11:0] readable [12] = '{12'h000, 12'h002, 12'h003, 12'h004, 12'h005, 12'h006, 12'h007,
                                   12'h001, 12'h008, 12'h105, 12'h23F, 12'hFFF};
    logic [11:0] ignored [10] = '{12'h000, 12'h004, 12'h005, 12'h006, 12'h007,
                                  12'h001, 12'h140, 12'h240, 12'h0FF, 12'h300};
    logic [31:0] value;
    int low;
    int high;
    int index;
    while (driver_busy) begin
      if (next_random() % 3 == 0) begin
        case (next_random() % 4)
          0: reg_write_word(ignored[next_random() % 10], next_random());
          1: reg_write_word(12'h002, {16'(next_random()), level_energy_shadow});
          2: begin
            index = int'(next_random() % 64);
            reg_write_word(12'h100 + 12'(index), {20'(next_random()), kernel_shadow[index]});
          end
          default: begin
            index = int'(next_random() % 64);
            reg_write_word(12'h200 + 12'(index), {16'(next_random()), scale_shadow[index]});
          end
        endcase
      end else begin
        index = int'(next_random() % 12);
        low = steps_started;
        reg_read_word(readable[index], value);
        high = steps_started;
        case (readable[index])
          12'h000: if (value !== 32'h5248_4301) fail($sformatf("ID read %08h", value));
          12'h002: if (value !== {16'h0, level_energy_shadow}) fail($sformatf("LEVEL_ENERGY read %08h", value));
          12'h003: if (value !== {8'h0, coarse_kern_shadow}) fail($sformatf("COARSE_KERN read %08h", value));
          12'h004: if (value !== 32'h3) fail($sformatf("STATUS read %08h during traffic", value));
          12'h005: if (value !== 32'h0) fail($sformatf("DROPPED read %08h", value));
          12'h006: if (int'(value) < low || int'(value) > high)
                     fail($sformatf("STEPS read %0d outside %0d to %0d", value, low, high));
          12'h007: begin
            bit found;
            found = (low == 0 && value == 32'h0);
            for (int step = (low > 0 ? low - 1 : 0); step < high; step++)
              if (value == step_stamp(step)) found = 1'b1;
            if (!found) fail($sformatf("STAMP read %08h outside steps %0d to %0d", value, low, high));
          end
          default: if (value !== 32'h0) fail($sformatf("read of %03h returned %08h", readable[index], value));
        endcase
      end
      repeat (int'(next_random() % 40)) @(negedge reg_clk);
    end
  endtask

  task automatic run_registers();
    power_up();
    start_epoch(1'b1);
    apply_config(0);
    fork
      drive_steps(0, step_count - 1);
      begin
        wait (driver_busy);
        register_traffic();
      end
    join
    wait_frames(20000);
    check_final_registers(0);
  endtask

  // register reset in each reg_clk cycle of a transfer, then a read in the first cycle after it
  task automatic register_reset_sweep();
    logic [31:0] value;
    bit done;
    for (int offset = 0; offset < 24; offset++) begin
      bit write;
      write = offset % 2;
      reg_lock();
      fork
        reg_transfer(write, write ? 12'h002 : 12'h006, {16'h0, level_energy_shadow}, value, done);
        begin
          repeat (1 + offset / 2) @(negedge reg_clk);
          reg_rst_n = 1'b0;
          repeat (4) @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
      if (!reg_rst_n) fail("register reset still active");
      reg_transfer(1'b0, 12'h000, '0, value, done);
      if (!done || value !== 32'h5248_4301) fail($sformatf("ID read %08h after a register reset at offset %0d", value, offset));
      reg_transfer(1'b0, 12'h002, '0, value, done);
      if (!done || value !== {16'h0, level_energy_shadow}) fail($sformatf("LEVEL_ENERGY read %08h after a register reset", value));
      reg_unlock();
      repeat (int'(next_random() % 30)) @(negedge reg_clk);
    end
  endtask

  task automatic trace_dropped(input string what);
    logic [31:0] value;
    int seen;
    seen = headers_seen;
    wait (headers_seen > seen);
    reg_read_word(12'h005, value);
    $display("%s: DROPPED %0d, bench %0d, last header %0d", what, value, skipped_total, last_header_step);
  endtask

  // pll_lock dips swept over the cycles of a hand-over and of a release
  task automatic run_lock_loss();
    int target;
    power_up();
    rhc_phy_link_pkg::word_period_ps = 947;
    start_epoch(1'b1);
    fork
      drive_steps(0, step_count - 1);
      begin
        target = 2;
        for (int offset = 0; offset < HANDOVER_OFFSETS; offset++) begin
          wait (steps_started > target);
          wait_clk(HANDOVER_FIRST + offset - int'(cycle - start_cycle[target]));
          lock_loss(3, 0);
          wait (!lock_window_open);
          if (trace) trace_dropped($sformatf("hand-over offset %0d", offset));
          target = steps_started + 1;
        end
        for (int offset = -1; offset < 5; offset++) begin
          int seen;
          seen = headers_seen;
          wait (headers_seen > seen);
          wait_until_ps(longint'(last_header_ps) + longint'(PAYLOAD_WORDS + offset) * rhc_phy_link_pkg::word_period_ps);
          lock_loss(2 + (offset + 3) % 3, 0);
          wait (!lock_window_open);
          if (trace) trace_dropped($sformatf("release offset %0d", offset));
        end

        // long loss with the word clock stopped
        fork
          lock_loss(4, 2000);
          begin
            logic [31:0] value;
            wait_clk(1000);
            reg_read_word(12'h004, value);
            if (value[1] !== 1'b0 || value[2] !== 1'b1) fail($sformatf("STATUS read %08h while lock is lost", value));
          end
        join
        wait (!lock_window_open);
        target = steps_started + 2;
        wait (steps_input_done >= target);
        driver_stop = 1'b1;
      end
    join
    wait_frames(20000);
    $display("%0d lock events, %0d steps dropped", lock_events, skipped_total);
    if (skipped_total > 3 * lock_events) fail($sformatf("%0d steps dropped by %0d lock events", skipped_total, lock_events));
    check_final_registers(skipped_total);
  endtask

  // Core reset in each cycle of a hand-over and of a release. The driver offers step 0 again in the
  // first cycle after each reset, and a register read issued during the reset is answered after it.
  task automatic run_core_reset();
    localparam int OFFSETS = HANDOVER_OFFSETS + 6;
    logic [31:0] value;
    bit restart;
    power_up();
    start_epoch(1'b1);
    restart = 1'b0;
    fork
      for (int round = 0; round <= OFFSETS; round++) begin
        drive_steps(0, round < OFFSETS ? 3 : 5);
        if (round < OFFSETS) begin
          wait (restart);
          restart = 1'b0;
        end
      end
      for (int offset = 0; offset < OFFSETS; offset++) begin
        reg_write_word(12'h002, 32'h0000_0377);
        shadow_write(12'h002, 32'h0000_0377);
        wait (ready_seen_since_reset);
        if (offset < HANDOVER_OFFSETS) begin
          wait (steps_started > 1);
          wait_clk(HANDOVER_FIRST + offset - int'(cycle - start_cycle[1]));
        end else begin
          wait (headers_seen > 0 && last_header_step == 0);
          wait_until_ps(longint'(last_header_ps)
                        + longint'(PAYLOAD_WORDS + offset - HANDOVER_OFFSETS - 1) * rhc_phy_link_pkg::word_period_ps);
        end
        driver_abort = 1'b1;
        wait (!driver_busy);
        fork
          begin
            core_reset(16);
            restart = 1'b1;
          end
          begin
            bit done;
            reg_lock();
            @(negedge reg_clk);
            while (rst_n) @(negedge reg_clk);
            reg_transfer(1'b0, 12'h002, '0, value, done);
            if (!done || value !== 32'h0000_0100) fail($sformatf("LEVEL_ENERGY read %08h across a core reset", value));
            reg_transfer(1'b0, 12'h000, '0, value, done);
            if (!done || value !== 32'h5248_4301) fail($sformatf("ID read %08h after a core reset", value));
            reg_unlock();
          end
        join
      end
    join
    wait_frames(20000);
    check_final_registers(0);
  endtask

  // all resets together at their minimum lengths, from random traffic and register contents
  task automatic run_all_resets();
    logic [31:0] value;
    power_up();
    start_epoch(1'b0);
    for (int round = 0; round < 2; round++) begin
      epoch_checked = 1'b0;
      for (int write = 0; write < 24; write++) begin
        case (next_random() % 4)
          0: reg_write_word(12'h002, next_random());
          1: reg_write_word(12'h003, next_random());
          2: reg_write_word(12'h100 + 12'(next_random() % 64), next_random());
          default: reg_write_word(12'h200 + 12'(next_random() % 64), next_random());
        endcase
      end
      next_epoch_checked = 1'b1;
      fork
        drive_random(random_between(1500, 3000));
        begin
          bit reading;
          reading = 1'b1;
          fork
            begin
              wait_clk(random_between(1000, 2500));
              reading = 1'b0;
            end
            while (reading) begin
              bit done;
              reg_lock();
              reg_transfer(1'b0, 12'(next_random() % 8), '0, value, done);
              reg_unlock();
            end
          join_any
          driver_abort = 1'b1;
        end
      join
      fork
        begin
          core_reset(16);
          drive_steps(0, 3);
        end
        begin
          reg_reset(4);
          expect_register(12'h000, 32'h5248_4301, "ID after all resets");
          expect_register(12'h002, 32'h0000_0100, "LEVEL_ENERGY after all resets");
        end
        begin
          rhc_phy_link_pkg::lock = 1'b0;
          wait_clk(16);
          rhc_phy_link_pkg::lock = 1'b1;
        end
      join
      wait_frames(20000);
      check_final_registers(0);
      if (frames_received != 4) fail($sformatf("%0d frames after all resets", frames_received));
    end
  endtask

  // Register reset of 4 reg_clk cycles and core reset of 16 clk cycles, with the core reset ending
  // half_steps half cycles after the register reset (before it when negative). A write of
  // LEVEL_ENERGY is raised as reg_rst_n falls or in its last reg_clk cycle, and is held until its
  // reg_ack, or dropped as soon as the host sees the register reset.
  localparam int WRITE_EARLY = 0;
  localparam int WRITE_LATE = 1;
  localparam int WRITE_DROPPED = 2;

  task automatic reset_window_case(input int half_steps, input int mode);
    int unsigned period_ps;
    longint      offset_ps;
    longint      start_ps;
    longint      length_ps;
    string       offset_text;
    string       mode_text;
    logic [31:0] written;
    logic [31:0] acked;
    logic [31:0] returned;
    logic [31:0] value;
    logic [23:0] kern;
    bit          early_ack;
    bit          may_land;
    bit          done;
    int          edges;
    longint      release_ps;

    period_ps = clk_high_ps + clk_low_ps;
    offset_ps = longint'(half_steps) * longint'(period_ps) / 2;
    length_ps = 16 * longint'(period_ps);
    start_ps = 4 * REG_PERIOD_PS + offset_ps - length_ps;

    // A core reset that ends before the register reset reaches the port (its third reg_clk edge)
    // lets clk execute a write that the port took at the first edge, and that write stays done.
    may_land = start_ps + length_ps < 3 * REG_PERIOD_PS - REG_PERIOD_PS / 2;

    offset_text = $sformatf("%s%0d.%0d", half_steps < 0 ? "-" : "+", (half_steps < 0 ? -half_steps : half_steps) / 2,
                            half_steps % 2 != 0 ? 5 : 0);
    case (mode)
      WRITE_EARLY: mode_text = "write held from reg_rst_n falling";
      WRITE_LATE:  mode_text = "write held from the last cycle of reg_rst_n";
      default:     mode_text = "write dropped after reg_rst_n fell";
    endcase
    case_label = $sformatf(", rst_n ending %s clk from reg_rst_n, %s", offset_text, mode_text);
    written = next_random();
    if (written[15:0] == 16'h0100) written[15:0] = 16'h0101;
    early_ack = 1'b0;

    // resets and the host request
    @(negedge reg_clk);
    fork
      begin
        reg_rst_n = 1'b0;
        repeat (4) begin
          @(negedge reg_clk);
          if (reg_ack !== 1'b0) early_ack = 1'b1;
        end
        reg_rst_n = 1'b1;
        release_ps = longint'($realtime / 1ps);
      end
      begin
        #(start_ps * 1ps);
        core_reset_start();
        #(length_ps * 1ps);
        core_reset_end();
      end
      begin
        if (mode == WRITE_LATE) repeat (3) @(negedge reg_clk);
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = 12'h002;
        reg_wdata = written;
        if (mode == WRITE_DROPPED) begin
          @(negedge reg_clk);
          reg_req = 1'b0;
        end
      end
    join
    if (early_ack) fail("reg_ack high before the resets ended");

    // dropped write: no acknowledge and the reset value stays
    if (mode == WRITE_DROPPED) begin
      repeat (WINDOW_ACK_LAST + 2) begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b0) fail("reg_ack rose for a write dropped in the register reset");
      end
      reg_transfer(1'b0, 12'h002, '0, value, done);
      if (!done || (value !== 32'h0000_0100 && !(may_land && value === {16'h0, written[15:0]})))
        fail($sformatf("LEVEL_ENERGY read %08h after a dropped write of %04h, expected the reset value 00000100%s",
                       value, written[15:0], may_land ? " or the written value" : ""));
      $display("reset window %s clk, %s: no reg_ack, LEVEL_ENERGY read %08h", offset_text, mode_text, value);
    end

    // held write: one acknowledge after the resets, acting on the reset value
    else begin
      do begin
        @(negedge reg_clk);
        edges = int'((longint'($realtime / 1ps) - release_ps) / REG_PERIOD_PS);
        if (edges > WINDOW_ACK_LAST)
          fail($sformatf("no reg_ack for the pending write within %0d reg_clk edges of the resets", WINDOW_ACK_LAST));
      end while (reg_ack !== 1'b1);
      if (edges < WINDOW_ACK_FIRST)
        fail($sformatf("reg_ack for the pending write at reg_clk edge %0d after the resets, before it can be taken anew", edges));
      acked = reg_rdata;
      reg_req = 1'b0;
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack still high a reg_clk edge after reg_req fell");
      if (acked !== 32'h0000_0100 && !(may_land && acked === {16'h0, written[15:0]}))
        fail($sformatf("pending write returned %08h, expected the reset value 00000100%s", acked,
                       may_land ? $sformatf(" or %04h", written[15:0]) : ""));
      reg_transfer(1'b0, 12'h002, '0, value, done);
      if (!done || value !== {16'h0, written[15:0]})
        fail($sformatf("LEVEL_ENERGY read %08h after the pending write of %04h", value, written[15:0]));

      // a following write and read
      kern = 24'(next_random());
      reg_transfer(1'b1, 12'h003, {8'h0, kern}, returned, done);
      if (!done || returned !== 32'h0008_1C40)
        fail($sformatf("COARSE_KERN write returned %08h, expected the reset value 00081c40", returned));
      reg_transfer(1'b0, 12'h003, '0, returned, done);
      if (!done || returned !== {8'h0, kern})
        fail($sformatf("COARSE_KERN read %08h after a write of %06h", returned, kern));
      $display("reset window %s clk, %s: reg_ack at reg_clk edge %0d, write returned %08h, LEVEL_ENERGY read %08h, COARSE_KERN written and read",
               offset_text, mode_text, edges, acked, value);
    end

    // nothing unasked
    repeat (4) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack high with no request");
    end
    case_label = "";
  endtask

  // Half-cycle steps around the end of the register reset, then core resets that end 21, 19 and 17
  // cycles before it, about when the register reset reaches the port. +window_half_steps=N widens
  // the first sweep for a run by hand.
  task automatic run_reg_reset_window();
    int range;
    if (!$value$plusargs("window_half_steps=%d", range)) range = WINDOW_HALF_STEPS;
    power_up();
    start_epoch(1'b0);
    reg_lock();
    for (int half_steps = -range; half_steps <= range; half_steps++)
      for (int mode = WRITE_EARLY; mode <= WRITE_DROPPED; mode++) reset_window_case(half_steps, mode);
    for (int half_steps = -42; half_steps <= -34; half_steps += 4)
      for (int mode = WRITE_EARLY; mode <= WRITE_DROPPED; mode++) reset_window_case(half_steps, mode);
    reg_unlock();
  endtask

  // A PLL that stops drops pll_lock lead_words word clocks before its last edge. The model finishes the
  // word clock period in progress, so no rising edge follows the flag.
  task automatic stop_word_clock(input int lead_words);
    lock_window_open = 1'b1;
    abort_window = 1'b1;
    lock_returned = 1'b0;
    if (steps_started > drop_limit) drop_limit = steps_started;
    rhc_phy_link_pkg::lock = 1'b0;
    #(lead_words * rhc_phy_link_pkg::word_period_ps * 1ps);
    rhc_phy_link_pkg::clock_running = 1'b0;
    if (trace) $display("word clock stopped at cycle %0d, %0d steps started", cycle, steps_started);
  endtask

  // restart phase_ps after a falling edge of clk, and raise pll_lock half a period after lock_words more edges
  task automatic restart_word_clock(input int phase_ps, input int lock_words);
    @(negedge clk);
    #(phase_ps * 1ps);
    ready_hold_edges = rhc_phy_link_pkg::word_clock_edges + HANDSHAKE_EDGES;
    rhc_phy_link_pkg::clock_running = 1'b1;
    if (trace) $display("word clock restarted at cycle %0d, %0d ps after the falling edge", cycle, phase_ps);
    #((lock_words * rhc_phy_link_pkg::word_period_ps + rhc_phy_link_pkg::word_period_ps / 2) * 1ps);
    rhc_phy_link_pkg::lock = 1'b1;
    lock_returned = 1'b1;
    lock_return_cycle = cycle;
  endtask

  // Core reset while the word clock is stopped, in three forms: stopped in a hand-over and restarted after
  // the clear sweeps, stopped in a frame for about 16 flash steps, and stopped at a release and restarted
  // inside the reset. Words are offered in every cycle from the reset on, so the first cycle with
  // dose_ready high must take word 0 of step 0.
  task automatic run_stopped_word_clock();
    localparam int VARIANTS = 3;
    int stop_to_reset [VARIANTS] = '{100, 2000, 300};
    int reset_to_restart [VARIANTS] = '{600, 6000, 0};
    int lead_words [VARIANTS] = '{0, 4, 1};
    logic [31:0] value;
    bit restart;
    power_up();
    start_epoch(1'b1);
    restart = 1'b0;
    fork
      for (int round = 0; round <= VARIANTS; round++) begin
        drive_steps(0, 7);
        if (round < VARIANTS) begin
          wait (restart);
          restart = 1'b0;
        end
      end
      for (int variant = 0; variant < VARIANTS; variant++) begin
        wait (next_step >= 3);
        expect_register(12'h005, 32'h0, "DROPPED after a core reset");
        reg_write_word(12'h002, 32'h0000_0377);
        shadow_write(12'h002, 32'h0000_0377);

        // stop point
        case (variant)
          0: begin
            wait (steps_started > 5);
            wait_clk(HANDOVER_FIRST + random_between(0, HANDOVER_OFFSETS - 1) - int'(cycle - start_cycle[5]));
          end
          1: begin
            int seen;
            seen = headers_seen;
            wait (headers_seen > seen);
            wait_until_ps(longint'(last_header_ps) + 200 * longint'(rhc_phy_link_pkg::word_period_ps));
          end
          default: begin
            int seen;
            seen = headers_seen;
            wait (headers_seen > seen);
            wait_until_ps(longint'(last_header_ps)
                          + longint'(PAYLOAD_WORDS + random_between(-1, 4)) * rhc_phy_link_pkg::word_period_ps);
          end
        endcase
        if (!driver_busy || steps_input_done >= 8) fail($sformatf("word clock stop %0d came after the traffic", variant));
        stop_word_clock(lead_words[variant]);
        wait_clk(stop_to_reset[variant]);
        driver_abort = 1'b1;
        wait (!driver_busy);

        // offer words of no step through the reset
        @(negedge clk);
        dose_valid = 1'b1;
        dose_data = {next_random(), next_random()};
        dose_step = 16'(next_random());
        fork
          begin
            core_reset(16);
            restart = 1'b1;
          end
          begin
            wait (!rst_n);
            ready_hold_edges = 64'hFFFF_FFFF_FFFF_FFFF;
          end
          begin
            bit done;
            bit waiting;
            reg_lock();
            @(negedge reg_clk);
            while (rst_n) @(negedge reg_clk);
            waiting = 1'b1;
            fork
              begin
                reg_transfer(1'b0, 12'h002, '0, value, done);
                waiting = 1'b0;
              end
              while (waiting) begin
                @(negedge reg_clk);
                if (reg_ack === 1'b1 && !rst_n) fail("reg_ack high during the core reset");
              end
            join
            if (!done || value !== 32'h0000_0100) fail($sformatf("LEVEL_ENERGY read %08h across a core reset", value));
            reg_unlock();
          end
          if (reset_to_restart[variant] == 0) begin
            wait (!rst_n);
            wait_clk(8);
            restart_word_clock(random_between(0, 940), 2);
          end
        join

        // the register port serves while the clk side waits for the word clock
        if (reset_to_restart[variant] > 0) begin
          wait_clk(400 - int'(cycle - rst_release_cycle));
          expect_register(12'h004, 32'h0000_0005, "STATUS with the word clock stopped");
          expect_register(12'h005, 32'h0, "DROPPED with the word clock stopped");
          expect_register(12'h006, 32'h0, "STEPS with the word clock stopped");
          expect_register(12'h007, 32'h0, "STAMP with the word clock stopped");
          wait_clk(reset_to_restart[variant] - int'(cycle - rst_release_cycle));
          restart_word_clock(random_between(0, 940), 4);
        end

        wait (ready_seen_since_reset && steps_started > 0);
        if (start_cycle[0] != ready_rise_cycle + 1)
          fail($sformatf("word 0 of step 0 accepted at cycle %0d, dose_ready rose at cycle %0d", start_cycle[0], ready_rise_cycle));
        $display("stop %0d: dose_ready back %0d cycles after rst_n, %0d word clocks after the restart", variant,
                 ready_rise_cycle - rst_release_cycle, ready_rise_edges + HANDSHAKE_EDGES - ready_hold_edges);
      end
    join
    wait_frames(20000);
    check_final_registers(0);
    if (frames_received != 8) fail($sformatf("%0d frames after the last word clock stop", frames_received));
  endtask

  task automatic wait_until_ps(input longint due_ps);
    longint now_ps;
    now_ps = longint'($realtime / 1ps);
    if (due_ps > now_ps) #((due_ps - now_ps) * 1ps);
  endtask

  // ACKNOWLEDGE COUNT
  int   ack_rises = 0;                 // rises of reg_ack as the host samples it
  logic ack_sampled = 1'b0;

  always @(negedge reg_clk) begin
    if (reg_ack === 1'b1 && !ack_sampled) ack_rises++;
    ack_sampled = (reg_ack === 1'b1);
  end

  function automatic logic [15:0] fresh_energy();
    logic [15:0] value;
    do value = 16'(next_random()); while (value == level_energy_shadow || value == 16'h0100);
    return value;
  endfunction

  // The upper byte is never 0, so the word differs from any LEVEL_ENERGY value.
  function automatic logic [23:0] fresh_kern();
    logic [23:0] value;
    do value = 24'(next_random()); while (value == coarse_kern_shadow || value[23:16] == 8'h0);
    return value;
  endfunction

  task automatic wait_ack_low(input string what);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 20) fail($sformatf("reg_ack stuck high %s", what));
    end
  endtask

  // DROPPED REQUESTS
  // A request of LEVEL_ENERGY held for held_edges reg_clk edges from an idle port, so it is taken at
  // its first edge, then dropped. The host raises the next one, of COARSE_KERN, gap_edges edges after
  // the drop, or later if it still samples reg_ack high.
  task automatic reg_drop_case(input bit dropped_write, input bit next_write, input int held_edges,
                               input int gap_edges, inout int first_edge, inout int last_edge);
    logic [15:0] energy;
    logic [23:0] kern;
    logic [31:0] expected;
    logic [31:0] returned;
    logic [31:0] dropped_word;
    int          rises;
    int          edges;
    string       dropped_kind;
    string       next_kind;

    dropped_kind = dropped_write ? "write" : "read";
    next_kind = next_write ? "write" : "read";
    case_label = $sformatf(", %s from reg_clk edge 1 dropped at edge %0d, next %s raised for edge %0d", dropped_kind,
                           held_edges + 1, next_kind, held_edges + gap_edges + 1);
    dropped_word = {16'h0, level_energy_shadow};
    energy = fresh_energy();
    kern = fresh_kern();
    expected = {8'h0, coarse_kern_shadow};
    reg_lock();
    repeat (2) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack high before the case");
    end
    rises = ack_rises;

    // dropped request
    reg_req = 1'b1;
    reg_write = dropped_write;
    reg_addr = 12'h002;
    reg_wdata = {16'(next_random()), energy};
    repeat (held_edges) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack high before the request was dropped");
    end
    reg_req = 1'b0;
    reg_write = 1'(next_random());
    reg_addr = 12'(next_random());
    reg_wdata = next_random();
    if (dropped_write) shadow_write(12'h002, {16'h0, energy});

    // next request
    repeat (gap_edges) @(negedge reg_clk);
    wait_ack_low("after the drop");
    reg_req = 1'b1;
    reg_write = next_write;
    reg_addr = 12'h003;
    reg_wdata = {8'(next_random()), kern};
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
      if (edges > 20) fail("no reg_ack for the next request within 20 reg_clk edges");
    end while (reg_ack !== 1'b1);
    returned = reg_rdata;
    reg_req = 1'b0;
    @(negedge reg_clk);
    wait_ack_low("after the next request");

    // A late acknowledge of either request would still be counted here.
    repeat (2) @(negedge reg_clk);
    reg_unlock();
    rises = ack_rises - rises;
    if (rises != 1)
      fail($sformatf("%0d rises of reg_ack from the dropped request to the end of the next one, expected 1", rises));
    if (returned === dropped_word)
      fail($sformatf("next %s returned %08h, the word of the dropped request, expected COARSE_KERN %08h", next_kind,
                     returned, expected));
    else if (returned !== expected)
      fail($sformatf("next %s returned %08h, expected COARSE_KERN %08h", next_kind, returned, expected));
    if (next_write) begin
      shadow_write(12'h003, {8'h0, kern});
      expect_register(12'h003, {8'h0, kern}, "COARSE_KERN after its write");
    end
    if (dropped_write) expect_register(12'h002, {16'h0, energy}, "LEVEL_ENERGY after the dropped write");
    if (edges < first_edge) first_edge = edges;
    if (edges > last_edge) last_edge = edges;
    case_label = "";
  endtask

  // Drops after 1 to 3 edges, and the next request 1 to 6 edges after the drop, for three pairings.
  task automatic run_reg_drop();
    bit dropped_writes [3] = '{1'b1, 1'b1, 1'b0};
    bit next_writes [3] = '{1'b1, 1'b0, 1'b0};
    power_up();
    start_epoch(1'b0);
    for (int family = 0; family < 3; family++) begin
      int    first_edge;
      int    last_edge;
      string dropped_kind;
      string next_kind;
      string written;
      dropped_kind = dropped_writes[family] ? "write" : "read";
      next_kind = next_writes[family] ? "write" : "read";
      written = "";
      if (dropped_writes[family]) written = {written, ", LEVEL_ENERGY written"};
      if (next_writes[family]) written = {written, ", COARSE_KERN written"};
      first_edge = 1000;
      last_edge = 0;
      for (int held_edges = 1; held_edges <= 3; held_edges++)
        for (int gap_edges = 1; gap_edges <= 6; gap_edges++)
          reg_drop_case(dropped_writes[family], next_writes[family], held_edges, gap_edges, first_edge, last_edge);
      $display("reg_drop: dropped %s, next %s: 18 cases, one reg_ack each, at reg_clk edge %0d to %0d of the next request%s",
               dropped_kind, next_kind, first_edge, last_edge, written);
    end
    check_final_registers(0);
  endtask

  // RESETS DURING A TRANSFER
  localparam int CROSSING_SPAN_PS = 40000;   // past the acknowledge of a transfer raised at offset 0
  localparam int CROSSING_STEP_PS = 1700;    // no multiple of either clock period, so the phases vary
  localparam int RESET_LEAD_EDGES = 2;       // a register reset may fall up to two reg_clk cycles before the write

  // rst_n falls offset_ps after the read of LEVEL_ENERGY is raised, for 16 or 17 rising edges of clk.
  task automatic read_core_reset_case(input int offset_ps, inout int before_count);
    logic [15:0] energy;
    logic [31:0] value;
    bit          done;
    int          rises;

    case_label = $sformatf(", core reset %0d ps after a read was raised", offset_ps);
    energy = fresh_energy();
    reg_write_word(12'h002, {16'h0, energy});
    shadow_write(12'h002, {16'h0, energy});
    reg_lock();
    rises = ack_rises;
    fork
      reg_transfer(1'b0, 12'h002, '0, value, done);
      begin
        @(negedge reg_clk);
        #(offset_ps * 1ps);
        core_reset_start();
        repeat (16) @(posedge clk);
        @(negedge clk);
        core_reset_end();
      end
    join
    repeat (2) @(negedge reg_clk);
    reg_unlock();
    rises = ack_rises - rises;
    if (!done) fail("read lost");
    if (rises != 1) fail($sformatf("%0d rises of reg_ack for one read", rises));
    if (value !== {16'h0, energy} && value !== 32'h0000_0100)
      fail($sformatf("LEVEL_ENERGY read %08h, expected %08h from before the reset or the reset value 00000100", value,
                     {16'h0, energy}));
    if (value === {16'h0, energy}) before_count++;
    expect_register(12'h002, 32'h0000_0100, "LEVEL_ENERGY after the core reset");
    case_label = "";
  endtask

  // reg_rst_n falls offset_ps after a write of LEVEL_ENERGY is raised (before it when negative), for 4 or 5
  // rising edges of reg_clk. The host drops the write once it sees the reset, and then changes the fields.
  task automatic write_reg_reset_case(input int offset_ps, inout int acked_count, inout int executed_count);
    logic [15:0] earlier;
    logic [15:0] energy;
    logic [31:0] value;
    bit          done;
    int          rises;

    if (offset_ps < 0) case_label = $sformatf(", register reset %0d ps before a write was raised", -offset_ps);
    else case_label = $sformatf(", register reset %0d ps after a write was raised", offset_ps);
    earlier = level_energy_shadow;
    energy = fresh_energy();
    reg_lock();
    rises = ack_rises;
    fork
      begin
        repeat (RESET_LEAD_EDGES) @(negedge reg_clk);
        reg_transfer(1'b1, 12'h002, {16'h0, energy}, value, done);
        if (!done) begin
          reg_write = 1'(next_random());
          reg_addr = 12'(next_random());
          reg_wdata = next_random();
        end
      end
      begin
        @(negedge reg_clk);
        #((RESET_LEAD_EDGES * REG_PERIOD_PS + offset_ps) * 1ps);
        reg_rst_n = 1'b0;
        repeat (4) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    rises = ack_rises - rises;
    if (rises > 1) fail($sformatf("%0d rises of reg_ack for one write", rises));
    if (done && value !== {16'h0, earlier})
      fail($sformatf("write returned %08h, expected the earlier value %08h", value, {16'h0, earlier}));

    // A port that took a request before the clk side dropped its acknowledge would return the write's word.
    reg_transfer(1'b0, 12'h000, '0, value, done);
    if (!done || value !== 32'h5248_4301) fail($sformatf("ID read %08h in the first transfer after the reset", value));
    reg_transfer(1'b0, 12'h002, '0, value, done);
    reg_unlock();
    if (!done) fail("LEVEL_ENERGY read lost after the reset");
    if (rises == 1 && value !== {16'h0, energy})
      fail($sformatf("LEVEL_ENERGY read %08h after an acknowledged write of %04h", value, energy));
    if (value !== {16'h0, energy} && value !== {16'h0, earlier})
      fail($sformatf("LEVEL_ENERGY read %08h, expected the written %04h or the earlier %04h", value, energy, earlier));
    shadow_write(12'h002, value);
    if (rises == 1) acked_count++;
    if (value === {16'h0, energy}) executed_count++;
    case_label = "";
  endtask

  // Register resets over a write and core resets over a read, then one step once the design has recovered.
  task automatic run_read_core_reset();
    int cases;
    int before_count;
    int acked_count;
    int executed_count;
    power_up();
    start_epoch(1'b1);

    cases = 0;
    acked_count = 0;
    executed_count = 0;
    for (int offset_ps = -RESET_LEAD_EDGES * REG_PERIOD_PS; offset_ps <= CROSSING_SPAN_PS; offset_ps += CROSSING_STEP_PS) begin
      write_reg_reset_case(offset_ps, acked_count, executed_count);
      cases++;
    end
    $display("read_core_reset: %0d register resets over a write, %0d acknowledged, %0d executed, %0d lost", cases,
             acked_count, executed_count, cases - executed_count);

    cases = 0;
    before_count = 0;
    for (int offset_ps = 0; offset_ps <= CROSSING_SPAN_PS; offset_ps += CROSSING_STEP_PS) begin
      read_core_reset_case(offset_ps, before_count);
      cases++;
    end
    $display("read_core_reset: %0d core resets over a read, one reg_ack each, %0d returned the value before the reset, %0d the reset value",
             cases, before_count, cases - before_count);

    start_epoch(1'b1);
    apply_config(0);
    drive_steps(0, 0);
    wait_frames(20000);
    check_final_registers(0);
    if (frames_received != 1) fail($sformatf("%0d frames after the resets", frames_received));
  endtask

  // WATCHDOG
  initial begin
    #(4ms);
    fail("watchdog");
  end

  always @(negedge clk) begin
    if (core_checks_on && cycle - last_progress_cycle > 60000 && last_progress_cycle != 0)
      fail("no dose word and no frame for 60000 cycles");
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", random_state)) random_state = 32'h1234_5678;
    if (random_state == 0) random_state = 1;
    for (int phase = 0; phase < 32; phase++)
      for (int length = 1; length <= 4; length++) stall_coverage[phase][length] = 0;
    case (test_name)
      "lock_loss", "core_reset", "all_resets", "stopped_word_clock", "reg_reset_window": load_scenario("plain");
      "registers": load_scenario("directed");
      "reg_drop", "read_core_reset": load_scenario("plain");
      default: load_scenario("main");
    endcase
    $display("test %s on scenario %s, clk %0d ps", test_name, scenario, clk_high_ps + clk_low_ps);
    case (test_name)
      "workload": run_sustained(step_count);
      "stalls": run_sustained(10);
      "gaps": run_sustained(10);
      "phy_rates": run_phy_rates();
      "registers": run_registers();
      "lock_loss": run_lock_loss();
      "core_reset": run_core_reset();
      "all_resets": run_all_resets();
      "stopped_word_clock": run_stopped_word_clock();
      "reg_reset_window": run_reg_reset_window();
      "reg_drop": run_reg_drop();
      "read_core_reset": run_read_core_reset();
      default: fail({"unknown test ", test_name});
    endcase
    finish_pass();
  end

endmodule
