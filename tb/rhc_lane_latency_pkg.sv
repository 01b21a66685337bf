package rhc_lane_latency_pkg;

  localparam int MAX_LANES = 4;
  localparam int KEYS = 8 * 8 * 128;     // step number modulo 8, row, column
  localparam int HISTORY = 65536;        // cycles of issue history kept for each slot
  localparam int LIMIT = 14;             // history read to neighbour's sum, source gaps left out

  // DEPOSITS BY LANE, STEP, ROW AND COLUMN
  longint unsigned deposit_read [MAX_LANES][KEYS];     // cycle of the history read
  longint unsigned deposit_ready [MAX_LANES][KEYS];    // cycle of the record register
  logic [31:0]     deposit_energy [MAX_LANES][KEYS];
  longint unsigned reset_cycle [MAX_LANES];

  // ISSUE HISTORY BY LANE AND SLOT
  bit issued [MAX_LANES][2][HISTORY];

  // SOURCE HISTORY
  bit              source_bound = 1'b0;
  bit              source_gap [HISTORY];      // no word offered while the design was ready
  bit              source_accept [HISTORY];
  longint unsigned first_accept = 0;         // first transfer since the source's reset
  longint unsigned source_offset [MAX_LANES];  // cycles from a transfer to slot A's history read
  bit              offset_known [MAX_LANES];

  // RESULTS
  longint unsigned uses = 0;
  longint unsigned reported_uses = 0;
  longint unsigned gap_uses = 0;         // uses with a source gap between the two issues
  longint unsigned late_uses = 0;        // uses over the limit
  longint unsigned late_by_distance [int];
  int              worst = 0;            // source gaps left out
  int              worst_every_cycle = 0;
  int              worst_gap = 0;
  string           worst_deposit = "";
  longint unsigned worst_read = 0;
  longint unsigned worst_sum = 0;
  int              worst_deposit_gap = 0;
  longint unsigned last_read_cycle = 0;
  bit              failed = 1'b0;

  string lane_names [$];

  function automatic int lane_index(input string name);
    foreach (lane_names[i]) begin
      if (lane_names[i] == name) return i;
    end
    lane_names.push_back(name);
    return lane_names.size() - 1;
  endfunction

  function automatic int key(input logic [2:0] step, input int row, input logic [6:0] column);
    return {step, 3'(row), column};
  endfunction

endpackage
