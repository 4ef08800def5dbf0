// Start of a dwell-end pass, bound into every dwell_end instance
// The load of the pass registers in dwell_end (set_q, prf_q, pair_q,
// beam_q) is qualified with state_q == IDLE. That qualifier matters only if
// pass_start can come while a pass is still waiting or running, which the
// back-pressure of stream_in must prevent.
module dwell_end_start_check (
  input logic       clk,
  input logic       rst_n,
  input logic       pass_start,
  input logic [1:0] state_q
);

  always @(posedge clk) begin
    if (rst_n && pass_start && state_q != 2'd0)
      $error("dwell_end: pass_start asserted in state %0d, not IDLE", state_q);
  end

endmodule

bind dwell_end dwell_end_start_check u_start_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .pass_start (pass_start),
  .state_q    (state_q)
);
