// Core side of the reorder buffer: half states, hand-over and release, and the reorder reset.
module rhc_top_reorder_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // STEPS AND WRITES
  input  logic        step_start,
  input  logic [15:0] step_number,
  input  logic        last_valid,       // lane 0 slot B half word
  input  logic [7:0]  last_addr,

  // INPUT CONTROL AND STATUS
  output logic [1:0]  half_free,
  output logic        reorder_ready,
  output logic        reorder_active,
  output logic [15:0] dropped,

  // PHY SIDE
  output logic        reorder_req,
  input  logic        reorder_ack,
  input  logic        lock_lost,
  output logic        handover_toggle,
  output logic        handover_half,
  output logic [15:0] half_step0,
  output logic [15:0] half_step1,
  input  logic        release_toggle
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] HANDED = 2'd3;

  // SYNCHRONIZERS
  logic ack_sync;
  logic lost_sync;
  logic release_sync;

  rhc_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (reorder_ack),
    .sync_out (ack_sync)
  );

  rhc_sync u_lost_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (lock_lost),
    .sync_out (lost_sync)
  );

  rhc_sync u_release_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (release_toggle),
    .sync_out (release_sync)
  );

  // REORDER RESET HANDSHAKE
  // A core reset starts in the request phase, so both sides of the buffer are reset together.
  logic reorder_wait;
  logic reset_done;

  assign reset_done = reorder_wait & ~ack_sync;
  assign reorder_active = reorder_req | reorder_wait;
  assign reorder_ready = ~reorder_active & ~lost_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reorder_req <= 1'b1;
      reorder_wait <= 1'b0;
    end else begin
      if (!reorder_active && lost_sync) begin
        reorder_req <= 1'b1;
      end else if (reorder_req && ack_sync) begin
        reorder_req <= 1'b0;
        reorder_wait <= 1'b1;
      end else if (reset_done) begin
        reorder_wait <= 1'b0;
      end
    end
  end

  // LAST HALF WORD OF A STEP
  logic last_seen;
  logic last_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_seen <= 1'b0;
    end else begin
      last_seen <= last_valid & (last_addr[6:0] == 7'h7F);
    end
    last_half <= last_addr[7];
  end

  // RELEASE AND HAND-OVER EVENTS
  // Releases are still taken during the handshake, so a frame that went out whole before
  // the PHY side stopped is not counted as dropped. Only one half is handed over at a time.
  logic [1:0] half_state [2];
  logic       release_seen;
  logic       release_event;
  logic       outstanding;
  logic       handover;
  logic       handover_next_half;

  assign release_event = (release_sync != release_seen) & outstanding;
  assign handover = ~outstanding & ~reorder_active & ((half_state[0] == FULL) | (half_state[1] == FULL));
  assign handover_next_half = (half_state[0] != FULL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_seen <= 1'b0;
      outstanding <= 1'b0;
      handover_toggle <= 1'b0;
    end else begin
      release_seen <= release_sync;
      if (handover) begin
        outstanding <= 1'b1;
        handover_toggle <= ~handover_toggle;
      end else if (release_event || reset_done) begin
        outstanding <= 1'b0;
      end
    end
  end

  // HALF STATES
  logic [1:0] half_state_next [2];
  logic       step_half;

  assign step_half = step_number[0];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_state_next[h] = half_state[h];
      if (reset_done) begin
        half_state_next[h] = FREE;
      end else if (step_start && step_half == 1'(h)) begin
        half_state_next[h] = FILLING;
      end else if (last_seen && last_half == 1'(h) && half_state[h] == FILLING) begin
        half_state_next[h] = FULL;
      end else if (handover && handover_next_half == 1'(h)) begin
        half_state_next[h] = HANDED;
      end else if (release_event && handover_half == 1'(h)) begin
        half_state_next[h] = FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_state[0] <= FREE;
      half_state[1] <= FREE;
    end else begin
      half_state[0] <= half_state_next[0];
      half_state[1] <= half_state_next[1];
    end
  end

  assign half_free[0] = (half_state[0] == FREE);
  assign half_free[1] = (half_state[1] == FREE);

  // STEP NUMBERS
  // A half's step number is held from its first word until its release, so the PHY side
  // reads it as held data after the hand-over toggle. The gates stay shut in reset, so a
  // core reset cannot change a number that the PHY side is taking.
  logic step_clk0;
  logic step_clk1;

  rhc_clock_gate u_step0_gate (
    .clk       (clk),
    .enable    (step_start & ~step_half),
    .test_mode (test_mode),
    .gated_clk (step_clk0)
  );

  rhc_clock_gate u_step1_gate (
    .clk       (clk),
    .enable    (step_start & step_half),
    .test_mode (test_mode),
    .gated_clk (step_clk1)
  );

  always_ff @(posedge step_clk0) begin
    half_step0 <= step_number;
  end

  always_ff @(posedge step_clk1) begin
    half_step1 <= step_number;
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      handover_half <= handover_next_half;
    end
  end

  // DROPPED STEPS
  // Every half still in use when the handshake ends held a step that was not framed whole.
  logic [1:0] dropped_now;
  logic       dropped_clk;

  assign dropped_now = {1'b0, ~half_free[0]} + {1'b0, ~half_free[1]};

  rhc_clock_gate u_dropped_gate (
    .clk       (clk),
    .enable    (reset_done | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else begin
      dropped <= dropped + {14'd0, dropped_now};
    end
  end

endmodule
