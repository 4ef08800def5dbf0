--- a/tb/tb_crocoite.sv
+++ b/tb/tb_crocoite.sv
@@ -95,6 +95,8 @@
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
+  localparam logic [11:0] ADDR_ALERTS = 12'h010;
+  localparam logic [11:0] ADDR_PARAMS = 12'h100;
   localparam logic [31:0] ID_VALUE = 32'h4350_5753;
 
   localparam int STALL_LIMIT = 100000;
@@ -103,6 +105,8 @@
   localparam int DRAIN_LIMIT = 50000;
   localparam int TAIL_CYCLES = 2000;
   localparam int ERROR_LIMIT = 10;
+  localparam int RAISE_WINDOW = 48;
+  localparam real QUIET_NS = 320.0;
 
   // Run state and verdict
   longint unsigned cycle = 0;
@@ -113,7 +117,10 @@
   string first_error = "";
   longint unsigned first_error_cycle = 0;
   string test_name = "";
-  string case_folder = "tests/cases";
+  string next_name = "";
+  string case_names [$];
+  string case_folder = "";
+  string stim_label = "stimulus";
   int stim_line = 0;
   string stim_text = "";
 
@@ -166,6 +173,7 @@
   logic        expected_last [$];
   int          expected_line [$];
   int          epoch_end [$];
+  int          case_taps = -1;
   string       figure_name [$];
   int          figure_value [$];
 
@@ -208,6 +216,23 @@
     return words[index].atohex();
   endfunction
 
+  function automatic void add_figure(input string name, input int value);
+    foreach (figure_name[index])
+      if (figure_name[index] == name) begin
+        figure_value[index] += value;
+        return;
+      end
+    figure_name.push_back(name);
+    figure_value.push_back(value);
+  endfunction
+
+  function automatic string source_folder(input string path);
+    for (int index = path.len() - 1; index > 0; index--)
+      if (path.getc(index) == "/")
+        return path.substr(0, index - 1);
+    return ".";
+  endfunction
+
   task automatic read_expected(input string path);
     int file;
     int number;
@@ -229,9 +254,12 @@
         expected_line.push_back(number);
       end else if (words[0] == "B" && words.size() == 1) begin
         epoch_end.push_back(expected_data.size());
+      end else if (words[0] == "F" && words.size() == 3 && words[1] == "taps") begin
+        if (case_taps >= 0 && case_taps != words[2].atohex())
+          report_error($sformatf("%s is for %0d taps, the case before it for %0d", path, words[2].atohex(), case_taps));
+        case_taps = words[2].atohex();
       end else if (words[0] == "F" && words.size() == 3) begin
-        figure_name.push_back(words[1]);
-        figure_value.push_back(words[2].atohex());
+        add_figure(words[1], words[2].atohex());
       end else begin
         report_error($sformatf("%s line %0d not understood: %s", path, number, trimmed(line)));
       end
@@ -240,6 +268,23 @@
     $fclose(file);
   endtask
 
+  // Raises seen in the sector words, and the ALERTS, STATUS and parameter accesses made
+  // on an idle bus. A read whose alert bit s is set must show RAISED bit 8 + s too, unless
+  // a write of 1 to that bit may have landed since a read last showed the alert clear.
+  logic [7:0]      alert_bits_seen = '0;
+  logic [7:0]      raised_seen = '0;
+  logic [7:0]      raised_written = '0;
+  logic [7:0]      raised_cleared = '0;
+  int              raise_sector [$];
+  longint unsigned raise_cycle [$];
+  longint unsigned access_setup [$];
+  bit              access_write [$];
+  logic [11:0]     access_address [$];
+  logic [31:0]     access_value [$];
+  bit              access_error [$];
+  logic [7:0]      access_raised [$];
+  bit              access_answered [$];
+
   // Alert stream monitor
   int core_resets = 0;
   int epoch = 0;
@@ -273,6 +318,22 @@
       alert_waiting = rst_n && alert_valid && !alert_ready;
       alert_offered = {alert_last, alert_data};
 
