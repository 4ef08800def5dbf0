--- a/rtl/alert_tracker.sv
+++ b/rtl/alert_tracker.sv
@@ -8,6 +8,7 @@
   input  logic                 trk_set,
   input  crocoite_pkg::param_t params [2],
   output logic [7:0]           alerts,
+  output logic [7:0]           raise,
   output logic [2:0]           sector_count
 );
 
@@ -15,12 +16,17 @@
   logic [3:0] count_next;
   logic [2:0] limit;
   logic       change;
+  logic       raising;
 
   // A raised sector counts passes without a hit, a quiet one counts hits.
   assign change = alerts[trk_sector] ? !trk_hit : trk_hit;
   assign limit = alerts[trk_sector] ? params[trk_set].clear_count : params[trk_set].raise_count;
   assign count_next = {1'b0, count[trk_sector]} + 4'd1;
 
+  // Strobe in the cycle whose edge sets an alert bit from 0 to 1
+  assign raising = trk_update & change & !alerts[trk_sector] & (count_next >= {1'b0, limit});
+  assign raise = raising ? 8'd1 << trk_sector : 8'd0;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       alerts <= '0;
--- a/rtl/crocoite_pws.sv
+++ b/rtl/crocoite_pws.sv
@@ -83,6 +83,7 @@
   logic [3:0]  slot_valid;
   logic [7:0]  slot_beam [4];
   logic [7:0]  alerts;
+  logic [7:0]  alert_raise;
   logic [2:0]  sector_count;
 
   apb_bridge u_apb_bridge (
@@ -132,6 +133,7 @@
     .slot_valid    (slot_valid),
     .slot_beam     (slot_beam),
     .alerts        (alerts),
+    .alert_raise   (alert_raise),
     .err_short     (err_short),
     .err_long      (err_long),
     .err_sequence  (err_sequence),
@@ -508,6 +510,7 @@
     .trk_set     (trk_set),
     .params      (params),
     .alerts      (alerts),
+    .raise       (alert_raise),
     .sector_count(sector_count)
   );
 
--- a/rtl/registers.sv
+++ b/rtl/registers.sv
@@ -33,6 +33,7 @@
   input  logic [3:0]  slot_valid,
   input  logic [7:0]  slot_beam [4],
   input  logic [7:0]  alerts,
+  input  logic [7:0]  alert_raise,
   input  logic        err_short,
   input  logic        err_long,
   input  logic        err_sequence,
@@ -176,9 +177,9 @@
   assign hit_dep = (cmd_word[9:3] == 7'h0C);
   assign hit_bias = (cmd_word[9:4] == 6'h08);
 
-  assign read_only = hit_id | hit_status | hit_alerts | hit_slots;
+  assign read_only = hit_id | hit_status | hit_slots;
   assign banked = hit_param | hit_tap | hit_dep | hit_bias;
-  assign mapped = read_only | banked | hit_ctrl | hit_errors;
+  assign mapped = read_only | banked | hit_ctrl | hit_errors | hit_alerts;
 
   // range checks on the written field values
   always_comb begin
@@ -236,6 +237,20 @@
     end
   end
 
+  // sticky raise flags of ALERTS, set wins over clear
+  logic [7:0] raised;
+  logic [7:0] raised_clear;
+
+  assign raised_clear = (write_ok & hit_alerts) ? cmd_wdata[15:8] : 8'h00;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      raised <= 8'h00;
+    end else begin
+      raised <= (raised & ~raised_clear) | alert_raise;
+    end
+  end
+
   // read data, first stage: one value per group of registers
   logic [31:0] status;
   logic [31:0] control_value;
@@ -264,7 +279,7 @@
       control_value[2:0] = errors;
     end
     if (hit_alerts) begin
-      control_value[7:0] = alerts;
+      control_value[15:0] = {raised, alerts};
     end
     if (hit_slots) begin
       control_value = {slot_beam[3], slot_beam[2], slot_beam[1], slot_beam[0]};
