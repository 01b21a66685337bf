// Records, for the loop latency check, each cycle in which the dose source offered no word.
module rhc_lane_latency_source
  import rhc_lane_latency_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic ready
);

  longint unsigned cycle = 0;
  logic            ready_sampled = 1'b0;

  initial source_bound = 1'b1;

  // The source changes valid at the falling edge and the design changes ready at the rising
  // edge, so each is sampled at the other edge, half a cycle from its change. The cycle
  // number is the one that the lane checkers give the same clock period.
  always @(negedge clk) begin
    cycle++;
    ready_sampled = ready;
  end

  always @(posedge clk) begin
    source_gap[cycle % HISTORY] = rst_n && !valid && ready_sampled;
    source_accept[cycle % HISTORY] = rst_n && valid && ready_sampled;
    if (!rst_n) begin
      first_accept = 0;
    end else if (valid && ready_sampled && first_accept == 0) begin
      first_accept = cycle;
    end
  end

endmodule

bind kalausi_rhc rhc_lane_latency_source u_latency_source (
  .clk   (clk),
  .rst_n (rst_n),
  .valid (dose_valid),
  .ready (dose_ready)
);
