// Sequencer of the map clear sweep, the decay and convolution pass and the base broadcast.
module rhc_coarse_sequencer (
  input  logic       clk,
  input  logic       reset,
  input  logic       group_ready,
  input  logic       group_advance,
  input  logic       group_parity,
  output logic       group_accept,
  output logic       sweep,
  output logic [7:0] sweep_address,
  output logic       sweep_done,
  output logic       stream_enable,
  output logic       read_request,
  output logic [1:0] read_bank,
  output logic [7:0] read_address,
  output logic       write_request,
  output logic [1:0] write_bank,
  output logic [7:0] write_address,
  output logic       merge_request,
  output logic [3:0] merge_word,
  output logic       word_valid,
  output logic       left_edge,
  output logic       right_edge,
  output logic       broadcast,
  output logic [5:0] broadcast_column,
  output logic       set
);

  localparam int SWEEP_LAST = 255;
  localparam int PASS_WORDS = 1024;
  // A finished word leaves the window one row and one word after its row was streamed in.
  localparam int WRITE_FIRST = 17;
  localparam int STREAM_LAST = PASS_WORDS + WRITE_FIRST - 1;
  // Stage 1 is the SRAM access, 2 the read data register, 3 the stream register, 4 the
  // window and 5 to 7 the kernel. The write leaves with stage 7.
  localparam int WRITE_STAGE = 7;
  localparam int PASS_LAST = STREAM_LAST + WRITE_STAGE;
  localparam int BROADCAST_WORDS = 16;
  // The state stays until the last value has left the read stages, so that the next
  // group's set and reads never overtake it.
  localparam int BROADCAST_LAST = 4 * BROADCAST_WORDS + 2;

  typedef enum logic [1:0] {
    SWEEP,
    IDLE,
    PASS,
    BROADCAST
  } state_t;

  state_t      state;
  logic [10:0] count;
  logic [5:0]  current_row;     // cur, the row under the beam array
  logic        advance;         // the pass follows a row advance
  logic [9:0]  write_position;  // finished words of the pass

  // STATE
  assign group_accept = (state == IDLE) && group_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SWEEP;
      count <= '0;
      current_row <= '0;
      advance <= 1'b0;
      set <= 1'b0;
    end else begin
      case (state)
        SWEEP: begin
          count <= count + 11'd1;
          if (count == 11'(SWEEP_LAST)) begin
            state <= IDLE;
            count <= '0;
          end
        end
        IDLE: begin
          if (group_ready) begin
            state <= PASS;
            current_row <= current_row + 6'(group_advance);
            advance <= group_advance;
            set <= group_parity;
          end
        end
        PASS: begin
          count <= count + 11'd1;
          if (count == 11'(PASS_LAST)) begin
            state <= BROADCAST;
            count <= '0;
          end
        end
        BROADCAST: begin
          count <= count + 11'd1;
          if (count == 11'(BROADCAST_LAST)) begin
            state <= IDLE;
            count <= '0;
          end
        end
      endcase
    end
  end

  assign sweep = (state == SWEEP);
  assign sweep_address = count[7:0];
  assign sweep_done = (state != SWEEP);
  assign stream_enable = reset || (state == SWEEP) || (state == PASS);

  // READ SCHEDULE
  // The pass reads the rows in age order from cur+1, one word a cycle, and skips the row
  // that a row advance clears. The broadcast reads row cur once every four cycles.
  logic       in_pass;
  logic [5:0] row_offset;
  logic [5:0] read_row;
  logic [3:0] read_word;
  logic       fetch;
  logic       merge;
  logic       finish;
  logic       broadcast_send;
  logic       broadcast_fetch;
  logic [5:0] index;

  assign in_pass = (state == PASS);
  assign row_offset = count[9:4];
  assign fetch = in_pass && !count[10] && !(advance && (row_offset == 6'd63));
  // The group's heat joins the old row cur, the newest row or, after an advance, the one before it.
  assign merge = in_pass && !count[10] && (row_offset == {5'h1F, !advance});
  assign finish = in_pass && (count >= 11'(WRITE_FIRST)) && (count <= 11'(STREAM_LAST));
  assign broadcast_send = (state == BROADCAST) && (count < 11'(4 * BROADCAST_WORDS));
  assign broadcast_fetch = broadcast_send && (count[1:0] == 2'd0);
  assign read_row = in_pass ? (current_row + 6'd1 + row_offset) : current_row;
  assign read_word = in_pass ? count[3:0] : count[5:2];
  assign index = in_pass ? {2'b00, count[3:0]} : count[5:0];

  assign read_request = fetch || broadcast_fetch;
  assign read_bank = read_row[1:0];
  assign read_address = {read_row[5:2], read_word};

  // STAGE FLAGS
  logic [WRITE_STAGE:1] finish_stage;
  logic [3:1]           fetch_stage;
  logic [3:1]           broadcast_stage;
  logic                 merge_1;
  logic [5:0]           index_1;
  logic [5:0]           index_2;
  logic [5:0]           index_3;
  logic                 left_4;
  logic                 right_4;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_stage <= '0;
      fetch_stage <= '0;
      broadcast_stage <= '0;
      merge_1 <= 1'b0;
    end else begin
      finish_stage <= {finish_stage[WRITE_STAGE-1:1], finish};
      fetch_stage <= {fetch_stage[2:1], fetch};
      broadcast_stage <= {broadcast_stage[2:1], broadcast_send};
      merge_1 <= merge;
    end
  end

  always_ff @(posedge clk) begin
    index_1 <= index;
    index_2 <= index_1;
    index_3 <= index_2;
    // The kernel takes output word w while stream word w+1 is in the window, so output
    // word 0 meets stream word 1 and output word 15 meets the next row's word 0.
    left_4 <= (index_3[3:0] == 4'd1);
    right_4 <= (index_3[3:0] == 4'd0);
  end

  assign merge_request = merge_1;
  assign merge_word = index_1[3:0];
  assign word_valid = fetch_stage[3];
  assign left_edge = left_4;
  assign right_edge = right_4;
  assign broadcast = broadcast_stage[3];
  assign broadcast_column = index_3;

  // WRITE SCHEDULE
  logic [5:0] write_row;

  always_ff @(posedge clk) begin
    if (reset || group_accept) begin
      write_position <= '0;
    end else if (finish_stage[WRITE_STAGE]) begin
      write_position <= write_position + 10'd1;
    end
  end

  assign write_row = current_row + 6'd1 + write_position[9:4];
  assign write_request = finish_stage[WRITE_STAGE];
  assign write_bank = write_row[1:0];
  assign write_address = {write_row[5:2], write_position[3:0]};

endmodule
