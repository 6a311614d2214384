diff -ruN a/tb/trk_tb.sv b/tb/trk_tb.sv
--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -140,6 +140,7 @@
       bench.rpt_delay_spread = rpt_delay_spread;
       bench.rpt_first        = rpt_first;
       bench.rpt_taps         = rpt_taps;
+      bench.clear_pulse      = clear_probe_level;
       bench.core_rising();
       ->bench.core_rise;
     end
@@ -147,6 +148,7 @@
 
   always @(negedge core_clk) begin
     if (bench != null) begin
+      bench.clear_now = clear_probe_level;
       bench.core_falling();
       prof_valid <= bench.prof_valid;
       prof_data  <= bench.prof_data;
diff -ruN a/tb/trk_tb_env_pkg.sv b/tb/trk_tb_env_pkg.sv
--- a/tb/trk_tb_env_pkg.sv
+++ b/tb/trk_tb_env_pkg.sv
@@ -33,6 +33,23 @@
   localparam int REPORT_FIFO    = 4;
   localparam int CAND_FIFO      = 32;
   localparam int UPDATE_BOUND   = 10;
+  localparam bit [31:0] CLEAR_WORD = 32'h0000_5A04;
+
+  // Events seen at the ports reach the counters inside within these many
+  // cycles: an error a few cycles after its beat, and an association at
+  // most the candidate wait after the last beat of its profile
+  localparam int ERROR_LAG = 4;
+  localparam int ASSOC_LAG = 400;
+
+  // Kinds of counted events in the statistics windows
+  localparam int STAT_ERRORS     = 0;
+  localparam int STAT_ABSORBED   = 1;
+  localparam int STAT_DROPPED    = 2;
+  localparam int STAT_REPORTS    = 3;
+  localparam int STAT_TAPS       = 4;
+  localparam int STAT_PASSES     = 5;
+  localparam int STAT_CANDIDATES = 6;
+  localparam int STAT_KINDS      = 7;
 
   // Candidate wait: a lone candidate waits at most for the two-cycle issue
   // interval, and any candidate at most for a full FIFO ahead of it behind
@@ -47,6 +64,7 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_LOW    = 2;
+  localparam int READY_CLEAR  = 3;
   localparam int AHB_WRITE = 0;
   localparam int AHB_READ  = 1;
   localparam int AHB_IDLE  = 2;
@@ -54,6 +72,18 @@
 
   typedef bin_array_t lane_bins_t [LANES];
 
+  // Set by the clear probe where the design has one
+  bit   clear_probe_present = 1'b0;
+  logic clear_probe_level   = 1'b0;
+
+  typedef int stat_counts_t [STAT_KINDS];
+
+  // Events that may reach the counters after a later clear
+  typedef struct {
+    int unsigned  expiry;
+    stat_counts_t counts;
+  } stat_event_t;
+
   typedef struct {
     bit        valid;
     bit [2:0]  set;
@@ -116,6 +146,11 @@
     logic        hresp;
     logic [31:0] hrdata;
 
+    // Clear pulse of the design: the value in the cycle that ends at the
+    // rising edge, and the value in the current cycle
+    logic        clear_pulse = 1'b0;
+    logic        clear_now   = 1'b0;
+
     // Inputs of the design, applied by the top at the falling edge. The
     // core reset pin follows core_rst_n core_reset_offset periods after a
     // falling edge, since it is asynchronous.
@@ -174,6 +209,8 @@
                beats_taken, profiles_done, profiles_abandoned, reports_taken, model.candidates_issued);
       $display("summary: %0d report mismatches against the model, %0d against the gap-free pass",
                report_mismatches, pass_mismatches);
+      $display("summary: %0d clear writes, %0d clear pulses, %0d reports taken and %0d inside an error stream at a clear edge, %0d spacer clears",
+               clears_accepted, clear_pulses, reports_at_clear, errors_at_clear, spacer_clears);
       if (failures == 0) begin
         $display("BENCH PASS");
       end else begin
@@ -189,6 +226,116 @@
     model_config_t active_cfg;
     bit            status_configured = 1'b0;
     int            status_tag        = 0;
+    int            status_cleared    = 0;
+
+    function bit [31:0] status_word();
+      return {20'h0, status_cleared[3:0], status_tag[3:0], 3'b000, status_configured};
+    endfunction
+
+    // =======================================================================
+    //  Statistics windows
+    // =======================================================================
+
+    // Bounds of every count since the core reset or the last clear. An
+    // event that may have reached the design on either side of a clear
+    // raises only the upper bound.
+    stat_counts_t  win_low;
+    stat_counts_t  win_high;
+    stat_counts_t  pre_clear_high;
+    stat_event_t   recent_events [$];
+    int unsigned   last_clear_edge   = 0;
+    bit            probe             = 1'b0;
+    bit            clear_undecided   = 1'b0;
+    int unsigned   clear_write_cycle = 0;
+    bit            write_quiet       = 1'b0;
+    int            write_expected    = 0;
+    bit            clear_outstanding = 1'b0;
+    bit            clear_optional    = 1'b0;
+    int            clear_tag         = 0;
+    int            clears_accepted   = 0;
+    int            clear_pulses      = 0;
+    int            reports_at_clear  = 0;
+    int            errors_at_clear   = 0;
+    int            spacer_clears     = 0;
+    int            spacer_zero       = 0;
+    int            spacer_equal      = 0;
+    int unsigned   profile_admitted  = 0;
+    int unsigned   last_error_cycle  = 0;
+    bit [7:0]      error_history     = '0;
+
+    function stat_counts_t no_counts();
+      stat_counts_t counts;
+      foreach (counts[k])
+        counts[k] = 0;
+      return counts;
+    endfunction
+
+    // Certain events raise both bounds, uncertain ones only the upper. An
+    // event is kept until "lag" cycles have passed, so that a clear in that
+    // time leaves it in the upper bound only.
+    function void add_events(stat_counts_t counts, bit certain, int lag);
+      stat_event_t event_entry;
+      foreach (counts[k]) begin
+        if (certain)
+          win_low[k] += counts[k];
+        win_high[k] += counts[k];
+      end
+      event_entry.expiry = core_cycle + lag;
+      event_entry.counts = counts;
+      recent_events.push_back(event_entry);
+    endfunction
+
+    function void add_event(int kind, bit certain, int lag);
+      stat_counts_t counts;
+      counts       = no_counts();
+      counts[kind] = 1;
+      add_events(counts, certain, lag);
+    endfunction
+
+    function void reset_windows();
+      win_low  = no_counts();
+      win_high = no_counts();
+      recent_events.delete();
+    endfunction
+
+    function int saturated(int count);
+      return count > 'hFFFF ? 'hFFFF : count;
+    endfunction
+
+    // Clear acting at the edge that ends cycle x: what was counted before is
+    // gone, the beat or report taken at this edge is lost, and events that
+    // may still reach the counters stay in the upper bound. Without the
+    // probe the clear is known only to lie between its write and the read
+    // of PENDING at 0, and every event in that time stays in the upper bound.
+    function void clear_acted(bit from_ports);
+      bit          profiles_done;
+      int unsigned horizon;
+      if (!from_ports && !clear_outstanding)
+        fail("clear pulse without an accepted clear request");
+      clear_outstanding = 1'b0;
+      clear_optional    = 1'b0;
+      clear_pulses++;
+      status_cleared  = clear_tag;
+      last_clear_edge = core_cycle;
+      foreach (win_high[k])
+        pre_clear_high[k] = saturated(win_high[k]);
+      win_low  = no_counts();
+      win_high = no_counts();
+
+      // Profiles whose reports have all left associate no more
+      profiles_done = from_ports ? write_quiet : expected_count() == 0 && !dist_in_profile;
+      horizon       = from_ports ? clear_write_cycle : core_cycle;
+      foreach (recent_events[n]) begin
+        if (recent_events[n].expiry <= horizon)
+          continue;
+        foreach (win_high[k])
+          if (k == STAT_ERRORS || k == STAT_REPORTS || !profiles_done)
+            win_high[k] += recent_events[n].counts[k];
+      end
+
+      // A filter pass of every report not yet taken may come after the clear
+      win_high[STAT_PASSES] += from_ports ? write_expected : expected_count();
+    endfunction
 
     function model_config_t make_config(bit [31:0] enable, int det, int fa, int gain,
                                         int corr, int power, int nf, int age);
