// Four-state watch on the control outputs of crocoite_pws, under the traffic of one case
`timescale 1ns/1ps

module xcheck_tb;

  tb_crocoite u_bench ();

  localparam int SIGNALS = 6;
  localparam string NAMES [SIGNALS] = '{"smp_ready", "alert_valid", "alert_last", "refl_out_valid", "pready", "pslverr"};

  logic [SIGNALS-1:0] control;
  assign control = {u_bench.pslverr, u_bench.pready, u_bench.refl_out_valid, u_bench.alert_last,
                    u_bench.alert_valid, u_bench.smp_ready};

  int unsigned cycle_target = 5000;
  initial void'($value$plusargs("xcheck_cycles=%d", cycle_target));

  // The watch starts once both resets have been asserted
  bit core_reset_seen = 1'b0;
  bit bus_reset_seen = 1'b0;
  bit armed = 1'b0;
  always @(negedge u_bench.rst_n) core_reset_seen = 1'b1;
  always @(negedge u_bench.presetn) bus_reset_seen = 1'b1;

  int unsigned clk_cycles = 0;
  int unsigned pclk_cycles = 0;
  int unsigned edges = 0;
  int unsigned unknown_edges [SIGNALS];
  realtime first_unknown [SIGNALS];

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_edges[index] = 0;
      first_unknown[index] = 0.0;
    end
  end

  // Every edge of either clock, rising and falling
  always @(u_bench.clk or u_bench.pclk) begin
    if (!armed && core_reset_seen && bus_reset_seen)
      armed = 1'b1;
    if (armed) begin
      edges++;
      for (int index = 0; index < SIGNALS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_edges[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("XCHECK %s is unknown at %0.1f ns", NAMES[index], $realtime);
          end
          unknown_edges[index]++;
        end
      end
    end
  end

  always @(posedge u_bench.clk) begin
    if (armed) begin
      clk_cycles++;
      if (clk_cycles >= cycle_target)
        $finish;
    end
  end

  always @(posedge u_bench.pclk) begin
    if (armed)
      pclk_cycles++;
  end

  final begin
    int failed;
    failed = 0;
    $display("XCHECK edges %0d clk_cycles %0d pclk_cycles %0d alert_words %0d samples %0d apb_transfers %0d",
             edges, clk_cycles, pclk_cycles, u_bench.alert_words, u_bench.samples, u_bench.apb_transfers);
    for (int index = 0; index < SIGNALS; index++) begin
      $display("XCHECK signal %s unknown_edges %0d first %0.1f", NAMES[index], unknown_edges[index],
               first_unknown[index]);
      if (unknown_edges[index] != 0)
        failed++;
    end
    if (!armed)
      $display("XCHECK FAIL: the resets were never seen");
    else if (failed != 0)
      $display("XCHECK FAIL: %0d control outputs were unknown at some edge", failed);
    else
      $display("XCHECK PASS");
  end

endmodule
