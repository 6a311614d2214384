// =========================================================================
//  trk_tb_env_pkg.sv                 testbench drivers, monitors and tests
// =========================================================================

package trk_tb_env_pkg;

  import trk_model_pkg::*;
  import trk_tb_stimulus_pkg::*;

  // -----------------------------------------------------------------------
  //  Register map and bench constants
  // -----------------------------------------------------------------------

  localparam bit [11:0] ADDR_ID         = 12'h000;
  localparam bit [11:0] ADDR_CTX_ENABLE = 12'h004;
  localparam bit [11:0] ADDR_THRESHOLD  = 12'h008;
  localparam bit [11:0] ADDR_FILTER     = 12'h00C;
  localparam bit [11:0] ADDR_COMMIT     = 12'h010;
  localparam bit [11:0] ADDR_STATUS     = 12'h014;
  localparam bit [11:0] ADDR_ERRORS     = 12'h018;
  localparam bit [11:0] ADDR_ABSORBED   = 12'h01C;
  localparam bit [11:0] ADDR_DROPPED    = 12'h020;
  localparam bit [11:0] ADDR_REPORTS    = 12'h024;
  localparam bit [11:0] ADDR_MON_MATCH  = 12'h028;
  localparam bit [11:0] ADDR_MON_UPDATE = 12'h02C;
  localparam bit [11:0] ADDR_MON_WAIT   = 12'h030;
  localparam bit [11:0] ADDR_MBIST_CONTROL = 12'h034;
  localparam bit [11:0] ADDR_MBIST_STATUS  = 12'h038;
  localparam bit [11:0] ADDR_MBIST_FAIL    = 12'h03C;
  localparam bit [31:0] ID_VALUE        = REGISTER_ID;
  localparam bit [31:0] THRESHOLD_RESET = 32'h00002040;
  localparam bit [31:0] FILTER_RESET    = 32'h00043232;
  localparam int CORE_RESET_MIN = 16;
  localparam int ADMIT_BEATS    = 4;
  localparam int FAB_RESET_MIN  = 4;
  localparam int REPORT_FIFO    = 4;
  localparam int CAND_FIFO      = 32;
  localparam int UPDATE_BOUND   = 10;
  localparam bit [31:0] CLEAR_WORD = 32'h0000_5A04;
  localparam bit [31:0] MBIST_START = 32'h0000_A501;
  localparam bit [31:0] MBIST_NOT_STARTS [4] = '{32'h0000_0001, 32'h0000_A500, 32'h0000_A401,
                                                 32'hFFFF_25FF};
  localparam bit [31:0] SKIP_TAP    = 32'h0000_0004;
  localparam bit [31:0] SKIP_BUFFER = 32'h0000_0008;

  // Events seen at the ports reach the counters inside within these many
  // cycles: an error a few cycles after its beat, and an association at
  // most the candidate wait after the last beat of its profile
  localparam int ERROR_LAG = 4;
  localparam int ASSOC_LAG = 400;

  // Kinds of counted events in the statistics windows
  localparam int STAT_ERRORS     = 0;
  localparam int STAT_ABSORBED   = 1;
  localparam int STAT_DROPPED    = 2;
  localparam int STAT_REPORTS    = 3;
  localparam int STAT_TAPS       = 4;
  localparam int STAT_PASSES     = 5;
  localparam int STAT_CANDIDATES = 6;
  localparam int STAT_KINDS      = 7;

  // Candidate wait: a lone candidate waits at most for the two-cycle issue
  // interval, and any candidate at most for a full FIFO ahead of it behind
  // the bank load of its profile
  localparam int LONE_WAIT  = 2;
  localparam int WAIT_LIMIT = 2 * CAND_FIFO + TAPS + UPDATE_BOUND;

  localparam int KIND_FULL  = 0;
  localparam int KIND_PATHS = 1;
  localparam int KIND_QUIET = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_CLEAR  = 3;
  localparam int AHB_WRITE = 0;
  localparam int AHB_READ  = 1;
  localparam int AHB_IDLE  = 2;
  localparam int AHB_BUSY  = 3;

  typedef bin_array_t lane_bins_t [LANES];

  // Set by the clear probe where the design has one
  bit   clear_probe_present = 1'b0;
  logic clear_probe_level   = 1'b0;

  typedef int stat_counts_t [STAT_KINDS];

  // Events that may reach the counters after a later clear
  typedef struct {
    int unsigned  expiry;
    stat_counts_t counts;
  } stat_event_t;

  typedef struct {
    bit        valid;
    bit [2:0]  set;
    bit [7:0]  bin;
    bit [95:0] data;
  } source_beat_t;

  typedef struct {
    int unsigned cycle;
    int unsigned settled;
    int          set;
  } admission_t;

  typedef struct {
    int        kind;
    bit        sel;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] data;
    bit        cancel;
    int        wait_cycles;
    bit        write_high;
    int        id;
  } ahb_command_t;

  // Profile kept for a second pass, with the idle cycles before each bin
  class trk_stored_profile;
    int         set;
    lane_bins_t sample_i;
    lane_bins_t sample_q;
    bin_array_t idle;
  endclass

  // -----------------------------------------------------------------------
  //  Bench
  // -----------------------------------------------------------------------

  class trk_bench;

    real         core_period = 1.0;

    // Clock edges, raised by the top after each observation
    event        core_rise;
    event        core_fall;
    event        fab_rise;
    event        fab_fall;

    // Outputs of the design, sampled at the rising edge
    logic        pin_core_rst_n;
    logic        pin_fab_rst_n;
    logic        prof_ready;
    logic        rpt_valid;
    logic [4:0]  rpt_ctx;
    logic [15:0] rpt_doppler;
    logic [15:0] rpt_delay_mean;
    logic [15:0] rpt_delay_spread;
    logic [7:0]  rpt_first;
    logic [5:0]  rpt_taps;
    logic        hready;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;

    // Clear pulse of the design: the value in the cycle that ends at the
    // rising edge, and the value in the current cycle
    logic        clear_pulse = 1'b0;
    logic        clear_now   = 1'b0;

    // Inputs of the design, applied by the top at the falling edge. The
    // core reset pin follows core_rst_n core_reset_offset periods after a
    // falling edge, since it is asynchronous.
    logic        core_rst_n          = 1'b0;
    real         core_reset_offset   = 0.3;
    logic        fab_rst_n           = 1'b0;
    logic        prof_valid          = 1'b0;
    logic [95:0] prof_data           = '0;
    logic [2:0]  prof_set            = '0;
    logic [7:0]  prof_bin            = '0;
    logic        rpt_ready           = 1'b0;
    logic        hsel                = 1'b0;
    logic [11:0] haddr               = '0;
    logic [1:0]  htrans              = 2'b00;
    logic        hwrite              = 1'b0;
    logic [2:0]  hsize               = 3'b010;
    logic [31:0] hwdata              = '0;
    logic        data_phase_selected = 1'b0;
    logic        other_slave_wait    = 1'b0;
    logic        test_mode           = 1'b0;
    logic        scan_en             = 1'b0;
    logic [15:0] scan_in             = '0;

    // Test mode window: both clocks at the shift period, random data on the
    // functional inputs, and no output judged until both resets act
    bit          shift_clocks   = 1'b0;
    real         shift_period   = 10.0;
    bit          source_junk    = 1'b0;
    bit          bus_junk       = 1'b0;
    bit          outputs_judged = 1'b1;

    // =======================================================================
    //  Bench state
    // =======================================================================

    string       test_name  = "workload";
    int          failures   = 0;
    int unsigned core_cycle = 0;
    int unsigned fab_cycle  = 0;

    trk_model    model;
    trk_random   rng;
    trk_random   junk_rng;
    trk_random   register_rng;
    trk_random   ready_rng;
    trk_channel  channel [CONTEXTS];

    // Directed checks of one behaviour, named in their failure lines
    string       section       = "";
    int          section_start = 0;

    function void fail(string message);
      failures++;
      if (failures <= 40 || (section != "" && failures - section_start <= 6))
        $display("BENCH FAIL: %s (core cycle %0d, fab cycle %0d, %0t)", message, core_cycle,
                 fab_cycle, $time);
    endfunction

    task finish_bench();
      $display("summary: %0d beats, %0d profiles, %0d abandoned, %0d reports checked, %0d candidates",
               beats_taken, profiles_done, profiles_abandoned, reports_taken, model.candidates_issued);
      $display("summary: %0d report mismatches against the model, %0d against the gap-free pass",
               report_mismatches, pass_mismatches);
      $display("summary: %0d clear writes, %0d clear pulses, %0d reports taken and %0d inside an error stream at a clear edge, %0d spacer clears",
               clears_accepted, clear_pulses, reports_at_clear, errors_at_clear, spacer_clears);
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
      end
      $finish;
    endtask

    // =======================================================================
    //  Configuration as the core holds it
    // =======================================================================

    model_config_t active_cfg;
    bit            status_configured = 1'b0;
    int            status_tag        = 0;
    int            status_cleared    = 0;

    function bit [31:0] status_word();
      return {20'h0, status_cleared[3:0], status_tag[3:0], 3'b000, status_configured};
    endfunction

    // =======================================================================
    //  Statistics windows
    // =======================================================================

    // Bounds of every count since the core reset or the last clear. An
    // event that may have reached the design on either side of a clear
    // raises only the upper bound.
    stat_counts_t  win_low;
    stat_counts_t  win_high;
    stat_counts_t  pre_clear_high;
    stat_event_t   recent_events [$];
    int unsigned   last_clear_edge   = 0;
    bit            probe             = 1'b0;
    bit            clear_undecided   = 1'b0;
    int unsigned   clear_write_cycle = 0;
    bit            write_quiet       = 1'b0;
    int            write_expected    = 0;
    bit            clear_outstanding = 1'b0;
    bit            clear_optional    = 1'b0;
    int            clear_tag         = 0;
    int            clears_accepted   = 0;
    int            clear_pulses      = 0;
    int            reports_at_clear  = 0;
    int            errors_at_clear   = 0;
    int            spacer_clears     = 0;
    int            spacer_zero       = 0;
    int            spacer_equal      = 0;
    int unsigned   profile_admitted  = 0;
    int unsigned   last_error_cycle  = 0;
    bit [7:0]      error_history     = '0;

    function stat_counts_t no_counts();
      stat_counts_t counts;
      foreach (counts[k])
        counts[k] = 0;
      return counts;
    endfunction

    // Certain events raise both bounds, uncertain ones only the upper. An
    // event is kept until "lag" cycles have passed, so that a clear in that
    // time leaves it in the upper bound only.
    function void add_events(stat_counts_t counts, bit certain, int lag);
      stat_event_t event_entry;
      foreach (counts[k]) begin
        if (certain)
          win_low[k] += counts[k];
        win_high[k] += counts[k];
      end
      event_entry.expiry = core_cycle + lag;
      event_entry.counts = counts;
      recent_events.push_back(event_entry);
    endfunction

    function void add_event(int kind, bit certain, int lag);
      stat_counts_t counts;
      counts       = no_counts();
      counts[kind] = 1;
      add_events(counts, certain, lag);
    endfunction

    function void reset_windows();
      win_low  = no_counts();
      win_high = no_counts();
      recent_events.delete();
    endfunction

    function int saturated(int count);
      return count > 'hFFFF ? 'hFFFF : count;
    endfunction

    // Clear acting at the edge that ends cycle x: what was counted before is
    // gone, the beat or report taken at this edge is lost, and events that
    // may still reach the counters stay in the upper bound. Without the
    // probe the clear is known only to lie between its write and the read
    // of PENDING at 0, and every event in that time stays in the upper bound.
    function void clear_acted(bit from_ports);
      bit          profiles_done;
      int unsigned horizon;
      if (!from_ports && !clear_outstanding)
        fail("clear pulse without an accepted clear request");
      clear_outstanding = 1'b0;
      clear_optional    = 1'b0;
      clear_pulses++;
      status_cleared  = clear_tag;
      last_clear_edge = core_cycle;
      foreach (win_high[k])
        pre_clear_high[k] = saturated(win_high[k]);
      win_low  = no_counts();
      win_high = no_counts();

      // Profiles whose reports have all left associate no more
      profiles_done = from_ports ? write_quiet : expected_count() == 0 && !dist_in_profile;
      horizon       = from_ports ? clear_write_cycle : core_cycle;
      foreach (recent_events[n]) begin
        if (recent_events[n].expiry <= horizon)
          continue;
        foreach (win_high[k])
          if (k == STAT_ERRORS || k == STAT_REPORTS || !profiles_done)
            win_high[k] += recent_events[n].counts[k];
      end

      // A filter pass of every report not yet taken may come after the clear
      win_high[STAT_PASSES] += from_ports ? write_expected : expected_count();
    endfunction

    function model_config_t make_config(bit [31:0] enable, int det, int fa, int gain,
                                        int corr, int power, int nf, int age);
      model_config_t cfg;
      cfg.ctx_enable  = enable;
      cfg.det_factor  = det;
      cfg.fa_factor   = fa;
      cfg.gain_shift  = gain;
      cfg.corr_shift  = corr;
      cfg.power_shift = power;
      cfg.nf_shift    = nf;
      cfg.max_age     = age;
      return cfg;
    endfunction

    // =======================================================================
    //  Core reset tracking
    // =======================================================================

    // Pin values sampled at the last eight core_clk edges, newest in bit 0
    bit [7:0] core_pin_history  = 8'hFF;
    bit       core_reset_acting = 1'b0;
    bit       core_reset_seen   = 1'b0;

    // =======================================================================
    //  Profile source and distributor model
    // =======================================================================

    source_beat_t source_queue [$];
    source_beat_t source_current;
    bit           source_active   = 1'b0;
    bit           source_taken    = 1'b0;
    bit           source_flush    = 1'b0;
    int unsigned  stall_cycles    = 0;
    int unsigned  beats_taken     = 0;
    int unsigned  last_beat_cycle = 0;
    admission_t   admissions [$];

    bit            dist_in_profile = 1'b0;
    bit            stall_reported  = 1'b0;
    int            dist_set        = 0;
    int            dist_next_bin   = 0;
    model_config_t dist_cfg;
    lane_bins_t    dist_i;
    lane_bins_t    dist_q;
    int            profiles_done      = 0;
    int            profiles_abandoned = 0;

    report_t       expected_reports [LANES][$];

    function bit [95:0] pack_beat(lane_bins_t sample_i, lane_bins_t sample_q, int bin);
      bit [95:0] data;
      bit [11:0] part_i;
      bit [11:0] part_q;
      for (int lane = 0; lane < LANES; lane++) begin
        part_i = sample_i[lane][bin][11:0];
        part_q = sample_q[lane][bin][11:0];
        data[24 * lane +: 24] = {part_q, part_i};
      end
      return data;
    endfunction

    function void queue_beat(int set, int bin, bit [95:0] data);
      source_beat_t beat;
      beat.valid = 1'b1;
      beat.set   = set[2:0];
      beat.bin   = bin[7:0];
      beat.data  = data;
      source_queue.push_back(beat);
    endfunction

    function void queue_idle(int cycles);
      source_beat_t beat;
      beat.valid = 1'b0;
      beat.set   = '0;
      beat.bin   = '0;
      beat.data  = '0;
      for (int n = 0; n < cycles; n++)
        source_queue.push_back(beat);
    endfunction

    function void queue_profile(int set, lane_bins_t sample_i, lane_bins_t sample_q);
      for (int b = 0; b < BINS; b++)
        queue_beat(set, b, pack_beat(sample_i, sample_q, b));
    endfunction

    // Profile whose source drops prof_valid for idle[b] cycles before bin b
    function void queue_gapped_profile(int set, lane_bins_t sample_i, lane_bins_t sample_q,
                                       bin_array_t idle);
      for (int b = 0; b < BINS; b++) begin
        queue_idle(idle[b]);
        queue_beat(set, b, pack_beat(sample_i, sample_q, b));
      end
    endfunction

    // Next profile of every context of a set from its channel
    function void queue_channel_profile(int set);
      lane_bins_t sample_i;
      lane_bins_t sample_q;
      for (int lane = 0; lane < LANES; lane++) begin
        channel[4 * set + lane].profile(rng, sample_i[lane], sample_q[lane]);
        channel[4 * set + lane].advance();
      end
      queue_profile(set, sample_i, sample_q);
    endfunction

    function void queue_symbol();
      for (int set = 0; set < SETS; set++)
        queue_channel_profile(set);
    endfunction

    // A profile admitted before the last clear may have counted on either
    // side of it
    function void complete_profile();
      report_t      report;
      stat_counts_t counted;
      stat_counts_t counts;
      int           ctx;
      bit           straddle;
      counted[STAT_TAPS]       = model.taps_updated;
      counted[STAT_PASSES]     = model.filter_passes;
      counted[STAT_CANDIDATES] = model.candidates_issued;
      counts                   = no_counts();

      // The model's own totals stop at 0xFFFF, so the profile's share comes
      // from its per-context counts
      for (int lane = 0; lane < LANES; lane++) begin
        ctx = 4 * dist_set + lane;
        if (model.run_context(ctx, dist_cfg, dist_i[lane], dist_q[lane], report)) begin
          expected_reports[lane].push_back(report);
          counts[STAT_ABSORBED] += model.last_absorbed[ctx];
          counts[STAT_DROPPED]  += model.last_dropped[ctx];
        end
      end
      counts[STAT_TAPS]       = model.taps_updated - counted[STAT_TAPS];
      counts[STAT_PASSES]     = model.filter_passes - counted[STAT_PASSES];
      counts[STAT_CANDIDATES] = model.candidates_issued - counted[STAT_CANDIDATES];
      straddle = clear_pulses != 0 && last_clear_edge > profile_admitted;
      add_events(counts, !straddle, ASSOC_LAG);
      if (straddle)
        foreach (counts[k])
          pre_clear_high[k] = saturated(pre_clear_high[k] + counts[k]);
      profiles_done++;
    endfunction

    // Distributor rules for one transferred beat
    function void count_error();
      model.count_error();
      add_event(STAT_ERRORS, 1'b1, ERROR_LAG);
      last_error_cycle = core_cycle;
    endfunction

    function void take_beat(int set, int bin, bit [95:0] data);
      admission_t   admission;
      stat_counts_t slack;
      int           slack_before;
      if (dist_in_profile) begin
        if (bin == dist_next_bin && set == dist_set) begin
          for (int lane = 0; lane < LANES; lane++) begin
            dist_i[lane][bin] = int'(signed'(data[24 * lane +: 12]));
            dist_q[lane][bin] = int'(signed'(data[24 * lane + 12 +: 12]));
          end
          dist_next_bin++;
          if (bin == ADMIT_BEATS && admissions.size() != 0)
            admissions[admissions.size() - 1].settled = core_cycle;
          if (bin == BINS - 1) begin
            dist_in_profile = 1'b0;
            complete_profile();
          end
          return;
        end
        count_error();
        dist_in_profile = 1'b0;
        profiles_abandoned++;
        slack_before = model.count_slack;
        for (int lane = 0; lane < LANES; lane++)
          model.abandon_context(4 * dist_set + lane, dist_cfg, dist_i[lane], dist_q[lane],
                                dist_next_bin);
        slack                  = no_counts();
        slack[STAT_ABSORBED]   = model.count_slack - slack_before;
        slack[STAT_DROPPED]    = slack[STAT_ABSORBED];
        slack[STAT_TAPS]       = slack[STAT_ABSORBED];
        slack[STAT_CANDIDATES] = slack[STAT_ABSORBED];
        add_events(slack, 1'b0, ASSOC_LAG);
      end
      if (bin != 0) begin
        count_error();
        return;
      end
      dist_in_profile = 1'b1;
      stall_reported  = 1'b0;
      dist_set        = set;
      dist_next_bin   = 1;
      dist_cfg        = active_cfg;
      for (int lane = 0; lane < LANES; lane++) begin
        dist_i[lane][0] = int'(signed'(data[24 * lane +: 12]));
        dist_q[lane][0] = int'(signed'(data[24 * lane + 12 +: 12]));
      end
      profile_admitted  = core_cycle;
      admission.cycle   = core_cycle;
      admission.settled = core_cycle;
      admission.set     = set;
      admissions.push_back(admission);
    endfunction

    // =======================================================================
    //  Report sink
    // =======================================================================

    int          ready_mode        = READY_ALWAYS;
    int          ready_percent     = 100;
    bit          rpt_hold_pending  = 1'b0;
    bit [66:0]   rpt_held          = '0;
    int unsigned reports_taken     = 0;
    int unsigned last_report_cycle = 0;
    bit          record_lanes      = 1'b0;
    int          report_lanes [$];
    int          report_mismatches = 0;
    int          pass_mismatches   = 0;
    bit          record_reports    = 1'b0;
    report_t     recorded_reports [LANES][$];

    function int expected_count();
      int count;
      count = 0;
      for (int lane = 0; lane < LANES; lane++)
        count += expected_reports[lane].size();
      return count;
    endfunction

    function void take_report();
      report_t got;
      report_t want;
      int      lane;
      got.ctx     = int'(rpt_ctx);
      got.doppler = int'(rpt_doppler);
      got.mean    = int'(rpt_delay_mean);
      got.spread  = int'(rpt_delay_spread);
      got.first   = int'(rpt_first);
      got.taps    = int'(rpt_taps);
      lane        = got.ctx % LANES;
      model.count_report();
      add_event(STAT_REPORTS, 1'b1, 0);
      reports_taken++;
      last_report_cycle = core_cycle;
      if (record_lanes)
        report_lanes.push_back(lane);
      if (record_reports)
        recorded_reports[lane].push_back(got);
      if (expected_reports[lane].size() == 0) begin
        report_mismatches++;
        fail($sformatf("unexpected report: %s", report_text(got)));
        return;
      end
      want = expected_reports[lane].pop_front();
      if (!reports_equal(got, want)) begin
        report_mismatches++;
        fail($sformatf("report mismatch: got %s, expected %s", report_text(got), report_text(want)));
      end
    endfunction

    // The model follows the core reset once the pin has been low for four
    // edges: three in the synchronizer and one for the registers.
    function void core_reset_model();
      model.core_reset();
      for (int lane = 0; lane < LANES; lane++)
        expected_reports[lane].delete();
      dist_in_profile       = 1'b0;
      active_cfg.ctx_enable = '0;
      status_configured     = 1'b0;
      status_tag            = 0;
      status_cleared        = 0;
      rpt_hold_pending      = 1'b0;
      reset_windows();

      // A clear request still held by the fabric may be taken again
      if (clear_outstanding || (commit_in_flight && last_write_clear)) begin
        clear_outstanding = 1'b1;
        clear_optional    = 1'b1;
      end
    endfunction

    // =======================================================================
    //  Core clock: observation at the rising edge
    // =======================================================================

    function void core_rising();
      core_cycle++;
      core_pin_history = {core_pin_history[6:0], pin_core_rst_n === 1'b1};

      // Core reset acting on the registers
      if (!core_pin_history[4]) begin
        if (!core_reset_acting)
          core_reset_model();
        core_reset_acting = 1'b1;
        core_reset_seen   = 1'b1;
        if (prof_ready !== 1'b0)
          fail("prof_ready is not low in the core reset");
        if (rpt_valid !== 1'b0)
          fail("rpt_valid is not low in the core reset");
      end else begin
        core_reset_acting = 1'b0;
      end

      if (!outputs_judged) begin
        rpt_hold_pending = 1'b0;
        return;
      end

      // Known control outputs once the reset has acted
      if (core_reset_seen) begin
        if ($isunknown(prof_ready))
          fail("prof_ready is unknown");
        if ($isunknown(rpt_valid))
          fail("rpt_valid is unknown");
        if (rpt_valid === 1'b1 && $isunknown({rpt_ctx, rpt_doppler, rpt_delay_mean,
                                              rpt_delay_spread, rpt_first, rpt_taps}))
          fail("report fields are unknown while rpt_valid is high");
      end

      // First cycle with prof_ready or rpt_valid high in a memory test window
      if (mbist_watch && mbist_first_high == 0 && (prof_ready === 1'b1 || rpt_valid === 1'b1))
        mbist_first_high = core_cycle;

      // Report held while not taken
      if (rpt_hold_pending && core_pin_history[5:0] == 6'h3F) begin
        if (rpt_valid !== 1'b1)
          fail("rpt_valid dropped before the report was taken");
        else if ({rpt_ctx, rpt_doppler, rpt_delay_mean, rpt_delay_spread, rpt_first,
                  rpt_taps} !== rpt_held)
          fail("report fields changed while rpt_ready was low");
      end
      rpt_hold_pending = 1'b0;

      if (!core_reset_acting && core_reset_seen) begin
        // Profile beat
        if (prof_valid === 1'b1 && prof_ready === 1'b1) begin
          take_beat(int'(prof_set), int'(prof_bin), prof_data);
          source_taken    = 1'b1;
          beats_taken++;
          last_beat_cycle = core_cycle;
        end else if (prof_valid === 1'b1) begin
          stall_cycles++;
          // The pin registers may take the first beats before admission, but
          // an admitted profile then takes one beat a cycle
          if (dist_in_profile && dist_next_bin >= ADMIT_BEATS && int'(prof_bin) == dist_next_bin &&
              int'(prof_set) == dist_set && !stall_reported) begin
            fail($sformatf("beat %0d of a profile of set %0d refused within the profile",
                           dist_next_bin, dist_set));
            stall_reported = 1'b1;
          end
        end

        // Report
        if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
          take_report();
        end else if (rpt_valid === 1'b1) begin
          rpt_hold_pending = 1'b1;
          rpt_held = {rpt_ctx, rpt_doppler, rpt_delay_mean, rpt_delay_spread, rpt_first, rpt_taps};
        end
      end

      // Statistics clear, after the events of this edge. An error counted
      // in each of the last ERROR_LAG + 1 edges reaches the counter in the
      // clear cycle.
      error_history = {error_history[6:0], last_error_cycle == core_cycle};
      while (recent_events.size() != 0 && recent_events[0].expiry + (probe ? 2 : 4000) < core_cycle)
        void'(recent_events.pop_front());
      if (clear_pulse === 1'b1 && core_reset_seen) begin
        if (rpt_valid === 1'b1 && rpt_ready === 1'b1)
          reports_at_clear++;
        if (&error_history[ERROR_LAG:0])
          errors_at_clear++;
        clear_acted(1'b0);
      end else if (clear_pulse !== 1'b0 && core_reset_seen && !core_reset_acting) begin
        fail("clear pulse unknown");
      end
    endfunction

    // =======================================================================
    //  Core clock: stimulus at the falling edge
    // =======================================================================

    function void core_falling();
      // Profile source
      if (source_flush) begin
        source_queue.delete();
        source_active = 1'b0;
        source_flush  = 1'b0;
      end
      if (source_active && (source_taken || !source_current.valid))
        source_active = 1'b0;
      source_taken = 1'b0;
      if (!source_active && source_queue.size() != 0) begin
        source_current = source_queue.pop_front();
        source_active  = 1'b1;
      end
      if (source_junk) begin
        prof_valid = junk_rng.chance(50);
        prof_set   = junk_rng.below(8);
        prof_bin   = junk_rng.below(256);
        prof_data  = {junk_rng.next(), junk_rng.next()};
      end else if (source_active && source_current.valid) begin
        prof_valid = 1'b1;
        prof_set   = source_current.set;
        prof_bin   = source_current.bin;
        prof_data  = source_current.data;
      end else begin
        prof_valid = 1'b0;
        prof_set   = junk_rng.below(8);
        prof_bin   = junk_rng.below(256);
        prof_data  = {junk_rng.next(), junk_rng.next()};
      end

      // Report back-pressure
      case (ready_mode)
        READY_ALWAYS: rpt_ready = 1'b1;
        READY_RANDOM: rpt_ready = ready_rng.chance(ready_percent);
        READY_CLEAR:  rpt_ready = clear_now === 1'b1;
        default:      rpt_ready = 1'b0;
      endcase
      if (source_junk)
        rpt_ready = junk_rng.chance(50);

      scan_in = scan_en ? 16'(junk_rng.next()) : 16'h0;
    endfunction

    // =======================================================================
    //  AHB-Lite master
    // =======================================================================

    ahb_command_t ahb_queue [$];
    int           ahb_next_id      = 0;
    bit [31:0]    ahb_result [int];
    bit           ahb_done   [int];
    bit           ahb_errored [int];

    bit           ahb_addr_active  = 1'b0;
    bit           ahb_addr_taken   = 1'b0;
    ahb_command_t ahb_addr_cmd;
    bit           ahb_data_active  = 1'b0;
    bit           ahb_data_real    = 1'b0;
    bit           ahb_data_error   = 1'b0;
    bit           ahb_data_second  = 1'b0;
    bit           ahb_data_started = 1'b0;
    ahb_command_t ahb_data_cmd;
    bit           data_phase_selected_next = 1'b0;
    int           other_wait_left  = 0;

    bit [7:0]     fab_pin_history  = 8'hFF;
    bit           fab_reset_seen   = 1'b0;

    // Fabric registers as software sees them
    bit [31:0]    reg_ctx_enable   = 32'h0;
    bit [31:0]    reg_threshold    = THRESHOLD_RESET;
    bit [31:0]    reg_filter       = FILTER_RESET;
    int           reg_tag_written  = 0;
    bit           reg_overrun      = 1'b0;
    bit           commit_in_flight = 1'b0;
    bit           last_write_clear = 1'b0;
    bit           mbist_watch       = 1'b0;
    int unsigned  mbist_first_high  = 0;
    bit [1:0]     reg_mbist_skip    = 2'b00;
    bit           reg_mbist_ignored = 1'b0;
    int           mbist_starts      = 0;

    function void fabric_reset_model();
      reg_ctx_enable   = 32'h0;
      reg_threshold    = THRESHOLD_RESET;
      reg_filter       = FILTER_RESET;
      reg_tag_written  = 0;
      reg_overrun      = 1'b0;
      commit_in_flight = 1'b0;
      reg_mbist_skip    = 2'b00;
      reg_mbist_ignored = 1'b0;
      if (clear_outstanding) begin
        clear_optional  = 1'b1;
        clear_undecided = !probe;
      end
    endfunction

    // Expected read data and the bits that are known
    function void expected_read(bit [11:0] addr, output bit [31:0] value,
                                output bit [31:0] mask);
      value = 32'h0;
      mask  = 32'hFFFF_FFFF;
      case (addr)
        ADDR_ID:         value = ID_VALUE;
        ADDR_CTX_ENABLE: value = reg_ctx_enable;
        ADDR_THRESHOLD:  value = reg_threshold;
        ADDR_FILTER:     value = reg_filter;
        ADDR_COMMIT: begin
          value = {24'h0, reg_tag_written[3:0], 2'b00, reg_overrun, commit_in_flight};
          if (commit_in_flight)
            mask = 32'hFFFF_FFFE;
        end
        ADDR_STATUS:     mask = 32'hFFFF_F00E;
        ADDR_MBIST_CONTROL: begin
          value = {28'h0, reg_mbist_skip, reg_mbist_ignored, commit_in_flight};
          if (commit_in_flight)
            mask = 32'hFFFF_FFFE;
        end
        ADDR_MBIST_STATUS: begin
          mask = 32'hFFFF_F0C0;
          if (reg_mbist_ignored) begin
            value[5:4] = 2'd3;
            mask[5:4]  = 2'b11;
          end
        end
        ADDR_MBIST_FAIL: mask = 32'h0;
        ADDR_ERRORS,
        ADDR_ABSORBED,
        ADDR_DROPPED,
        ADDR_REPORTS:    mask = 32'hFFFF_0000;
        default:         mask = 32'hFFFF_FF00;
      endcase
    endfunction

    function void register_write(bit [11:0] addr, bit [31:0] data);
      case (addr)
        ADDR_CTX_ENABLE: reg_ctx_enable = data;
        ADDR_THRESHOLD:  reg_threshold  = data & 32'h0000_FFFF;
        ADDR_FILTER:     reg_filter     = data & 32'h0007_FFFF;
        ADDR_COMMIT: begin
          if (commit_in_flight) begin
            reg_overrun = 1'b1;
          end else begin
            reg_tag_written  = (reg_tag_written + 1) % 16;
            reg_overrun      = 1'b0;
            commit_in_flight = 1'b1;
            last_write_clear = data[2] && data[15:8] == CLEAR_WORD[15:8];
            if (last_write_clear) begin
              clear_outstanding = 1'b1;
              clear_optional    = 1'b0;
              clear_undecided   = 1'b0;
              clear_tag         = reg_tag_written;
              clear_write_cycle = core_cycle;
              write_quiet       = expected_count() == 0 && !dist_in_profile;
              write_expected    = expected_count();
              clears_accepted++;
            end
          end
        end
        ADDR_MBIST_CONTROL: begin
          // Only a keyed start acts, and it is a request like a commit
          if (data[0] && data[15:8] == MBIST_START[15:8]) begin
            if (commit_in_flight) begin
              reg_overrun       = 1'b1;
              reg_mbist_ignored = 1'b1;
            end else begin
              reg_tag_written   = (reg_tag_written + 1) % 16;
              reg_overrun       = 1'b0;
              commit_in_flight  = 1'b1;
              last_write_clear  = 1'b0;
              reg_mbist_ignored = 1'b0;
              reg_mbist_skip    = data[3:2];
              mbist_starts++;
            end
          end
        end
        default: ;
      endcase
    endfunction

    function void ahb_finish(int id, bit [31:0] data, bit errored);
      if (id < 0)
        return;
      ahb_result[id]  = data;
      ahb_errored[id] = errored;
      ahb_done[id]    = 1'b1;
    endfunction

    function int ahb_push(int kind, bit [11:0] addr, bit [31:0] data = 32'h0,
                          bit [2:0] size = 3'b010, bit sel = 1'b1, bit cancel = 1'b0,
                          int wait_cycles = 0, bit write_high = 1'b0);
      ahb_command_t cmd;
      cmd.kind        = kind;
      cmd.sel         = sel;
      cmd.addr        = addr;
      cmd.size        = size;
      cmd.data        = data;
      cmd.cancel      = cancel;
      cmd.wait_cycles = wait_cycles;
      cmd.write_high  = write_high;
      cmd.id          = ahb_next_id;
      ahb_next_id++;
      ahb_queue.push_back(cmd);
      return cmd.id;
    endfunction

    // -----------------------------------------------------------------------
    //  Fabric clock: observation at the rising edge
    // -----------------------------------------------------------------------

    function void fab_rising();
      bit        sampled_hready;
      bit [31:0] want;
      bit [31:0] mask;
      bit        want_ready;
      bit        want_resp;
      bit        read_phase;

      fab_cycle++;
      fab_pin_history = {fab_pin_history[6:0], pin_fab_rst_n === 1'b1};
      sampled_hready  = hready;

      // Response of the cycle that ends here
      want_ready = 1'b1;
      want_resp  = 1'b0;
      read_phase = 1'b0;
      if (!fab_pin_history[1]) begin
        fab_reset_seen = 1'b1;
      end else if (ahb_data_active && ahb_data_real) begin
        if (ahb_data_error) begin
          want_ready = ahb_data_second;
          want_resp  = 1'b1;
          read_phase = ahb_data_cmd.kind == AHB_READ;
        end else if (ahb_data_cmd.kind == AHB_READ) begin
          read_phase = 1'b1;
        end
      end
      if (fab_reset_seen && outputs_judged) begin
        if (hreadyout !== want_ready || hresp !== want_resp)
          fail($sformatf("AHB response hreadyout %b hresp %b, expected %b %b (addr %03h%s)",
                         hreadyout, hresp, want_ready, want_resp, ahb_data_cmd.addr,
                         section == "" ? "" : {", ", section}));
        if (!read_phase && hrdata !== 32'h0)
          fail($sformatf("hrdata %08h outside a read data phase", hrdata));
        if ($isunknown(hrdata))
          fail("hrdata is unknown");
      end

      // Data phase progress
      ahb_addr_taken = 1'b0;
      if (!fab_pin_history[0]) begin
        if (ahb_data_active)
          ahb_finish(ahb_data_cmd.id, 32'h0, 1'b1);
        ahb_data_active = 1'b0;
        if (ahb_addr_active) begin
          ahb_finish(ahb_addr_cmd.id, 32'h0, 1'b1);
          ahb_addr_taken = 1'b1;
        end
        fabric_reset_model();
        data_phase_selected_next = 1'b0;
      end else begin
        if (ahb_data_active) begin
          if (ahb_data_real && ahb_data_error && !ahb_data_second && hreadyout === 1'b0) begin
            ahb_data_second = 1'b1;
          end else begin
            if (ahb_data_real && !ahb_data_error && ahb_data_cmd.kind == AHB_READ) begin
              expected_read(ahb_data_cmd.addr, want, mask);
              if (outputs_judged && ((hrdata ^ want) & mask) != 32'h0)
                fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h%s",
                               ahb_data_cmd.addr, hrdata, want, mask,
                               section == "" ? "" : {" (", section, ")"}));
              if ((ahb_data_cmd.addr == ADDR_COMMIT || ahb_data_cmd.addr == ADDR_MBIST_CONTROL) &&
                  hrdata[0] == 1'b0 && commit_in_flight) begin
                commit_in_flight = 1'b0;
                if (clear_outstanding && !clear_optional) begin
                  if (probe)
                    fail("COMMIT.PENDING reads 0 before the clear has acted in the core");
                  else
                    clear_acted(1'b1);
                end
                if (clear_outstanding && clear_optional && !probe)
                  clear_undecided = 1'b1;
                clear_outstanding = 1'b0;
              end
              ahb_finish(ahb_data_cmd.id, hrdata, 1'b0);
            end else begin
              if (ahb_data_real && !ahb_data_error && ahb_data_cmd.kind == AHB_WRITE)
                register_write(ahb_data_cmd.addr, hwdata);
              ahb_finish(ahb_data_cmd.id, 32'h0, ahb_data_error);
            end
            ahb_data_active = 1'b0;
          end
        end

        // Address phase
        if (sampled_hready === 1'b1) begin
          data_phase_selected_next = 1'b0;
          if (ahb_addr_active) begin
            ahb_addr_taken           = 1'b1;
            data_phase_selected_next = ahb_addr_cmd.sel;
            ahb_data_active          = 1'b1;
            ahb_data_started         = 1'b1;
            ahb_data_cmd             = ahb_addr_cmd;
            ahb_data_real            = ahb_addr_cmd.sel &&
                                       (ahb_addr_cmd.kind == AHB_READ || ahb_addr_cmd.kind == AHB_WRITE);
            ahb_data_error           = ahb_data_real &&
                                       transfer_refused(ahb_addr_cmd.addr, ahb_addr_cmd.size,
                                                        ahb_addr_cmd.kind == AHB_WRITE);
            ahb_data_second          = 1'b0;
          end
        end else begin
          data_phase_selected_next = data_phase_selected;
        end
      end
    endfunction

    // -----------------------------------------------------------------------
    //  Fabric clock: stimulus at the falling edge
    // -----------------------------------------------------------------------

    function void fab_falling();
      data_phase_selected = data_phase_selected_next;

      // A master may replace its next transfer by IDLE in the second ERROR cycle
      if (ahb_data_active && ahb_data_error && ahb_data_second && ahb_addr_active &&
          !ahb_addr_taken && ahb_addr_cmd.cancel && ahb_addr_cmd.id >= 0) begin
        ahb_queue.push_front(ahb_addr_cmd);
        ahb_addr_cmd.kind = AHB_IDLE;
        ahb_addr_cmd.id   = -1;
      end

      if (ahb_addr_taken || !ahb_addr_active) begin
        ahb_addr_active = 1'b0;
        if (ahb_queue.size() != 0) begin
          ahb_addr_cmd    = ahb_queue.pop_front();
          ahb_addr_active = 1'b1;
          other_wait_left = ahb_addr_cmd.wait_cycles;
        end
      end
      ahb_addr_taken = 1'b0;

      // Another slave stretching its data phase
      other_slave_wait = other_wait_left > 0;
      if (other_wait_left > 0)
        other_wait_left--;

      if (ahb_addr_active) begin
        hsel   = ahb_addr_cmd.sel;
        haddr  = ahb_addr_cmd.addr;
        hsize  = ahb_addr_cmd.size;
        hwrite = ahb_addr_cmd.kind == AHB_WRITE || (ahb_addr_cmd.kind != AHB_READ &&
                                                     (ahb_addr_cmd.write_high || junk_rng.chance(50)));
        case (ahb_addr_cmd.kind)
          AHB_IDLE: htrans = 2'b00;
          AHB_BUSY: htrans = 2'b01;
          default:  htrans = junk_rng.chance(50) ? 2'b10 : 2'b11;
        endcase
      end else if (bus_junk) begin
        // Random transfers on the mapped words
        hsel   = junk_rng.chance(50);
        haddr  = 12'(4 * junk_rng.below(16));
        hsize  = junk_rng.chance(80) ? 3'b010 : 3'(junk_rng.below(8));
        hwrite = junk_rng.chance(50);
        htrans = junk_rng.below(4);
      end else begin
        hsel   = 1'b0;
        haddr  = junk_rng.below(4096);
        hsize  = junk_rng.below(8);
        hwrite = junk_rng.chance(50);
        htrans = junk_rng.below(4);
      end

      // Write data in the data phase, held through wait states
      if (ahb_data_active && ahb_data_cmd.kind == AHB_WRITE) begin
        if (ahb_data_started)
          hwdata = ahb_data_cmd.data;
      end else begin
        hwdata = junk_rng.next();
      end
      ahb_data_started = 1'b0;
    endfunction

    // -----------------------------------------------------------------------
    //  AHB tasks
    // -----------------------------------------------------------------------

    task ahb_wait(int id);
      int waited;
      waited = 0;
      while (!ahb_done.exists(id) && waited < 400) begin
        @(fab_rise);
        waited++;
      end
      if (!ahb_done.exists(id))
        fail($sformatf("AHB transfer %0d never completed", id));
    endtask

    task ahb_wait_all();
      int waited;
      waited = 0;
      while ((ahb_queue.size() != 0 || ahb_addr_active || ahb_data_active) && waited < 2000) begin
        @(fab_rise);
        waited++;
      end
      if (waited >= 2000)
        fail("AHB queue never drained");
    endtask

    task ahb_write(bit [11:0] addr, bit [31:0] data);
      int id;
      id = ahb_push(AHB_WRITE, addr, data);
      ahb_wait(id);
      ahb_forget(id);
    endtask

    task ahb_read(bit [11:0] addr, output bit [31:0] data);
      int id;
      id = ahb_push(AHB_READ, addr);
      ahb_wait(id);
      data = ahb_result.exists(id) ? ahb_result[id] : 32'h0;
      ahb_forget(id);
    endtask

    function void ahb_forget(int id);
      if (ahb_result.exists(id))
        ahb_result.delete(id);
      if (ahb_done.exists(id))
        ahb_done.delete(id);
      if (ahb_errored.exists(id))
        ahb_errored.delete(id);
    endfunction

    // =======================================================================
    //  Sequencing helpers
    // =======================================================================

    task wait_core(int cycles);
      repeat (cycles) @(core_rise);
    endtask

    task wait_fab(int cycles);
      repeat (cycles) @(fab_rise);
    endtask

    // Resets held from time zero for the given lengths
    task power_up(int core_cycles, int fab_cycles);
      fork
        begin
          repeat (fab_cycles) @(fab_rise);
          fab_rst_n = 1'b1;
        end
        begin
          repeat (core_cycles) @(core_rise);
          core_reset_offset = junk_rng.between(0.05, 0.4);
          core_rst_n        = 1'b1;
        end
      join
      wait_core(8);
      ready_mode = READY_ALWAYS;
    endtask

    // Pin phase inside the cycle, away from both clock edges
    function real reset_phase();
      return junk_rng.chance(50) ? junk_rng.between(0.05, 0.4) : junk_rng.between(0.6, 0.95);
    endfunction

    // Core reset pin low for exactly the given cycles, at a random phase
    task pulse_core_reset(int cycles);
      @(core_rise);
      core_reset_offset = reset_phase();
      core_rst_n        = 1'b0;
      repeat (cycles) @(core_rise);
      core_rst_n = 1'b1;
    endtask

    // Fabric reset low for the given fab_clk edges, timed like the AHB inputs
    task pulse_fab_reset(int cycles);
      @(fab_rise);
      fab_rst_n = 1'b0;
      repeat (cycles) @(fab_rise);
      fab_rst_n = 1'b1;
    endtask

    task wait_core_reset_done();
      while (core_rst_n !== 1'b1 || core_pin_history[4:0] != 5'h1F)
        @(core_rise);
    endtask

    // Source empty and every expected report taken
    task wait_drain(int limit = 30000);
      int waited;
      waited = 0;
      while ((source_queue.size() != 0 || source_active || expected_count() != 0) && waited < limit) begin
        @(core_rise);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("drain timed out: %0d beats queued, %0d reports missing",
                       source_queue.size(), expected_count()));
        for (int lane = 0; lane < LANES; lane++)
          if (expected_reports[lane].size() != 0)
            $display("  lane %0d waits for %s", lane, report_text(expected_reports[lane][0]));
        source_flush = 1'b1;
        for (int lane = 0; lane < LANES; lane++)
          expected_reports[lane].delete();
      end
      wait_core(40);
    endtask

    task wait_source_empty(int limit = 80000);
      int waited;
      waited = 0;
      while ((source_queue.size() != 0 || source_active) && waited < limit) begin
        @(core_rise);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("source stalled with %0d beats queued", source_queue.size()));
        source_flush = 1'b1;
      end
    endtask

    // Poll COMMIT until the handshake has ended
    task wait_commit_done(output int polls);
      bit [31:0] value;
      polls = 0;
      value = 32'h1;
      while (value[0] && polls < 200) begin
        ahb_read(ADDR_COMMIT, value);
        polls++;
      end
      if (value[0])
        fail("COMMIT.PENDING never cleared");
    endtask

    // Poll STATUS until it shows the expected configuration
    task wait_status(bit configured, int tag);
      bit [31:0] value;
      int        polls;
      polls = 0;
      value = 32'hFFFF_FFFF;
      while (value != {20'h0, status_cleared[3:0], tag[3:0], 3'b000, configured} && polls < 60) begin
        ahb_read(ADDR_STATUS, value);
        polls++;
      end
      if (value != {20'h0, status_cleared[3:0], tag[3:0], 3'b000, configured})
        fail($sformatf("STATUS %08h, expected configured %0d tag %0d cleared tag %0d", value,
                       configured, tag, status_cleared));
    endtask

    task write_config_registers(model_config_t cfg);
      int id;
      id = ahb_push(AHB_WRITE, ADDR_CTX_ENABLE, cfg.ctx_enable);
      id = ahb_push(AHB_WRITE, ADDR_THRESHOLD, threshold_register(cfg) | (junk_rng.next() & 32'hFFFF_0000));
      id = ahb_push(AHB_WRITE, ADDR_FILTER, filter_register(cfg) | (junk_rng.next() & 32'hFFF8_0000));
      ahb_wait_all();
    endtask

    // Commit a configuration while no profile is admitted, and wait until the
    // core uses it
    task commit_config(model_config_t cfg);
      int        polls;
      bit [31:0] commit_word;
      commit_word = junk_rng.next();
      if (commit_word[2] && commit_word[15:8] == CLEAR_WORD[15:8])
        commit_word[2] = 1'b0;
      write_config_registers(cfg);
      ahb_write(ADDR_COMMIT, commit_word);
      wait_commit_done(polls);
      wait_status(1'b1, reg_tag_written);
      model.apply_config(cfg);
      active_cfg        = cfg;
      status_configured = 1'b1;
      status_tag        = reg_tag_written;
    endtask

    // Status registers against the count windows once the core is quiet
    task check_count(bit [11:0] addr, int kind, string name);
      bit [31:0] value;
      int        low;
      int        high;
      low  = saturated(win_low[kind]);
      high = saturated(win_high[kind]);
      ahb_read(addr, value);
      if (value < low || value > high)
        fail($sformatf("%s %0d, expected %0d to %0d", name, value, low, high));
    endtask

    task check_status(bit print_figures);
      bit [31:0] value;
      wait_fab(60);
      check_count(ADDR_ERRORS, STAT_ERRORS, "ERRORS");
      check_count(ADDR_ABSORBED, STAT_ABSORBED, "ABSORBED");
      check_count(ADDR_DROPPED, STAT_DROPPED, "DROPPED");
      check_count(ADDR_REPORTS, STAT_REPORTS, "REPORTS");
      ahb_read(ADDR_STATUS, value);
      if (value != status_word())
        fail($sformatf("STATUS %08h, expected %08h", value, status_word()));
      ahb_read(ADDR_MON_MATCH, value);
      if (print_figures)
        $display("FIGURE match_cycles %0d", value);
      if (win_low[STAT_TAPS] != 0 && value != 2)
        fail($sformatf("MON_MATCH %0d, expected 2", value));
      if (win_high[STAT_TAPS] == 0 && value != 0)
        fail($sformatf("MON_MATCH %0d with no tap moved or born", value));
      if (value != 0 && value != 2)
        fail($sformatf("MON_MATCH %0d, expected 0 or 2", value));
      ahb_read(ADDR_MON_UPDATE, value);
      if (print_figures)
        $display("FIGURE update_cycles %0d", value);
      if (win_high[STAT_PASSES] == 0 && value != 0)
        fail($sformatf("MON_UPDATE %0d with no filter pass", value));
      if (win_low[STAT_PASSES] != 0 && value < 1)
        fail($sformatf("MON_UPDATE %0d after a filter pass", value));
      if (value > UPDATE_BOUND)
        fail($sformatf("MON_UPDATE %0d above %0d", value, UPDATE_BOUND));
      ahb_read(ADDR_MON_WAIT, value);
      if (print_figures)
        $display("FIGURE wait_cycles %0d", value);
      if (win_high[STAT_CANDIDATES] == 0 && value != 0)
        fail($sformatf("MON_WAIT %0d with no candidate", value));
      if (value > WAIT_LIMIT)
        fail($sformatf("MON_WAIT %0d above %0d", value, WAIT_LIMIT));
      ahb_read(ADDR_ID, value);
      ahb_read(ADDR_CTX_ENABLE, value);
      ahb_read(ADDR_THRESHOLD, value);
      ahb_read(ADDR_FILTER, value);
      ahb_read(ADDR_COMMIT, value);
    endtask

    // Symbol times from the admissions of set 0
    function int worst_symbol(int unsigned from_cycle, bit exact, string label);
      int          worst;
      int unsigned previous;
      bit          have_previous;
      worst         = 0;
      have_previous = 1'b0;
      previous      = 0;
      foreach (admissions[n]) begin
        if (admissions[n].set != 0 || admissions[n].cycle < from_cycle)
          continue;
        if (have_previous) begin
          if (int'(admissions[n].cycle - previous) > worst)
            worst = int'(admissions[n].cycle - previous);
          if (exact && admissions[n].cycle - previous != 2048)
            fail($sformatf("%s symbol took %0d cycles, expected 2048", label,
                           admissions[n].cycle - previous));
        end
        previous      = admissions[n].cycle;
        have_previous = 1'b1;
      end
      return worst;
    endfunction

    function void randomize_channels();
      for (int c = 0; c < CONTEXTS; c++)
        channel[c].randomize_paths(rng, c % 5 == 3);
    endfunction

    // =======================================================================
    //  Statistics clear
    // =======================================================================

    bit [11:0] stat_addr [7] = '{ADDR_ERRORS, ADDR_ABSORBED, ADDR_DROPPED, ADDR_REPORTS,
                                 ADDR_MON_MATCH, ADDR_MON_UPDATE, ADDR_MON_WAIT};

    // Largest value register "index" of stat_addr may show for the counts
    function int window_bound(int index, stat_counts_t high);
      case (index)
        4:       return high[STAT_TAPS] != 0 ? 2 : 0;
        5:       return high[STAT_PASSES] != 0 ? UPDATE_BOUND : 0;
        6:       return high[STAT_CANDIDATES] != 0 ? WAIT_LIMIT : 0;
        default: return saturated(high[index]);
      endcase
    endfunction

    function void note_commit(model_config_t cfg);
      model.apply_config(cfg);
      active_cfg        = cfg;
      status_configured = 1'b1;
      status_tag        = reg_tag_written;
    endfunction

    task poll_pending(output bit [31:0] value);
      int polls;
      polls = 0;
      value = 32'h1;
      while (value[0] && polls < 200) begin
        ahb_read(ADDR_COMMIT, value);
        polls++;
      end
      if (value[0])
        fail("COMMIT.PENDING never cleared");
    endtask

    task clear_and_wait(bit [31:0] data = CLEAR_WORD);
      int polls;
      ahb_write(ADDR_COMMIT, data);
      wait_commit_done(polls);
    endtask

    // STATUS until the copy shows what the bench expects
    task wait_status_word(string label);
      bit [31:0] value;
      int        polls;
      polls = 0;
      value = ~status_word();
      while (value != status_word() && polls < 60) begin
        ahb_read(ADDR_STATUS, value);
        polls++;
      end
      if (value != status_word())
        fail($sformatf("%s: STATUS %08h, expected %08h", label, value, status_word()));
    endtask

    // Clear by the software procedure, with a spacer clear where the next
    // tag is 0 or the tag the core shows
    task clear_procedure();
      bit [31:0] value;
      int        written;
      int        cleared;
      int        next_tag;
      int        polls;
      bit        configured;
      for (int attempt = 0; attempt < 8; attempt++) begin
        poll_pending(value);
        written = value[7:4];
        ahb_read(ADDR_STATUS, value);
        cleared    = value[11:8];
        configured = value[0];
        next_tag   = (written + 1) % 16;
        if (next_tag == 0 || next_tag == cleared) begin
          if (next_tag == 0)
            spacer_zero++;
          else
            spacer_equal++;
          spacer_clears++;
          ahb_write(ADDR_COMMIT, CLEAR_WORD);
          poll_pending(value);
          continue;
        end
        ahb_write(ADDR_COMMIT, CLEAR_WORD);
        poll_pending(value);
        if (value[1] || value[7:4] != next_tag)
          continue;
        polls = 0;
        while (value[11:8] != next_tag && polls < 60) begin
          ahb_read(ADDR_STATUS, value);
          polls++;
          if (configured && !value[0])
            return;
        end
        if (value[11:8] != next_tag)
          fail($sformatf("STATUS.TAG_CLEARED %0d after the clear of tag %0d", value[11:8], next_tag));
        else if (value != status_word())
          fail($sformatf("STATUS %08h after the clear, expected %08h", value, status_word()));
        return;
      end
      fail("clear procedure did not end in 8 attempts");
    endtask

    // Groups of STATUS, one status register, STATUS, read back to back. Where
    // both STATUS reads agree, the middle read comes from a copy with that
    // TAG_CLEARED: the old tag allows only counts from before the clear, the
    // new tag only counts from after it. With "exact" the core is quiet, and
    // the copies must hold "earlier" and then 0.
    task read_copies(int old_tag, int new_tag, int groups, bit exact, int earlier [7],
                     inout int old_seen, inout int new_seen);
      int  ids [$];
      int  index;
      int  first;
      int  last;
      int  value;
      int  bound;
      int  polls;
      bit  new_started;
      for (int g = 0; g < groups; g++) begin
        for (int r = 0; r < 7; r++) begin
          ids.push_back(ahb_push(AHB_READ, ADDR_STATUS));
          ids.push_back(ahb_push(AHB_READ, stat_addr[r]));
          ids.push_back(ahb_push(AHB_READ, ADDR_STATUS));
        end
      end
      ahb_wait_all();
      wait_commit_done(polls);

      // The profile in progress at the clear may have counted before it
      for (int n = 0; n < 4000 && dist_in_profile; n++)
        @(core_rise);
      new_started = 1'b0;
      for (int n = 0; n + 2 < ids.size(); n += 3) begin
        index = (n / 3) % 7;
        first = int'(ahb_result[ids[n]][11:8]);
        value = int'(ahb_result[ids[n + 1]]);
        last  = int'(ahb_result[ids[n + 2]][11:8]);
        if ((first != old_tag && first != new_tag) || (last != old_tag && last != new_tag))
          fail($sformatf("STATUS.TAG_CLEARED %0d and %0d around a clear from tag %0d to %0d",
                         first, last, old_tag, new_tag));
        if (new_started && first == old_tag)
          fail($sformatf("STATUS.TAG_CLEARED back to %0d after %0d", old_tag, new_tag));
        if (last == new_tag)
          new_started = 1'b1;
        if (first != last)
          continue;
        if (first == old_tag) begin
          old_seen++;
          bound = exact ? earlier[index] : window_bound(index, pre_clear_high);
          if (exact ? value != bound : value > bound)
            fail($sformatf("copy with the old TAG_CLEARED %0d: register %03h reads %0d, %s %0d",
                           old_tag, stat_addr[index], value, exact ? "expected" : "limit", bound));
        end else begin
          new_seen++;
          bound = exact ? 0 : window_bound(index, win_high);
          if (value > bound)
            fail($sformatf("copy with the new TAG_CLEARED %0d: register %03h reads %0d, limit %0d",
                           new_tag, stat_addr[index], value, bound));
        end
      end
      foreach (ids[n])
        ahb_forget(ids[n]);
    endtask

    // Clear written now, with the copies read over its whole exchange
    task clear_with_copies(int groups, bit exact, int earlier [7], inout int old_seen,
                           inout int new_seen);
      int old_tag;
      int new_tag;
      int id;
      int polls;
      old_tag = status_cleared;
      new_tag = (reg_tag_written + 1) % 16;
      if (new_tag == old_tag)
        fail("bench: clear with the tag the core shows");
      id = ahb_push(AHB_WRITE, ADDR_COMMIT, CLEAR_WORD | (junk_rng.next() & 32'hFFFF_00F8));
      read_copies(old_tag, new_tag, groups, exact, earlier, old_seen, new_seen);
      ahb_forget(id);
    endtask

    // One symbol with a stray beat, an error, after some profiles
    function void queue_symbol_with_errors(int percent);
      for (int set = 0; set < SETS; set++) begin
        queue_channel_profile(set);
        if (rng.chance(percent))
          queue_beat(rng.below(SETS), rng.range(1, BINS - 1), '0);
      end
    endfunction

    task read_all(output int values [7]);
      bit [31:0] value;
      for (int r = 0; r < 7; r++) begin
        ahb_read(stat_addr[r], value);
        values[r] = int'(value);
      end
    endtask

    // -----------------------------------------------------------------------
    //  Clear in mid-traffic
    // -----------------------------------------------------------------------

    // Every lane busy, rpt_ready random, and stray beats between profiles.
    // Some clears come by the software procedure, some with copies read
    // throughout, and some while the report FIFO is full and rpt_ready
    // rises only in the clear cycle, so that a report leaves in that cycle.
    task clear_mid_traffic();
      model_config_t cfg;
      int            earlier [7];
      int            old_seen;
      int            new_seen;
      int            polls;
      cfg = make_config(32'hFFFF_FFFF, 'h30, 'h18, 2, 3, 2, 3, 3);
      commit_config(cfg);
      old_seen = 0;
      new_seen = 0;
      for (int trial = 0; trial < 9; trial++) begin
        ready_mode    = READY_RANDOM;
        ready_percent = 60;
        queue_symbol_with_errors(40);
        queue_symbol_with_errors(40);
        wait_core(rng.range(300, 2500));
        case (trial % 3)
          0: clear_procedure();
          1: begin
            if ((reg_tag_written + 1) % 16 == status_cleared || (reg_tag_written + 1) % 16 == 0)
              clear_procedure();
            clear_with_copies(4, 1'b0, earlier, old_seen, new_seen);
          end
          default: begin
            ready_mode = READY_LOW;
            wait_core(1200);
            ready_mode = probe ? READY_CLEAR : READY_RANDOM;
            ahb_write(ADDR_COMMIT, CLEAR_WORD);
            wait_commit_done(polls);
            ready_mode = READY_RANDOM;
          end
        endcase
        wait_status_word("clear in mid-traffic");
      end
      ready_mode = READY_ALWAYS;
      wait_drain();
      check_status(1'b0);
      $display("clear in mid-traffic: %0d copies with the old tag, %0d with the new, %0d reports in a clear cycle",
               old_seen, new_seen, reports_at_clear);
      if (!probe)
        $display("note: no clear probe in this view of the design, so the clear cycle is not known and reports in it are not counted");
      else if (reports_at_clear == 0)
        fail("bench: no report was taken in a clear cycle");
      if (old_seen == 0 || new_seen == 0)
        fail("bench: the copies read around the clears did not show both tags");
    endtask

    // -----------------------------------------------------------------------
    //  Clear against the status exchange
    // -----------------------------------------------------------------------

    // Counts from one profile with many candidates and a few errors, then a
    // clear written at a later fab_clk cycle each trial, so that it meets
    // the exchange in each of its cycles. The core is quiet, so every copy
    // holds either the counts read before or 0.
    task clear_exchange_sweep();
      model_config_t cfg;
      int            peak_bins [LANES][$];
      int            earlier [7];
      int            old_seen;
      int            new_seen;
      int            old_total;
      int            new_total;
      cfg = make_config(32'hFFFF_FFFF, 'h20, 'h18, 2, 2, 2, 3, 2);
      commit_config(cfg);
      for (int lane = 0; lane < LANES; lane++)
        for (int b = 2 + lane; b < BINS; b += 5)
          peak_bins[lane].push_back(b);
      old_total = 0;
      new_total = 0;
      for (int trial = 0; trial < 32; trial++) begin
        queue_peaks(trial % SETS, peak_bins, 900);
        for (int n = 0; n <= trial % 3; n++)
          queue_beat(n, 9 + n, '0);
        if ((reg_tag_written + 1) % 16 == status_cleared)
          commit_config(cfg);
        wait_drain();
        wait_fab(60);
        read_all(earlier);
        if (earlier[0] == 0 || earlier[3] == 0)
          fail("bench: no errors or reports before the clear");
        wait_fab(trial % 16);
        old_seen = 0;
        new_seen = 0;
        clear_with_copies(3, 1'b1, earlier, old_seen, new_seen);
        old_total += old_seen;
        new_total += new_seen;
        if (new_seen == 0)
          fail($sformatf("exchange trial %0d: no copy with the new tag was read", trial));
        check_status(1'b0);
      end
      $display("clear against the exchange: %0d copies with the old tag, %0d with the new",
               old_total, new_total);
      if (old_total == 0)
        fail("bench: no copy with the old tag was read after a clear write");
    endtask

    // -----------------------------------------------------------------------
    //  Clear requests, keys and commits
    // -----------------------------------------------------------------------

    task clear_registers();
      model_config_t cfg_a;
      model_config_t cfg_b;
      model_config_t cfg;
      bit [31:0]     value;
      int            id;
      int            polls;
      bit [31:0]     commit_words [6] = '{32'h0000_5B04, 32'h0000_5A00, 32'h0000_A5FB,
                                          32'hFFFF_FFFF, 32'h0000_0004, 32'h0000_DA04};
      bit [31:0]     clear_words [3]  = '{CLEAR_WORD, 32'hFFFF_5AFF, 32'h1234_5A07};

      cfg_a = make_config(32'hFFFF_FFFF, 'h30, 'h18, 2, 3, 2, 3, 3);
      cfg_b = make_config(32'h3C3C_A5A5, 'h24, 'h14, 1, 2, 3, 2, 5);
      commit_config(cfg_a);
      randomize_channels();
      queue_symbol_with_errors(50);
      wait_drain();
      check_status(1'b0);

      // Clears of a quiet core with other configuration in the registers:
      // counts and monitors read 0, and the reports keep configuration A
      write_config_registers(cfg_b);
      foreach (clear_words[n]) begin
        clear_and_wait(clear_words[n]);
        wait_status_word("quiet clear");
        check_status(1'b0);
        queue_symbol_with_errors(50);
        wait_drain();
        check_status(1'b0);
      end

      // Every other value of COMMIT is a commit, and clears nothing
      foreach (commit_words[n]) begin
        cfg = n % 2 == 0 ? cfg_b : cfg_a;
        write_config_registers(cfg);
        ahb_write(ADDR_COMMIT, commit_words[n]);
        wait_commit_done(polls);
        wait_status(1'b1, reg_tag_written);
        note_commit(cfg);
        queue_symbol_with_errors(50);
        wait_drain();
        check_status(1'b0);
      end

      // Commit, then a clear while it is pending: the clear is ignored
      write_config_registers(cfg_a);
      id = ahb_push(AHB_WRITE, ADDR_COMMIT, 32'h0);
      id = ahb_push(AHB_WRITE, ADDR_COMMIT, CLEAR_WORD);
      id = ahb_push(AHB_READ, ADDR_COMMIT);
      ahb_wait_all();
      if (!reg_overrun || clear_outstanding)
        fail("bench: the clear was not written while the commit was pending");
      wait_commit_done(polls);
      wait_status(1'b1, reg_tag_written);
      note_commit(cfg_a);
      queue_symbol_with_errors(50);
      wait_drain();
      check_status(1'b0);

      // Clear, then a commit while it is pending: the commit is ignored and
      // configuration A stays
      write_config_registers(cfg_b);
      id = ahb_push(AHB_WRITE, ADDR_COMMIT, CLEAR_WORD);
      id = ahb_push(AHB_WRITE, ADDR_COMMIT, 32'h0);
      id = ahb_push(AHB_READ, ADDR_COMMIT);
      ahb_wait_all();
      if (!reg_overrun)
        fail("bench: the commit was not written while the clear was pending");
      wait_commit_done(polls);
      wait_status_word("commit while a clear is pending");
      queue_symbol_with_errors(50);
      wait_drain();
      check_status(1'b0);

      // Two clears back to back: the second is ignored
      id = ahb_push(AHB_WRITE, ADDR_COMMIT, CLEAR_WORD);
      id = ahb_push(AHB_WRITE, ADDR_COMMIT, CLEAR_WORD);
      ahb_wait_all();
      wait_commit_done(polls);
      wait_status_word("clear while a clear is pending");
      check_status(1'b0);

      // A commit applied, then a clear: the commit stays in force
      commit_config(cfg_b);
      clear_and_wait();
      wait_status_word("clear after a commit");
      queue_symbol_with_errors(50);
      wait_drain();
      check_status(1'b0);
      commit_config(cfg_a);

      // Software procedure until both spacer cases have come up
      for (int n = 0; n < 40 && (n < 4 || spacer_zero == 0 || spacer_equal == 0); n++) begin
        if (n % 4 == 3) begin
          for (int k = 0; k < 15; k++)
            commit_config(cfg_a);
        end else begin
          for (int k = rng.range(0, 2); k > 0; k--)
            commit_config(cfg_a);
        end
        clear_procedure();
        queue_channel_profile(rng.below(SETS));
        wait_drain();
      end
      $display("clear procedure: %0d spacer clears, %0d at tag 0, %0d at the tag shown",
               spacer_clears, spacer_zero, spacer_equal);
      if (spacer_zero == 0 || spacer_equal == 0)
        fail("bench: the clear procedure did not meet both spacer cases");
      check_status(1'b0);
    endtask

    // -----------------------------------------------------------------------
    //  Clear against the resets
    // -----------------------------------------------------------------------

    // Stray beats through the trial keep ERRORS counting, so the counts
    // tell a clear after the reset from one before it
    function void queue_error_stream(int beats);
      for (int n = 0; n < beats; n++)
        queue_beat(n % SETS, 1 + n % (BINS - 1), '0);
    endfunction

    task settle_clear_trial(string label);
      int        polls;
      bit [31:0] value;
      wait_core_reset_done();
      wait_source_empty();
      wait_commit_done(polls);
      wait_fab(60);
      if (clear_outstanding && clear_optional)
        clear_outstanding = 1'b0;

      // Without the probe, STATUS tells whether the clear reached the core
      if (clear_undecided) begin
        ahb_read(ADDR_STATUS, value);
        if (value[11:8] == clear_tag && status_cleared != clear_tag)
          clear_acted(1'b1);
        clear_undecided = 1'b0;
      end
      wait_status_word(label);
      check_status(1'b0);
    endtask

    // A clear after a reset must not carry tag 0 or the tag shown, or STATUS
    // could not tell whether it acted
    task spacer_commit(model_config_t cfg);
      while ((reg_tag_written + 1) % 16 == status_cleared || (reg_tag_written + 1) % 16 == 0)
        commit_config(cfg);
    endtask

    task clear_against_resets(model_config_t cfg, int handshake_fab);
      int taken;
      int lost;
      int pulses;

      // Core reset of the minimum length from each core_clk cycle
      taken = 0;
      lost  = 0;
      for (int k = 0; k <= handshake_fab * 5 / 2 + CORE_RESET_MIN + 10; k++) begin
        commit_config(cfg);
        spacer_commit(cfg);
        queue_error_stream(20);
        wait_source_empty();
        queue_error_stream(150);
        fork
          begin
            wait_core(k);
            pulse_core_reset(CORE_RESET_MIN);
          end
          begin
            wait_core(CORE_RESET_MIN + 4);
            ahb_write(ADDR_COMMIT, CLEAR_WORD);
          end
        join
        settle_clear_trial($sformatf("clear and core reset at cycle %0d", k));
        if (status_cleared != 0)
          taken++;
        else
          lost++;
      end
      $display("clear against core reset: %0d counted from the clear, %0d from the reset", taken, lost);

      // Fabric reset of the minimum length from each fab_clk cycle
      commit_config(cfg);
      taken = 0;
      lost  = 0;
      for (int k = 0; k <= handshake_fab + FAB_RESET_MIN + 6; k++) begin
        queue_error_stream(150);
        pulses = clear_pulses;
        spacer_commit(cfg);
        fork
          begin
            wait_fab(k);
            pulse_fab_reset(FAB_RESET_MIN);
          end
          begin
            wait_fab(FAB_RESET_MIN + 2);
            ahb_write(ADDR_COMMIT, CLEAR_WORD);
          end
        join
        settle_clear_trial($sformatf("clear and fabric reset at cycle %0d", k));
        check_registers_reset();
        if (clear_pulses != pulses)
          taken++;
        else
          lost++;
      end
      $display("clear against fabric reset: %0d reached the core, %0d did not", taken, lost);

      // Both resets together
      for (int k = 0; k < 6; k++) begin
        commit_config(cfg);
        spacer_commit(cfg);
        queue_error_stream(150);
        ahb_write(ADDR_COMMIT, CLEAR_WORD);
        wait_core(rng.range(0, 3 * handshake_fab));
        fork
          pulse_core_reset(CORE_RESET_MIN);
          begin
            wait_core(rng.range(0, 10));
            pulse_fab_reset(FAB_RESET_MIN);
          end
        join
        settle_clear_trial($sformatf("clear and both resets, trial %0d", k));
      end

      // The procedure after the resets, whose tags start again at 1
      commit_config(cfg);
      clear_procedure();
      check_applied(2);
      check_status(1'b0);
    endtask

    // -----------------------------------------------------------------------
    //  Clear at a counter's maximum
    // -----------------------------------------------------------------------

    // Dense profiles until DROPPED and ABSORBED stop at 0xFFFF, then a clear
    // while candidates are still dropped and absorbed on every lane
    task clear_at_count_maximum();
      model_config_t cfg;
      int            peak_bins [LANES][$];
      int            earlier [7];
      int            old_seen;
      int            new_seen;
      bit [31:0]     value;
      int            symbols;
      cfg = make_config(32'hFFFF_FFFF, 'h10, 'h10, 2, 2, 2, 3, 3);
      commit_config(cfg);
      for (int lane = 0; lane < LANES; lane++)
        for (int b = 1; b < BINS; b += 2)
          peak_bins[lane].push_back(b);
      symbols = 0;
      while ((win_low[STAT_DROPPED] < 'hFFFF + 2000 || win_low[STAT_ABSORBED] < 'hFFFF + 2000) &&
             symbols < 100) begin
        for (int set = 0; set < SETS; set++)
          queue_peaks(set, peak_bins, 800);
        wait_source_empty();
        symbols++;
      end
      for (int set = 0; set < SETS; set++)
        queue_peaks(set, peak_bins, 800);
      wait_fab(60);
      ahb_read(ADDR_DROPPED, value);
      $display("at the clear: %0d dropped and %0d absorbed candidates, after %0d symbols",
               win_low[STAT_DROPPED], win_low[STAT_ABSORBED], symbols);
      if (value != 'hFFFF)
        fail($sformatf("DROPPED %0d after %0d dropped candidates", value, win_low[STAT_DROPPED]));
      ahb_read(ADDR_ABSORBED, value);
      if (value != 'hFFFF)
        fail($sformatf("ABSORBED %0d after %0d absorbed candidates", value, win_low[STAT_ABSORBED]));
      old_seen = 0;
      new_seen = 0;
      clear_with_copies(4, 1'b0, earlier, old_seen, new_seen);
      for (int set = 0; set < SETS; set++)
        queue_peaks(set, peak_bins, 800);
      wait_drain();
      check_status(1'b0);
    endtask

    // =======================================================================
    //  Test: workload
    // =======================================================================

    task test_workload();
      model_config_t cfg;
      int            worst;
      cfg = make_config(32'hFFFF_FFFF, 'h30, 'h18, 2, 3, 2, 3, 3);
      commit_config(cfg);
      randomize_channels();
      admissions.delete();
      for (int symbol = 0; symbol < 8; symbol++)
        queue_symbol();
      wait_drain();
      worst = worst_symbol(0, 1'b1, "sustained");
      $display("FIGURE symbol_cycles %0d", worst);
      if (worst == 0)
        fail("no symbol time was measured");

      clear_mid_traffic();
    endtask

    // =======================================================================
    //  Test: repeat
    // =======================================================================

    task test_repeat();
      model_config_t cfg;
      int unsigned   start;
      int            set;
      cfg = make_config(32'hFFFF_FFFF, 'h30, 'h18, 1, 2, 1, 2, 2);
      commit_config(cfg);
      randomize_channels();

      // One symbol, then idle: every report arrives without further traffic
      queue_symbol();
      wait_source_empty();
      start = last_beat_cycle;
      wait_drain(3000);
      if (last_report_cycle - start > 1200)
        fail($sformatf("last report %0d cycles after the last beat", last_report_cycle - start));

      // The same set four times in a row
      admissions.delete();
      for (int n = 0; n < 4; n++)
        queue_channel_profile(3);
      for (int n = 0; n < 4; n++)
        queue_channel_profile(6);
      wait_drain();
      for (int n = 1; n < admissions.size(); n++) begin
        if (admissions[n].set == admissions[n - 1].set &&
            admissions[n].settled - admissions[n - 1].cycle < 256 + 2 * TAPS)
          fail($sformatf("set %0d sent again reached beat %0d %0d cycles after its previous profile began, before that profile's filter could end",
                         admissions[n].set, ADMIT_BEATS,
                         admissions[n].settled - admissions[n - 1].cycle));
      end

      // Random order with repeats and back-pressure
      ready_mode    = READY_RANDOM;
      ready_percent = 60;
      set = 0;
      for (int n = 0; n < 24; n++) begin
        if (!rng.chance(40))
          set = rng.below(SETS);
        queue_channel_profile(set);
      end
      wait_drain();

      // One symbol after idle, with back-pressure
      queue_symbol();
      wait_drain();
      ready_mode = READY_ALWAYS;

      round_robin_after_stall();
    endtask

    // Lane "served" alone has reports in sets 0 to 6, more than the report
    // path holds, so with rpt_ready low the other three lanes then hold
    // their sums of set 7 at once. Once rpt_ready rises the unit must serve
    // them in turn after lane "served", the lane it served last.
    task round_robin_after_stall();
      model_config_t cfg;
      bit [31:0]     enable;
      int            lead;
      bit            ordered;
      for (int served = 0; served < LANES; served++) begin
        enable = '0;
        for (int set = 0; set < SETS - 1; set++)
          enable[4 * set + served] = 1'b1;
        for (int lane = 0; lane < LANES; lane++)
          if (lane != served)
            enable[4 * (SETS - 1) + lane] = 1'b1;
        cfg = make_config(enable, 'h30, 'h18, 1, 2, 1, 2, 2);
        commit_config(cfg);

        ready_mode = READY_LOW;
        for (int set = 0; set < SETS; set++)
          queue_channel_profile(set);
        wait_source_empty(6000);
        wait_core(800);
        report_lanes.delete();
        record_lanes = 1'b1;
        ready_mode   = READY_ALWAYS;
        wait_drain();
        record_lanes = 1'b0;

        // Lane "served" at least REPORT_FIFO times, the other three in turn,
        // then lane "served" again
        lead = 0;
        while (lead < report_lanes.size() && report_lanes[lead] == served)
          lead++;
        ordered = report_lanes.size() == SETS + LANES - 2 && lead >= REPORT_FIFO && lead < SETS;
        for (int n = 0; n < LANES - 1 && ordered; n++)
          ordered = report_lanes[lead + n] == (served + 1 + n) % LANES;
        for (int n = lead + LANES - 1; n < report_lanes.size() && ordered; n++)
          ordered = report_lanes[n] == served;
        if (!ordered)
          fail($sformatf("round robin after lane %0d: reports of lanes %p", served, report_lanes));
      end
    endtask

    // =======================================================================
    //  Test: drift
    // =======================================================================

    // Two paths per context drift one bin a symbol. Order 0 starts both
    // together, three bins apart. Order 1 starts the upper path b first and
    // the lower path a three bins below it one symbol later, so a holds the
    // higher slot. Order 2 starts a first and b three bins above it. The pair
    // then closes to "gap" and drifts from the fourth symbol.
    typedef struct {
      int  base;
      int  gap;
      int  step;
      int  order;
    } drift_plan_t;

    drift_plan_t drift_plan [8];

    function void drift_positions(int ctx, int symbol, output int delay_a, output int delay_b);
      drift_plan_t plan;
      plan = drift_plan[ctx];
      // The fresh first profile sets the noise floor from the same paths
      if (symbol == 0)
        symbol = 1;
      case (plan.order)
        0: begin
          delay_a = plan.base + plan.step * (symbol - 1);
          delay_b = delay_a + plan.gap;
        end
        1: begin
          delay_b = plan.base + plan.step * (symbol > 3 ? symbol - 3 : 0);
          delay_a = symbol < 2 ? -1 : (symbol == 2 ? plan.base - 3 : delay_b - plan.gap);
        end
        default: begin
          delay_a = plan.base + plan.step * (symbol > 3 ? symbol - 3 : 0);
          delay_b = symbol < 2 ? -1 : (symbol == 2 ? plan.base + 3 : delay_a + plan.gap);
        end
      endcase
    endfunction

    // One to three candidates a context at bins 64 and above, where the
    // bank load of the profile has ended, so none waits behind another.
    // The monitor is read before any other traffic raises it.
    task lone_candidates();
      model_config_t cfg;
      int            peak_bins [LANES][$];
      int            count;
      int            bin;
      bit [31:0]     value;
      cfg = make_config(32'hFFFF_FFFF, 'h30, 'h18, 2, 2, 2, 3, 3);
      commit_config(cfg);
      for (int n = 0; n < 6 * SETS; n++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          peak_bins[lane].delete();
          count = rng.range(1, 3);
          bin   = rng.range(64, 100);
          for (int k = 0; k < count; k++) begin
            peak_bins[lane].push_back(bin);
            bin += rng.range(8, 60);
          end
        end
        queue_peaks(n % SETS, peak_bins, 1000);
      end
      wait_drain();
      wait_fab(60);
      ahb_read(ADDR_MON_WAIT, value);
      $display("lone candidates: MON_WAIT %0d over %0d candidates", value, model.candidates_issued);
      if (model.candidates_issued == 0)
        fail("model: no lone candidate was issued");
      if (value > LONE_WAIT)
        fail($sformatf("MON_WAIT %0d after lone candidates, limit %0d", value, LONE_WAIT));

      // Every context fresh again for the drift plan
      commit_config(make_config(32'h0, 'h30, 'h18, 2, 2, 2, 3, 3));
    endtask

    task test_drift();
      model_config_t cfg;
      int            delay_a;
      int            delay_b;
      int            slot_a;
      int            slot_b;
      lone_candidates();
      cfg = make_config(32'h0000_00FF, 'h30, 'h18, 2, 2, 2, 3, 3);
      commit_config(cfg);

      // Three and two bins apart, both slot orders, up and down
      drift_plan[0] = '{40, 3, 1, 0};
      drift_plan[1] = '{83, 3, 1, 1};
      drift_plan[2] = '{21, 2, 1, 1};
      drift_plan[3] = '{60, 2, 1, 2};
      drift_plan[4] = '{150, 3, -1, 0};
      drift_plan[5] = '{203, 3, -1, 1};
      drift_plan[6] = '{121, 2, -1, 1};
      drift_plan[7] = '{180, 2, -1, 2};
      for (int c = 0; c < 8; c++) begin
        channel[c].clear();
        channel[c].noise = 3.0;
        channel[c].add_path(0.0, 0.0, 900.0, 0.21, 0.4);
        channel[c].add_path(0.0, 0.0, 700.0, -0.37, 2.1);
      end

      ready_mode    = READY_RANDOM;
      ready_percent = 70;
      for (int symbol = 0; symbol < 14; symbol++) begin
        for (int c = 0; c < 8; c++) begin
          drift_positions(c, symbol, delay_a, delay_b);
          channel[c].paths[0].delay     = delay_a;
          channel[c].paths[0].amplitude = delay_a < 0 ? 0.0 : 900.0;
          channel[c].paths[1].delay     = delay_b;
          channel[c].paths[1].amplitude = delay_b < 0 ? 0.0 : 700.0;
        end
        queue_channel_profile(0);
        queue_channel_profile(1);
        wait_drain();

        // Each path keeps its own slot in the model
        if (symbol >= 3) begin
          for (int c = 0; c < 8; c++) begin
            drift_positions(c, symbol, delay_a, delay_b);
            slot_a = drift_plan[c].order == 1 ? 1 : 0;
            slot_b = 1 - slot_a;
            if (!model.tap_ram[c][slot_a].valid || model.tap_ram[c][slot_a].delay != delay_a ||
                !model.tap_ram[c][slot_b].valid || model.tap_ram[c][slot_b].delay != delay_b)
              fail($sformatf("model context %0d: slots %0d and %0d hold %0d and %0d, paths at %0d and %0d",
                             c, slot_a, slot_b, model.tap_ram[c][slot_a].delay,
                             model.tap_ram[c][slot_b].delay, delay_a, delay_b));
          end
        end
      end
      ready_mode = READY_ALWAYS;
    endtask

    // =======================================================================
    //  Test: close
    // =======================================================================

    function void queue_peaks(int set, int peak_bins [LANES][$], int amplitude);
      lane_bins_t sample_i;
      lane_bins_t sample_q;
      for (int lane = 0; lane < LANES; lane++)
        peaks_profile(rng, peak_bins[lane], amplitude, 0.3 * lane, sample_i[lane], sample_q[lane]);
      queue_profile(set, sample_i, sample_q);
    endfunction

    task expect_model_tap(int ctx, int slot, int delay, string label);
      if (!model.tap_ram[ctx][slot].valid || model.tap_ram[ctx][slot].delay != delay)
        fail($sformatf("model %s: context %0d slot %0d holds %0d (valid %0d), expected %0d",
                       label, ctx, slot, model.tap_ram[ctx][slot].delay,
                       model.tap_ram[ctx][slot].valid, delay));
    endtask

    task test_close();
      model_config_t cfg;
      int            peaks_a [LANES][$];
      int            peaks_b [LANES][$];
      int            absorbed_before;
      bit [31:0]     value;
      cfg = make_config(32'h00F0_0F00, 'h30, 'h18, 2, 2, 2, 3, 2);
      commit_config(cfg);
      ready_mode    = READY_RANDOM;
      ready_percent = 80;

      // Set 2: close pair, tap at 100, tap at 99 with b+3, plain +2 move
      // Set 5: candidates at both ends of the profile
      peaks_a[0] = {20, 22};
      peaks_a[1] = {100};
      peaks_a[2] = {99};
      peaks_a[3] = {60};
      peaks_b[0] = {0, 255};
      peaks_b[1] = {255};
      peaks_b[2] = {1, 254};
      peaks_b[3] = {0, 2, 253, 255};
      for (int n = 0; n < 3; n++) begin
        queue_peaks(2, peaks_a, 1000);
        queue_peaks(5, peaks_b, 1000);
      end
      wait_drain();
      expect_model_tap(8, 0, 20, "O3 newborn");
      if (model.last_absorbed[8] != 1)
        fail($sformatf("model O3: %0d absorbed, expected 1", model.last_absorbed[8]));
      expect_model_tap(9, 0, 100, "R1 tap");

      // Absorbed count read back
      absorbed_before = model.absorbed;
      check_status(1'b0);
      ahb_read(ADDR_ABSORBED, value);
      if (value != absorbed_before || value == 0)
        fail($sformatf("ABSORBED %0d after the close pairs, model %0d", value, absorbed_before));

      // Sidelobes that must not take the tap at +2
      peaks_a[1] = {98, 100};
      peaks_a[2] = {97, 100};
      peaks_a[3] = {58};
      peaks_b[1] = {1};
      queue_peaks(2, peaks_a, 1000);
      queue_peaks(5, peaks_b, 1000);
      wait_drain();
      expect_model_tap(9, 0, 100, "R1 tap after the sidelobe");
      expect_model_tap(9, 1, 98, "R1 sidelobe birth");
      expect_model_tap(10, 0, 100, "b+3 move");
      expect_model_tap(10, 1, 97, "b+3 sidelobe birth");
      expect_model_tap(11, 0, 58, "+2 move");
      expect_model_tap(21, 1, 1, "no wrap at the profile end");

      // Sidelobes gone: the extra taps age out
      peaks_a[1] = {100};
      peaks_a[2] = {100};
      for (int n = 0; n < 5; n++) begin
        queue_peaks(2, peaks_a, 1000);
        queue_peaks(5, peaks_b, 1000);
      end
      wait_drain();
      if (model.valid_taps(9) != 1 || model.valid_taps(10) != 1)
        fail("model: sidelobe taps did not retire");
      ready_mode = READY_ALWAYS;

      bank_alternation();
      slot_sweep();
    endtask

    // Paths of the contexts of kind "paths": fixed positions, a shift that
    // all share, and the number present
    int path_base  [CONTEXTS][$];
    int path_shift [CONTEXTS];
    int path_count [CONTEXTS];

    function int clamp(int value, int low, int high);
      if (value < low)
        return low;
      if (value > high)
        return high;
      return value;
    endfunction

    // Full contexts have more peaks than slots, quiet ones no candidate at
    // all, and the others their present paths
    function void kind_profile(int ctx, int kind, output bin_array_t sample_i,
                               output bin_array_t sample_q);
      int peak_bins [$];
      case (kind)
        KIND_FULL: begin
          for (int b = ctx % 5 + rng.range(0, 1); b < BINS; b += 6)
            peak_bins.push_back(b);
          peaks_profile(rng, peak_bins, 900, 0.2 * ctx, sample_i, sample_q);
        end
        KIND_PATHS: begin
          for (int n = 0; n < path_count[ctx]; n++)
            peak_bins.push_back(path_base[ctx][n] + path_shift[ctx]);
          peaks_profile(rng, peak_bins, 1000, 0.4 * ctx, sample_i, sample_q);
        end
        default: zero_profile(sample_i, sample_q);
      endcase
    endfunction

    // Contexts of different kinds back to back, so that the bank load and
    // the association of one profile overlap the association and filter of
    // the one earlier_status, in both banks of every lane. The paths of a context
    // are born in order of delay and drift together, while their number
    // walks up and down.
    task bank_alternation();
      model_config_t cfg;
      lane_bins_t    sample_i;
      lane_bins_t    sample_q;
      int            kind [CONTEXTS];
      int            set;
      int            previous;
      int            bin;
      int            ctx;
      cfg = make_config(32'hFFFF_FFFF, 'h30, 'h18, 2, 2, 2, 3, 2);
      commit_config(cfg);
      for (int c = 0; c < CONTEXTS; c++) begin
        case ((c / LANES + c % LANES) % 6)
          2, 5:    kind[c] = KIND_QUIET;
          0:       kind[c] = KIND_FULL;
          default: kind[c] = KIND_PATHS;
        endcase
        path_base[c].delete();
        bin = rng.range(4, 12);
        for (int n = 0; n < TAPS - 1; n++) begin
          path_base[c].push_back(bin);
          bin += rng.range(9, 10);
        end
        path_shift[c] = 0;
        path_count[c] = rng.range(1, TAPS - 1);
      end

      previous = -1;
      for (int n = 0; n < 48; n++) begin
        set = rng.below(SETS);
        if (set == previous)
          set = (set + 1 + rng.below(SETS - 1)) % SETS;
        for (int lane = 0; lane < LANES; lane++) begin
          ctx = 4 * set + lane;
          path_shift[ctx] = clamp(path_shift[ctx] + rng.range(-1, 1), -2, 2);
          path_count[ctx] = clamp(path_count[ctx] + rng.range(-1, 1), 1, TAPS - 1);
          kind_profile(ctx, kind[ctx], sample_i[lane], sample_q[lane]);
        end
        queue_profile(set, sample_i, sample_q);
        previous = set;
      end
      wait_drain();
    endtask

    // Profile of one set with every context of the given kind, and "count"
    // paths where the kind has paths
    function void queue_kind_profile(int set, int kind, int count);
      lane_bins_t sample_i;
      lane_bins_t sample_q;
      int         ctx;
      for (int lane = 0; lane < LANES; lane++) begin
        ctx = 4 * set + lane;
        path_shift[ctx] = 0;
        path_count[ctx] = count;
        kind_profile(ctx, kind, sample_i[lane], sample_q[lane]);
      end
      queue_profile(set, sample_i, sample_q);
    endfunction

    // Slot w in turn takes the last candidate of a profile of set 0 or 1,
    // by a birth. A quiet profile of set 2 and a full one of set 3 follow,
    // so the full profile uses the bank of the birth. The second pass starts
    // one profile later, so that each slot is swept in both banks.
    task slot_sweep();
      model_config_t cfg;
      cfg = make_config(32'h0000_FF00, 'h30, 'h18, 2, 2, 2, 3, 2);
      commit_config(cfg);
      cfg.ctx_enable = 32'h0000_FFFF;
      commit_config(cfg);
      queue_kind_profile(3, KIND_FULL, 0);
      queue_kind_profile(3, KIND_FULL, 0);
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1)
          queue_kind_profile(2, KIND_QUIET, 0);
        queue_kind_profile(pass, KIND_PATHS, TAPS - 1);
        for (int slot = 0; slot < TAPS - 1; slot++) begin
          queue_kind_profile(pass, KIND_PATHS, slot + 1);
          queue_kind_profile(2, KIND_QUIET, 0);
          queue_kind_profile(3, KIND_FULL, 0);
        end
        wait_drain();
      end
    endtask

    // =======================================================================
    //  Test: dense
    // =======================================================================

    task test_dense();
      model_config_t cfg;
      int            peak_bins [LANES][$];
      int            worst;
      cfg = make_config(32'hFFFF_FFFF, 'h10, 'h10, 2, 2, 2, 3, 3);
      commit_config(cfg);
      for (int lane = 0; lane < LANES; lane++)
        for (int b = 1; b < BINS; b += 2)
          peak_bins[lane].push_back(b);
      admissions.delete();
      for (int symbol = 0; symbol < 3; symbol++)
        for (int set = 0; set < SETS; set++)
          queue_peaks(set, peak_bins, 800);
      wait_drain();
      worst = worst_symbol(0, 1'b0, "dense");
      $display("FIGURE dense_symbol_cycles %0d", worst);
      if (worst > 2100)
        fail($sformatf("dense symbol took %0d cycles, limit 2100", worst));

      clear_at_count_maximum();
    endtask

    // =======================================================================
    //  Test: gap
    // =======================================================================

    // Peaks of each lane and idle cycles before each bin of the next profile
    int         gap_peak_bins [LANES][$];
    bin_array_t gap_idle;
    int         part_failures;
    int         part_mismatches;

    function void clear_gap_profile();
      for (int lane = 0; lane < LANES; lane++)
        gap_peak_bins[lane].delete();
      for (int b = 0; b < BINS; b++)
        gap_idle[b] = 0;
    endfunction

    function void add_gap(int bin, int cycles);
      if (bin >= 0 && bin < BINS)
        gap_idle[bin] = cycles;
    endfunction

    // A peak never stands next to another of its lane, which would merge
    // the two into one candidate
    function void add_gap_peak(int lane, int bin);
      if (bin < 0 || bin >= BINS)
        return;
      foreach (gap_peak_bins[lane][n])
        if (gap_peak_bins[lane][n] >= bin - 1 && gap_peak_bins[lane][n] <= bin + 1)
          return;
      gap_peak_bins[lane].push_back(bin);
    endfunction

    function void add_regular_peaks(int first_low, int first_high);
      for (int lane = 0; lane < LANES; lane++)
        for (int b = rng.range(first_low, first_high); b < BINS; b += rng.range(9, 14))
          add_gap_peak(lane, b);
    endfunction

    // Gap of 1 to 5 cycles before bin "gap_bin". The peaks of the four lanes
    // lie on the bin after the gap, one bin later, and one and two bins
    // before it, rotated from site to site. A peak may have a partner two or
    // three bins away, and a second gap may follow within three bins.
    function void add_gap_site(int gap_bin);
      int rotation;
      int peak;
      rotation = rng.below(LANES);
      add_gap(gap_bin, rng.range(1, 5));
      if (rng.chance(30))
        add_gap(gap_bin + rng.range(1, 3), rng.range(1, 5));
      for (int lane = 0; lane < LANES; lane++) begin
        peak = gap_bin + 1 - (lane + rotation) % LANES;
        add_gap_peak(lane, peak);
        if (rng.chance(40))
          add_gap_peak(lane, peak + (rng.chance(50) ? 1 : -1) * rng.range(2, 3));
      end
    endfunction

    // Gap sites at bin 1, about every 12 bins, and at bin 255
    function void build_site_profile();
      clear_gap_profile();
      add_gap_site(1);
      for (int b = rng.range(8, 14); b < BINS - 8; b += rng.range(11, 15))
        add_gap_site(b);
      add_gap_site(BINS - 1);
      if (rng.chance(25))
        add_gap(0, rng.range(1, 5));
    endfunction

    // Gaps after the first beats, a peak among the first four bins, and
    // later peaks with no gap near them, so that a bin counted in a gap
    // moves every later candidate. Gaps reach bin 8, so that some fall
    // while the first candidates wait for the bins that set their close flag.
    function void build_first_beat_profile();
      clear_gap_profile();
      add_gap(1, rng.range(1, 5));
      for (int b = 2; b <= 8; b++)
        if (rng.chance(50))
          add_gap(b, rng.range(1, 5));
      for (int lane = 0; lane < LANES; lane++)
        add_gap_peak(lane, rng.range(0, 3));
      add_regular_peaks(12, 20);
    endfunction

    // Five idle cycles before every bin of a window of 64 bins, or 1 to 5
    // before every bin of the profile
    function void build_long_gaps(bit whole);
      int start;
      clear_gap_profile();
      start = rng.range(0, 40);
      for (int b = 0; b < BINS; b++) begin
        if (whole)
          gap_idle[b] = rng.range(1, 5);
        else if (b >= start && b < start + 64)
          gap_idle[b] = 5;
      end
    endfunction

    function trk_stored_profile peak_profile(int set);
      trk_stored_profile profile;
      profile      = new();
      profile.set  = set;
      profile.idle = gap_idle;
      for (int lane = 0; lane < LANES; lane++)
        peaks_profile(rng, gap_peak_bins[lane], 900, 0.5 * lane, profile.sample_i[lane],
                      profile.sample_q[lane]);
      return profile;
    endfunction

    function trk_stored_profile channel_profile(int set);
      trk_stored_profile profile;
      profile      = new();
      profile.set  = set;
      profile.idle = gap_idle;
      for (int lane = 0; lane < LANES; lane++) begin
        channel[4 * set + lane].profile(rng, profile.sample_i[lane], profile.sample_q[lane]);
        channel[4 * set + lane].advance();
      end
      return profile;
    endfunction

    function void queue_stored(trk_stored_profile profile, bit with_gaps);
      if (with_gaps)
        queue_gapped_profile(profile.set, profile.sample_i, profile.sample_q, profile.idle);
      else
        queue_profile(profile.set, profile.sample_i, profile.sample_q);
    endfunction

    // Every context fresh, then the configuration of the part
    task fresh_contexts(model_config_t cfg);
      model_config_t disabled;
      disabled            = cfg;
      disabled.ctx_enable = '0;
      commit_config(disabled);
      commit_config(cfg);
    endtask

    function void start_part();
      part_failures   = failures;
      part_mismatches = report_mismatches;
    endfunction

    function void end_part(string name);
      $display("gap part %s: %0d failed checks, %0d report mismatches", name,
               failures - part_failures, report_mismatches - part_mismatches);
    endfunction

    // Gaps earlier_status, on and after peaks, between close peaks and at both ends
    // of the profile, on every lane
    task gap_peaks(model_config_t cfg);
      fresh_contexts(cfg);
      ready_mode    = READY_RANDOM;
      ready_percent = 70;
      for (int n = 0; n < 5 * SETS; n++) begin
        build_site_profile();
        queue_stored(peak_profile(n % SETS), 1'b1);
      end
      wait_drain();
    endtask

    // Bin count of the lanes: gaps right after the first beat
    task gap_first_beats(model_config_t cfg);
      fresh_contexts(cfg);
      for (int n = 0; n < 3 * SETS; n++) begin
        build_first_beat_profile();
        queue_stored(peak_profile(n % SETS), 1'b1);
      end
      wait_drain();
    endtask

    // Profile buffer writes: the filter samples the taps of multipath
    // channels at bins that came in between long gaps
    task gap_long(model_config_t cfg);
      fresh_contexts(cfg);
      randomize_channels();
      for (int n = 0; n < 4 * SETS; n++) begin
        build_long_gaps(n >= 3 * SETS);
        queue_stored(channel_profile(n % SETS), 1'b1);
      end
      wait_drain();
    endtask

    // Pin and skid registers of the distributor: gapped first beats wait
    // for admission behind the same set sent twice, and behind rpt_ready
    // held low in bursts
    task gap_stalled(model_config_t cfg);
      fresh_contexts(cfg);
      ready_mode    = READY_RANDOM;
      ready_percent = 80;
      for (int n = 0; n < 2 * SETS; n++) begin
        for (int copy = 0; copy < 2; copy++) begin
          build_first_beat_profile();
          queue_idle(rng.below(4));
          queue_stored(peak_profile(n % SETS), 1'b1);
        end
      end
      wait_drain();

      for (int n = 0; n < 3 * SETS; n++) begin
        build_first_beat_profile();
        queue_stored(peak_profile(rng.below(SETS)), 1'b1);
      end
      fork
        wait_source_empty();
        repeat (8) begin
          ready_mode = READY_LOW;
          wait_core(rng.range(200, 900));
          ready_mode = READY_RANDOM;
          wait_core(rng.range(50, 400));
        end
      join
      wait_drain();
    endtask

    // The same profiles sent without gaps and then with them, each pass from
    // fresh contexts, give the same reports lane by lane. The check compares
    // the design with itself and uses no model.
    task gap_against_gap_free(model_config_t cfg);
      trk_stored_profile profiles [$];
      report_t           gap_free [LANES][$];
      int                compared;
      int                count;
      int                set;

      // Some sets come twice in a row, so that gapped first beats wait
      set = 0;
      for (int n = 0; n < 4 * SETS; n++) begin
        if (!rng.chance(25))
          set = n % SETS;
        case ((n + n / SETS) % 4)
          0, 1: build_site_profile();
          2:    build_first_beat_profile();
          default: begin
            build_long_gaps(1'b0);
            add_regular_peaks(0, 8);
          end
        endcase
        profiles.push_back(peak_profile(set));
      end

      // The first pass starts from a commit, the second from a core reset
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 0) begin
          fresh_contexts(cfg);
        end else begin
          pulse_core_reset(CORE_RESET_MIN);
          wait_core_reset_done();
          commit_config(cfg);
        end
        for (int lane = 0; lane < LANES; lane++)
          recorded_reports[lane].delete();
        record_reports = 1'b1;
        foreach (profiles[n])
          queue_stored(profiles[n], pass == 1);
        wait_drain();
        record_reports = 1'b0;
        if (pass == 0)
          for (int lane = 0; lane < LANES; lane++)
            gap_free[lane] = recorded_reports[lane];
      end

      compared = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        count = gap_free[lane].size();
        if (recorded_reports[lane].size() != count) begin
          pass_mismatches++;
          fail($sformatf("lane %0d gave %0d reports with gaps and %0d without", lane,
                         recorded_reports[lane].size(), count));
          if (recorded_reports[lane].size() < count)
            count = recorded_reports[lane].size();
        end
        for (int n = 0; n < count; n++) begin
          compared++;
          if (!reports_equal(recorded_reports[lane][n], gap_free[lane][n])) begin
            pass_mismatches++;
            fail($sformatf("lane %0d report %0d with gaps %s, without %s", lane, n,
                           report_text(recorded_reports[lane][n]), report_text(gap_free[lane][n])));
          end
        end
      end
      $display("gapped against gap-free pass: %0d reports compared, %0d differ", compared,
               pass_mismatches);
      if (compared < 4 * SETS * LANES)
        fail($sformatf("only %0d reports compared between the passes", compared));
    endtask

    task test_gap();
      model_config_t cfg;
      int            worst;
      cfg = make_config(32'hFFFF_FFFF, 'h30, 'h18, 2, 3, 2, 3, 3);
      commit_config(cfg);
      randomize_channels();

      // Taps established first
      queue_symbol();
      queue_symbol();
      wait_drain();

      // Ten idle cycles after every profile
      admissions.delete();
      stall_cycles = 0;
      for (int symbol = 0; symbol < 4; symbol++) begin
        for (int set = 0; set < SETS; set++) begin
          queue_channel_profile(set);
          queue_idle(10);
        end
      end
      wait_source_empty();
      worst = worst_symbol(0, 1'b0, "gap");
      $display("FIGURE gap_symbol_cycles %0d", worst);
      $display("FIGURE gap_stall_cycles %0d", stall_cycles);
      if (stall_cycles != 0)
        fail($sformatf("%0d stall cycles with gaps between profiles", stall_cycles));
      if (worst - 8 * 10 > 2100)
        fail($sformatf("symbol took %0d cycles besides the gaps, limit 2100", worst - 80));
      wait_drain();

      // Random gaps between profiles
      stall_cycles = 0;
      for (int n = 0; n < 16; n++) begin
        queue_channel_profile(n % SETS);
        queue_idle(rng.range(1, 40));
      end
      wait_source_empty();
      if (stall_cycles != 0)
        fail($sformatf("%0d stall cycles with random gaps", stall_cycles));
      wait_drain();

      // Gaps inside profiles
      start_part();
      gap_peaks(cfg);
      end_part("peaks");
      start_part();
      gap_first_beats(cfg);
      end_part("first_beats");
      start_part();
      gap_long(cfg);
      end_part("long");
      start_part();
      gap_stalled(cfg);
      end_part("stalled");
      start_part();
      gap_against_gap_free(cfg);
      end_part("gap_free_pass");
      ready_mode = READY_ALWAYS;
    endtask

    // =======================================================================
    //  Test: zero_power
    // =======================================================================

    task test_zero_power();
      model_config_t cfg;
      int            zero_power_reports;
      cfg = make_config(32'h00FF_0000, 'h30, 'h18, 1, 1, 1, 1, 7);
      commit_config(cfg);
      ready_mode    = READY_RANDOM;
      ready_percent = 75;

      // Set 4: faint tap that decays to zero power; set 5: one strong tap
      channel[16].clear();
      channel[16].add_path(50.0, 0.0, 5.0, 0.1, 0.0);
      channel[17].clear();
      channel[17].add_path(30.0, 0.0, 400.0, 0.05, 1.0);
      channel[17].add_path(90.0, 0.0, 3.0, -0.2, 0.0);
      channel[18].clear();
      channel[18].add_path(70.0, 0.0, 9.0, -0.3, 2.0);
      channel[19].randomize_paths(rng, 1'b1);
      channel[20].clear();
      channel[20].add_path(120.0, 0.0, 40.0, 0.2, 0.0);
      for (int c = 21; c < 24; c++)
        channel[c].randomize_paths(rng, 1'b0);

      for (int n = 0; n < 3; n++) begin
        queue_channel_profile(4);
        queue_channel_profile(5);
      end
      wait_drain();

      // Samples drop to zero: power decays, the tap stays until it retires
      channel[16].paths[0].amplitude = 0.0;
      channel[17].paths[1].amplitude = 0.0;
      channel[18].paths[0].amplitude = 0.0;
      zero_power_reports = 0;
      for (int n = 0; n < 9; n++) begin
        queue_channel_profile(4);
        queue_channel_profile(5);
        wait_drain();
        if (model.valid_taps(16) != 0 && model.tap_ram[16][0].power == 0)
          zero_power_reports++;
      end
      if (zero_power_reports == 0)
        fail("model: no report with valid taps and zero power");

      // Power shift 0 clears the power in one profile
      cfg = make_config(32'h00FF_0000, 'h30, 'h18, 0, 0, 0, 0, 2);
      commit_config(cfg);
      channel[20].paths[0].amplitude = 40.0;
      for (int n = 0; n < 2; n++)
        queue_channel_profile(5);
      channel[20].paths[0].amplitude = 0.0;
      for (int n = 0; n < 4; n++) begin
        queue_channel_profile(5);
        queue_channel_profile(4);
      end
      wait_drain();

      sweep_constants();
      ready_mode = READY_ALWAYS;
    endtask

    // Extreme and random filter constants on multipath, full-scale noise and
    // the one correlator case that wraps
    task sweep_constants();
      model_config_t cfg;
      lane_bins_t    sample_i;
      lane_bins_t    sample_q;
      int            ctx;
      randomize_channels();
      for (int n = 0; n < 7; n++) begin
        case (n)
          0: cfg = make_config(32'hFFFF_FFFF, 0, 0, 0, 0, 0, 0, 0);
          1: cfg = make_config(32'hFFFF_FFFF, 255, 255, 15, 15, 15, 15, 7);
          2: cfg = make_config(32'hFFFF_FFFF, 'h10, 'h08, 0, 0, 0, 0, 1);
          default: cfg = make_config(rng.next() | 32'h0000_0001, rng.below(256), rng.below(256),
                                     rng.below(16), rng.below(16), rng.below(16), rng.below(16),
                                     rng.below(8));
        endcase
        commit_config(cfg);
        for (int symbol = 0; symbol < 3; symbol++) begin
          for (int set = 0; set < SETS; set++) begin
            for (int lane = 0; lane < LANES; lane++) begin
              ctx = 4 * set + lane;
              if (ctx == 0) begin
                // Largest sample on a steady tap: x = l = -2048 - 2048j
                peak_sample(sample_i[lane], sample_q[lane], 100, -2048, -2048);
              end else if (ctx % 3 == 1) begin
                random_profile(rng, sample_i[lane], sample_q[lane]);
              end else begin
                channel[ctx].profile(rng, sample_i[lane], sample_q[lane]);
                channel[ctx].advance();
              end
            end
            queue_profile(set, sample_i, sample_q);
          end
        end
        wait_drain();
      end
    endtask

    function void peak_sample(output bin_array_t sample_i, output bin_array_t sample_q, input int bin,
                              int value_i, int value_q);
      for (int b = 0; b < BINS; b++) begin
        sample_i[b] = junk_rng.range(-3, 3);
        sample_q[b] = junk_rng.range(-3, 3);
      end
      sample_i[bin] = value_i;
      sample_q[bin] = value_q;
    endfunction

    // =======================================================================
    //  Test: abandon
    // =======================================================================

    // Profile of a set from the channels, with beat "at" replaced; kind 0 a
    // skipped bin, 1 a wrong set, 2 a new first beat of the same set
    function void queue_broken_profile(int set, int at, int kind);
      lane_bins_t sample_i;
      lane_bins_t sample_q;
      for (int lane = 0; lane < LANES; lane++)
        channel[4 * set + lane].profile(rng, sample_i[lane], sample_q[lane]);
      for (int b = 0; b < at; b++)
        queue_beat(set, b, pack_beat(sample_i, sample_q, b));
      case (kind)
        0: queue_beat(set, (at + 1) % BINS, pack_beat(sample_i, sample_q, at));
        1: queue_beat((set + 1) % SETS, at, pack_beat(sample_i, sample_q, at));
        default: queue_beat(set, 0, pack_beat(sample_i, sample_q, 0));
      endcase
      if (kind == 2) begin
        for (int b = 1; b < BINS; b++)
          queue_beat(set, b, pack_beat(sample_i, sample_q, b));
      end
    endfunction

    task test_abandon();
      model_config_t cfg;
      cfg = make_config(32'h0000_0FF0, 'h30, 'h18, 2, 2, 2, 3, 3);
      commit_config(cfg);
      randomize_channels();
      ready_mode    = READY_RANDOM;
      ready_percent = 70;

      // First profile after enable broken at beat 40, from power-up memory
      queue_broken_profile(1, 40, 0);
      queue_broken_profile(2, 40, 1);
      wait_drain();
      if (!model.fresh[4] || !model.fresh[8])
        fail("model: an abandoned profile ended the fresh state");
      for (int n = 0; n < 3; n++) begin
        queue_channel_profile(1);
        queue_channel_profile(2);
      end
      wait_drain();

      // Abandon an established context at several beats
      queue_broken_profile(1, 180, 1);
      queue_channel_profile(2);
      queue_broken_profile(1, 255, 1);
      queue_broken_profile(2, 1, 0);
      queue_broken_profile(1, 100, 2);
      queue_channel_profile(2);
      wait_drain();

      // Stray beats while idle
      queue_beat(3, 7, '0);
      queue_beat(0, 200, '1);
      queue_idle(3);
      queue_beat(2, 255, '0);
      wait_drain();

      // Disable and enable again: the tap RAM still holds the old taps
      commit_config(make_config(32'h0000_0F00, 'h30, 'h18, 2, 2, 2, 3, 3));
      queue_channel_profile(1);
      queue_channel_profile(2);
      wait_drain();
      commit_config(cfg);
      queue_broken_profile(1, 40, 0);
      wait_drain();
      queue_channel_profile(1);
      queue_channel_profile(2);
      wait_drain();
      if (model.valid_taps(4) != 0 || model.valid_taps(5) != 0)
        fail("model: taps after the fresh profile");
      for (int n = 0; n < 2; n++) begin
        queue_channel_profile(1);
        queue_channel_profile(2);
      end
      wait_drain();
      ready_mode = READY_ALWAYS;
    endtask

    // =======================================================================
    //  Test: reset_core
    // =======================================================================

    task test_reset_core();
      model_config_t cfg;
      int unsigned   released;
      bit [31:0]     value;
      int            id;

      // A profile waits at the port from the end of the power-up reset
      lane_bins_t sample_i;
      lane_bins_t sample_q;
      wait_core_reset_done();
      randomize_channels();
      for (int lane = 0; lane < LANES; lane++)
        channel[lane].profile(rng, sample_i[lane], sample_q[lane]);

      // Beat presented in the first cycle after a minimum core reset ends
      pulse_core_reset_with_beat(sample_i, sample_q);

      cfg = make_config(32'hFFFF_FFFF, 'h30, 'h18, 2, 3, 2, 3, 3);
      commit_config(cfg);

      for (int trial = 0; trial < 4; trial++) begin
        ready_mode    = trial == 1 ? READY_LOW : READY_RANDOM;
        ready_percent = 70;
        queue_symbol();
        queue_symbol();
        wait_core(rng.range(300, 2500));

        // Reset of the minimum length, or longer, in mid-traffic
        fork
          pulse_core_reset(trial == 2 ? 40 : CORE_RESET_MIN);
          begin
            // The fabric keeps working through the core reset
            wait_core(6);
            ahb_read(ADDR_CTX_ENABLE, value);
            ahb_read(ADDR_ID, value);
          end
        join
        if (trial % 2 == 0)
          source_flush = 1'b1;
        ready_mode = READY_ALWAYS;
        wait_core_reset_done();
        wait_drain();
        check_status(1'b0);

        // Every context is disabled until the next commit
        queue_channel_profile(rng.below(SETS));
        wait_drain();
        commit_config(cfg);
        queue_symbol();
        wait_drain();
      end

      // Both resets together in mid-traffic
      queue_symbol();
      wait_core(700);
      fork
        pulse_core_reset(CORE_RESET_MIN);
        begin
          wait_core(rng.range(0, 12));
          pulse_fab_reset(FAB_RESET_MIN);
        end
      join
      wait_core_reset_done();
      wait_drain();
      check_registers_reset();
      check_status(1'b0);
      commit_config(cfg);
      queue_symbol();
      wait_drain();

      leave_test_mode(cfg);
    endtask

    // Core reset of the minimum length with a profile presented throughout;
    // the first beat must go in right after the reset ends
    task pulse_core_reset_with_beat(lane_bins_t sample_i, lane_bins_t sample_q);
      int unsigned released;
      int unsigned beats_before;
      int          id;
      fork
        pulse_core_reset(CORE_RESET_MIN);
        begin
          wait_core(6);
          beats_before = beats_taken;
          queue_profile(0, sample_i, sample_q);
        end
      join
      while (core_pin_history[0] !== 1'b1)
        @(core_rise);
      released = core_cycle;

      // The fabric is not reset: a write and its read-back go straight on
      id = ahb_push(AHB_WRITE, ADDR_THRESHOLD, 32'h0000_3355);
      id = ahb_push(AHB_READ, ADDR_THRESHOLD);
      if (beats_taken != beats_before)
        fail("a profile beat was taken in the core reset");
      while (beats_taken == beats_before && core_cycle < released + 40)
        @(core_rise);
      // The reset ends two edges after the pin is first seen high, and the
      // ready register follows one edge later
      if (core_cycle > released + 8)
        fail($sformatf("first beat after the core reset taken %0d cycles after the pin",
                       core_cycle - released));
      wait_drain();
    endtask

    task check_registers_reset();
      bit [31:0] value;
      ahb_read(ADDR_CTX_ENABLE, value);
      ahb_read(ADDR_THRESHOLD, value);
      ahb_read(ADDR_FILTER, value);
      ahb_read(ADDR_COMMIT, value);
      ahb_read(ADDR_ID, value);
    endtask

    // -----------------------------------------------------------------------
    //  Test mode exit
    // -----------------------------------------------------------------------

    // Test mode with scan shift at the shift period, random chain data and
    // random functional inputs, entered in mid-traffic
    task run_test_mode(int shift_cycles);
      outputs_judged = 1'b0;
      source_flush   = 1'b1;
      source_junk    = 1'b1;
      bus_junk       = 1'b1;
      test_mode      = 1'b1;
      wait_core(4);
      shift_clocks = 1'b1;
      scan_en      = 1'b1;
      wait_core(shift_cycles);

      // One capture cycle, then a second shift
      scan_en = 1'b0;
      wait_core(1);
      scan_en = 1'b1;
      wait_core(shift_cycles);

      scan_en = 1'b0;
      wait_core(2);
      shift_clocks = 1'b0;
      test_mode    = 1'b0;
      source_junk  = 1'b0;
      bus_junk     = 1'b0;
      wait_core(4);
    endtask

    task check_reset_values();
      bit [31:0] value;
      bit [31:0] want;
      wait_fab(60);
      for (int a = 0; a <= ADDR_MBIST_FAIL; a += 4) begin
        ahb_read(a[11:0], value);
        case (a[11:0])
          ADDR_ID:        want = ID_VALUE;
          ADDR_THRESHOLD: want = THRESHOLD_RESET;
          ADDR_FILTER:    want = FILTER_RESET;
          default:        want = 32'h0;
        endcase
        if (value != want)
          fail($sformatf("register %03h reads %08h after test mode and both resets, reset value %08h",
                         a, value, want));
      end
    endtask

    // Both resets at their minimum length, the fabric reset inside the
    // core reset, then the reset values
    task resets_after_test_mode();
      int id;
      int waited;
      fork
        pulse_core_reset(CORE_RESET_MIN);
        begin
          wait_core(rng.range(0, 2));
          pulse_fab_reset(FAB_RESET_MIN);
          id = ahb_push(AHB_READ, ADDR_THRESHOLD);
          id = ahb_push(AHB_READ, ADDR_STATUS);
        end
        begin
          waited = 0;
          while ((!core_reset_acting || fab_pin_history[0]) && waited < 40) begin
            @(core_rise);
            waited++;
          end
          if (waited >= 40)
            fail("bench: the two resets never acted together");
          outputs_judged = 1'b1;
        end
      join
      wait_core_reset_done();
      ahb_wait_all();
      check_reset_values();
    endtask

    // Scan leaves every flop undefined, so nothing is judged from the entry
    // into test mode until both resets act. The fabric reset lies inside the
    // core reset, both at their minimum length.
    task leave_test_mode(model_config_t cfg);
      for (int trial = 0; trial < 2; trial++) begin
        commit_config(cfg);
        ready_mode    = trial == 0 ? READY_RANDOM : READY_LOW;
        ready_percent = 70;
        queue_symbol();
        wait_core(rng.range(300, 1500));
        ahb_wait_all();
        run_test_mode(rng.range(100, 200));
        ready_mode = READY_RANDOM;
        resets_after_test_mode();

        // First profiles after the resets, from fresh contexts
        commit_config(cfg);
        queue_symbol();
        queue_symbol();
        wait_drain();
        check_status(1'b0);
      end
      ready_mode = READY_ALWAYS;
    endtask

    // =======================================================================
    //  Test: reset_fab
    // =======================================================================

    task test_reset_fab();
      model_config_t cfg;
      bit [31:0]     value;
      int            id;
      int            length;
      bit [31:0]     probe;

      cfg = make_config(32'hFFFF_FFFF, 'h30, 'h18, 2, 3, 2, 3, 3);
      commit_config(cfg);
      randomize_channels();
      ready_mode    = READY_RANDOM;
      ready_percent = 80;

      for (int trial = 0; trial < 6; trial++) begin
        queue_symbol();
        wait_core(rng.range(100, 1500));

        // Traffic on the bus up to the reset
        for (int n = 0; n < 4; n++)
          id = ahb_push(AHB_READ, ADDR_REPORTS);
        length = trial == 0 ? FAB_RESET_MIN : rng.range(FAB_RESET_MIN, 12);

        // Reports wait and the source pauses over the reset, so that a report
        // and a first beat go in right after it
        wait_source_empty();
        ready_mode = READY_LOW;
        fork
          pulse_fab_reset(length);
          begin
            // Transfers offered during the reset are not taken
            @(fab_rise);
            while (fab_rst_n !== 1'b0)
              @(fab_rise);
            probe = 32'hA5A5_0000 | trial;
            id = ahb_push(AHB_WRITE, ADDR_CTX_ENABLE, probe);
            id = ahb_push(AHB_WRITE, ADDR_COMMIT, probe);
          end
        join

        // Write and read back in the first cycle after the reset ends
        @(fab_rise);
        ahb_queue.delete();
        ready_mode = READY_ALWAYS;
        queue_channel_profile(rng.below(SETS));
        probe = rng.next();
        id = ahb_push(AHB_WRITE, ADDR_THRESHOLD, probe);
        id = ahb_push(AHB_READ, ADDR_THRESHOLD);
        id = ahb_push(AHB_READ, ADDR_CTX_ENABLE);
        id = ahb_push(AHB_READ, ADDR_FILTER);
        id = ahb_push(AHB_READ, ADDR_COMMIT);
        ahb_wait_all();
        ahb_read(ADDR_STATUS, value);
        if (value != 32'h0 && value != status_word())
          fail($sformatf("STATUS %08h after the fabric reset", value));

        // The core kept its configuration and traffic
        wait_drain();
        check_status(1'b0);

        // Commit tags start again at 1
        commit_config(cfg);
        if (status_tag != 1)
          fail($sformatf("first commit after the fabric reset has tag %0d", status_tag));
      end
      ready_mode = READY_ALWAYS;

      wait_drain();
      reset_during_error(cfg);
    endtask

    // Fabric reset whose first low edge ends an ERROR response in its first
    // or its second cycle, with a read of ID offered behind it that must not
    // be taken, then a refused write in the first cycle after the reset
    task reset_during_error(model_config_t cfg);
      bit [11:0] target [4] = '{ADDR_STATUS, 12'h044, ADDR_MON_WAIT, ADDR_ID};
      int        id;
      int        waited;
      bit        second;

      foreach (target[n]) begin
        second = n % 2 == 1;
        begin_section($sformatf("fabric reset in ERROR cycle %0d of %03h", second ? 2 : 1, target[n]));
        id = ahb_push(AHB_WRITE, target[n], 32'hFFFF_FFFF);
        void'(ahb_push(AHB_READ, ADDR_ID));
        waited = 0;
        while (!(ahb_data_active && ahb_data_cmd.id == id && ahb_data_second == second) &&
               waited < 20) begin
          @(fab_rise);
          waited++;
        end
        if (waited >= 20)
          fail("bench: the ERROR response to cut never came");
        fab_rst_n = 1'b0;
        repeat (FAB_RESET_MIN) @(fab_rise);
        fab_rst_n = 1'b1;
        @(fab_rise);
        ahb_queue.delete();

        void'(ahb_push(AHB_WRITE, target[n], 32'hFFFF_FFFF));
        void'(ahb_push(AHB_READ, ADDR_ID));
        void'(ahb_push(AHB_READ, ADDR_CTX_ENABLE));
        void'(ahb_push(AHB_READ, ADDR_THRESHOLD));
        void'(ahb_push(AHB_READ, ADDR_FILTER));
        void'(ahb_push(AHB_READ, ADDR_COMMIT));
        ahb_wait_all();
        end_section();
      end

      commit_config(cfg);
    endtask

    // =======================================================================
    //  Test: reset_commit
    // =======================================================================

    model_config_t commit_new;

    // Profiles of set 3 checked against the configuration STATUS names
    task check_applied(int profiles);
      for (int n = 0; n < profiles; n++)
        queue_channel_profile(3);
      wait_drain();
    endtask

    // After the trial: STATUS and COMMIT must name one of the allowed outcomes
    task settle_commit_trial(bit core_was_reset, int old_tag, int new_tag, string label);
      bit [31:0] value;
      int        polls;
      wait_core_reset_done();
      wait_commit_done(polls);
      wait_fab(60);
      ahb_read(ADDR_STATUS, value);
      if (value == {20'h0, status_cleared[3:0], new_tag[3:0], 3'b000, 1'b1}) begin
        model.apply_config(commit_new);
        active_cfg        = commit_new;
        status_configured = 1'b1;
        status_tag        = new_tag;
      end else if (core_was_reset && value == {20'h0, status_cleared[3:0], 12'h0}) begin
        status_configured = 1'b0;
        status_tag        = 0;
      end else if (!core_was_reset && value == {20'h0, status_cleared[3:0], old_tag[3:0], 3'b000, 1'b1}) begin
        status_configured = 1'b1;
        status_tag        = old_tag;
      end else begin
        fail($sformatf("%s: STATUS %08h, allowed %0s tag %0d", label, value,
                       core_was_reset ? "0 or" : "old tag or", new_tag));
      end
    endtask

    task start_commit(model_config_t cfg, output int fab_edge);
      write_config_registers(cfg);
      ahb_write(ADDR_COMMIT, 32'h0);
      fab_edge = fab_cycle;
    endtask

    task test_reset_commit();
      model_config_t a_cfg;
      model_config_t b_cfg;
      int            fab_edge;
      int            handshake_fab;
      int            polls;
      int            old_tag;
      int            new_tag;
      int            outcome_new;
      int            outcome_old;

      a_cfg = make_config(32'hFFFF_FFFF, 'h30, 'h18, 2, 3, 2, 3, 3);
      b_cfg = make_config(32'h5555_D555, 'h28, 'h20, 1, 2, 3, 2, 5);
      randomize_channels();
      commit_config(a_cfg);
      check_applied(2);

      // Length of the handshake in fab_clk cycles, polling every cycle
      start_commit(a_cfg, fab_edge);
      wait_commit_done(polls);
      handshake_fab = fab_cycle - fab_edge;
      $display("commit handshake: PENDING cleared %0d fab_clk cycles after the write", handshake_fab);
      wait_status(1'b1, reg_tag_written);
      status_tag = reg_tag_written;
      outcome_new = 0;
      outcome_old = 0;

      // Core reset at the minimum length from each core_clk cycle of the handshake
      for (int k = 0; k <= handshake_fab * 5 / 2 + 6; k++) begin
        commit_config(a_cfg);
        commit_new = b_cfg;
        old_tag    = reg_tag_written;
        start_commit(b_cfg, fab_edge);
        new_tag    = reg_tag_written;
        wait_core(k);
        pulse_core_reset(CORE_RESET_MIN);
        settle_commit_trial(1'b1, old_tag, new_tag, $sformatf("core reset at cycle %0d", k));
        if (status_configured)
          outcome_new++;
        else
          outcome_old++;
        check_applied(status_configured ? 2 : 1);
      end
      $display("core reset trials: %0d applied, %0d not applied", outcome_new, outcome_old);

      // Fabric reset at the minimum length from each fab_clk cycle
      commit_config(a_cfg);
      check_applied(2);
      outcome_new = 0;
      outcome_old = 0;
      for (int k = 0; k <= handshake_fab + 3; k++) begin
        commit_config(a_cfg);
        commit_new = b_cfg;
        old_tag    = reg_tag_written;
        start_commit(b_cfg, fab_edge);
        new_tag    = reg_tag_written;
        wait_fab(k);
        pulse_fab_reset(FAB_RESET_MIN);
        settle_commit_trial(1'b0, old_tag, new_tag, $sformatf("fabric reset at cycle %0d", k));
        if (status_tag == new_tag)
          outcome_new++;
        else
          outcome_old++;
        check_registers_reset();
        check_applied(1);
      end
      $display("fabric reset trials: %0d applied, %0d not applied", outcome_new, outcome_old);

      clear_against_resets(a_cfg, handshake_fab);

      // Both resets together
      for (int k = 0; k < 6; k++) begin
        commit_config(a_cfg);
        commit_new = b_cfg;
        old_tag    = reg_tag_written;
        start_commit(b_cfg, fab_edge);
        new_tag    = reg_tag_written;
        wait_core(rng.range(0, 3 * handshake_fab));
        fork
          pulse_core_reset(CORE_RESET_MIN);
          begin
            wait_core(rng.range(0, 10));
            pulse_fab_reset(FAB_RESET_MIN);
          end
        join
        settle_commit_trial(1'b1, old_tag, new_tag, $sformatf("both resets, trial %0d", k));
        check_applied(status_configured ? 2 : 1);
      end
      commit_config(a_cfg);
      check_applied(2);
    endtask

    // =======================================================================
    //  Test: regs, writes to read-only registers
    // =======================================================================

    bit [11:0] read_only_addr [11] = '{ADDR_ID, ADDR_STATUS, ADDR_ERRORS, ADDR_ABSORBED, ADDR_DROPPED,
                                       ADDR_REPORTS, ADDR_MON_MATCH, ADDR_MON_UPDATE, ADDR_MON_WAIT,
                                       ADDR_MBIST_STATUS, ADDR_MBIST_FAIL};
    bit [11:0] writable_addr [3]  = '{ADDR_CTX_ENABLE, ADDR_THRESHOLD, ADDR_FILTER};
    bit [11:0] unmapped_addr [6]  = '{12'h040, 12'h07C, 12'h100, 12'h404, 12'h810, 12'hFFC};
    bit [31:0] read_only_seen [11];

    function void begin_section(string name);
      section       = name;
      section_start = failures;
    endfunction

    function void end_section();
      $display("%s: %s, %0d failures", test_name, section, failures - section_start);
      section = "";
    endfunction

    task snapshot_read_only();
      foreach (read_only_addr[r])
        ahb_read(read_only_addr[r], read_only_seen[r]);
    endtask

    // Every register once more: the read-only ones against the snapshot, the
    // others against the model
    task check_unchanged();
      int ids [11];
      int id;
      foreach (read_only_addr[r])
        ids[r] = ahb_push(AHB_READ, read_only_addr[r]);
      foreach (writable_addr[r])
        id = ahb_push(AHB_READ, writable_addr[r]);
      id = ahb_push(AHB_READ, ADDR_COMMIT);
      ahb_wait_all();
      foreach (read_only_addr[r]) begin
        if (ahb_result[ids[r]] != read_only_seen[r])
          fail($sformatf("register %03h reads %08h after refused writes, %08h before (%s)",
                         read_only_addr[r], ahb_result[ids[r]], read_only_seen[r], section));
        ahb_forget(ids[r]);
      end
    endtask

    // Reads of one read-only register that must all give the snapshot
    task check_reads(int ids [$], int index);
      foreach (ids[n]) begin
        if (ahb_result[ids[n]] != read_only_seen[index])
          fail($sformatf("register %03h reads %08h next to a refused write, %08h before (%s)",
                         read_only_addr[index], ahb_result[ids[n]], read_only_seen[index], section));
        ahb_forget(ids[n]);
      end
    endtask

    // Write data that differs from the register in every bit, or at random
    function bit [31:0] refused_data(int index);
      return register_rng.chance(70) ? ~read_only_seen[index] : 32'(register_rng.next());
    endfunction

    task refused_writes();
      int        id;
      int        reads [$];
      int        next;
      bit [11:0] writable;
      bit [11:0] unmapped;
      bit [31:0] value;
      bit [31:0] commit_word;
      int        polls;

      // Identity
      begin_section("ID of release 1.5");
      ahb_read(ADDR_ID, value);
      if (value != ID_VALUE)
        fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
      end_section();

      // Reads stay OKAY
      begin_section("reads of the read-only registers");
      foreach (read_only_addr[r])
        id = ahb_push(AHB_READ, read_only_addr[r]);
      ahb_wait_all();
      snapshot_read_only();
      foreach (read_only_addr[r])
        if (read_only_addr[r] != ADDR_ID && read_only_seen[r] == 32'h0)
          fail($sformatf("bench: register %03h reads 0 before the refused writes", read_only_addr[r]));
      end_section();

      // One refused write at a time
      begin_section("refused write alone");
      foreach (read_only_addr[r]) begin
        reads.delete();
        id = ahb_push(AHB_WRITE, read_only_addr[r], refused_data(r));
        ahb_wait_all();
        reads.push_back(ahb_push(AHB_READ, read_only_addr[r]));
        ahb_wait_all();
        check_reads(reads, r);
      end
      check_unchanged();
      end_section();

      // Reads just earlier_status, during the ERROR and just after it, the last one
      // cancelled in the second ERROR cycle and presented again
      begin_section("refused write back to back with reads");
      foreach (read_only_addr[r]) begin
        reads.delete();
        reads.push_back(ahb_push(AHB_READ, read_only_addr[r]));
        id = ahb_push(AHB_WRITE, read_only_addr[r], refused_data(r));
        reads.push_back(ahb_push(AHB_READ, read_only_addr[r]));
        id = ahb_push(AHB_WRITE, read_only_addr[r], refused_data(r));
        reads.push_back(ahb_push(AHB_READ, read_only_addr[r], 32'h0, 3'b010, 1'b1, 1'b1));
        ahb_wait_all();
        check_reads(reads, r);
      end
      check_unchanged();
      end_section();

      // Writable register just before and just after
      begin_section("refused write after a writable register");
      foreach (read_only_addr[r]) begin
        reads.delete();
        writable = writable_addr[r % 3];
        id = ahb_push(AHB_WRITE, writable, register_rng.next());
        id = ahb_push(AHB_WRITE, read_only_addr[r], refused_data(r));
        id = ahb_push(AHB_READ, writable);
        reads.push_back(ahb_push(AHB_READ, read_only_addr[r]));
        id = ahb_push(AHB_WRITE, read_only_addr[r], refused_data(r));
        id = ahb_push(AHB_WRITE, writable_addr[(r + 1) % 3], register_rng.next());
        id = ahb_push(AHB_READ, writable_addr[(r + 1) % 3]);
        ahb_wait_all();
        check_reads(reads, r);
      end
      check_unchanged();
      end_section();

      // Address phase held while another slave stretches its data phase
      begin_section("refused write held by hready low");
      foreach (read_only_addr[r]) begin
        reads.delete();
        id = ahb_push(AHB_IDLE, read_only_addr[r], 32'h0, 3'b010, 1'b0);
        id = ahb_push(AHB_WRITE, read_only_addr[r], refused_data(r), 3'b010, 1'b1, 1'b0, 1 + r % 3);
        reads.push_back(ahb_push(AHB_READ, read_only_addr[r]));
        id = ahb_push(AHB_WRITE, writable_addr[r % 3], register_rng.next(), 3'b010, 1'b0);
        id = ahb_push(AHB_WRITE, read_only_addr[r], refused_data(r), 3'b010, 1'b1, 1'b0, 2);
        id = ahb_push(AHB_WRITE, writable_addr[r % 3], register_rng.next(), 3'b010, 1'b1, 1'b0, 1);
        id = ahb_push(AHB_READ, writable_addr[r % 3]);
        ahb_wait_all();
        check_reads(reads, r);
      end
      check_unchanged();
      end_section();

      // Another ERROR just before and just after
      begin_section("refused write next to another ERROR");
      foreach (read_only_addr[r]) begin
        reads.delete();
        next     = (r + 1) % 9;
        unmapped = unmapped_addr[r % 6];
        id = ahb_push(AHB_WRITE, unmapped, register_rng.next());
        id = ahb_push(AHB_WRITE, read_only_addr[r], refused_data(r));
        id = ahb_push(AHB_READ, unmapped);
        reads.push_back(ahb_push(AHB_READ, read_only_addr[r]));
        id = ahb_push(AHB_WRITE, read_only_addr[r], refused_data(r));
        id = ahb_push(AHB_WRITE, read_only_addr[next], refused_data(next));
        id = ahb_push(AHB_WRITE, read_only_addr[r], refused_data(r), 3'(r % 2));
        id = ahb_push(AHB_WRITE, read_only_addr[r], refused_data(r));
        reads.push_back(ahb_push(AHB_READ, read_only_addr[r]));
        ahb_wait_all();
        check_reads(reads, r);
      end
      check_unchanged();
      end_section();

      // Writes that take effect, commits of the active configuration included
      begin_section("writable registers among refused writes");
      foreach (writable_addr[w]) begin
        id = ahb_push(AHB_WRITE, writable_addr[w], register_rng.next());
        id = ahb_push(AHB_WRITE, read_only_addr[3 * w], refused_data(3 * w));
        id = ahb_push(AHB_READ, writable_addr[w]);
      end
      ahb_wait_all();
      check_unchanged();
      id = ahb_push(AHB_WRITE, ADDR_CTX_ENABLE, active_cfg.ctx_enable);
      id = ahb_push(AHB_WRITE, ADDR_ID, refused_data(0));
      id = ahb_push(AHB_WRITE, ADDR_THRESHOLD, threshold_register(active_cfg));
      id = ahb_push(AHB_WRITE, ADDR_STATUS, refused_data(1));
      id = ahb_push(AHB_WRITE, ADDR_FILTER, filter_register(active_cfg));
      id = ahb_push(AHB_WRITE, ADDR_MON_WAIT, refused_data(8));
      commit_word = 32'h0000_0001;
      id = ahb_push(AHB_WRITE, ADDR_COMMIT, commit_word);
      id = ahb_push(AHB_WRITE, ADDR_STATUS, refused_data(1));
      id = ahb_push(AHB_READ, ADDR_COMMIT);
      ahb_wait_all();
      wait_commit_done(polls);
      wait_status(1'b1, reg_tag_written);
      note_commit(active_cfg);
      snapshot_read_only();
      if (read_only_seen[1] != status_word())
        fail($sformatf("STATUS %08h after a commit among refused writes, expected %08h",
                       read_only_seen[1], status_word()));
      id = ahb_push(AHB_WRITE, ADDR_STATUS, refused_data(1));
      id = ahb_push(AHB_WRITE, ADDR_COMMIT, commit_word);
      id = ahb_push(AHB_READ, ADDR_COMMIT);
      id = ahb_push(AHB_WRITE, ADDR_ID, refused_data(0));
      ahb_wait_all();
      wait_commit_done(polls);
      wait_status(1'b1, reg_tag_written);
      note_commit(active_cfg);
      snapshot_read_only();
      end_section();

      // No transfer, or one to another slave, with hwrite high
      begin_section("IDLE and BUSY with hwrite high");
      foreach (read_only_addr[r]) begin
        reads.delete();
        id = ahb_push(AHB_IDLE, read_only_addr[r], 32'h0, 3'b010, 1'b1, 1'b0, 0, 1'b1);
        id = ahb_push(AHB_BUSY, read_only_addr[r], 32'h0, 3'b010, 1'b1, 1'b0, 0, 1'b1);
        id = ahb_push(AHB_WRITE, read_only_addr[r], refused_data(r), 3'b010, 1'b0);
        reads.push_back(ahb_push(AHB_READ, read_only_addr[r]));
        id = ahb_push(AHB_WRITE, read_only_addr[r], refused_data(r));
        id = ahb_push(AHB_BUSY, read_only_addr[r], 32'h0, 3'b010, 1'b1, 1'b0, 0, 1'b1);
        id = ahb_push(AHB_IDLE, read_only_addr[(r + 1) % 9], 32'h0, 3'b010, 1'b1, 1'b0, 0, 1'b1);
        reads.push_back(ahb_push(AHB_READ, read_only_addr[r]));
        ahb_wait_all();
        check_reads(reads, r);
      end
      check_unchanged();
      end_section();

      // Random traffic over every word
      begin_section("refused writes in random traffic");
      for (int n = 0; n < 120; n++) begin
        int choice;
        int index;
        int kind;
        choice = register_rng.below(10);
        index  = register_rng.below(11);
        kind   = register_rng.chance(50) ? AHB_WRITE : AHB_READ;
        case (choice)
          0, 1, 2, 3: id = ahb_push(kind, read_only_addr[index], refused_data(index), 3'b010, 1'b1,
                                    register_rng.chance(30), register_rng.below(3));
          4, 5:       id = ahb_push(kind, writable_addr[index % 3], register_rng.next(), 3'b010, 1'b1,
                                    register_rng.chance(30), register_rng.below(3));
          6:          id = ahb_push(kind, unmapped_addr[index % 6], register_rng.next(), 3'b010, 1'b1,
                                    register_rng.chance(30), register_rng.below(3));
          7:          id = ahb_push(kind, read_only_addr[index], refused_data(index),
                                    3'(register_rng.below(8)), 1'b1, register_rng.chance(30));
          8:          id = ahb_push(kind, read_only_addr[index], refused_data(index), 3'b010, 1'b0);
          default:    id = ahb_push(register_rng.chance(50) ? AHB_IDLE : AHB_BUSY, read_only_addr[index],
                                    32'h0, 3'b010, 1'b1, 1'b0, register_rng.below(3), 1'b1);
        endcase
      end
      ahb_wait_all();
      check_unchanged();
      end_section();

      write_config_registers(active_cfg);
    endtask

    // =======================================================================
    //  Test: regs
    // =======================================================================

    task test_regs();
      model_config_t cfg;
      model_config_t first_cfg;
      model_config_t second_cfg;
      bit [31:0]     value;
      int            id;
      int            polls;
      bit [11:0]     unmapped [12] = '{12'h048, 12'h04C, 12'h07C, 12'h040, 12'h044, 12'h080,
                                       12'h100, 12'h200, 12'h404, 12'h410, 12'h800, 12'hFFC};
      bit [11:0]     rw_addr [3] = '{ADDR_CTX_ENABLE, ADDR_THRESHOLD, ADDR_FILTER};
      int            peak_bins [LANES][$];
      int unsigned   hold_start;
      int unsigned   admitted_in_hold;
      int unsigned   longest_stall;
      int unsigned   current_stall;
      int            waited;
      int            earlier [7];
      int            old_seen;
      int            new_seen;

      // Reset values
      for (int a = 0; a <= ADDR_MBIST_FAIL; a += 4) begin
        ahb_read(a[11:0], value);
        if (a >= ADDR_STATUS && value != 32'h0)
          fail($sformatf("register %03h reads %08h after reset", a, value));
      end

      // Read-write registers and their unused bits
      foreach (rw_addr[r]) begin
        id = ahb_push(AHB_WRITE, rw_addr[r], 32'hFFFF_FFFF);
        id = ahb_push(AHB_READ, rw_addr[r]);
        id = ahb_push(AHB_WRITE, rw_addr[r], 32'h0);
        id = ahb_push(AHB_READ, rw_addr[r]);
        id = ahb_push(AHB_WRITE, rw_addr[r], rng.next());
        id = ahb_push(AHB_READ, rw_addr[r]);
      end
      ahb_wait_all();

      // Read-only registers refuse writes
      for (int a = 0; a <= ADDR_MBIST_FAIL; a += 4) begin
        if (a == ADDR_CTX_ENABLE || a == ADDR_THRESHOLD || a == ADDR_FILTER || a == ADDR_COMMIT ||
            a == ADDR_MBIST_CONTROL)
          continue;
        id = ahb_push(AHB_WRITE, a[11:0], 32'hFFFF_FFFF);
        id = ahb_push(AHB_READ, a[11:0]);
      end
      ahb_wait_all();
      for (int a = ADDR_STATUS; a <= ADDR_MBIST_FAIL; a += 4) begin
        ahb_read(a[11:0], value);
        if (value != 32'h0)
          fail($sformatf("register %03h reads %08h after a write", a, value));
      end

      // Unmapped addresses and other sizes: ERROR, nothing changes
      foreach (unmapped[n]) begin
        id = ahb_push(AHB_WRITE, unmapped[n], 32'hFFFF_FFFF, 3'b010, 1'b1, rng.chance(50));
        id = ahb_push(AHB_READ, unmapped[n], 32'h0, 3'b010, 1'b1, rng.chance(50));
        id = ahb_push(AHB_READ, ADDR_CTX_ENABLE);
      end
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        foreach (rw_addr[r]) begin
          id = ahb_push(AHB_WRITE, rw_addr[r], rng.next(), size[2:0], 1'b1, rng.chance(50));
          id = ahb_push(AHB_READ, rw_addr[r], 32'h0, size[2:0]);
        end
        id = ahb_push(AHB_WRITE, ADDR_COMMIT, 32'h0, size[2:0]);
        id = ahb_push(AHB_READ, ADDR_COMMIT);
      end
      ahb_wait_all();

      // IDLE, BUSY, unselected and stretched transfers
      id = ahb_push(AHB_IDLE, ADDR_CTX_ENABLE, 32'h1234_5678);
      id = ahb_push(AHB_BUSY, ADDR_THRESHOLD, 32'h1234_5678);
      id = ahb_push(AHB_WRITE, ADDR_FILTER, 32'h0001_2345, 3'b010, 1'b0);
      id = ahb_push(AHB_READ, ADDR_FILTER, 32'h0, 3'b010, 1'b0);
      id = ahb_push(AHB_WRITE, ADDR_COMMIT, 32'h0, 3'b010, 1'b0);
      id = ahb_push(AHB_READ, ADDR_CTX_ENABLE);
      id = ahb_push(AHB_READ, ADDR_THRESHOLD);
      id = ahb_push(AHB_READ, ADDR_FILTER);
      id = ahb_push(AHB_READ, ADDR_COMMIT);
      id = ahb_push(AHB_IDLE, ADDR_ID, 32'h0, 3'b010, 1'b0);
      id = ahb_push(AHB_WRITE, ADDR_CTX_ENABLE, 32'hCAFE_F00D, 3'b010, 1'b1, 1'b0, 3);
      id = ahb_push(AHB_IDLE, ADDR_ID, 32'h0, 3'b010, 1'b0);
      id = ahb_push(AHB_READ, ADDR_CTX_ENABLE, 32'h0, 3'b010, 1'b1, 1'b0, 2);
      ahb_wait_all();

      // Back-to-back writes and reads of one register
      for (int n = 0; n < 24; n++) begin
        bit [11:0] addr;
        addr = rw_addr[rng.below(3)];
        if (rng.chance(50))
          id = ahb_push(AHB_WRITE, addr, rng.next());
        else
          id = ahb_push(AHB_READ, addr);
        if (rng.chance(15))
          id = ahb_push(AHB_READ, unmapped[rng.below(12)], 32'h0, 3'b010, 1'b1, rng.chance(50));
      end
      ahb_wait_all();

      // COMMIT while pending: OVERRUN, and register writes wait for the next commit
      first_cfg  = make_config(32'h0F0F_3C3C, 'h30, 'h18, 2, 3, 2, 3, 3);
      second_cfg = make_config(32'hF0F0_C3C3, 'h24, 'h14, 1, 1, 3, 2, 1);
      write_config_registers(first_cfg);
      id = ahb_push(AHB_WRITE, ADDR_COMMIT, 32'h0);
      id = ahb_push(AHB_WRITE, ADDR_COMMIT, 32'h0);
      id = ahb_push(AHB_READ, ADDR_COMMIT);
      ahb_wait_all();
      if (!reg_overrun)
        fail("bench: second COMMIT was not written while pending");
      write_config_registers(second_cfg);
      wait_commit_done(polls);
      wait_status(1'b1, reg_tag_written);
      model.apply_config(first_cfg);
      active_cfg        = first_cfg;
      status_configured = 1'b1;
      status_tag        = reg_tag_written;
      ahb_read(ADDR_COMMIT, value);
      if (value[1] != 1'b1)
        fail("OVERRUN cleared before the next commit");
      randomize_channels();
      queue_symbol();
      queue_symbol();
      wait_drain();
      commit_config(second_cfg);
      ahb_read(ADDR_COMMIT, value);
      if (value[1] != 1'b0)
        fail("OVERRUN still set after a commit");
      queue_symbol();
      queue_symbol();
      wait_drain();

      // Counters: profile errors, absorbed and dropped candidates
      cfg = make_config(32'hFFFF_FFFF, 'h20, 'h18, 2, 2, 2, 3, 2);
      commit_config(cfg);
      queue_beat(0, 5, '0);
      queue_beat(6, 1, '0);
      for (int lane = 0; lane < LANES; lane++) begin
        peak_bins[lane].delete();
        for (int b = 3; b < BINS; b += 6)
          peak_bins[lane].push_back(b);
      end
      for (int n = 0; n < 3; n++)
        for (int set = 0; set < SETS; set++)
          queue_peaks(set, peak_bins, 900);
      wait_drain();
      if (model.dropped == 0)
        fail("model: overfilled contexts dropped nothing");
      check_status(1'b0);

      // A memory test with a stuck bit, which keeps the counters, so that
      // the memory test registers hold values too
      mbist_with_fault(cfg);
      check_status(1'b0);

      // Writes to read-only registers while every counter is above 0
      refused_writes();

      // rpt_ready held low: FIFO fills, filters and then admission stop
      ready_mode = READY_LOW;
      hold_start = core_cycle;
      admissions.delete();
      queue_symbol();
      queue_symbol();
      longest_stall = 0;
      current_stall = 0;
      repeat (4000) begin
        @(core_rise);
        if (prof_valid === 1'b1 && prof_ready === 1'b0)
          current_stall++;
        else
          current_stall = 0;
        if (current_stall > longest_stall)
          longest_stall = current_stall;
      end
      admitted_in_hold = admissions.size();
      if (longest_stall < 1500)
        fail($sformatf("admission went on while rpt_ready was low (longest stall %0d)",
                       longest_stall));
      if (admitted_in_hold > 8)
        fail($sformatf("%0d profiles admitted while rpt_ready was low", admitted_in_hold));
      $display("rpt_ready low: %0d profiles admitted, admission stopped for %0d cycles",
               admitted_in_hold, longest_stall);
      ready_mode = READY_ALWAYS;
      wait_drain();

      // Disabled contexts give no report
      cfg = make_config(rng.next(), 'h30, 'h18, 2, 3, 2, 3, 3);
      commit_config(cfg);
      queue_symbol();
      queue_symbol();
      wait_drain();

      // Commit tags wrap after 15
      for (int n = 0; n < 17; n++)
        commit_config(cfg);

      clear_registers();
      clear_exchange_sweep();

      // ERRORS stops at 0xFFFF, and a clear at the maximum while the errors
      // go on at one a cycle
      for (int n = 0; n < 'h10010 + 3000; n++)
        queue_beat(n % SETS, 1 + n % 255, '0);
      waited = 0;
      while (win_low[STAT_ERRORS] < 'h10000 + 400 && waited < 80000) begin
        @(core_rise);
        waited++;
      end
      wait_fab(60);
      ahb_read(ADDR_ERRORS, value);
      if (value != 'hFFFF)
        fail($sformatf("ERRORS %0d after %0d errors", value, win_low[STAT_ERRORS]));
      old_seen = 0;
      new_seen = 0;
      clear_with_copies(4, 1'b0, earlier, old_seen, new_seen);
      wait_drain(80000);
      if (probe && errors_at_clear == 0)
        fail("bench: no clear inside an error stream");
    endtask

    // =======================================================================
    //  Test: mbist
    // =======================================================================

    localparam int MBIST_POLLS = 4000;

    // A planted memory fault and the first failure that March C- gives it
    typedef struct {
      int    kind;
      int    macro;
      int    addr;
      int    bit_index;
      int    other;
      int    element;
      int    fail_addr;
      int    background;
      string name;
    } fault_case_t;

    // Fields of MBIST_STATUS
    function automatic bit mbist_busy(bit [31:0] status);
      return status[0];
    endfunction

    function automatic bit mbist_done(bit [31:0] status);
      return status[1];
    endfunction

    function automatic bit mbist_pass(bit [31:0] status);
      return status[2];
    endfunction

    function automatic bit mbist_aborted(bit [31:0] status);
      return status[3];
    endfunction

    function automatic int mbist_refused(bit [31:0] status);
      return int'(status[5:4]);
    endfunction

    function automatic int mbist_tag(bit [31:0] status);
      return int'(status[11:8]);
    endfunction

    function string mbist_text(bit [31:0] status, bit [31:0] fail_word);
      return $sformatf("busy %0d done %0d pass %0d aborted %0d refused %0d tag %0d, fail %04h first macro %0d addr %0d element %0d background %0d",
                       status[0], status[1], status[2], status[3], status[5:4], status[11:8],
                       fail_word[15:0], fail_word[19:16], fail_word[27:20], fail_word[30:28], fail_word[31]);
    endfunction

    // Steps 2 to 4 of the software sequence: a spacer commit where the new
    // tag would equal the one that MBIST_STATUS shows, then the keyed start,
    // and MBIST_CONTROL read until the request has ended. Returns the tag.
    task mbist_request(bit [31:0] skip, output int tag, output int unsigned written);
      bit [31:0] value;
      bit [31:0] status;
      int        polls;
      ahb_read(ADDR_COMMIT, value);
      if (value[0])
        fail("bench: a commit is pending before a memory test start");
      ahb_read(ADDR_MBIST_STATUS, status);
      if (mbist_tag(status) == (int'(value[7:4]) + 1) % 16)
        commit_config(active_cfg);
      ahb_write(ADDR_MBIST_CONTROL, MBIST_START | skip);
      written = core_cycle;
      tag     = reg_tag_written;
      polls   = 0;
      value   = 32'h1;
      while (value[0] && polls < 200) begin
        ahb_read(ADDR_MBIST_CONTROL, value);
        polls++;
      end
      if (value[0])
        fail("MBIST_CONTROL.PENDING never cleared");
      if (value[1])
        fail("MBIST_CONTROL.IGNORED after a start with no request pending");
      if (value[3:2] != skip[3:2])
        fail($sformatf("MBIST_CONTROL reads %08h after a start with skip %0d", value, skip[3:2]));
    endtask

    // MBIST_STATUS until it shows the start of the given tag
    task mbist_wait_tag(int tag, output bit [31:0] status);
      int polls;
      polls  = 0;
      status = 32'h0;
      ahb_read(ADDR_MBIST_STATUS, status);
      while (mbist_tag(status) != tag && polls < 200) begin
        ahb_read(ADDR_MBIST_STATUS, status);
        polls++;
      end
      if (mbist_tag(status) != tag)
        fail($sformatf("MBIST_STATUS never showed tag %0d: %08h", tag, status));
    endtask

    // MBIST_STATUS until BUSY is 0. Between two reads that show BUSY the
    // core was busy, apart from the copy's age, and prof_ready and rpt_valid
    // must be low there.
    task mbist_wait_end(output bit [31:0] status, output int unsigned ended);
      int          polls;
      int unsigned first_busy;
      int unsigned last_busy;
      polls      = 0;
      first_busy = 0;
      last_busy  = 0;
      ahb_read(ADDR_MBIST_STATUS, status);
      while (mbist_busy(status) && polls < MBIST_POLLS) begin
        if (first_busy == 0) begin
          first_busy       = core_cycle;
          mbist_first_high = 0;
          mbist_watch      = 1'b1;
        end
        last_busy = core_cycle;
        wait_core(40);
        ahb_read(ADDR_MBIST_STATUS, status);
        polls++;
      end
      ended       = core_cycle;
      mbist_watch = 1'b0;
      if (mbist_busy(status))
        fail("memory test still busy after the poll limit");
      if (first_busy != 0 && mbist_first_high != 0 && mbist_first_high + 110 < last_busy)
        fail($sformatf("prof_ready or rpt_valid high in core cycle %0d of a memory test seen busy from %0d to %0d",
                       mbist_first_high, first_busy, last_busy));
    endtask

    // The whole software sequence on macros that must pass
    task mbist_run(bit [31:0] skip, string label, output int cycles);
      bit [31:0]   status;
      bit [31:0]   fail_word;
      int          tag;
      int unsigned written;
      int unsigned ended;
      mbist_request(skip, tag, written);
      mbist_wait_tag(tag, status);
      if (mbist_refused(status) != 0)
        fail($sformatf("%s: start refused, MBIST_STATUS %08h", label, status));
      else
        model.memory_test();
      mbist_wait_end(status, ended);
      ahb_read(ADDR_MBIST_FAIL, fail_word);
      cycles = int'(ended - written);
      if (!mbist_done(status) || !mbist_pass(status) || mbist_aborted(status) || fail_word != 32'h0)
        fail($sformatf("%s: memory test on fault-free macros: %s", label, mbist_text(status, fail_word)));
    endtask

    // Disable every context, then wait until the lanes have sent their
    // last reports
    task mbist_quiesce(model_config_t off_cfg);
      wait_drain();
      commit_config(off_cfg);
      wait_core(200);
    endtask

    // A start that the core must refuse for the given reason, with the
    // result of the last test kept
    task mbist_expect_refused(int reason, bit [31:0] earlier_status, string label);
      bit [31:0]   status;
      int          tag;
      int unsigned written;
      mbist_request(32'h0, tag, written);
      mbist_wait_tag(tag, status);
      if (mbist_refused(status) != reason)
        fail($sformatf("%s: MBIST_STATUS %08h, expected REFUSED %0d", label, status, reason));
      if (reason == 1 && status[3:0] != earlier_status[3:0])
        fail($sformatf("%s: a refused start changed the result, %08h after %08h", label, status, earlier_status));
    endtask

    task mbist_with_fault(model_config_t cfg);
      model_config_t off_cfg;
      fault_case_t   fault_case;
      off_cfg            = cfg;
      off_cfg.ctx_enable = 32'h0;
      fault_case         = '{trk_tb_fault_pkg::FAULT_STUCK_1, 6, 33, 2, 0, 1, 33, 0, "stuck-at 1"};
      mbist_quiesce(off_cfg);
      trk_tb_fault_pkg::arm(0, fault_case.kind, fault_case.macro, fault_case.addr, fault_case.bit_index);
      model.memory_test();
      fault_run(fault_case, 1'b0, 16'h0040);
      trk_tb_fault_pkg::disarm();
      commit_config(cfg);
    endtask

    task test_mbist();
      model_config_t cfg;
      model_config_t off_cfg;
      bit [31:0]     status;
      bit [31:0]     fail_word;
      bit [31:0]     value;
      bit [31:0]     earlier_status;
      int            cycles;
      int            tag;
      int            second_tag;
      int            id;
      int            polls;
      int unsigned   written;
      int unsigned   ended;

      cfg     = make_config(32'hFFFF_FFFF, 'h30, 'h18, 2, 3, 2, 3, 3);
      off_cfg = make_config(32'h0, 'h30, 'h18, 2, 3, 2, 3, 3);
      randomize_channels();

      // Software sequence with every context disabled, from power-up or
      // after another test
      begin_section("memory test with every context disabled");
      if (active_cfg.ctx_enable != 32'h0)
        mbist_quiesce(off_cfg);
      mbist_run(32'h0, section, cycles);
      $display("FIGURE mbist_cycles %0d", cycles);
      if (cycles == 0)
        fail("no memory test time was measured");
      end_section();

      // Tracking resumes with a commit, without a reset
      begin_section("tracking after a memory test");
      commit_config(cfg);
      queue_symbol();
      queue_symbol();
      wait_drain();
      check_status(1'b0);
      end_section();

      // A start while contexts are enabled, in traffic
      begin_section("start with contexts enabled");
      ahb_read(ADDR_MBIST_STATUS, earlier_status);
      queue_symbol();
      wait_core(rng.range(200, 1200));
      mbist_expect_refused(1, earlier_status, section);
      wait_drain();
      check_status(1'b0);
      end_section();

      // Writes of MBIST_CONTROL without the key or without START start
      // nothing, and the register reads as before
      begin_section("memory test writes without a start");
      ahb_read(ADDR_MBIST_STATUS, earlier_status);
      foreach (MBIST_NOT_STARTS[n])
        ahb_write(ADDR_MBIST_CONTROL, MBIST_NOT_STARTS[n]);
      ahb_read(ADDR_COMMIT, value);
      if (value[0])
        fail($sformatf("COMMIT %08h: a write of MBIST_CONTROL without a keyed start made a request", value));
      wait_fab(60);
      ahb_read(ADDR_MBIST_STATUS, status);
      if (status != earlier_status)
        fail($sformatf("MBIST_STATUS %08h after writes without a start, %08h before", status, earlier_status));
      end_section();

      // A start right behind a commit finds the commit pending
      begin_section("start with a commit pending");
      write_config_registers(cfg);
      id = ahb_push(AHB_WRITE, ADDR_COMMIT, 32'h0);
      id = ahb_push(AHB_WRITE, ADDR_MBIST_CONTROL, MBIST_START);
      ahb_wait_all();
      ahb_read(ADDR_MBIST_CONTROL, value);
      if (!value[1])
        fail($sformatf("MBIST_CONTROL %08h: a start behind a commit was not ignored", value));
      ahb_read(ADDR_MBIST_STATUS, status);
      if (mbist_refused(status) != 3)
        fail($sformatf("MBIST_STATUS %08h: REFUSED is not 3 after an ignored start", status));
      ahb_read(ADDR_COMMIT, value);
      if (!value[1])
        fail($sformatf("COMMIT %08h: OVERRUN not set by an ignored start", value));
      wait_commit_done(polls);
      wait_status(1'b1, reg_tag_written);
      status_tag = reg_tag_written;
      queue_symbol();
      wait_drain();
      check_status(1'b0);
      end_section();

      // Beats offered, registers read and a commit applied during a test;
      // the beats go in after it and the reports follow the model
      begin_section("traffic during a memory test");
      mbist_quiesce(off_cfg);
      mbist_request(SKIP_BUFFER, tag, written);
      mbist_wait_tag(tag, status);
      if (mbist_refused(status) != 0 || !mbist_busy(status))
        fail($sformatf("%s: MBIST_STATUS %08h", section, status));
      model.memory_test();
      mbist_first_high = 0;
      mbist_watch      = 1'b1;
      ahb_read(ADDR_ID, value);
      if (value != ID_VALUE)
        fail($sformatf("ID reads %08h during a memory test", value));
      commit_config(cfg);
      queue_symbol();
      mbist_wait_end(status, ended);
      ahb_read(ADDR_MBIST_FAIL, fail_word);
      if (!mbist_pass(status) || fail_word != 32'h0)
        fail($sformatf("%s: %s", section, mbist_text(status, fail_word)));
      wait_drain();
      check_status(1'b0);
      end_section();

      // A second start during a test is refused and the test goes on
      begin_section("start during a memory test");
      mbist_quiesce(off_cfg);
      mbist_request(SKIP_BUFFER, tag, written);
      mbist_wait_tag(tag, status);
      model.memory_test();
      wait_core(rng.range(100, 2500));
      mbist_request(32'h0, second_tag, written);
      mbist_wait_tag(second_tag, status);
      if (mbist_refused(status) != 2 || !mbist_busy(status))
        fail($sformatf("%s: MBIST_STATUS %08h, expected REFUSED 2 with BUSY", section, status));
      mbist_wait_end(status, ended);
      ahb_read(ADDR_MBIST_FAIL, fail_word);
      if (!mbist_done(status) || !mbist_pass(status) || fail_word != 32'h0)
        fail($sformatf("%s: %s", section, mbist_text(status, fail_word)));
      end_section();

      // Results hold through traffic until the next start
      begin_section("results held");
      commit_config(cfg);
      queue_symbol();
      wait_drain();
      ahb_read(ADDR_MBIST_STATUS, value);
      if (value[3:0] != status[3:0] || mbist_tag(value) != mbist_tag(status))
        fail($sformatf("MBIST_STATUS %08h after traffic, %08h before", value, status));
      check_status(1'b0);
      end_section();

      // A core reset in each phase of a test ends it
      begin_section("core reset during a memory test");
      for (int trial = 0; trial < 3; trial++) begin
        mbist_quiesce(off_cfg);
        mbist_request(32'h0, tag, written);
        wait_core(trial == 0 ? rng.range(0, 40) : trial == 1 ? rng.range(300, 5000) : rng.range(5200, 10200));
        pulse_core_reset(CORE_RESET_MIN);
        wait_core_reset_done();
        if (commit_in_flight)
          wait_commit_done(polls);
        polls  = 0;
        status = 32'h1;
        while ((mbist_busy(status) || (trial != 0 && !mbist_aborted(status))) && polls < 100) begin
          ahb_read(ADDR_MBIST_STATUS, status);
          polls++;
        end
        if (mbist_busy(status) || mbist_done(status))
          fail($sformatf("%s: MBIST_STATUS %08h after the core reset", section, status));
        if (trial != 0 && !mbist_aborted(status))
          fail($sformatf("%s: MBIST_STATUS %08h, ABORTED not set", section, status));
        ahb_read(ADDR_STATUS, value);
        if (value[0])
          fail($sformatf("STATUS %08h: CONFIGURED after a core reset", value));
        mbist_run(SKIP_TAP, section, cycles);
        commit_config(cfg);
        queue_symbol();
        wait_drain();
        check_status(1'b0);
      end
      end_section();

      // A fabric reset clears the copy, and the test goes on
      begin_section("fabric reset during a memory test");
      mbist_quiesce(off_cfg);
      mbist_request(SKIP_TAP, tag, written);
      mbist_wait_tag(tag, status);
      model.memory_test();
      wait_core(rng.range(100, 3000));
      pulse_fab_reset(FAB_RESET_MIN);
      ahb_read(ADDR_MBIST_STATUS, status);
      ahb_read(ADDR_CTX_ENABLE, value);
      if (value != 32'h0)
        fail($sformatf("CTX_ENABLE %08h after a fabric reset", value));
      polls = 0;
      while (!mbist_done(status) && polls < MBIST_POLLS) begin
        wait_core(40);
        ahb_read(ADDR_MBIST_STATUS, status);
        polls++;
      end
      ahb_read(ADDR_MBIST_FAIL, fail_word);
      if (!mbist_done(status) || !mbist_pass(status) || mbist_aborted(status) || fail_word != 32'h0)
        fail($sformatf("%s: %s", section, mbist_text(status, fail_word)));
      commit_config(cfg);
      queue_symbol();
      wait_drain();
      check_status(1'b0);
      end_section();

      // Test mode raised during a test, left as specification 6.5 asks
      begin_section("test mode during a memory test");
      mbist_quiesce(off_cfg);
      mbist_request(32'h0, tag, written);
      wait_core(rng.range(500, 4000));
      run_test_mode(rng.range(100, 200));
      resets_after_test_mode();
      mbist_run(SKIP_BUFFER, section, cycles);
      commit_config(cfg);
      queue_symbol();
      wait_drain();
      check_status(1'b0);
      end_section();

      mbist_faults();
    endtask

    // =======================================================================
    //  Memory faults
    // =======================================================================

    // One run against armed faults. Tap state macros are group 0 and the
    // profile buffers group 1, so a run tests only the faulty macro's group
    // unless both is set.
    task fault_run(fault_case_t fault_case, bit both, bit [15:0] want_fail);
      bit [31:0] skip;
      bit [31:0] status;
      bit [31:0] fail_word;
      int        tag;
      int unsigned written;
      int unsigned ended;
      bit [31:0] want;
      skip = both ? 32'h0 : (fault_case.macro % 4 >= 2 ? SKIP_BUFFER : SKIP_TAP);
      mbist_request(skip, tag, written);
      mbist_wait_tag(tag, status);
      mbist_wait_end(status, ended);
      ahb_read(ADDR_MBIST_FAIL, fail_word);
      want = {1'(fault_case.background), 3'(fault_case.element), 8'(fault_case.fail_addr),
              4'(fault_case.macro), want_fail};
      if (!mbist_done(status) || mbist_pass(status) || mbist_aborted(status) || fail_word != want)
        fail($sformatf("fault %s in macro %0d: %s; expected fail %04h first macro %0d addr %0d element %0d background %0d",
                       fault_case.name, fault_case.macro, mbist_text(status, fail_word), want_fail,
                       fault_case.macro, fault_case.fail_addr, fault_case.element, fault_case.background));
      else
        $display("fault %s in macro %0d: fail %04h, first at element %0d, address %0d, background %0d",
                 fault_case.name, fault_case.macro, fail_word[15:0], fail_word[30:28], fail_word[27:20],
                 fail_word[31]);
    endtask

    task mbist_faults();
      model_config_t cfg;
      model_config_t off_cfg;
      fault_case_t   cases [$];
      fault_case_t   second;
      int            cycles;

      cfg     = make_config(32'hFFFF_FFFF, 'h30, 'h18, 2, 3, 2, 3, 3);
      off_cfg = make_config(32'h0, 'h30, 'h18, 2, 3, 2, 3, 3);

      // Each class in one profile buffer and one tap state macro, every
      // macro once. The first failure follows from March C- over the solid
      // background, and over the checkerboard for a bridge.
      cases.push_back('{trk_tb_fault_pkg::FAULT_STUCK_0,  0,  17, 27,   0, 2,  17, 0, "stuck-at 0"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_STUCK_0,  2, 200, 63,   0, 2, 200, 0, "stuck-at 0"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_STUCK_1,  1,   5,  0,   0, 1,   5, 0, "stuck-at 1"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_STUCK_1,  3, 128, 40,   0, 1, 128, 0, "stuck-at 1"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_RISE,     4,  99, 12,   0, 2,  99, 0, "rising transition"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_RISE,     6,   1, 33,   0, 2,   1, 0, "rising transition"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_FALL,     5, 250, 31,   0, 3, 250, 0, "falling transition"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_FALL,     7,  64,  7,   0, 3,  64, 0, "falling transition"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_ALIAS,    8,  10,  0, 138, 1, 138, 0, "address alias"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_ALIAS,   10,   3,  0,   4, 1,   4, 0, "address alias"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_COUPLING, 9,  20,  9,  21, 1,  21, 0, "coupling"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_COUPLING,11, 100, 50, 180, 1, 180, 0, "coupling"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_BRIDGE,  12,  77, 30,   0, 1,  77, 1, "bridge"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_BRIDGE,  14,   0, 10,   0, 1,   0, 1, "bridge"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_GATE,    13,   0,  0,   0, 1,   0, 0, "gate stuck closed"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_GATE,    15,   0,  0,   0, 1,   0, 0, "gate stuck closed"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_STUCK_0, 11, 255,  0,   0, 2, 255, 0, "stuck-at 0 at the last address"});
      cases.push_back('{trk_tb_fault_pkg::FAULT_STUCK_1,  0, 255, 31,   0, 1, 255, 0, "stuck-at 1 at the last address"});

      begin_section("memory faults");
      mbist_quiesce(off_cfg);
      foreach (cases[n]) begin
        trk_tb_fault_pkg::disarm();
        trk_tb_fault_pkg::arm(0, cases[n].kind, cases[n].macro, cases[n].addr, cases[n].bit_index,
                              cases[n].other);
        fault_run(cases[n], cases[n].kind == trk_tb_fault_pkg::FAULT_GATE && cases[n].macro == 13,
                  16'(1 << cases[n].macro));
      end

      // Two macros failing in one cycle: the lower is the first failure
      second       = cases[3];
      second.macro = 10;
      second.name  = "stuck-at 1 in two macros";
      cases[3].name = second.name;
      trk_tb_fault_pkg::disarm();
      trk_tb_fault_pkg::arm(0, cases[3].kind, cases[3].macro, cases[3].addr, cases[3].bit_index);
      trk_tb_fault_pkg::arm(1, second.kind, second.macro, second.addr, second.bit_index);
      fault_run(cases[3], 1'b0, 16'((1 << 3) | (1 << 10)));

      // Fault-free again, then tracking from the test's contents
      trk_tb_fault_pkg::disarm();
      mbist_run(32'h0, section, cycles);
      commit_config(cfg);
      queue_symbol();
      queue_symbol();
      wait_drain();
      check_status(1'b0);
      end_section();
    endtask

    function new(string test_name, int unsigned seed, real core_period);
      this.test_name   = test_name;
      this.core_period = core_period;
      rng          = new(seed * 1000003 + test_name.len() * 7919 + test_name.getc(0));
      junk_rng     = new(seed * 31 + 17);
      register_rng = new(seed * 71 + 29);
      ready_rng    = new(seed * 131 + 5);
      model        = new();
      for (int c = 0; c < CONTEXTS; c++)
        channel[c] = new();
      active_cfg = make_config(32'h0, 0, 0, 0, 0, 0, 0, 0);
      dist_cfg   = active_cfg;
    endfunction

    // =====================================================================
    //  Test selection
    // =====================================================================

    task run();
      string then_name;
      if (self_test(2000) != 0)
        fail("gap_free model self-test");

      case (test_name)
        "reset_core": power_up(CORE_RESET_MIN, FAB_RESET_MIN);
        "reset_fab":  power_up(20, FAB_RESET_MIN);
        default:      power_up(24, 6);
      endcase
      wait_core_reset_done();
      probe = clear_probe_present && !$test$plusargs("ports_only");
      if (probe)
        $display("clear timing from the clear probe");
      else
        $display("clear timing from the ports only");

      case (test_name)
        "workload":     test_workload();
        "repeat":       test_repeat();
        "drift":        test_drift();
        "close":        test_close();
        "dense":        test_dense();
        "gap":          test_gap();
        "zero_power":   test_zero_power();
        "abandon":      test_abandon();
        "reset_core":   test_reset_core();
        "reset_fab":    test_reset_fab();
        "reset_commit": test_reset_commit();
        "regs":         test_regs();
        "mbist":        test_mbist();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase

      // A second test in the same run
      if ($value$plusargs("then=%s", then_name)) begin
        case (then_name)
          "mbist": test_mbist();
          default: fail($sformatf("unknown test %s", then_name));
        endcase
      end

      wait_drain();
      check_status(1'b1);
      ahb_wait_all();
      finish_bench();
    endtask

  endclass

endpackage
