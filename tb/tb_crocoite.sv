// Self-checking top-level testbench of crocoite_pws
`timescale 1ns/1ps

module tb_crocoite;

  // Clocks
  real period_ns = 12.5;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  // +clk_ns overrides the period that sign-off passes, for runs at another clock ratio
  initial begin
    real clk_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("clk_ns=%f", clk_ns))
      period_ns = clk_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk rises at 7.3 ns and every 40 ns after, so none of its edges meets an edge of a 12.5 ns clk
  initial begin
    #7.3;
    forever begin
      pclk = 1'b1;
      #20.0;
      pclk = 1'b0;
      #20.0;
    end
  end

  // Design ports
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [31:0]  smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic         smp_first = 1'b0;
  logic [14:0]  smp_tag = '0;
  logic [127:0] refl_in_data = '0;
  logic         refl_in_valid = 1'b0;
  logic [7:0]   refl_in_side = '0;
  logic [127:0] refl_out_data;
  logic         refl_out_valid;
  logic [7:0]   refl_out_side;
  logic [31:0]  alert_data;
  logic         alert_valid;
  logic         alert_last;
  logic         alert_ready = 1'b0;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  crocoite_pws dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_first      (smp_first),
    .smp_tag        (smp_tag),
    .refl_in_data   (refl_in_data),
    .refl_in_valid  (refl_in_valid),
    .refl_in_side   (refl_in_side),
    .refl_out_data  (refl_out_data),
    .refl_out_valid (refl_out_valid),
    .refl_out_side  (refl_out_side),
    .alert_data     (alert_data),
    .alert_valid    (alert_valid),
    .alert_last     (alert_last),
    .alert_ready    (alert_ready),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h4350_5753;

  localparam int STALL_LIMIT = 100000;
  localparam int POLL_LIMIT = 100000;
  localparam int READY_LIMIT = 1000;
  localparam int DRAIN_LIMIT = 50000;
  localparam int TAIL_CYCLES = 2000;
  localparam int ERROR_LIMIT = 10;

  // Run state and verdict
  longint unsigned cycle = 0;
  longint unsigned cycle_limit = 20000000;
  bit armed = 1'b0;
  bit finished = 1'b0;
  int errors = 0;
  string first_error = "";
  longint unsigned first_error_cycle = 0;
  string test_name = "";
  string case_folder = "tests/cases";
  int stim_line = 0;
  string stim_text = "";

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b1;
  end

  task automatic report_error(input string text);
    if (!finished) begin
      if (errors < ERROR_LIMIT)
        $display("ERROR cycle %0d: %s", cycle, text);
      if (errors == 0) begin
        first_error = text;
        first_error_cycle = cycle;
      end
      errors++;
    end
  endtask

  // Seeded generators, one per stream, so that one stream does not move another
  int unsigned seed = 1;
  logic [31:0] sample_noise = 32'h1;
  logic [31:0] ready_noise = 32'h1;
  logic [31:0] bus_noise = 32'h1;
  logic [31:0] apb_noise = 32'h1;

  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    sample_noise = shuffle(32'h6d2b_79f5 ^ seed);
    ready_noise = shuffle(32'h3c6e_f372 ^ (seed * 3));
    bus_noise = shuffle(32'ha54f_f53a ^ (seed * 5));
    apb_noise = shuffle(32'h510e_527f ^ (seed * 7));
  end

  // Expected alert words, split into epochs at core resets
  logic [31:0] expected_data [$];
  logic        expected_last [$];
  int          expected_line [$];
  int          epoch_end [$];
  string       figure_name [$];
  int          figure_value [$];

  // Tokens of the line just read
  string words [$];

  function automatic void split_words(input string text);
    int start;
    byte letter;
    start = -1;
    words.delete();
    for (int i = 0; i <= text.len(); i++) begin
      letter = (i < text.len()) ? text.getc(i) : 8'd32;
      if (letter == 8'd32 || letter == 8'd9 || letter == 8'd10 || letter == 8'd13) begin
        if (start >= 0)
          words.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic string trimmed(input string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text.getc(last) == 8'd10 || text.getc(last) == 8'd13))
      last--;
    return (last < 0) ? "" : text.substr(0, last);
  endfunction

  function automatic logic [31:0] hex_word(input int index);
    return words[index].atohex();
  endfunction

  // A response field of x is not checked (-1)
  function automatic int response_word(input int index);
    if (words[index] == "x" || words[index] == "X")
      return -1;
    return words[index].atohex();
  endfunction

  task automatic read_expected(input string path);
    int file;
    int number;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", path));
      return;
    end
    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      split_words(line);
      if (words.size() == 0 || words[0].getc(0) == "#") begin
        // comment or blank line
      end else if (words[0] == "O" && words.size() == 3) begin
        expected_data.push_back(hex_word(1));
        expected_last.push_back(hex_word(2) != 0);
        expected_line.push_back(number);
      end else if (words[0] == "B" && words.size() == 1) begin
        epoch_end.push_back(expected_data.size());
      end else if (words[0] == "F" && words.size() == 3) begin
        figure_name.push_back(words[1]);
        figure_value.push_back(words[2].atohex());
      end else begin
        report_error($sformatf("%s line %0d not understood: %s", path, number, trimmed(line)));
      end
    end
    epoch_end.push_back(expected_data.size());
    $fclose(file);
  endtask

  // Alert stream monitor
  int core_resets = 0;
  int epoch = 0;
  int position = 0;
  bit alert_broken = 1'b0;
  bit alert_waiting = 1'b0;
  logic [32:0] alert_offered = '0;
  int alert_words = 0;
  longint unsigned alert_progress = 0;

  function automatic int epoch_begin(input int index);
    return (index == 0) ? 0 : epoch_end[index - 1];
  endfunction

  always @(posedge clk) begin
    if (armed && !finished) begin
      if (epoch != core_resets && core_resets < epoch_end.size()) begin
        epoch = core_resets;
        position = epoch_begin(core_resets);
      end

      if ($isunknown(alert_valid))
        report_error("alert_valid is unknown");
      if (!rst_n && alert_valid)
        report_error("alert_valid is high while rst_n is low");

      // an offered word stays, unchanged, until it is taken
      if (alert_waiting && rst_n && (alert_valid !== 1'b1 || {alert_last, alert_data} !== alert_offered))
        report_error($sformatf("alert word %h last %b was withdrawn or changed before it was taken (now valid %b, %h last %b)",
                               alert_offered[31:0], alert_offered[32], alert_valid, alert_data, alert_last));
      alert_waiting = rst_n && alert_valid && !alert_ready;
      alert_offered = {alert_last, alert_data};

      if (alert_valid && alert_ready) begin
        alert_words++;
        alert_progress = cycle;
        if (alert_broken) begin
          // ignore the rest after the first mismatch
        end else if (core_resets >= epoch_end.size()) begin
          report_error($sformatf("alert word %h last %b after core reset %0d, which the expected file does not mark",
                                 alert_data, alert_last, core_resets));
          alert_broken = 1'b1;
        end else if (position >= epoch_end[epoch]) begin
          report_error($sformatf("extra alert word %h last %b in epoch %0d, after all %0d expected words",
                                 alert_data, alert_last, epoch, epoch_end[epoch] - epoch_begin(epoch)));
          alert_broken = 1'b1;
        end else if ($isunknown({alert_data, alert_last}) || alert_data != expected_data[position]
                     || alert_last != expected_last[position]) begin
          report_error($sformatf("alert word %0d of epoch %0d (expected file line %0d): expected %h last %b, received %h last %b",
                                 position - epoch_begin(epoch), epoch, expected_line[position],
                                 expected_data[position], expected_last[position], alert_data, alert_last));
          alert_broken = 1'b1;
        end else begin
          position++;
        end
      end
    end
  end

  // alert_ready: 0 always high, 1 high with probability arg/256, 2 low
  int ready_mode = 0;
  int ready_chance = 0;

  always @(negedge clk) begin
    ready_noise = shuffle(ready_noise);
    case (ready_mode)
      0: alert_ready = 1'b1;
      1: alert_ready = (ready_noise[15:8] < ready_chance);
      default: alert_ready = 1'b0;
    endcase
  end

  // Sample port rules and pulse timing
  bit sample_taken = 1'b0;
  int samples = 0;
  int pulse_gates = 0;
  int first_gates = 0;
  longint unsigned sample_progress = 0;
  bit pulse_steady = 1'b0;
  bit pulse_seen = 1'b0;
  longint unsigned pulse_start = 0;
  longint unsigned pulse_cycles = 0;
  int pulse_intervals = 0;

  always @(posedge clk) begin
    sample_taken <= smp_valid && smp_ready;
    if (armed && !finished) begin
      if ($isunknown(smp_ready))
        report_error("smp_ready is unknown");
      if (!rst_n && smp_ready)
        report_error("smp_ready is high while rst_n is low");
      if (!rst_n && smp_valid && smp_ready)
        report_error("a sample was taken while rst_n is low");

      // once a pulse has begun, smp_ready stays high until its 256th gate
      if (rst_n && pulse_gates > 0 && pulse_gates < 256 && smp_ready !== 1'b1)
        report_error($sformatf("smp_ready fell after gate %0d of a pulse", pulse_gates - 1));
      if (!rst_n)
        pulse_gates = 0;
      else if (smp_valid && smp_ready && smp_first)
        pulse_gates = 1;
      else if (smp_valid && smp_ready && pulse_gates > 0)
        pulse_gates++;

      if (smp_valid && smp_ready) begin
        samples++;
        sample_progress = cycle;
      end

      // A pulse interval counts only while the source offers every cycle and alert_ready stays high
      if (smp_valid && smp_ready && smp_first) begin
        first_gates++;
        if (pulse_seen && pulse_steady && alert_ready && rst_n) begin
          pulse_intervals++;
          if (cycle - pulse_start > pulse_cycles)
            pulse_cycles = cycle - pulse_start;
        end
        pulse_seen = 1'b1;
        pulse_steady = 1'b1;
        pulse_start = cycle;
      end else if (!smp_valid || !alert_ready || !rst_n) begin
        pulse_steady = 1'b0;
      end
    end
  end

  // Reflectivity bus driver
  always @(negedge clk) begin
    bus_noise = shuffle(bus_noise);
    refl_in_valid = (bus_noise[3:0] < 4'd11);
    refl_in_side = bus_noise[15:8];
    for (int part = 0; part < 4; part++) begin
      bus_noise = shuffle(bus_noise);
      refl_in_data[32 * part +: 32] = bus_noise;
    end
  end

  // Reflectivity bus checker: every word taken at edge k must drive the east ports after edge k+1.
  // Words near a core reset may be lost, because reset_sync holds the core for two edges after rst_n rises.
  logic         sent_valid [8];
  logic [127:0] sent_data [8];
  logic [7:0]   sent_side [8];
  logic         sent_in_reset [8];
  int refl_words = 0;
  int refl_latency_max = 0;
  bit refl_held = 1'b0;
  logic [127:0] refl_held_data = '0;
  logic [7:0]   refl_held_side = '0;

  initial begin
    for (int slot = 0; slot < 8; slot++) begin
      sent_valid[slot] = 1'b0;
      sent_data[slot] = '0;
      sent_side[slot] = '0;
      sent_in_reset[slot] = 1'b1;
    end
  end

  function automatic bit reset_near(input longint unsigned taken);
    bit near;
    near = 1'b0;
    for (int offset = -2; offset <= 1; offset++)
      near = near || sent_in_reset[(taken + offset) % 8];
    return near;
  endfunction

  task automatic check_bus(input longint unsigned edge_now);
    int latency;
    longint unsigned taken;
    latency = 0;
    if ($isunknown(refl_out_valid))
      report_error("refl_out_valid is unknown");
    if (!rst_n && refl_out_valid)
      report_error("refl_out_valid is high while rst_n is low");

    // The east data stages load only with a valid word. A word cut off by rst_n stays
    // on the pins without refl_out_valid, so the reference is taken again during a reset.
    if (rst_n && !refl_out_valid && refl_held && {refl_out_data, refl_out_side} !== {refl_held_data, refl_held_side})
      report_error($sformatf("refl_out changed to data %h side %h while refl_out_valid is low", refl_out_data, refl_out_side));
    if (refl_out_valid === 1'b1 || !rst_n) begin
      refl_held = 1'b1;
      refl_held_data = refl_out_data;
      refl_held_side = refl_out_side;
    end

    if (refl_out_valid) begin
      for (int back = 6; back >= 1; back--) begin
        taken = edge_now - back;
        if (sent_valid[taken % 8] && sent_data[taken % 8] == refl_out_data && sent_side[taken % 8] == refl_out_side)
          latency = back;
      end
      if (latency == 0) begin
        report_error($sformatf("refl_out carries data %h side %h, which no recent input word had",
                               refl_out_data, refl_out_side));
      end else begin
        refl_words++;
        if (latency > refl_latency_max)
          refl_latency_max = latency;
        if (latency != 2)
          report_error($sformatf("refl word %h arrived after %0d edges, not 2", refl_out_data, latency));
      end
    end

    taken = edge_now - 2;
    if (sent_valid[taken % 8] && rst_n && !reset_near(taken) && latency != 2)
      report_error($sformatf("refl word %h side %h taken at cycle %0d did not arrive after two edges",
                             sent_data[taken % 8], sent_side[taken % 8], taken));
  endtask

  always @(posedge clk) begin
    sent_valid[cycle % 8] <= refl_in_valid;
    sent_data[cycle % 8] <= refl_in_data;
    sent_side[cycle % 8] <= refl_in_side;
    sent_in_reset[cycle % 8] <= !rst_n;
    if (armed && !finished && cycle >= 8)
      check_bus(cycle);
  end

  // APB master
  bit apb_busy = 1'b0;
  realtime apb_end_time = -1.0;
  bit apb_complete = 1'b0;
  logic [31:0] apb_read = '0;
  logic apb_error = 1'b0;
  int apb_transfers = 0;
  longint unsigned apb_progress = 0;

  always @(posedge pclk) begin
    apb_complete <= psel && penable && pready;
    apb_read <= prdata;
    apb_error <= pslverr;
    if (armed && presetn && psel && penable && $isunknown({pready, pslverr}))
      report_error("pready or pslverr is unknown in an access phase");
  end

  int core_release_edges = 0;

  always @(posedge pclk) begin
    if (!rst_n)
      core_release_edges <= 0;
    else if (core_release_edges < 8)
      core_release_edges <= core_release_edges + 1;
  end

  // The bridge leaves reset two pclk edges after presetn rises, so pready and pslverr can
  // first be high at the fourth edge. prdata changes only at an edge that raises pready.
  bit bus_reset_seen = 1'b0;
  int bus_release_edges = 0;
  logic [31:0] prdata_held;

  always @(posedge pclk) begin
    if (!presetn) begin
      bus_reset_seen <= 1'b1;
      bus_release_edges <= 0;
    end else if (bus_release_edges < 8) begin
      bus_release_edges <= bus_release_edges + 1;
    end
    if (bus_reset_seen && !finished && (!presetn || bus_release_edges < 3) && (pready !== 1'b0 || pslverr !== 1'b0))
      report_error($sformatf("pready %b pslverr %b at pclk edge %0d after presetn rose, before the bridge left reset",
                             pready, pslverr, presetn ? bus_release_edges + 1 : 0));
  end

  always @(negedge pclk) begin
    if (bus_reset_seen && !finished && presetn && bus_release_edges >= 3 && prdata !== prdata_held && pready !== 1'b1)
      report_error($sformatf("prdata changed from %h to %h without pready", prdata_held, prdata));
    prdata_held = prdata;
  end

  function automatic string access_name(input bit write);
    return write ? string'("write") : string'("read");
  endfunction

  // One transfer. With at_once set, the caller has claimed the bus and the setup phase starts now,
  // not at the next pclk fall. done is 0 when presetn cut the transfer off.

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit at_once,
                              output logic [31:0] read_data, output logic error, output bit done);
    int waits;
    done = 1'b0;
    read_data = '0;
    error = 1'b0;
    if (!at_once) begin
      while (apb_busy || !presetn)
        @(negedge pclk);
      apb_busy = 1'b1;
      // One access in four that follows another at once keeps psel high, so that its
      // setup phase is the cycle after the last access phase.
      apb_noise = shuffle(apb_noise);
      if ($realtime != apb_end_time || apb_noise[3:2] != 2'd0) begin
        @(negedge pclk);
        if (apb_noise[1:0] == 2'd0)
          @(negedge pclk);
      end
    end

    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    apb_noise = shuffle(apb_noise);
    pwdata = write ? data : apb_noise;
    @(posedge pclk);
    @(negedge pclk);
    penable = 1'b1;

    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (presetn && !apb_complete && waits < READY_LIMIT);

    if (!presetn) begin
      $display("cycle %0d: APB %s of %h cut off by presetn", cycle, access_name(write), address);
    end else if (!apb_complete) begin
      report_error($sformatf("APB %s of %h got no pready within %0d pclk cycles", access_name(write), address, READY_LIMIT));
    end else begin
      done = 1'b1;
      read_data = apb_read;
      error = apb_error;
      apb_transfers++;
      apb_progress = cycle;
    end

    psel = 1'b0;
    penable = 1'b0;
    apb_noise = shuffle(apb_noise);
    paddr = apb_noise[11:0];
    pwdata = shuffle(apb_noise);
    apb_end_time = $realtime;
    apb_busy = 1'b0;
  endtask

  task automatic apb_check(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask,
                           input int response, input bit at_once, input string where);
    logic [31:0] read_data;
    logic error;
    bit done;
    apb_transfer(write, address, data, at_once, read_data, error, done);
    if (done) begin
      if (response >= 0 && error !== response[0])
        report_error($sformatf("%s: APB %s of %h gave pslverr %b, expected %0d", where, access_name(write),
                               address, error, response));
      if (!write && (read_data & mask) !== (data & mask))
        report_error($sformatf("%s: APB read of %h gave %h, expected %h under mask %h", where, address,
                               read_data, data, mask));
    end
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string where);
    logic [31:0] read_data;
    logic error;
    bit done;
    longint unsigned start;
    start = cycle;
    forever begin
      apb_transfer(1'b0, address, 32'h0, 1'b0, read_data, error, done);
      if (done && !error && (read_data & mask) == value)
        break;
      if (cycle - start > POLL_LIMIT || finished) begin
        report_error($sformatf("%s: %h & %h never read %h within %0d cycles (last %h, pslverr %b)", where, address,
                               mask, value, POLL_LIMIT, read_data, error));
        break;
      end
    end
  endtask

  // Sample driver
  bit on_fall = 1'b0;
  bit stimulus_done = 1'b0;
  longint unsigned stim_progress = 0;

  task automatic offer_junk();
    sample_noise = shuffle(sample_noise);
    smp_data = sample_noise;
    sample_noise = shuffle(sample_noise);
    smp_first = sample_noise[0];
    smp_tag = sample_noise[15:1];
  endtask

  task automatic send_sample(input logic [31:0] data, input logic first, input logic [14:0] tag, input int gap);
    if (!on_fall)
      @(negedge clk);
    on_fall = 1'b1;
    repeat (gap) begin
      smp_valid = 1'b0;
      offer_junk();
      @(negedge clk);
    end
    smp_valid = 1'b1;
    smp_data = data;
    smp_first = first;
    smp_tag = tag;
    do
      @(negedge clk);
    while (!sample_taken && !finished);
    smp_valid = 1'b0;
    offer_junk();
  endtask

  // rst_n falls and rises between clk edges. The source offers junk meanwhile, which must never be taken.
  task automatic pull_core_reset(input int cycles);
    if (!on_fall)
      @(negedge clk);
    on_fall = 1'b1;
    rst_n = 1'b0;
    repeat ((cycles < 1) ? 1 : cycles) begin
      smp_valid = 1'b1;
      offer_junk();
      @(negedge clk);
    end
    rst_n = 1'b1;
    smp_valid = 1'b0;
    offer_junk();
  endtask

  task automatic pull_bus_reset(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat ((cycles < 1) ? 1 : cycles)
      @(negedge pclk);
    presetn = 1'b1;
  endtask

  // A write that runs beside the stimulus lines after it, with its response not checked
  task automatic write_behind(input logic [11:0] address, input logic [31:0] data, input string where);
    fork
      apb_check(1'b1, address, data, 32'h0, -1, 1'b0, where);
    join_none
  endtask

  // Access in the first pclk cycle after a reset ends. Another access still on the bus makes it wait.
  task automatic read_after_reset(input bit core);
    int line;
    bit at_once;
    line = stim_line;
    at_once = !apb_busy;
    if (at_once)
      apb_busy = 1'b1;
    else
      $display("cycle %0d: the bus is busy, so the read after the reset of line %0d waits", cycle, line);
    fork
      if (core) begin
        apb_check(1'b0, ADDR_STATUS, 32'h0, 32'hffff_ffff, 1, at_once, $sformatf("STATUS read after the core reset of line %0d", line));
        // The answer is still pslverr for a setup phase that ends at the fourth pclk edge after rst_n rises
        if (at_once && core_release_edges < 3) begin
          apb_busy = 1'b1;
          while (core_release_edges < 3)
            @(negedge pclk);
          apb_check(1'b0, ADDR_STATUS, 32'h0, 32'hffff_ffff, 1, 1'b1,
                    $sformatf("STATUS read at the fourth pclk edge after the core reset of line %0d", line));
        end
      end else
        apb_check(1'b0, ADDR_ID, ID_VALUE, 32'hffff_ffff, 0, at_once, $sformatf("ID read after the bus reset of line %0d", line));
    join_none
  endtask

  function automatic bit drained();
    return epoch == epoch_end.size() - 1 && core_resets == epoch && position == epoch_end[epoch];
  endfunction

  task automatic finish_stimulus();
    longint unsigned start;
    ready_mode = 0;
    if (!on_fall)
      @(negedge clk);
    on_fall = 1'b1;
    start = cycle;
    while (!drained() && !alert_broken && !finished && cycle - ((alert_progress > start) ? alert_progress : start) < DRAIN_LIMIT)
      @(negedge clk);
    if (!drained() && !alert_broken && !finished)
      report_error($sformatf("only %0d of %0d expected alert words of the last epoch arrived, none in the last %0d cycles",
                             position - epoch_begin(epoch), epoch_end[epoch] - epoch_begin(epoch), DRAIN_LIMIT));
    repeat (TAIL_CYCLES)
      @(negedge clk);
    if (core_resets != epoch_end.size() - 1)
      report_error($sformatf("the stimulus applied %0d core resets, the expected file marks %0d",
                             core_resets, epoch_end.size() - 1));
  endtask

  task automatic run_stimulus(input string path);
    int file;
    string line;
    string where;
    bit ended;
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", path));
      return;
    end
    ended = 1'b0;
    while (!ended && !finished && $fgets(line, file) > 0) begin
      stim_line++;
      split_words(line);
      if (words.size() == 0 || words[0].getc(0) == "#")
        continue;
      stim_text = trimmed(line);
      where = $sformatf("stimulus line %0d", stim_line);

      if (words[0] == "S" && words.size() == 5) begin
        send_sample(hex_word(1), hex_word(2) != 0, hex_word(3), hex_word(4));
      end else if (words[0] == "W" && words.size() == 4) begin
        apb_check(1'b1, hex_word(1), hex_word(2), 32'h0, response_word(3), 1'b0, where);
        on_fall = 1'b0;
      end else if (words[0] == "V" && words.size() == 3) begin
        write_behind(hex_word(1), hex_word(2), where);
      end else if (words[0] == "R" && words.size() == 5) begin
        apb_check(1'b0, hex_word(1), hex_word(2), hex_word(3), response_word(4), 1'b0, where);
        on_fall = 1'b0;
      end else if (words[0] == "P" && words.size() == 4) begin
        apb_poll(hex_word(1), hex_word(2), hex_word(3), where);
        on_fall = 1'b0;
      end else if (words[0] == "A" && words.size() == 3) begin
        ready_mode = hex_word(1);
        ready_chance = hex_word(2);
      end else if (words[0] == "X" && words.size() == 2) begin
        core_resets++;
        pull_core_reset(hex_word(1));
        read_after_reset(1'b1);
      end else if (words[0] == "Y" && words.size() == 2) begin
        pull_bus_reset(hex_word(1));
        read_after_reset(1'b0);
        on_fall = 1'b0;
      end else if (words[0] == "D" && words.size() == 2) begin
        if (!on_fall)
          @(negedge clk);
        on_fall = 1'b1;
        repeat (hex_word(1)) begin
          stim_progress = cycle;
          @(negedge clk);
        end
      end else if (words[0] == "E" && words.size() == 1) begin
        ended = 1'b1;
      end else begin
        report_error($sformatf("%s not understood: %s", path, stim_text));
        ended = 1'b1;
      end
      stim_progress = cycle;
    end
    $fclose(file);
    if (!finished)
      finish_stimulus();
    stimulus_done = !finished;
  endtask

  // Figures of the expected file, and the ones this bench measures
  task automatic check_figures(input bit workload);
    for (int index = 0; index < figure_name.size(); index++) begin
      if (figure_name[index] == "samples") begin
        if (samples != figure_value[index])
          report_error($sformatf("%0d samples were taken, the expected file counts %0d", samples, figure_value[index]));
      end else if (figure_name[index] == "words") begin
        // words of an epoch cut short by a core reset may never come
        if (epoch_end.size() == 1 ? alert_words != figure_value[index] : alert_words > figure_value[index])
          report_error($sformatf("%0d alert words were taken, the expected file counts %0d", alert_words, figure_value[index]));
      end else if (figure_name[index] == "pulse_cycles") begin
        if (pulse_intervals > 0 && pulse_cycles > figure_value[index])
          report_error($sformatf("pulse_cycles is %0d, more than %0d", pulse_cycles, figure_value[index]));
      end else if (figure_name[index] == "refl_latency") begin
        if (refl_latency_max != figure_value[index])
          report_error($sformatf("refl_latency is %0d, not %0d", refl_latency_max, figure_value[index]));
      end else begin
        $display("%s of the expected file is %0d", figure_name[index], figure_value[index]);
      end
    end

    if (workload) begin
      if (pulse_intervals == 0)
        report_error("no two pulses came back to back with alert_ready high, so pulse_cycles was not measured");
      else
        $display("FIGURE pulse_cycles %0d", pulse_cycles);
    end
    if (refl_words == 0)
      report_error("no reflectivity word was checked");
    else
      $display("FIGURE refl_latency %0d", refl_latency_max);
  endtask

  task automatic end_run();
    if (!finished) begin
      if (stimulus_done)
        check_figures(test_name == "workload");
      $display("FIGURE cycles %0d", cycle);
      $display("summary: %0d samples (%0d first gates), %0d alert words, %0d APB transfers, %0d bus words, %0d core resets",
               samples, first_gates, alert_words, apb_transfers, refl_words, core_resets);
      finished = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors, first at cycle %0d: %s", errors, first_error_cycle, first_error);
      $finish;
    end
  endtask

  // Watchdog
  // A run ends at its tenth error or 200 cycles after its first. With
  // +keep_going it runs on to the end of its stimulus, so that a check bound
  // into the design can still fire on a fault that the compare has caught.
  bit keep_going = 1'b0;

  initial
    keep_going = $test$plusargs("keep_going");

  always @(posedge clk) begin
    if (armed && !finished) begin
      if (!keep_going && (errors >= ERROR_LIMIT || (errors > 0 && cycle > first_error_cycle + 200))) begin
        end_run();
      end else if (cycle >= cycle_limit) begin
        report_error($sformatf("watchdog: run reached %0d cycles at stimulus line %0d (%s)", cycle, stim_line, stim_text));
        end_run();
      end else if (cycle > stim_progress + STALL_LIMIT && cycle > sample_progress + STALL_LIMIT
                   && cycle > alert_progress + STALL_LIMIT && cycle > apb_progress + STALL_LIMIT) begin
        report_error($sformatf("watchdog: no progress for %0d cycles at stimulus line %0d (%s)", STALL_LIMIT,
                               stim_line, stim_text));
        end_run();
      end
    end
  end

  // Before the case: the test-mode reset path, then a bus reset that ends while the core is still in reset
  task automatic reset_prologue();
    repeat (2)
      @(negedge clk);
    test_mode = 1'b1;
    rst_n = 1'b1;
    @(negedge clk);
    if (smp_ready !== 1'b1)
      report_error("with test_mode high the core did not leave reset at the first clk edge after rst_n rose");
    rst_n = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;

    repeat (4)
      @(negedge pclk);
    presetn = 1'b1;
    apb_busy = 1'b1;
    apb_check(1'b0, ADDR_ID, 32'h0, 32'hffff_ffff, 1, 1'b1, "ID read with the core in reset, at once after presetn");
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      report_error("no +test=NAME given");
    end
    void'($value$plusargs("cases=%s", case_folder));
    if (errors == 0) begin
      read_expected({case_folder, "/", test_name, ".exp"});
      $display("case %s: %0d expected alert words in %0d epochs", test_name, expected_data.size(), epoch_end.size());
    end

    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_prologue();
    presetn = 1'b0;
    fork
      pull_core_reset(8);
      pull_bus_reset(4);
    join
    repeat (10)
      @(negedge pclk);
    on_fall = 1'b0;

    if (errors == 0)
      run_stimulus({case_folder, "/", test_name, ".stim"});
    end_run();
  end

endmodule
