// PHY side of the reorder buffer: reset handshake, half reader, 64-to-40 gearbox and framer.
module rhc_top_framer
  import rhc_pkg::*;
(
  input  logic        clk,              // phy_clk
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        pll_lock,

  // CORE SIDE
  input  logic        reorder_req,
  output logic        reorder_ack,
  output logic        lock_lost,
  input  logic        handover_toggle,
  input  logic        handover_half,
  input  logic [15:0] half_step0,
  input  logic [15:0] half_step1,
  output logic        release_toggle,

  // BANK READS
  output logic [3:0]  read_enable,
  output logic [6:0]  read_addr,
  input  logic [63:0] read_data [4],

  // PHY
  output logic [39:0] tx_data
);

  localparam logic [8:0] HEADER_COUNT = 9'd3;
  localparam logic [8:0] LAST_COUNT = HEADER_COUNT + 9'(PAYLOAD_WORDS);

  // SYNCHRONIZERS
  logic req_sync;
  logic lock_sync;
  logic handover_sync;

  rhc_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (reorder_req),
    .sync_out (req_sync)
  );

  rhc_sync u_lock_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pll_lock),
    .sync_out (lock_sync)
  );

  rhc_sync u_handover_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (handover_toggle),
    .sync_out (handover_sync)
  );

  // RESET HANDSHAKE
  // The lock-lost flag is sticky until a request answers it with the lock back, so a
  // short dip is never missed. The framer stops as soon as the loss is seen.
  logic hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_lost <= 1'b1;
      reorder_ack <= 1'b0;
    end else begin
      lock_lost <= ~lock_sync | (lock_lost & ~req_sync);
      reorder_ack <= req_sync & ~lock_lost;
    end
  end

  assign hold = ~rst_n | lock_lost | req_sync | reorder_ack;

  // FRAME SEQUENCE
  // Count 0 and 1 read the first two words, 3 is the header and 4 to 413 the payload.
  // While held, the copy follows the hand-over toggle, so a toggle that was in flight at a
  // reorder reset starts no frame. The release toggle is never reset by the handshake.
  logic        handover_seen;
  logic        start;
  logic        busy;
  logic [8:0]  count;
  logic [2:0]  offset;               // byte offset of this cycle's payload word
  logic [8:0]  read_index;
  logic        read_now;
  logic        frame_end;

  assign start = ~hold & ~busy & (handover_sync != handover_seen);
  assign frame_end = busy & (count == LAST_COUNT);
  // The window shifts after every payload word at an offset of 24 bits or more, and its
  // next word is read two cycles earlier, at the offset of two payload words later.
  assign read_now = busy & ((count < 9'd2) | ((offset + 3'd2) >= 3'd3));

  always_ff @(posedge clk) begin
    if (hold) begin
      handover_seen <= handover_sync;
      busy <= 1'b0;
      count <= 9'd0;
      offset <= 3'd0;
      read_index <= 9'd0;
    end else begin
      if (start) begin
        handover_seen <= handover_sync;
        busy <= 1'b1;
        count <= 9'd0;
        read_index <= 9'd0;
      end else if (busy) begin
        busy <= ~frame_end;
        count <= count + 9'd1;
        if (read_now) begin
          read_index <= read_index + 9'd1;
        end
        if (count == 9'd1) begin
          offset <= 3'd6;            // two payload words before word 0
        end else begin
          offset <= offset + 3'd5;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_toggle <= 1'b0;
    end else if (frame_end && !hold) begin
      release_toggle <= ~release_toggle;
    end
  end

  // HELD STEP
  logic        frame_half;
  logic [15:0] frame_step;
  logic        start_clk;

  rhc_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    frame_half <= handover_half;
    frame_step <= handover_half ? half_step1 : half_step0;
  end

  // BANK READS
  // Word m of a half sits in bank m[4:3] at row m[7:5], word m[2:0]. Reads past the
  // last word load zeros, which pad the final payload word.
  logic       read_zero;
  logic       fetch_valid;
  logic [1:0] fetch_lane;
  logic       fetch_zero;
  logic       load_valid;
  logic [1:0] load_lane;
  logic       load_zero;

  assign read_zero = read_index[8];

  always_ff @(posedge clk) begin
    if (hold) begin
      read_enable <= 4'd0;
      fetch_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        read_enable[l] <= read_now & ~read_zero & (read_index[4:3] == 2'(l));
      end
      fetch_valid <= read_now;
      load_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_addr <= {frame_half, read_index[7:5], read_index[2:0]};
      fetch_lane <= read_index[4:3];
      fetch_zero <= read_zero;
    end
    load_lane <= fetch_lane;
    load_zero <= fetch_zero;
  end

  // GEARBOX
  logic [127:0] window;              // {next word, current word}
  logic [63:0]  load_word;
  logic [39:0]  payload;
  logic         window_clk;

  assign load_word = load_zero ? 64'd0 : read_data[load_lane];

  rhc_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (load_valid | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= {load_word, window[127:64]};
  end

  always_comb begin
    payload = 40'd0;
    for (int b = 0; b < 8; b++) begin
      if (offset == 3'(b)) begin
        payload = window[8*b +: 40];
      end
    end
  end

  // PHY WORD
  always_ff @(posedge clk) begin
    if (hold || !busy) begin
      tx_data <= 40'd0;
    end else if (count == HEADER_COUNT) begin
      tx_data <= {HEADER_TAG, frame_step, HEADER_MARK};
    end else if (count > HEADER_COUNT) begin
      tx_data <= payload;
    end else begin
      tx_data <= 40'd0;
    end
  end

endmodule
