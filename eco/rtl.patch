diff -ruN a/rtl/trk_distributor.sv b/rtl/trk_distributor.sv
--- a/rtl/trk_distributor.sv
+++ b/rtl/trk_distributor.sv
@@ -26,6 +26,7 @@
   output logic      [NUM_LANES-1:0]               beat_abandon,
   output trk_cfg_t  [NUM_LANES-1:0]               beat_cfg,
 
+  input  logic                                    stats_clear,
   output logic      [15:0]                        error_count
 );
 
@@ -182,7 +183,7 @@
 
   // Error counter
   always_ff @(posedge clk) begin
-    if (rst)
+    if (rst || stats_clear)
       error_count <= 16'd0;
     else if ((discard | abandon) && error_count != 16'hFFFF)
       error_count <= error_count + 16'd1;
diff -ruN a/rtl/trk_lane.sv b/rtl/trk_lane.sv
--- a/rtl/trk_lane.sv
+++ b/rtl/trk_lane.sv
@@ -21,6 +21,7 @@
 
   // Configuration
   input  logic             cfg_apply,
+  input  logic             stats_clear,
   input  trk_cfg_t         cfg_active,
 
   // Admission
@@ -790,7 +791,7 @@
   // -----------------------------------------------------------------------
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || stats_clear) begin
       status <= '0;
     end else begin
       if (absorbed && status.absorbed != 16'hFFFF)
diff -ruN a/rtl/trk_regs.sv b/rtl/trk_regs.sv
--- a/rtl/trk_regs.sv
+++ b/rtl/trk_regs.sv
@@ -27,6 +27,7 @@
   input  logic             [15:0]              error_count,
   input  logic             [15:0]              report_count,
   input  trk_lane_status_t [NUM_LANES-1:0]     lane_status,
+  output logic                                 stats_clear,
 
   input  logic                                 scan_en
 );
@@ -53,13 +54,17 @@
   localparam logic [2:0]  SIZE_WORD       = 3'b010;
   localparam logic [1:0]  TRANS_NONSEQ    = 2'b10;
   localparam logic [1:0]  TRANS_SEQ       = 2'b11;
+  localparam logic [7:0]  CLEAR_KEY       = 8'h5A;
 