@@ -300,18 +447,51 @@
         queue_channel_profile(set);
     endfunction
 
+    // A profile admitted before the last clear may have counted on either
+    // side of it
     function void complete_profile();
-      report_t report;
+      report_t      report;
+      stat_counts_t counted;
+      stat_counts_t counts;
+      int           ctx;
+      bit           straddle;
+      counted[STAT_TAPS]       = model.taps_updated;
+      counted[STAT_PASSES]     = model.filter_passes;
+      counted[STAT_CANDIDATES] = model.candidates_issued;
+      counts                   = no_counts();
+
+      // The model's own totals stop at 0xFFFF, so the profile's share comes
+      // from its per-context counts
       for (int lane = 0; lane < LANES; lane++) begin
-        if (model.run_context(4 * dist_set + lane, dist_cfg, dist_i[lane], dist_q[lane], report))
+        ctx = 4 * dist_set + lane;
+        if (model.run_context(ctx, dist_cfg, dist_i[lane], dist_q[lane], report)) begin
           expected_reports[lane].push_back(report);
+          counts[STAT_ABSORBED] += model.last_absorbed[ctx];
+          counts[STAT_DROPPED]  += model.last_dropped[ctx];
+        end
       end
+      counts[STAT_TAPS]       = model.taps_updated - counted[STAT_TAPS];
+      counts[STAT_PASSES]     = model.filter_passes - counted[STAT_PASSES];
+      counts[STAT_CANDIDATES] = model.candidates_issued - counted[STAT_CANDIDATES];
+      straddle = clear_pulses != 0 && last_clear_edge > profile_admitted;
+      add_events(counts, !straddle, ASSOC_LAG);
+      if (straddle)
+        foreach (counts[k])
+          pre_clear_high[k] = saturated(pre_clear_high[k] + counts[k]);
       profiles_done++;
     endfunction
 
     // Distributor rules for one transferred beat
+    function void count_error();
+      model.count_error();
+      add_event(STAT_ERRORS, 1'b1, ERROR_LAG);
+      last_error_cycle = core_cycle;
+    endfunction
+
     function void take_beat(int set, int bin, bit [95:0] data);
-      admission_t admission;
+      admission_t   admission;
+      stat_counts_t slack;
+      int           slack_before;
       if (dist_in_profile) begin
         if (bin == dist_next_bin && set == dist_set) begin
           for (int lane = 0; lane < LANES; lane++) begin
@@ -327,15 +507,22 @@
           end
           return;
         end
-        model.count_error();
+        count_error();
         dist_in_profile = 1'b0;
         profiles_abandoned++;
+        slack_before = model.count_slack;
         for (int lane = 0; lane < LANES; lane++)
           model.abandon_context(4 * dist_set + lane, dist_cfg, dist_i[lane], dist_q[lane],
                                 dist_next_bin);
+        slack                  = no_counts();
+        slack[STAT_ABSORBED]   = model.count_slack - slack_before;
+        slack[STAT_DROPPED]    = slack[STAT_ABSORBED];
+        slack[STAT_TAPS]       = slack[STAT_ABSORBED];
+        slack[STAT_CANDIDATES] = slack[STAT_ABSORBED];
+        add_events(slack, 1'b0, ASSOC_LAG);
       end
       if (bin != 0) begin
-        model.count_error();
+        count_error();
         return;
       end
       dist_in_profile = 1'b1;
@@ -347,6 +534,7 @@
         dist_i[lane][0] = int'(signed'(data[24 * lane +: 12]));
         dist_q[lane][0] = int'(signed'(data[24 * lane + 12 +: 12]));
       end
+      profile_admitted  = core_cycle;
       admission.cycle   = core_cycle;
       admission.settled = core_cycle;
       admission.set     = set;
@@ -390,6 +578,7 @@
       got.taps    = int'(rpt_taps);
       lane        = got.ctx % LANES;
       model.count_report();
