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
  localparam bit [31:0] ID_VALUE        = 32'h54524B01;
  localparam bit [31:0] THRESHOLD_RESET = 32'h00002040;
  localparam bit [31:0] FILTER_RESET    = 32'h00043232;
  localparam int CORE_RESET_MIN = 16;
  localparam int ADMIT_BEATS    = 4;
  localparam int FAB_RESET_MIN  = 4;
  localparam int REPORT_FIFO    = 4;
  localparam int CAND_FIFO      = 32;
  localparam int UPDATE_BOUND   = 10;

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
  localparam int AHB_WRITE = 0;
  localparam int AHB_READ  = 1;
  localparam int AHB_IDLE  = 2;
  localparam int AHB_BUSY  = 3;

  typedef bin_array_t lane_bins_t [LANES];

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
    trk_random   ready_rng;
    trk_channel  channel [CONTEXTS];

    function void fail(string message);
      failures++;
      if (failures <= 40)
        $display("BENCH FAIL: %s (core cycle %0d, fab cycle %0d, %0t)", message, core_cycle,
                 fab_cycle, $time);
    endfunction

    task finish_bench();
      $display("summary: %0d beats, %0d profiles, %0d abandoned, %0d reports checked, %0d candidates",
               beats_taken, profiles_done, profiles_abandoned, reports_taken, model.candidates_issued);
      $display("summary: %0d report mismatches against the model, %0d against the gap-free pass",
               report_mismatches, pass_mismatches);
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

    function void complete_profile();
      report_t report;
      for (int lane = 0; lane < LANES; lane++) begin
        if (model.run_context(4 * dist_set + lane, dist_cfg, dist_i[lane], dist_q[lane], report))
          expected_reports[lane].push_back(report);
      end
      profiles_done++;
    endfunction

    // Distributor rules for one transferred beat
    function void take_beat(int set, int bin, bit [95:0] data);
      admission_t admission;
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
        model.count_error();
        dist_in_profile = 1'b0;
        profiles_abandoned++;
        for (int lane = 0; lane < LANES; lane++)
          model.abandon_context(4 * dist_set + lane, dist_cfg, dist_i[lane], dist_q[lane],
                                dist_next_bin);
      end
      if (bin != 0) begin
        model.count_error();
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
      rpt_hold_pending      = 1'b0;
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

    function void fabric_reset_model();
      reg_ctx_enable   = 32'h0;
      reg_threshold    = THRESHOLD_RESET;
      reg_filter       = FILTER_RESET;
      reg_tag_written  = 0;
      reg_overrun      = 1'b0;
      commit_in_flight = 1'b0;
    endfunction

    function bit mapped(bit [11:0] addr);
      return addr[1:0] == 2'b00 && addr <= ADDR_MON_WAIT;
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
        ADDR_STATUS:     mask = 32'hFFFF_FF0E;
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
                          int wait_cycles = 0);
      ahb_command_t cmd;
      cmd.kind        = kind;
      cmd.sel         = sel;
      cmd.addr        = addr;
      cmd.size        = size;
      cmd.data        = data;
      cmd.cancel      = cancel;
      cmd.wait_cycles = wait_cycles;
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
          fail($sformatf("AHB response hreadyout %b hresp %b, expected %b %b (addr %03h)",
                         hreadyout, hresp, want_ready, want_resp, ahb_data_cmd.addr));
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
                fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h",
                               ahb_data_cmd.addr, hrdata, want, mask));
              if (ahb_data_cmd.addr == ADDR_COMMIT && hrdata[0] == 1'b0)
                commit_in_flight = 1'b0;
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
                                       !(mapped(ahb_addr_cmd.addr) && ahb_addr_cmd.size == 3'b010);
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
        hwrite = ahb_addr_cmd.kind == AHB_WRITE ||
                  (ahb_addr_cmd.kind != AHB_READ && junk_rng.chance(50));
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
      while (value != {24'h0, tag[3:0], 3'b000, configured} && polls < 60) begin
        ahb_read(ADDR_STATUS, value);
        polls++;
      end
      if (value != {24'h0, tag[3:0], 3'b000, configured})
        fail($sformatf("STATUS %08h, expected configured %0d tag %0d", value, configured, tag));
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
      int polls;
      write_config_registers(cfg);
      ahb_write(ADDR_COMMIT, junk_rng.next());
      wait_commit_done(polls);
      wait_status(1'b1, reg_tag_written);
      model.apply_config(cfg);
      active_cfg        = cfg;
      status_configured = 1'b1;
      status_tag        = reg_tag_written;
    endtask

    // Status registers against the model once the core is quiet
    task check_status(bit print_figures);
      bit [31:0] value;
      wait_fab(60);
      ahb_read(ADDR_ERRORS, value);
      if (value != model.errors)
        fail($sformatf("ERRORS %0d, expected %0d", value, model.errors));
      ahb_read(ADDR_ABSORBED, value);
      if (value < model.absorbed || value > model.absorbed + model.count_slack)
        fail($sformatf("ABSORBED %0d, expected %0d (up to %0d more from abandoned profiles)",
                       value, model.absorbed, model.count_slack));
      ahb_read(ADDR_DROPPED, value);
      if (value < model.dropped || value > model.dropped + model.count_slack)
        fail($sformatf("DROPPED %0d, expected %0d (up to %0d more from abandoned profiles)",
                       value, model.dropped, model.count_slack));
      ahb_read(ADDR_REPORTS, value);
      if (value != model.reports)
        fail($sformatf("REPORTS %0d, expected %0d", value, model.reports));
      ahb_read(ADDR_STATUS, value);
      if (value != {24'h0, status_tag[3:0], 3'b000, status_configured})
        fail($sformatf("STATUS %08h, expected configured %0d tag %0d", value, status_configured,
                       status_tag));
      ahb_read(ADDR_MON_MATCH, value);
      if (print_figures)
        $display("FIGURE match_cycles %0d", value);
      if (model.taps_updated != 0 && value != 2)
        fail($sformatf("MON_MATCH %0d, expected 2", value));
      if (model.taps_updated == 0 && value != 0 && (model.count_slack == 0 || value != 2))
        fail($sformatf("MON_MATCH %0d with no tap moved or born", value));
      ahb_read(ADDR_MON_UPDATE, value);
      if (print_figures)
        $display("FIGURE update_cycles %0d", value);
      if (model.filter_passes == 0 && value != 0)
        fail($sformatf("MON_UPDATE %0d with no filter pass", value));
      if (model.filter_passes != 0 && (value < 1 || value > UPDATE_BOUND))
        fail($sformatf("MON_UPDATE %0d outside 1 to %0d", value, UPDATE_BOUND));
      ahb_read(ADDR_MON_WAIT, value);
      if (print_figures)
        $display("FIGURE wait_cycles %0d", value);
      if (model.candidates_issued == 0 && model.count_slack == 0 && value != 0)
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
    // the one before, in both banks of every lane. The paths of a context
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

    // Gaps before, on and after peaks, between close peaks and at both ends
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
      for (int a = 0; a <= ADDR_MON_WAIT; a += 4) begin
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

    // Scan leaves every flop undefined, so nothing is judged from the entry
    // into test mode until both resets act. The fabric reset lies inside the
    // core reset, both at their minimum length.
    task leave_test_mode(model_config_t cfg);
      int id;
      int waited;
      for (int trial = 0; trial < 2; trial++) begin
        commit_config(cfg);
        ready_mode    = trial == 0 ? READY_RANDOM : READY_LOW;
        ready_percent = 70;
        queue_symbol();
        wait_core(rng.range(300, 1500));
        ahb_wait_all();
        run_test_mode(rng.range(100, 200));

        ready_mode = READY_RANDOM;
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
        if (value != 32'h0 && value != {24'h0, status_tag[3:0], 3'b000, status_configured})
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
      if (value == {24'h0, new_tag[3:0], 3'b000, 1'b1}) begin
        model.apply_config(commit_new);
        active_cfg        = commit_new;
        status_configured = 1'b1;
        status_tag        = new_tag;
      end else if (core_was_reset && value == 32'h0) begin
        status_configured = 1'b0;
        status_tag        = 0;
      end else if (!core_was_reset && value == {24'h0, old_tag[3:0], 3'b000, 1'b1}) begin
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
    //  Test: regs
    // =======================================================================

    task test_regs();
      model_config_t cfg;
      model_config_t first_cfg;
      model_config_t second_cfg;
      bit [31:0]     value;
      int            id;
      int            polls;
      bit [11:0]     unmapped [12] = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h080,
                                       12'h100, 12'h200, 12'h404, 12'h410, 12'h800, 12'hFFC};
      bit [11:0]     rw_addr [3] = '{ADDR_CTX_ENABLE, ADDR_THRESHOLD, ADDR_FILTER};
      int            peak_bins [LANES][$];
      int unsigned   hold_start;
      int unsigned   admitted_in_hold;
      int unsigned   longest_stall;
      int unsigned   current_stall;

      // Reset values
      for (int a = 0; a <= ADDR_MON_WAIT; a += 4) begin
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

      // Read-only registers ignore writes
      for (int a = 0; a <= ADDR_MON_WAIT; a += 4) begin
        if (a == ADDR_CTX_ENABLE || a == ADDR_THRESHOLD || a == ADDR_FILTER || a == ADDR_COMMIT)
          continue;
        id = ahb_push(AHB_WRITE, a[11:0], 32'hFFFF_FFFF);
        id = ahb_push(AHB_READ, a[11:0]);
      end
      ahb_wait_all();
      for (int a = ADDR_STATUS; a <= ADDR_MON_WAIT; a += 4) begin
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

      // ERRORS stops at 0xFFFF
      for (int n = 0; n < 'h10010; n++)
        queue_beat(n % SETS, 1 + n % 255, '0);
      wait_drain(80000);
    endtask

    function new(string test_name, int unsigned seed, real core_period);
      this.test_name   = test_name;
      this.core_period = core_period;
      rng       = new(seed * 1000003 + test_name.len() * 7919 + test_name.getc(0));
      junk_rng  = new(seed * 31 + 17);
      ready_rng = new(seed * 131 + 5);
      model     = new();
      for (int c = 0; c < CONTEXTS; c++)
        channel[c] = new();
      active_cfg = make_config(32'h0, 0, 0, 0, 0, 0, 0, 0);
      dist_cfg   = active_cfg;
    endfunction

    // =====================================================================
    //  Test selection
    // =====================================================================

    task run();
      if (self_test(2000) != 0)
        fail("gap_free model self-test");

      case (test_name)
        "reset_core": power_up(CORE_RESET_MIN, FAB_RESET_MIN);
        "reset_fab":  power_up(20, FAB_RESET_MIN);
        default:      power_up(24, 6);
      endcase
      wait_core_reset_done();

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
        default:        fail($sformatf("unknown test %s", test_name));
      endcase

      wait_drain();
      check_status(1'b1);
      ahb_wait_all();
      finish_bench();
    endtask

  endclass

endpackage