+      if (!rst_n) begin
+        alert_bits_seen = '0;
+        raised_seen = '0;
+        raised_written = '0;
+        raised_cleared = '0;
+      end
+      if (alert_valid && alert_ready && alert_last && alert_data[31:30] == 2'b10) begin
+        for (int sector = 0; sector < 8; sector++)
+          if (alert_data[8 + sector] && !alert_bits_seen[sector]) begin
+            raise_sector.push_back(sector);
+            raise_cycle.push_back(cycle);
+            raised_seen[sector] = 1'b1;
+          end
+        alert_bits_seen = alert_data[15:8];
+      end
+
       if (alert_valid && alert_ready) begin
         alert_words++;
         alert_progress = cycle;
@@ -512,12 +573,148 @@
     return write ? string'("write") : string'("read");
   endfunction
 
+  // Every ALERTS access. A write cut off by presetn may have been applied, so it counts as a clear.
+  task automatic note_alerts(input bit write, input logic [31:0] value, input logic error, input bit done,
+                             input bit quiet, input longint unsigned setup_cycle);
+    if (write && (!done || !error)) begin
+      raised_cleared |= value[15:8];
+      raised_written |= value[15:8];
+    end
+    if (!done || error)
+      return;
+    if (!write) begin
+      if ((value[7:0] & ~value[15:8] & ~raised_cleared) != 8'h00)
+        report_error($sformatf("ALERTS read %h: alert bits %h without their RAISED bits", value,
+                               value[7:0] & ~value[15:8] & ~raised_cleared));
+      raised_cleared &= value[7:0];
+      foreach (access_answered[index])
+        if (access_write[index] && !access_answered[index]) begin
+          access_raised[index] = value[15:8];
+          access_answered[index] = 1'b1;
+        end
+    end
+    if (quiet)
+      note_access(write, ADDR_ALERTS, value, 1'b0, setup_cycle);
+  endtask
+
+  task automatic note_access(input bit write, input logic [11:0] address, input logic [31:0] value, input bit error,
+                             input longint unsigned setup_cycle);
+    access_setup.push_back(setup_cycle);
+    access_write.push_back(write);
+    access_address.push_back(address);
+    access_value.push_back(value);
+    access_error.push_back(error);
+    access_raised.push_back('0);
+    access_answered.push_back(1'b0);
+  endtask
+
+  // Lags run from the cycle in which the raising sector word was taken to the setup edge of an
+  // access. An edge is pinned when every access of its kind within the window of a raise saw the
+  // state before it up to one lag and the state after it from the next (kind 0: ALERTS reads and
+  // the raising sector's alert bit, 1: STATUS reads and SHADOW_BUSY, 2: parameter writes and
+  // their refusal while SHADOW_BUSY is set). last_before is that lag.
+  task automatic find_edge(input string where, input int kind, output int last_before, output bit pinned);
+    string what [3] = '{"ALERTS reads", "STATUS reads", "parameter writes"};
+    int lag;
+    int first_after;
+    int before_count;
+    int after_count;
+    bit of_kind;
+    bit earlier;
+    last_before = -RAISE_WINDOW - 1;
+    first_after = RAISE_WINDOW + 1;
+    before_count = 0;
+    after_count = 0;
+    foreach (raise_cycle[raise])
+      foreach (access_setup[index]) begin
+        lag = int'(longint'(access_setup[index]) - longint'(raise_cycle[raise]));
+        case (kind)
+          0: of_kind = !access_write[index] && access_address[index][11:2] == ADDR_ALERTS[11:2];
+          1: of_kind = !access_write[index] && access_address[index][11:2] == ADDR_STATUS[11:2];
+          default: of_kind = access_write[index] && access_address[index][11:6] == ADDR_PARAMS[11:6];
+        endcase
+        if (of_kind && lag >= -RAISE_WINDOW && lag <= RAISE_WINDOW) begin
+          case (kind)
+            0: earlier = !access_value[index][raise_sector[raise]];
+            1: earlier = access_value[index][1];
+            default: earlier = access_error[index];
+          endcase
+          if (earlier) begin
+            before_count++;
+            last_before = (lag > last_before) ? lag : last_before;
+          end else begin
+            after_count++;
+            first_after = (lag < first_after) ? lag : first_after;
+          end
+        end
+      end
+    pinned = before_count > 0 && after_count > 0 && last_before + 1 == first_after;
+    if (!pinned)
+      report_error($sformatf("%s: %0d %s before and %0d after the edge around %0d raises do not pin it (last before at lag %0d, first after at lag %0d)",
+                             where, before_count, what[kind], after_count, raise_cycle.size(), last_before, first_after));
+  endtask
+
+  // M line. A read shows the alert once the register file acts after the raise edge, and a write
+  // of 1 clears RAISED only then. The lag at which a write acts in the raise cycle is not taken
+  // from the reads. In the copy trials the copy that ends SHADOW_BUSY follows the raise at a fixed
+  // distance, and it is seen once by STATUS reads (the last that still shows SHADOW_BUSY samples
+  // the copy cycle) and once by parameter writes (the last one refused acts in it). The two lags
+  // differ by as much as the paths of reads and writes through the bridge. In the raise cycle the
+  // raise must win.
+  task automatic check_raise_edge(input string where);
+    int raise_read;
+    int copy_read;
+    int copy_write;
+    bit raise_pinned;
+    bit read_pinned;
+    bit write_pinned;
+    int meet;
+    int lag;
+    int writes;
+    int met;
+    bit kept;
+    find_edge(where, 0, raise_read, raise_pinned);
+    find_edge(where, 1, copy_read, read_pinned);
+    find_edge(where, 2, copy_write, write_pinned);
+    if (!raise_pinned || !read_pinned || !write_pinned)
+      return;
+    meet = raise_read + copy_write - copy_read;
+
+    writes = 0;
+    met = 0;
+    foreach (raise_cycle[raise])
+      foreach (access_setup[index]) begin
+        lag = int'(longint'(access_setup[index]) - longint'(raise_cycle[raise]));
+        if (access_write[index] && access_address[index][11:2] == ADDR_ALERTS[11:2]
+            && access_value[index][8 + raise_sector[raise]] && lag >= -RAISE_WINDOW && lag <= RAISE_WINDOW) begin
+          writes++;
+          kept = access_raised[index][raise_sector[raise]];
+          if (!access_answered[index])
+            report_error($sformatf("%s: no ALERTS read followed the write at lag %0d", where, lag));
+          else if (lag <= meet && !kept)
+            report_error($sformatf("%s: a write of 1 to RAISED bit %0d at lag %0d, no later than the raise cycle (lag %0d), cleared it",
+                                   where, 8 + raise_sector[raise], lag, meet));
+          else if (lag > meet && kept)
+            report_error($sformatf("%s: a write of 1 to RAISED bit %0d at lag %0d, after the raise cycle (lag %0d), left it set",
+                                   where, 8 + raise_sector[raise], lag, meet));
+          else if (lag == meet)
+            met++;
+        end
+      end
+    if (met == 0)
+      report_error($sformatf("%s: none of %0d writes of 1 to RAISED met a raise in its cycle (lag %0d)", where, writes, meet));
+    $display("%s: %0d raises; within %0d cycles of them the last ALERTS read without the alert is at lag %0d, the last STATUS read with SHADOW_BUSY at lag %0d and the last refused parameter write at lag %0d, so a write at lag %0d acts in the raise cycle, where %0d of %0d writes of 1 to RAISED met it",
+             where, raise_cycle.size(), RAISE_WINDOW, raise_read, copy_read, copy_write, meet, met, writes);
+  endtask
+
   // One transfer. With at_once set, the caller has claimed the bus and the setup phase starts now,
   // not at the next pclk fall. done is 0 when presetn cut the transfer off.
 
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit at_once,
                               output logic [31:0] read_data, output logic error, output bit done);
     int waits;
+    bit quiet;
+    longint unsigned setup_cycle;
     done = 1'b0;
     read_data = '0;
     error = 1'b0;
@@ -535,6 +732,7 @@
       end
     end
 
+    quiet = apb_end_time < 0.0 || $realtime - apb_end_time >= QUIET_NS;
     psel = 1'b1;
     penable = 1'b0;
     pwrite = write;
@@ -542,6 +740,7 @@
     apb_noise = shuffle(apb_noise);
     pwdata = write ? data : apb_noise;
     @(posedge pclk);
+    setup_cycle = cycle;
     @(negedge pclk);
     penable = 1'b1;
 
@@ -562,6 +761,10 @@
       apb_transfers++;
       apb_progress = cycle;
     end
+    if (address[11:2] == ADDR_ALERTS[11:2])
+      note_alerts(write, write ? data : read_data, error, done, quiet, setup_cycle);
+    else if (quiet && done && (write ? address[11:6] == ADDR_PARAMS[11:6] : (address[11:2] == ADDR_STATUS[11:2] && !error)))
+      note_access(write, address, write ? data : read_data, error, setup_cycle);
 
     psel = 1'b0;
     penable = 1'b0;
@@ -671,7 +874,9 @@
   endtask
 
   // Access in the first pclk cycle after a reset ends. Another access still on the bus makes it wait.
-  task automatic read_after_reset(input bit core);
+  // After rst_n it must end with pslverr, and a read then returns 0.
+  task automatic access_after_reset(input bit core, input bit write, input logic [11:0] address, input logic [31:0] data,
+                                    input logic [31:0] mask, input int response);
     int line;
     bit at_once;
     line = stim_line;
@@ -679,28 +884,44 @@
     if (at_once)
       apb_busy = 1'b1;
     else
-      $display("cycle %0d: the bus is busy, so the read after the reset of line %0d waits", cycle, line);
+      $display("cycle %0d: the bus is busy, so the access after the reset of line %0d waits", cycle, line);
     fork
       if (core) begin
-        apb_check(1'b0, ADDR_STATUS, 32'h0, 32'hffff_ffff, 1, at_once, $sformatf("STATUS read after the core reset of line %0d", line));
+        apb_check(write, address, 32'h0, 32'hffff_ffff, 1, at_once,
+                  $sformatf("%s of %h after the core reset of %s line %0d", access_name(write), address, stim_label, line));
         // The answer is still pslverr for a setup phase that ends at the fourth pclk edge after rst_n rises
         if (at_once && core_release_edges < 3) begin
           apb_busy = 1'b1;
           while (core_release_edges < 3)
             @(negedge pclk);
-          apb_check(1'b0, ADDR_STATUS, 32'h0, 32'hffff_ffff, 1, 1'b1,
-                    $sformatf("STATUS read at the fourth pclk edge after the core reset of line %0d", line));
+          apb_check(write, address, 32'h0, 32'hffff_ffff, 1, 1'b1,
+                    $sformatf("%s of %h at the fourth pclk edge after the core reset of %s line %0d", access_name(write),
+                              address, stim_label, line));
         end
       end else
-        apb_check(1'b0, ADDR_ID, ID_VALUE, 32'hffff_ffff, 0, at_once, $sformatf("ID read after the bus reset of line %0d", line));
+        apb_check(write, address, data, mask, response, at_once,
+                  $sformatf("%s of %h after the bus reset of %s line %0d", access_name(write), address, stim_label, line));
     join_none
   endtask
 
+  // A W or R line whose setup phase starts at this clk fall, without the random pclk waits,
+  // so that a case can place it to the cycle against the sample stream
+  task automatic access_with_stream(input bit write, input string where);
+    bit at_once;
+    at_once = !apb_busy;
+    if (at_once)
+      apb_busy = 1'b1;
+    if (write)
+      apb_check(1'b1, hex_word(1), hex_word(2), 32'h0, response_word(3), at_once, where);
+    else
+      apb_check(1'b0, hex_word(1), hex_word(2), hex_word(3), response_word(4), at_once, where);
+  endtask
+
   function automatic bit drained();
-    return epoch == epoch_end.size() - 1 && core_resets == epoch && position == epoch_end[epoch];
+    return core_resets == epoch && position == epoch_end[epoch];
   endfunction
 
-  task automatic finish_stimulus();
+  task automatic drain_epoch();
     longint unsigned start;
     ready_mode = 0;
     if (!on_fall)
@@ -710,10 +931,63 @@
     while (!drained() && !alert_broken && !finished && cycle - ((alert_progress > start) ? alert_progress : start) < DRAIN_LIMIT)
       @(negedge clk);
     if (!drained() && !alert_broken && !finished)
-      report_error($sformatf("only %0d of %0d expected alert words of the last epoch arrived, none in the last %0d cycles",
-                             position - epoch_begin(epoch), epoch_end[epoch] - epoch_begin(epoch), DRAIN_LIMIT));
+      report_error($sformatf("only %0d of %0d expected alert words of epoch %0d arrived, none in the last %0d cycles",
+                             position - epoch_begin(epoch), epoch_end[epoch] - epoch_begin(epoch), epoch, DRAIN_LIMIT));
+  endtask
+
+  // The second case of a run starts from a core reset once every word of the first has come
+  task automatic start_next_case();
+    drain_epoch();
+    core_resets++;
+    pull_core_reset(8);
+    access_after_reset(1'b1, 1'b0, ADDR_STATUS, 32'h0, 32'hffff_ffff, 1);
+    repeat (10)
+      @(negedge pclk);
+    on_fall = 1'b0;
+    stim_label = next_name;
+    stim_line = 0;
+    raise_sector.delete();
+    raise_cycle.delete();
+    access_setup.delete();
+    access_write.delete();
+    access_address.delete();
+    access_value.delete();
+    access_error.delete();
+    access_raised.delete();
+    access_answered.delete();
+  endtask
+
+  // STATUS gives the tap count of the top as elaborated, which must be the one the cases were made for
+  task automatic check_taps();
+    logic [31:0] status;
+    logic error;
+    bit done;
+    if (case_taps < 0) begin
+      report_error("the expected files give no tap count");
+      return;
+    end
+    apb_transfer(1'b0, ADDR_STATUS, 32'h0, 1'b0, status, error, done);
+    if (!done || error !== 1'b0)
+      report_error($sformatf("the STATUS read for the tap count ended with pslverr %b", error));
+    else if (status[22:20] != case_taps)
+      report_error($sformatf("STATUS gives NOTCH_TAPS = %0d, the cases are for %0d", status[22:20], case_taps));
+  endtask
+
+  // Once the last pass is done, ALERTS holds the alert bits of the last sector word, and RAISED
+  // every raise that the sector words showed since the last core reset, unless a write cleared it.
+  task automatic check_alerts_history();
+    apb_check(1'b0, ADDR_ALERTS, {16'h0, raised_seen, alert_bits_seen}, ~{16'h0, raised_written, 8'h00}, 0, 1'b0,
+              "ALERTS at the end of the run");
+    apb_check(1'b1, ADDR_ALERTS, 32'h0000_ff00, 32'h0, 0, 1'b0, "write of 1 to every RAISED bit at the end of the run");
+    apb_check(1'b0, ADDR_ALERTS, {24'h0, alert_bits_seen}, 32'hffff_ffff, 0, 1'b0, "ALERTS after RAISED was cleared");
+  endtask
+
+  task automatic finish_stimulus();
+    drain_epoch();
     repeat (TAIL_CYCLES)
       @(negedge clk);
+    if (!finished && !alert_broken)
+      check_alerts_history();
     if (core_resets != epoch_end.size() - 1)
       report_error($sformatf("the stimulus applied %0d core resets, the expected file marks %0d",
                              core_resets, epoch_end.size() - 1));
@@ -736,7 +1010,7 @@
       if (words.size() == 0 || words[0].getc(0) == "#")
         continue;
       stim_text = trimmed(line);
-      where = $sformatf("stimulus line %0d", stim_line);
+      where = $sformatf("%s line %0d", stim_label, stim_line);
 
       if (words[0] == "S" && words.size() == 5) begin
         send_sample(hex_word(1), hex_word(2) != 0, hex_word(3), hex_word(4));
@@ -748,20 +1022,39 @@
       end else if (words[0] == "R" && words.size() == 5) begin
         apb_check(1'b0, hex_word(1), hex_word(2), hex_word(3), response_word(4), 1'b0, where);
         on_fall = 1'b0;
+      end else if (words[0] == "Q" && (words.size() == 4 || words.size() == 5)) begin
+        access_with_stream(words.size() == 4, where);
+        on_fall = 1'b0;
       end else if (words[0] == "P" && words.size() == 4) begin
         apb_poll(hex_word(1), hex_word(2), hex_word(3), where);
         on_fall = 1'b0;
       end else if (words[0] == "A" && words.size() == 3) begin
         ready_mode = hex_word(1);
         ready_chance = hex_word(2);
-      end else if (words[0] == "X" && words.size() == 2) begin
+      end else if (words[0] == "X" && (words.size() == 2 || words.size() == 3)) begin
         core_resets++;
         pull_core_reset(hex_word(1));
-        read_after_reset(1'b1);
+        access_after_reset(1'b1, 1'b0, (words.size() == 3) ? hex_word(2) : ADDR_STATUS, 32'h0, 32'hffff_ffff, 1);
       end else if (words[0] == "Y" && words.size() == 2) begin
         pull_bus_reset(hex_word(1));
-        read_after_reset(1'b0);
+        access_after_reset(1'b0, 1'b0, ADDR_ID, ID_VALUE, 32'hffff_ffff, 0);
+        on_fall = 1'b0;
+      end else if (words[0] == "Y" && words.size() == 5) begin
+        pull_bus_reset(hex_word(1));
+        access_after_reset(1'b0, 1'b1, hex_word(2), hex_word(3), 32'h0, response_word(4));
         on_fall = 1'b0;
+      end else if (words[0] == "Y" && words.size() == 6) begin
+        pull_bus_reset(hex_word(1));
+        access_after_reset(1'b0, 1'b0, hex_word(2), hex_word(3), hex_word(4), response_word(5));
+        on_fall = 1'b0;
+      end else if (words[0] == "G" && words.size() == 2) begin
+        if (!on_fall)
+          @(negedge clk);
+        on_fall = 1'b1;
+        while (cycle % hex_word(1) != 0)
+          @(negedge clk);
+      end else if (words[0] == "M" && words.size() == 1) begin
+        check_raise_edge(where);
       end else if (words[0] == "D" && words.size() == 2) begin
         if (!on_fall)
           @(negedge clk);
@@ -779,9 +1072,6 @@
       stim_progress = cycle;
     end
     $fclose(file);
-    if (!finished)
-      finish_stimulus();
-    stimulus_done = !finished;
   endtask
 
   // Figures of the expected file, and the ones this bench measures
@@ -875,10 +1165,18 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       report_error("no +test=NAME given");
     end
+    void'($value$plusargs("then=%s", next_name));
+    // The cases lie beside the bench's folder, so that a patched copy of the sources runs its own
+    case_folder = {source_folder(`__FILE__), "/../tests/cases"};
     void'($value$plusargs("cases=%s", case_folder));
     if (errors == 0) begin
-      read_expected({case_folder, "/", test_name, ".exp"});
-      $display("case %s: %0d expected alert words in %0d epochs", test_name, expected_data.size(), epoch_end.size());
+      case_names.push_back(test_name);
+      if (next_name != "")
+        case_names.push_back(next_name);
+      foreach (case_names[index])
+        read_expected({case_folder, "/", case_names[index], ".exp"});
+      $display("case %s%s: %0d expected alert words in %0d epochs", test_name, (next_name != "") ? {" then ", next_name} : "",
+               expected_data.size(), epoch_end.size());
     end
 
     #1.0;
@@ -886,16 +1184,31 @@
     presetn = 1'b0;
     reset_prologue();
     presetn = 1'b0;
+    // The bus reset runs beside the shorter core reset and ends last. A join would do, but the
+    // sign-off's coverage build splits this long sequence and can leave the join apart from
+    // the fork that it waits for, which then does not compile.
     fork
-      pull_core_reset(8);
       pull_bus_reset(4);
-    join
+    join_none
+    pull_core_reset(8);
+    wait (presetn === 1'b1);
     repeat (10)
       @(negedge pclk);
+    if (errors == 0)
+      check_taps();
     on_fall = 1'b0;
 
-    if (errors == 0)
-      run_stimulus({case_folder, "/", test_name, ".stim"});
+    if (errors == 0) begin
+      foreach (case_names[index]) begin
+        if (index > 0 && !finished)
+          start_next_case();
+        if (!finished)
+          run_stimulus({case_folder, "/", case_names[index], ".stim"});
+      end
+      if (!finished)
+        finish_stimulus();
+      stimulus_done = !finished;
+    end
     end_run();
   end
 
--- a/design.json
+++ b/design.json
@@ -41,7 +41,7 @@
       "+test=fullscale",
       "+test=coherent",
       "+test=core_reset",
-      "+test=apb_resets",
+      "+test=apb_resets +then=alerts",
       "+test=params",
       "+test=framing",
       "+test=backpressure",