+      add_event(STAT_REPORTS, 1'b1, 0);
       reports_taken++;
       last_report_cycle = core_cycle;
       if (record_lanes)
@@ -418,7 +607,15 @@
       active_cfg.ctx_enable = '0;
       status_configured     = 1'b0;
       status_tag            = 0;
+      status_cleared        = 0;
       rpt_hold_pending      = 1'b0;
+      reset_windows();
+
+      // A clear request still held by the fabric may be taken again
+      if (clear_outstanding || (commit_in_flight && last_write_clear)) begin
+        clear_outstanding = 1'b1;
+        clear_optional    = 1'b1;
+      end
     endfunction
 
     // =======================================================================
@@ -496,6 +693,22 @@
           rpt_held = {rpt_ctx, rpt_doppler, rpt_delay_mean, rpt_delay_spread, rpt_first, rpt_taps};
         end
       end
+
+      // Statistics clear, after the events of this edge. An error counted
+      // in each of the last ERROR_LAG + 1 edges reaches the counter in the
+      // clear cycle.
+      error_history = {error_history[6:0], last_error_cycle == core_cycle};
+      while (recent_events.size() != 0 && recent_events[0].expiry + (probe ? 2 : 4000) < core_cycle)
+        void'(recent_events.pop_front());
+      if (clear_pulse === 1'b1 && core_reset_seen) begin
+        if (rpt_valid === 1'b1 && rpt_ready === 1'b1)
+          reports_at_clear++;
+        if (&error_history[ERROR_LAG:0])
+          errors_at_clear++;
+        clear_acted(1'b0);
+      end else if (clear_pulse !== 1'b0 && core_reset_seen && !core_reset_acting) begin
+        fail("clear pulse unknown");
+      end
     endfunction
 
     // =======================================================================
@@ -537,6 +750,7 @@
       case (ready_mode)
         READY_ALWAYS: rpt_ready = 1'b1;
         READY_RANDOM: rpt_ready = ready_rng.chance(ready_percent);
+        READY_CLEAR:  rpt_ready = clear_now === 1'b1;
         default:      rpt_ready = 1'b0;
       endcase
       if (source_junk)
@@ -577,6 +791,7 @@
     int           reg_tag_written  = 0;
     bit           reg_overrun      = 1'b0;
     bit           commit_in_flight = 1'b0;
+    bit           last_write_clear = 1'b0;
 
     function void fabric_reset_model();
       reg_ctx_enable   = 32'h0;
@@ -585,6 +800,10 @@
       reg_tag_written  = 0;
       reg_overrun      = 1'b0;
       commit_in_flight = 1'b0;
+      if (clear_outstanding) begin
+        clear_optional  = 1'b1;
+        clear_undecided = !probe;
+      end
     endfunction
 
     function bit mapped(bit [11:0] addr);
@@ -606,7 +825,7 @@
           if (commit_in_flight)
             mask = 32'hFFFF_FFFE;
         end
-        ADDR_STATUS:     mask = 32'hFFFF_FF0E;
+        ADDR_STATUS:     mask = 32'hFFFF_F00E;
         ADDR_ERRORS,
         ADDR_ABSORBED,
         ADDR_DROPPED,
@@ -627,6 +846,17 @@
             reg_tag_written  = (reg_tag_written + 1) % 16;
             reg_overrun      = 1'b0;
             commit_in_flight = 1'b1;
+            last_write_clear = data[2] && data[15:8] == CLEAR_WORD[15:8];
+            if (last_write_clear) begin
+              clear_outstanding = 1'b1;
+              clear_optional    = 1'b0;
+              clear_undecided   = 1'b0;
+              clear_tag         = reg_tag_written;
+              clear_write_cycle = core_cycle;
+              write_quiet       = expected_count() == 0 && !dist_in_profile;
+              write_expected    = expected_count();
+              clears_accepted++;
+            end
           end
         end
         default: ;
@@ -721,8 +951,18 @@
               if (outputs_judged && ((hrdata ^ want) & mask) != 32'h0)
                 fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h",
                                ahb_data_cmd.addr, hrdata, want, mask));
-              if (ahb_data_cmd.addr == ADDR_COMMIT && hrdata[0] == 1'b0)
+              if (ahb_data_cmd.addr == ADDR_COMMIT && hrdata[0] == 1'b0 && commit_in_flight) begin
                 commit_in_flight = 1'b0;
+                if (clear_outstanding && !clear_optional) begin
+                  if (probe)
+                    fail("COMMIT.PENDING reads 0 before the clear has acted in the core");
+                  else
+                    clear_acted(1'b1);
+                end
+                if (clear_outstanding && clear_optional && !probe)
+                  clear_undecided = 1'b1;
+                clear_outstanding = 1'b0;
+              end
               ahb_finish(ahb_data_cmd.id, hrdata, 1'b0);
             end else begin
               if (ahb_data_real && !ahb_data_error && ahb_data_cmd.kind == AHB_WRITE)
@@ -979,12 +1219,13 @@
       int        polls;
       polls = 0;
       value = 32'hFFFF_FFFF;
-      while (value != {24'h0, tag[3:0], 3'b000, configured} && polls < 60) begin
+      while (value != {20'h0, status_cleared[3:0], tag[3:0], 3'b000, configured} && polls < 60) begin
         ahb_read(ADDR_STATUS, value);
         polls++;
       end
-      if (value != {24'h0, tag[3:0], 3'b000, configured})
-        fail($sformatf("STATUS %08h, expected configured %0d tag %0d", value, configured, tag));
+      if (value != {20'h0, status_cleared[3:0], tag[3:0], 3'b000, configured})
+        fail($sformatf("STATUS %08h, expected configured %0d tag %0d cleared tag %0d", value,
+                       configured, tag, status_cleared));
     endtask
 
     task write_config_registers(model_config_t cfg);
@@ -998,9 +1239,13 @@
     // Commit a configuration while no profile is admitted, and wait until the
     // core uses it
     task commit_config(model_config_t cfg);
-      int polls;
+      int        polls;
+      bit [31:0] commit_word;
+      commit_word = junk_rng.next();
+      if (commit_word[2] && commit_word[15:8] == CLEAR_WORD[15:8])
+        commit_word[2] = 1'b0;
       write_config_registers(cfg);
-      ahb_write(ADDR_COMMIT, junk_rng.next());
+      ahb_write(ADDR_COMMIT, commit_word);
       wait_commit_done(polls);
       wait_status(1'b1, reg_tag_written);
       model.apply_config(cfg);
@@ -1009,46 +1254,50 @@
       status_tag        = reg_tag_written;
     endtask
 
-    // Status registers against the model once the core is quiet
+    // Status registers against the count windows once the core is quiet
+    task check_count(bit [11:0] addr, int kind, string name);
+      bit [31:0] value;
+      int        low;
+      int        high;
+      low  = saturated(win_low[kind]);
+      high = saturated(win_high[kind]);
+      ahb_read(addr, value);
+      if (value < low || value > high)
+        fail($sformatf("%s %0d, expected %0d to %0d", name, value, low, high));
+    endtask
+
     task check_status(bit print_figures);
       bit [31:0] value;
       wait_fab(60);
-      ahb_read(ADDR_ERRORS, value);
-      if (value != model.errors)
-        fail($sformatf("ERRORS %0d, expected %0d", value, model.errors));
-      ahb_read(ADDR_ABSORBED, value);
-      if (value < model.absorbed || value > model.absorbed + model.count_slack)
-        fail($sformatf("ABSORBED %0d, expected %0d (up to %0d more from abandoned profiles)",
-                       value, model.absorbed, model.count_slack));
-      ahb_read(ADDR_DROPPED, value);
-      if (value < model.dropped || value > model.dropped + model.count_slack)
-        fail($sformatf("DROPPED %0d, expected %0d (up to %0d more from abandoned profiles)",
-                       value, model.dropped, model.count_slack));
-      ahb_read(ADDR_REPORTS, value);
-      if (value != model.reports)
-        fail($sformatf("REPORTS %0d, expected %0d", value, model.reports));
+      check_count(ADDR_ERRORS, STAT_ERRORS, "ERRORS");
+      check_count(ADDR_ABSORBED, STAT_ABSORBED, "ABSORBED");
+      check_count(ADDR_DROPPED, STAT_DROPPED, "DROPPED");
+      check_count(ADDR_REPORTS, STAT_REPORTS, "REPORTS");
       ahb_read(ADDR_STATUS, value);
-      if (value != {24'h0, status_tag[3:0], 3'b000, status_configured})
-        fail($sformatf("STATUS %08h, expected configured %0d tag %0d", value, status_configured,
-                       status_tag));
+      if (value != status_word())
+        fail($sformatf("STATUS %08h, expected %08h", value, status_word()));
       ahb_read(ADDR_MON_MATCH, value);
       if (print_figures)
         $display("FIGURE match_cycles %0d", value);
-      if (model.taps_updated != 0 && value != 2)
+      if (win_low[STAT_TAPS] != 0 && value != 2)
         fail($sformatf("MON_MATCH %0d, expected 2", value));
-      if (model.taps_updated == 0 && value != 0 && (model.count_slack == 0 || value != 2))
+      if (win_high[STAT_TAPS] == 0 && value != 0)
         fail($sformatf("MON_MATCH %0d with no tap moved or born", value));
+      if (value != 0 && value != 2)
+        fail($sformatf("MON_MATCH %0d, expected 0 or 2", value));
       ahb_read(ADDR_MON_UPDATE, value);
       if (print_figures)
         $display("FIGURE update_cycles %0d", value);
-      if (model.filter_passes == 0 && value != 0)
+      if (win_high[STAT_PASSES] == 0 && value != 0)
         fail($sformatf("MON_UPDATE %0d with no filter pass", value));
-      if (model.filter_passes != 0 && (value < 1 || value > UPDATE_BOUND))
-        fail($sformatf("MON_UPDATE %0d outside 1 to %0d", value, UPDATE_BOUND));
+      if (win_low[STAT_PASSES] != 0 && value < 1)
+        fail($sformatf("MON_UPDATE %0d after a filter pass", value));
+      if (value > UPDATE_BOUND)
+        fail($sformatf("MON_UPDATE %0d above %0d", value, UPDATE_BOUND));
       ahb_read(ADDR_MON_WAIT, value);
       if (print_figures)
         $display("FIGURE wait_cycles %0d", value);
-      if (model.candidates_issued == 0 && model.count_slack == 0 && value != 0)
+      if (win_high[STAT_CANDIDATES] == 0 && value != 0)
         fail($sformatf("MON_WAIT %0d with no candidate", value));
       if (value > WAIT_LIMIT)
         fail($sformatf("MON_WAIT %0d above %0d", value, WAIT_LIMIT));
@@ -1089,6 +1338,591 @@
     endfunction
 
     // =======================================================================
+    //  Statistics clear
+    // =======================================================================
+
+    bit [11:0] stat_addr [7] = '{ADDR_ERRORS, ADDR_ABSORBED, ADDR_DROPPED, ADDR_REPORTS,
+                                 ADDR_MON_MATCH, ADDR_MON_UPDATE, ADDR_MON_WAIT};
+
+    // Largest value register "index" of stat_addr may show for the counts
+    function int window_bound(int index, stat_counts_t high);
+      case (index)
+        4:       return high[STAT_TAPS] != 0 ? 2 : 0;
+        5:       return high[STAT_PASSES] != 0 ? UPDATE_BOUND : 0;
+        6:       return high[STAT_CANDIDATES] != 0 ? WAIT_LIMIT : 0;
+        default: return saturated(high[index]);
+      endcase
+    endfunction
+
+    function void note_commit(model_config_t cfg);
+      model.apply_config(cfg);
+      active_cfg        = cfg;
+      status_configured = 1'b1;
+      status_tag        = reg_tag_written;
+    endfunction
+
+    task poll_pending(output bit [31:0] value);
+      int polls;
+      polls = 0;
+      value = 32'h1;
+      while (value[0] && polls < 200) begin
+        ahb_read(ADDR_COMMIT, value);
+        polls++;
+      end
+      if (value[0])
+        fail("COMMIT.PENDING never cleared");
+    endtask
+
+    task clear_and_wait(bit [31:0] data = CLEAR_WORD);
+      int polls;
+      ahb_write(ADDR_COMMIT, data);
+      wait_commit_done(polls);
+    endtask
+
+    // STATUS until the copy shows what the bench expects
+    task wait_status_word(string label);
+      bit [31:0] value;
+      int        polls;
+      polls = 0;
+      value = ~status_word();
+      while (value != status_word() && polls < 60) begin
+        ahb_read(ADDR_STATUS, value);
+        polls++;
+      end
+      if (value != status_word())
+        fail($sformatf("%s: STATUS %08h, expected %08h", label, value, status_word()));
+    endtask
+
+    // Clear by the software procedure, with a spacer clear where the next
+    // tag is 0 or the tag the core shows
+    task clear_procedure();
+      bit [31:0] value;
+      int        written;
+      int        cleared;
+      int        next_tag;
+      int        polls;
+      bit        configured;
+      for (int attempt = 0; attempt < 8; attempt++) begin
+        poll_pending(value);
+        written = value[7:4];
+        ahb_read(ADDR_STATUS, value);
+        cleared    = value[11:8];
+        configured = value[0];
+        next_tag   = (written + 1) % 16;
+        if (next_tag == 0 || next_tag == cleared) begin
+          if (next_tag == 0)
+            spacer_zero++;
+          else
+            spacer_equal++;
+          spacer_clears++;
+          ahb_write(ADDR_COMMIT, CLEAR_WORD);
+          poll_pending(value);
+          continue;
+        end
+        ahb_write(ADDR_COMMIT, CLEAR_WORD);
+        poll_pending(value);
+        if (value[1] || value[7:4] != next_tag)
+          continue;
+        polls = 0;
+        while (value[11:8] != next_tag && polls < 60) begin
+          ahb_read(ADDR_STATUS, value);
+          polls++;
+          if (configured && !value[0])
+            return;
+        end
+        if (value[11:8] != next_tag)
+          fail($sformatf("STATUS.TAG_CLEARED %0d after the clear of tag %0d", value[11:8], next_tag));
+        else if (value != status_word())
+          fail($sformatf("STATUS %08h after the clear, expected %08h", value, status_word()));
+        return;
+      end
+      fail("clear procedure did not end in 8 attempts");
+    endtask
+
+    // Groups of STATUS, one status register, STATUS, read back to back. Where
+    // both STATUS reads agree, the middle read comes from a copy with that
+    // TAG_CLEARED: the old tag allows only counts from before the clear, the
+    // new tag only counts from after it. With "exact" the core is quiet, and
+    // the copies must hold "earlier" and then 0.
+    task read_copies(int old_tag, int new_tag, int groups, bit exact, int earlier [7],
+                     inout int old_seen, inout int new_seen);
+      int  ids [$];
+      int  index;
+      int  first;
+      int  last;
+      int  value;
+      int  bound;
+      int  polls;
+      bit  new_started;
+      for (int g = 0; g < groups; g++) begin
+        for (int r = 0; r < 7; r++) begin
+          ids.push_back(ahb_push(AHB_READ, ADDR_STATUS));
+          ids.push_back(ahb_push(AHB_READ, stat_addr[r]));
+          ids.push_back(ahb_push(AHB_READ, ADDR_STATUS));
+        end
+      end
+      ahb_wait_all();
+      wait_commit_done(polls);
+
+      // The profile in progress at the clear may have counted before it
+      for (int n = 0; n < 4000 && dist_in_profile; n++)
+        @(core_rise);
+      new_started = 1'b0;
+      for (int n = 0; n + 2 < ids.size(); n += 3) begin
+        index = (n / 3) % 7;
+        first = int'(ahb_result[ids[n]][11:8]);
+        value = int'(ahb_result[ids[n + 1]]);
+        last  = int'(ahb_result[ids[n + 2]][11:8]);
+        if ((first != old_tag && first != new_tag) || (last != old_tag && last != new_tag))
+          fail($sformatf("STATUS.TAG_CLEARED %0d and %0d around a clear from tag %0d to %0d",
+                         first, last, old_tag, new_tag));
+        if (new_started && first == old_tag)
+          fail($sformatf("STATUS.TAG_CLEARED back to %0d after %0d", old_tag, new_tag));
+        if (last == new_tag)
+          new_started = 1'b1;
+        if (first != last)
+          continue;
+        if (first == old_tag) begin
+          old_seen++;
+          bound = exact ? earlier[index] : window_bound(index, pre_clear_high);
+          if (exact ? value != bound : value > bound)
+            fail($sformatf("copy with the old TAG_CLEARED %0d: register %03h reads %0d, %s %0d",
+                           old_tag, stat_addr[index], value, exact ? "expected" : "limit", bound));
+        end else begin
+          new_seen++;
+          bound = exact ? 0 : window_bound(index, win_high);
+          if (value > bound)
+            fail($sformatf("copy with the new TAG_CLEARED %0d: register %03h reads %0d, limit %0d",
+                           new_tag, stat_addr[index], value, bound));
+        end
+      end
+      foreach (ids[n])
+        ahb_forget(ids[n]);
+    endtask
+
+    // Clear written now, with the copies read over its whole exchange
+    task clear_with_copies(int groups, bit exact, int earlier [7], inout int old_seen,
+                           inout int new_seen);
+      int old_tag;
+      int new_tag;
+      int id;
+      int polls;
+      old_tag = status_cleared;
+      new_tag = (reg_tag_written + 1) % 16;
+      if (new_tag == old_tag)
+        fail("bench: clear with the tag the core shows");
+      id = ahb_push(AHB_WRITE, ADDR_COMMIT, CLEAR_WORD | (junk_rng.next() & 32'hFFFF_00F8));
+      read_copies(old_tag, new_tag, groups, exact, earlier, old_seen, new_seen);
+      ahb_forget(id);
+    endtask
+
+    // One symbol with a stray beat, an error, after some profiles
+    function void queue_symbol_with_errors(int percent);
+      for (int set = 0; set < SETS; set++) begin
+        queue_channel_profile(set);
+        if (rng.chance(percent))
+          queue_beat(rng.below(SETS), rng.range(1, BINS - 1), '0);
+      end
+    endfunction
+
+    task read_all(output int values [7]);
+      bit [31:0] value;
+      for (int r = 0; r < 7; r++) begin
+        ahb_read(stat_addr[r], value);
+        values[r] = int'(value);
+      end
+    endtask
+
+    // -----------------------------------------------------------------------
+    //  Clear in mid-traffic
+    // -----------------------------------------------------------------------
+
+    // Every lane busy, rpt_ready random, and stray beats between profiles.
+    // Some clears come by the software procedure, some with copies read
+    // throughout, and some while the report FIFO is full and rpt_ready
+    // rises only in the clear cycle, so that a report leaves in that cycle.
+    task clear_mid_traffic();
+      model_config_t cfg;
+      int            earlier [7];
+      int            old_seen;
+      int            new_seen;
+      int            polls;
+      cfg = make_config(32'hFFFF_FFFF, 'h30, 'h18, 2, 3, 2, 3, 3);
+      commit_config(cfg);
+      old_seen = 0;
+      new_seen = 0;
+      for (int trial = 0; trial < 9; trial++) begin
+        ready_mode    = READY_RANDOM;
+        ready_percent = 60;
+        queue_symbol_with_errors(40);
+        queue_symbol_with_errors(40);
+        wait_core(rng.range(300, 2500));
+        case (trial % 3)
+          0: clear_procedure();
+          1: begin
+            if ((reg_tag_written + 1) % 16 == status_cleared || (reg_tag_written + 1) % 16 == 0)
+              clear_procedure();
+            clear_with_copies(4, 1'b0, earlier, old_seen, new_seen);
+          end
+          default: begin
+            ready_mode = READY_LOW;
+            wait_core(1200);
+            ready_mode = probe ? READY_CLEAR : READY_RANDOM;
+            ahb_write(ADDR_COMMIT, CLEAR_WORD);
+            wait_commit_done(polls);
+            ready_mode = READY_RANDOM;
+          end
+        endcase
+        wait_status_word("clear in mid-traffic");
+      end
+      ready_mode = READY_ALWAYS;
+      wait_drain();
+      check_status(1'b0);
+      $display("clear in mid-traffic: %0d copies with the old tag, %0d with the new, %0d reports in a clear cycle",
+               old_seen, new_seen, reports_at_clear);
+      if (!probe)
+        $display("note: no clear probe in this view of the design, so the clear cycle is not known and reports in it are not counted");
+      else if (reports_at_clear == 0)
+        fail("bench: no report was taken in a clear cycle");
+      if (old_seen == 0 || new_seen == 0)
+        fail("bench: the copies read around the clears did not show both tags");
+    endtask
+
+    // -----------------------------------------------------------------------
+    //  Clear against the status exchange
+    // -----------------------------------------------------------------------
+
+    // Counts from one profile with many candidates and a few errors, then a
+    // clear written at a later fab_clk cycle each trial, so that it meets
+    // the exchange in each of its cycles. The core is quiet, so every copy
+    // holds either the counts read before or 0.
+    task clear_exchange_sweep();
+      model_config_t cfg;
+      int            peak_bins [LANES][$];
+      int            earlier [7];
+      int            old_seen;
+      int            new_seen;
+      int            old_total;
+      int            new_total;
+      cfg = make_config(32'hFFFF_FFFF, 'h20, 'h18, 2, 2, 2, 3, 2);
+      commit_config(cfg);
+      for (int lane = 0; lane < LANES; lane++)
+        for (int b = 2 + lane; b < BINS; b += 5)
+          peak_bins[lane].push_back(b);
+      old_total = 0;
+      new_total = 0;
+      for (int trial = 0; trial < 32; trial++) begin
+        queue_peaks(trial % SETS, peak_bins, 900);
+        for (int n = 0; n <= trial % 3; n++)
+          queue_beat(n, 9 + n, '0);
+        if ((reg_tag_written + 1) % 16 == status_cleared)
+          commit_config(cfg);
+        wait_drain();
+        wait_fab(60);
+        read_all(earlier);
+        if (earlier[0] == 0 || earlier[3] == 0)
+          fail("bench: no errors or reports before the clear");
+        wait_fab(trial % 16);
+        old_seen = 0;
+        new_seen = 0;
+        clear_with_copies(3, 1'b1, earlier, old_seen, new_seen);
+        old_total += old_seen;
+        new_total += new_seen;
+        if (new_seen == 0)
+          fail($sformatf("exchange trial %0d: no copy with the new tag was read", trial));
+        check_status(1'b0);
+      end
+      $display("clear against the exchange: %0d copies with the old tag, %0d with the new",
+               old_total, new_total);
+      if (old_total == 0)
+        fail("bench: no copy with the old tag was read after a clear write");
+    endtask
+
+    // -----------------------------------------------------------------------
+    //  Clear requests, keys and commits
+    // -----------------------------------------------------------------------
+
+    task clear_registers();
+      model_config_t cfg_a;
+      model_config_t cfg_b;
+      model_config_t cfg;
+      bit [31:0]     value;
+      int            id;
+      int            polls;
+      bit [31:0]     commit_words [6] = '{32'h0000_5B04, 32'h0000_5A00, 32'h0000_A5FB,
+                                          32'hFFFF_FFFF, 32'h0000_0004, 32'h0000_DA04};
+      bit [31:0]     clear_words [3]  = '{CLEAR_WORD, 32'hFFFF_5AFF, 32'h1234_5A07};
+
+      cfg_a = make_config(32'hFFFF_FFFF, 'h30, 'h18, 2, 3, 2, 3, 3);
+      cfg_b = make_config(32'h3C3C_A5A5, 'h24, 'h14, 1, 2, 3, 2, 5);
+      commit_config(cfg_a);
+      randomize_channels();
+      queue_symbol_with_errors(50);
+      wait_drain();
+      check_status(1'b0);
+
+      // Clears of a quiet core with other configuration in the registers:
+      // counts and monitors read 0, and the reports keep configuration A
+      write_config_registers(cfg_b);
+      foreach (clear_words[n]) begin
+        clear_and_wait(clear_words[n]);
+        wait_status_word("quiet clear");
+        check_status(1'b0);
+        queue_symbol_with_errors(50);
+        wait_drain();
+        check_status(1'b0);
+      end
+
+      // Every other value of COMMIT is a commit, and clears nothing
+      foreach (commit_words[n]) begin
+        cfg = n % 2 == 0 ? cfg_b : cfg_a;
+        write_config_registers(cfg);
+        ahb_write(ADDR_COMMIT, commit_words[n]);
+        wait_commit_done(polls);
+        wait_status(1'b1, reg_tag_written);
+        note_commit(cfg);
+        queue_symbol_with_errors(50);
+        wait_drain();
+        check_status(1'b0);
+      end
+
+      // Commit, then a clear while it is pending: the clear is ignored
+      write_config_registers(cfg_a);
+      id = ahb_push(AHB_WRITE, ADDR_COMMIT, 32'h0);
+      id = ahb_push(AHB_WRITE, ADDR_COMMIT, CLEAR_WORD);
+      id = ahb_push(AHB_READ, ADDR_COMMIT);
+      ahb_wait_all();
+      if (!reg_overrun || clear_outstanding)
+        fail("bench: the clear was not written while the commit was pending");
+      wait_commit_done(polls);
+      wait_status(1'b1, reg_tag_written);
+      note_commit(cfg_a);
+      queue_symbol_with_errors(50);
+      wait_drain();
+      check_status(1'b0);
+
+      // Clear, then a commit while it is pending: the commit is ignored and
+      // configuration A stays
+      write_config_registers(cfg_b);
+      id = ahb_push(AHB_WRITE, ADDR_COMMIT, CLEAR_WORD);
+      id = ahb_push(AHB_WRITE, ADDR_COMMIT, 32'h0);
+      id = ahb_push(AHB_READ, ADDR_COMMIT);
+      ahb_wait_all();
+      if (!reg_overrun)
+        fail("bench: the commit was not written while the clear was pending");
+      wait_commit_done(polls);
+      wait_status_word("commit while a clear is pending");
+      queue_symbol_with_errors(50);
+      wait_drain();
+      check_status(1'b0);
+
+      // Two clears back to back: the second is ignored
+      id = ahb_push(AHB_WRITE, ADDR_COMMIT, CLEAR_WORD);
+      id = ahb_push(AHB_WRITE, ADDR_COMMIT, CLEAR_WORD);
+      ahb_wait_all();
+      wait_commit_done(polls);
+      wait_status_word("clear while a clear is pending");
+      check_status(1'b0);
+
+      // A commit applied, then a clear: the commit stays in force
+      commit_config(cfg_b);
+      clear_and_wait();
+      wait_status_word("clear after a commit");
+      queue_symbol_with_errors(50);
+      wait_drain();
+      check_status(1'b0);
+      commit_config(cfg_a);
+
+      // Software procedure until both spacer cases have come up
+      for (int n = 0; n < 40 && (n < 4 || spacer_zero == 0 || spacer_equal == 0); n++) begin
+        if (n % 4 == 3) begin
+          for (int k = 0; k < 15; k++)
+            commit_config(cfg_a);
+        end else begin
+          for (int k = rng.range(0, 2); k > 0; k--)
+            commit_config(cfg_a);
+        end
+        clear_procedure();
+        queue_channel_profile(rng.below(SETS));
+        wait_drain();
+      end
+      $display("clear procedure: %0d spacer clears, %0d at tag 0, %0d at the tag shown",
+               spacer_clears, spacer_zero, spacer_equal);
+      if (spacer_zero == 0 || spacer_equal == 0)
+        fail("bench: the clear procedure did not meet both spacer cases");
+      check_status(1'b0);
+    endtask
+
+    // -----------------------------------------------------------------------
+    //  Clear against the resets
+    // -----------------------------------------------------------------------
+
+    // Stray beats through the trial keep ERRORS counting, so the counts
+    // tell a clear after the reset from one before it
+    function void queue_error_stream(int beats);
+      for (int n = 0; n < beats; n++)
+        queue_beat(n % SETS, 1 + n % (BINS - 1), '0);
+    endfunction
+
+    task settle_clear_trial(string label);
+      int        polls;
+      bit [31:0] value;
+      wait_core_reset_done();
+      wait_source_empty();
+      wait_commit_done(polls);
+      wait_fab(60);
+      if (clear_outstanding && clear_optional)
+        clear_outstanding = 1'b0;
+
+      // Without the probe, STATUS tells whether the clear reached the core
+      if (clear_undecided) begin
+        ahb_read(ADDR_STATUS, value);
+        if (value[11:8] == clear_tag && status_cleared != clear_tag)
+          clear_acted(1'b1);
+        clear_undecided = 1'b0;
+      end
+      wait_status_word(label);
+      check_status(1'b0);
+    endtask
+
+    // A clear after a reset must not carry tag 0 or the tag shown, or STATUS
+    // could not tell whether it acted
+    task spacer_commit(model_config_t cfg);
+      while ((reg_tag_written + 1) % 16 == status_cleared || (reg_tag_written + 1) % 16 == 0)
+        commit_config(cfg);
+    endtask
+
+    task clear_against_resets(model_config_t cfg, int handshake_fab);
+      int taken;
+      int lost;
+      int pulses;
+
+      // Core reset of the minimum length from each core_clk cycle
+      taken = 0;
+      lost  = 0;
+      for (int k = 0; k <= handshake_fab * 5 / 2 + CORE_RESET_MIN + 10; k++) begin
+        commit_config(cfg);
+        spacer_commit(cfg);
+        queue_error_stream(20);
+        wait_source_empty();
+        queue_error_stream(150);
+        fork
+          begin
+            wait_core(k);
+            pulse_core_reset(CORE_RESET_MIN);
+          end
+          begin
+            wait_core(CORE_RESET_MIN + 4);
+            ahb_write(ADDR_COMMIT, CLEAR_WORD);
+          end
+        join
+        settle_clear_trial($sformatf("clear and core reset at cycle %0d", k));
+        if (status_cleared != 0)
+          taken++;
+        else
+          lost++;
+      end
+      $display("clear against core reset: %0d counted from the clear, %0d from the reset", taken, lost);
+
+      // Fabric reset of the minimum length from each fab_clk cycle
+      commit_config(cfg);
+      taken = 0;
+      lost  = 0;
+      for (int k = 0; k <= handshake_fab + FAB_RESET_MIN + 6; k++) begin
+        queue_error_stream(150);
+        pulses = clear_pulses;
+        spacer_commit(cfg);
+        fork
+          begin
+            wait_fab(k);
+            pulse_fab_reset(FAB_RESET_MIN);
+          end
+          begin
+            wait_fab(FAB_RESET_MIN + 2);
+            ahb_write(ADDR_COMMIT, CLEAR_WORD);
+          end
+        join
+        settle_clear_trial($sformatf("clear and fabric reset at cycle %0d", k));
+        check_registers_reset();
+        if (clear_pulses != pulses)
+          taken++;
+        else
+          lost++;
+      end
+      $display("clear against fabric reset: %0d reached the core, %0d did not", taken, lost);
+
+      // Both resets together
+      for (int k = 0; k < 6; k++) begin
+        commit_config(cfg);
+        spacer_commit(cfg);
+        queue_error_stream(150);
+        ahb_write(ADDR_COMMIT, CLEAR_WORD);
+        wait_core(rng.range(0, 3 * handshake_fab));
+        fork
+          pulse_core_reset(CORE_RESET_MIN);
+          begin
+            wait_core(rng.range(0, 10));
+            pulse_fab_reset(FAB_RESET_MIN);
+          end
+        join
+        settle_clear_trial($sformatf("clear and both resets, trial %0d", k));
+      end
+
+      // The procedure after the resets, whose tags start again at 1
+      commit_config(cfg);
+      clear_procedure();
+      check_applied(2);
+      check_status(1'b0);
+    endtask
+
+    // -----------------------------------------------------------------------
+    //  Clear at a counter's maximum
+    // -----------------------------------------------------------------------
+
+    // Dense profiles until DROPPED and ABSORBED stop at 0xFFFF, then a clear
+    // while candidates are still dropped and absorbed on every lane
+    task clear_at_count_maximum();
+      model_config_t cfg;
+      int            peak_bins [LANES][$];
+      int            earlier [7];
+      int            old_seen;
+      int            new_seen;
+      bit [31:0]     value;
+      int            symbols;
+      cfg = make_config(32'hFFFF_FFFF, 'h10, 'h10, 2, 2, 2, 3, 3);
+      commit_config(cfg);
+      for (int lane = 0; lane < LANES; lane++)
+        for (int b = 1; b < BINS; b += 2)
+          peak_bins[lane].push_back(b);
+      symbols = 0;
+      while ((win_low[STAT_DROPPED] < 'hFFFF + 2000 || win_low[STAT_ABSORBED] < 'hFFFF + 2000) &&
+             symbols < 100) begin
+        for (int set = 0; set < SETS; set++)
+          queue_peaks(set, peak_bins, 800);
+        wait_source_empty();
+        symbols++;
+      end
+      for (int set = 0; set < SETS; set++)
+        queue_peaks(set, peak_bins, 800);
+      wait_fab(60);
+      ahb_read(ADDR_DROPPED, value);
+      $display("at the clear: %0d dropped and %0d absorbed candidates, after %0d symbols",
+               win_low[STAT_DROPPED], win_low[STAT_ABSORBED], symbols);
+      if (value != 'hFFFF)
+        fail($sformatf("DROPPED %0d after %0d dropped candidates", value, win_low[STAT_DROPPED]));
+      ahb_read(ADDR_ABSORBED, value);
+      if (value != 'hFFFF)
+        fail($sformatf("ABSORBED %0d after %0d absorbed candidates", value, win_low[STAT_ABSORBED]));
+      old_seen = 0;
+      new_seen = 0;
+      clear_with_copies(4, 1'b0, earlier, old_seen, new_seen);
+      for (int set = 0; set < SETS; set++)
+        queue_peaks(set, peak_bins, 800);
+      wait_drain();
+      check_status(1'b0);
+    endtask
+
+    // =======================================================================
     //  Test: workload
     // =======================================================================
 
@@ -1106,6 +1940,8 @@
       $display("FIGURE symbol_cycles %0d", worst);
       if (worst == 0)
         fail("no symbol time was measured");
+
+      clear_mid_traffic();
     endtask
 
     // =======================================================================
@@ -1573,6 +2409,8 @@
       $display("FIGURE dense_symbol_cycles %0d", worst);
       if (worst > 2100)
         fail($sformatf("dense symbol took %0d cycles, limit 2100", worst));
+
+      clear_at_count_maximum();
     endtask
 
     // =======================================================================
@@ -2390,7 +3228,7 @@
         id = ahb_push(AHB_READ, ADDR_COMMIT);
         ahb_wait_all();
         ahb_read(ADDR_STATUS, value);
-        if (value != 32'h0 && value != {24'h0, status_tag[3:0], 3'b000, status_configured})
+        if (value != 32'h0 && value != status_word())
           fail($sformatf("STATUS %08h after the fabric reset", value));
 
         // The core kept its configuration and traffic
@@ -2426,15 +3264,15 @@
       wait_commit_done(polls);
       wait_fab(60);
       ahb_read(ADDR_STATUS, value);
-      if (value == {24'h0, new_tag[3:0], 3'b000, 1'b1}) begin
+      if (value == {20'h0, status_cleared[3:0], new_tag[3:0], 3'b000, 1'b1}) begin
         model.apply_config(commit_new);
         active_cfg        = commit_new;
         status_configured = 1'b1;
         status_tag        = new_tag;
-      end else if (core_was_reset && value == 32'h0) begin
+      end else if (core_was_reset && value == {20'h0, status_cleared[3:0], 12'h0}) begin
         status_configured = 1'b0;
         status_tag        = 0;
-      end else if (!core_was_reset && value == {24'h0, old_tag[3:0], 3'b000, 1'b1}) begin
+      end else if (!core_was_reset && value == {20'h0, status_cleared[3:0], old_tag[3:0], 3'b000, 1'b1}) begin
         status_configured = 1'b1;
         status_tag        = old_tag;
       end else begin
@@ -2517,6 +3355,8 @@
       end
       $display("fabric reset trials: %0d applied, %0d not applied", outcome_new, outcome_old);
 
+      clear_against_resets(a_cfg, handshake_fab);
+
       // Both resets together
       for (int k = 0; k < 6; k++) begin
         commit_config(a_cfg);
@@ -2558,6 +3398,10 @@
       int unsigned   admitted_in_hold;
       int unsigned   longest_stall;
       int unsigned   current_stall;
+      int            waited;
+      int            earlier [7];
+      int            old_seen;
+      int            new_seen;
 
       // Reset values
       for (int a = 0; a <= ADDR_MON_WAIT; a += 4) begin
@@ -2727,10 +3571,28 @@
       for (int n = 0; n < 17; n++)
         commit_config(cfg);
 
-      // ERRORS stops at 0xFFFF
-      for (int n = 0; n < 'h10010; n++)
+      clear_registers();
+      clear_exchange_sweep();
+
+      // ERRORS stops at 0xFFFF, and a clear at the maximum while the errors
+      // go on at one a cycle
+      for (int n = 0; n < 'h10010 + 3000; n++)
         queue_beat(n % SETS, 1 + n % 255, '0);
+      waited = 0;
+      while (win_low[STAT_ERRORS] < 'h10000 + 400 && waited < 80000) begin
+        @(core_rise);
+        waited++;
+      end
+      wait_fab(60);
+      ahb_read(ADDR_ERRORS, value);
+      if (value != 'hFFFF)
+        fail($sformatf("ERRORS %0d after %0d errors", value, win_low[STAT_ERRORS]));
+      old_seen = 0;
+      new_seen = 0;
+      clear_with_copies(4, 1'b0, earlier, old_seen, new_seen);
       wait_drain(80000);
+      if (probe && errors_at_clear == 0)
+        fail("bench: no clear inside an error stream");
     endtask
 
     function new(string test_name, int unsigned seed, real core_period);
@@ -2760,6 +3622,11 @@
         default:      power_up(24, 6);
       endcase
       wait_core_reset_done();
+      probe = clear_probe_present && !$test$plusargs("ports_only");
+      if (probe)
+        $display("clear timing from the clear probe");
+      else
+        $display("clear timing from the ports only");
 
       case (test_name)
         "workload":     test_workload();