+  // New fields lead, so the 1.0 bits keep their indices
   typedef struct packed {
+    logic       clear;
     trk_cfg_t   cfg;
     logic [3:0] tag;
   } commit_bus_t;
 
   typedef struct packed {
+    logic [3:0]  tag_cleared;
     logic [15:0] errors;
     logic [15:0] absorbed;
     logic [15:0] dropped;
@@ -206,6 +211,7 @@
       commit_bus.cfg.nf_shift    <= filter[15:12];
       commit_bus.cfg.max_age     <= filter[18:16];
       commit_bus.tag             <= tag_written + 4'd1;
+      commit_bus.clear           <= hwdata[2] && hwdata[15:8] == CLEAR_KEY;
     end
   end
 
@@ -261,7 +267,7 @@
       ADDR_THRESHOLD:  read_word = {16'd0, threshold};
       ADDR_FILTER:     read_word = {13'd0, filter};
       ADDR_COMMIT:     read_word = {24'd0, tag_written, 2'd0, commit_overrun, commit_pending};
-      ADDR_STATUS:     read_word = {24'd0, status_copy.tag_applied, 3'd0, status_copy.configured};
+      ADDR_STATUS:     read_word = {20'd0, status_copy.tag_cleared, status_copy.tag_applied, 3'd0, status_copy.configured};
       ADDR_ERRORS:     read_word = {16'd0, status_copy.errors};
       ADDR_ABSORBED:   read_word = {16'd0, status_copy.absorbed};
       ADDR_DROPPED:    read_word = {16'd0, status_copy.dropped};
@@ -287,6 +293,7 @@
   logic       commit_take;
   logic       configured;
   logic [3:0] tag_applied;
+  logic [3:0] tag_cleared;
 
   trk_sync #(
     .STAGES (3)
@@ -297,24 +304,29 @@
     .q   (commit_req_core)
   );
 
-  assign commit_take = commit_req_core & ~commit_ack & ~cfg_apply;
+  assign commit_take = commit_req_core & ~commit_ack & ~cfg_apply & ~stats_clear;
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       cfg_active  <= '0;
       cfg_apply   <= 1'b0;
+      stats_clear <= 1'b0;
       commit_ack  <= 1'b0;
       configured  <= 1'b0;
       tag_applied <= 4'd0;
+      tag_cleared <= 4'd0;
     end
     else begin
-      cfg_apply <= commit_take;
-      if (commit_take) begin
+      cfg_apply   <= commit_take & ~commit_bus.clear;
+      stats_clear <= commit_take & commit_bus.clear;
+      if (commit_take & ~commit_bus.clear) begin
         cfg_active  <= commit_bus.cfg;
         tag_applied <= commit_bus.tag;
         configured  <= 1'b1;
       end
-      if (cfg_apply)
+      if (commit_take & commit_bus.clear)
+        tag_cleared <= commit_bus.tag;
+      if (cfg_apply | stats_clear)
         commit_ack <= 1'b1;
       else if (~commit_req_core)
         commit_ack <= 1'b0;
@@ -392,6 +404,7 @@
 
   logic        status_ack_core;
   logic        status_load;
+  logic [1:0]  clear_hold;
 
   trk_sync #(
     .STAGES (3)
@@ -402,10 +415,19 @@
     .q   (status_ack_core)
   );
 
+  // The lane totals reach the snapshot two cycles after the lanes, so no
+  // snapshot is loaded in the cycle of a clear or the two after it.
+  always_ff @(posedge core_clk) begin
+    if (core_rst)
+      clear_hold <= 2'd0;
+    else
+      clear_hold <= {clear_hold[0], stats_clear};
+  end
+
   // The snapshot has no reset and never loads in the core reset, because
   // the fabric may still take it on a request that the reset has just
   // cleared.
-  assign status_load = ~core_rst & ~status_req & ~status_ack_core;
+  assign status_load = ~core_rst & ~status_req & ~status_ack_core & ~stats_clear & ~(|clear_hold);
 
   always_ff @(posedge core_clk) begin
     if (core_rst)
@@ -427,6 +449,7 @@
       status_bus.mon_wait    <= wait_max_q;
       status_bus.configured  <= configured;
       status_bus.tag_applied <= tag_applied;
+      status_bus.tag_cleared <= tag_cleared;
     end
   end
 
diff -ruN a/rtl/trk_report.sv b/rtl/trk_report.sv
--- a/rtl/trk_report.sv
+++ b/rtl/trk_report.sv
@@ -25,6 +25,7 @@
   output logic      [5:0]           rpt_taps,
 
   // Status
+  input  logic                      stats_clear,
   output logic      [15:0]          report_count
 );
 
@@ -96,7 +97,9 @@
   logic stage1_full;
   logic stage2_full;
 
-  assign gate_enable = stage1_full || stage2_full || (|held_full) || rpt_valid || rst;
+  // The clear opens the gate for the report count. Every other register
+  // behind it holds its value while the unit is idle.
+  assign gate_enable = stage1_full || stage2_full || (|held_full) || rpt_valid || rst || stats_clear;
 
   trk_clock_gate u_clock_gate (
     .clk         (clk),
@@ -351,7 +354,7 @@
   assign count_next = (report_count == 16'hFFFF) ? report_count : report_count + 1'b1;
 
   always_ff @(posedge gated_clk) begin
-    if (rst) begin
+    if (rst || stats_clear) begin
       report_count <= '0;
     end else if (rpt_valid && rpt_ready) begin
       report_count <= count_next;
diff -ruN a/rtl/trs_tracker.sv b/rtl/trs_tracker.sv
--- a/rtl/trs_tracker.sv
+++ b/rtl/trs_tracker.sv
@@ -78,6 +78,7 @@
 
   trk_cfg_t                          cfg_active;
   logic                              cfg_apply;
+  logic                              stats_clear;
   logic             [15:0]           error_count;
   logic             [15:0]           report_count;
   trk_lane_status_t [NUM_LANES-1:0]  lane_status;
@@ -102,6 +103,7 @@
     .error_count  (error_count),
     .report_count (report_count),
     .lane_status  (lane_status),
+    .stats_clear  (stats_clear),
     .scan_en      (scan_en)
   );
 
@@ -131,6 +133,7 @@
     .beat           (beat),
     .beat_abandon   (beat_abandon),
     .beat_cfg       (beat_cfg),
+    .stats_clear    (stats_clear),
     .error_count    (error_count)
   );
 
@@ -156,6 +159,7 @@
       .beat_abandon (beat_abandon[lane]),
       .beat_cfg     (beat_cfg[lane]),
       .cfg_apply    (cfg_apply),
+      .stats_clear  (stats_clear),
       .cfg_active   (cfg_active),
       .lane_free    (lane_free[lane]),
       .busy_sets    (lane_busy_sets[lane]),
@@ -185,6 +189,7 @@
     .rpt_delay_spread (rpt_delay_spread),
     .rpt_first        (rpt_first),
     .rpt_taps         (rpt_taps),
+    .stats_clear      (stats_clear),
     .report_count     (report_count)
   );
 
