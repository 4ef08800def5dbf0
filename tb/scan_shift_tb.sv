// Scan shift bench for the stitched netlist of crocoite_pws
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;
  localparam int SEARCH = 64;
  localparam real PERIOD_NS = 50.0;
  localparam real DRIVE_NS = 10.0;
  localparam real STROBE_NS = 40.0;

  // Chain lengths from the stitch report, and the skew between the two clocks
  int length [CHAINS];
  int longest = 0;
  int shift_bits = 0;
  real clk_delay_ns = 0.0;
  real pclk_delay_ns = 0.0;
  bit setup_ok = 1'b1;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL no length for chain %0d (+length%0d=N)", chain, chain);
        setup_ok = 1'b0;
        length[chain] = 1;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    void'($value$plusargs("clk_delay_ns=%f", clk_delay_ns));
    void'($value$plusargs("pclk_delay_ns=%f", pclk_delay_ns));
    shift_bits = longest + EXTRA_BITS;
  end

  // Tester clock, and both clock ports taken from it
  logic tck = 1'b0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always @(tck) clk <= #(clk_delay_ns) tck;
  always @(tck) pclk <= #(pclk_delay_ns) tck;

  // Shift mode: both resets held released, functional inputs held low
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [127:0] refl_out_data;
  logic [7:0] refl_out_side;
  logic [31:0] alert_data;
  logic [31:0] prdata;
  logic smp_ready, refl_out_valid, alert_valid, alert_last, pready, pslverr;

  crocoite_pws dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .smp_data       (32'd0),
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .smp_first      (1'b0),
    .smp_tag        (15'd0),
    .refl_in_data   (128'd0),
    .refl_in_valid  (1'b0),
    .refl_in_side   (8'd0),
    .refl_out_data  (refl_out_data),
    .refl_out_valid (refl_out_valid),
    .refl_out_side  (refl_out_side),
    .alert_data     (alert_data),
    .alert_valid    (alert_valid),
    .alert_last     (alert_last),
    .alert_ready    (1'b0),
    .paddr          (12'd0),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .pwdata         (32'd0),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Pattern: one 32-bit xorshift stream per chain
  logic pattern [CHAINS][$];
  logic observed [CHAINS][$];

  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  // The tester clock rises every 50 ns from 50 ns on
  initial begin
    #(PERIOD_NS);
    forever begin
      tck = 1'b1;
      #(PERIOD_NS / 2.0);
      tck = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // Bit k goes in ahead of edge k + 1, and leaves a chain of length L after edge k + L
  initial begin
    logic [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    #(DRIVE_NS);
    for (int bit_index = 0; bit_index <= shift_bits; bit_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = shuffle(state[chain]);
        scan_in[chain] = state[chain][7];
        pattern[chain].push_back(state[chain][7]);
      end
      #(STROBE_NS - DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain].push_back(scan_out[chain]);
      #(PERIOD_NS - STROBE_NS + DRIVE_NS);
    end
    judge();
    $finish;
  end

  // observed[c][e] is strobed after e edges, so it must equal pattern[c][e - L]
  function automatic int mismatches(input int chain, input int delay);
    int count;
    count = 0;
    for (int edge_index = delay; edge_index < observed[chain].size(); edge_index++)
      if (observed[chain][edge_index] !== pattern[chain][edge_index - delay])
        count++;
    return count;
  endfunction

  function automatic int unknowns(input int chain, input int delay);
    int count;
    count = 0;
    for (int edge_index = delay; edge_index < observed[chain].size(); edge_index++)
      if ($isunknown(observed[chain][edge_index]))
        count++;
    return count;
  endfunction

  task automatic judge();
    int failed;
    int errors;
    int compared;
    int found;
    failed = setup_ok ? 0 : 1;
    $display("skew: clk +%0.1f ns, pclk +%0.1f ns, %0d shift cycles", clk_delay_ns, pclk_delay_ns, shift_bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, length[chain]);
      compared = observed[chain].size() - length[chain];
      if (errors == 0 && compared >= EXTRA_BITS) begin
        $display("PASS chain %0d: length %0d, %0d bits out as shifted in", chain, length[chain], compared);
      end else begin
        failed++;
        found = 0;
        for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++)
          if (delay >= 1 && delay < observed[chain].size() - EXTRA_BITS / 2 && mismatches(chain, delay) == 0)
            found = delay;
        if (found != 0)
          $display("FAIL chain %0d: length %0d expected, the pattern comes out after %0d", chain, length[chain], found);
        else
          $display("FAIL chain %0d: length %0d, %0d of %0d bits wrong (%0d unknown), no length within %0d fits",
                   chain, length[chain], errors, compared, unknowns(chain, length[chain]), SEARCH);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failed);
      $error("scan shift failed");
    end
  endtask

endmodule
