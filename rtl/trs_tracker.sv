// =========================================================================
//  trs_tracker.sv                    TRS delay-Doppler path tracker top
// =========================================================================

module trs_tracker
  import trk_pkg::*;
#(
  parameter int TAPS_PER_CONTEXT = 24
) (
  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  // Profile input
  input  logic        prof_valid,
  output logic        prof_ready,
  input  logic [95:0] prof_data,
  input  logic [2:0]  prof_set,
  input  logic [7:0]  prof_bin,

  // Report output
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [4:0]  rpt_ctx,
  output logic [15:0] rpt_doppler,
  output logic [15:0] rpt_delay_mean,
  output logic [15:0] rpt_delay_spread,
  output logic [7:0]  rpt_first,
  output logic [5:0]  rpt_taps,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // -----------------------------------------------------------------------
  //  Core reset
  // -----------------------------------------------------------------------

  logic core_rst_n_sync;
  logic core_rst;
  logic unit_rst;

  trk_mbist_result_t mbist_result;

  trk_sync #(
    .STAGES    (2),
    .RESET_VAL (1'b0)
  ) u_core_rst_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  // The reset registers are scan flops, so scan sets the core reset
  // directly and the pin needs no test bypass around the synchronizer.
  // The distributor, lanes and report unit are also held in reset during
  // a memory test, while counters, configuration and the test itself run
  // on the core reset alone.
  always_ff @(posedge core_clk) begin
    core_rst <= ~core_rst_n_sync;
    unit_rst <= ~core_rst_n_sync | mbist_result.busy;
  end

  // -----------------------------------------------------------------------
  //  Registers and crossings
  // -----------------------------------------------------------------------

  trk_cfg_t                          cfg_active;
  logic                              cfg_apply;
  logic                              stats_clear;
  logic             [15:0]           error_count;
  logic             [15:0]           report_count;
  trk_lane_status_t [NUM_LANES-1:0]  lane_status;
  logic                              mbist_start;
  logic             [1:0]            mbist_skip;
  trk_mbist_op_t                     mbist_op;
  logic             [NUM_MACROS-1:0] mbist_fail;

  trk_regs u_regs (
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .cfg_active   (cfg_active),
    .cfg_apply    (cfg_apply),
    .error_count  (error_count),
    .report_count (report_count),
    .lane_status  (lane_status),
    .stats_clear  (stats_clear),
    .mbist_start  (mbist_start),
    .mbist_skip   (mbist_skip),
    .mbist_result (mbist_result),
    .scan_en      (scan_en)
  );

  // -----------------------------------------------------------------------
  //  Memory test
  // -----------------------------------------------------------------------

  trk_mbist u_mbist (
    .clk    (core_clk),
    .rst    (core_rst),
    .start  (mbist_start),
    .skip   (mbist_skip),
    .op     (mbist_op),
    .fail   (mbist_fail),
    .result (mbist_result)
  );

  // -----------------------------------------------------------------------
  //  Input distributor
  // -----------------------------------------------------------------------

  logic      [NUM_LANES-1:0]       beat_valid;
  trk_beat_t [NUM_LANES-1:0]       beat;
  logic      [NUM_LANES-1:0]       beat_abandon;
  trk_cfg_t  [NUM_LANES-1:0]       beat_cfg;
  logic      [NUM_LANES-1:0]       lane_free;
  logic      [NUM_LANES-1:0][7:0]  lane_busy_sets;

  trk_distributor u_distributor (
    .clk            (core_clk),
    .rst            (unit_rst),
    .core_rst       (core_rst),
    .prof_valid     (prof_valid),
    .prof_ready     (prof_ready),
    .prof_data      (prof_data),
    .prof_set       (prof_set),
    .prof_bin       (prof_bin),
    .cfg_active     (cfg_active),
    .lane_free      (lane_free),
    .lane_busy_sets (lane_busy_sets),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .beat_abandon   (beat_abandon),
    .beat_cfg       (beat_cfg),
    .stats_clear    (stats_clear),
    .error_count    (error_count)
  );

  // -----------------------------------------------------------------------
  //  Lanes
  // -----------------------------------------------------------------------

  logic      [NUM_LANES-1:0] sums_valid;
  logic      [NUM_LANES-1:0] sums_ready;
  trk_sums_t [NUM_LANES-1:0] sums;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    trk_lane #(
      .LANE (lane),
      .TAPS (TAPS_PER_CONTEXT)
    ) u_lane (
      .clk          (core_clk),
      .rst          (unit_rst),
      .core_rst     (core_rst),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .beat_valid   (beat_valid[lane]),
      .beat         (beat[lane]),
      .beat_abandon (beat_abandon[lane]),
      .beat_cfg     (beat_cfg[lane]),
      .cfg_apply    (cfg_apply),
      .stats_clear  (stats_clear),
      .cfg_active   (cfg_active),
      .lane_free    (lane_free[lane]),
      .busy_sets    (lane_busy_sets[lane]),
      .sums_valid   (sums_valid[lane]),
      .sums         (sums[lane]),
      .sums_ready   (sums_ready[lane]),
      .status       (lane_status[lane]),
      .mbist_op     (mbist_op),
      .mbist_fail   (mbist_fail[LANE_MACROS*lane +: LANE_MACROS])
    );
  end

  // -----------------------------------------------------------------------
  //  Report unit
  // -----------------------------------------------------------------------

  trk_report u_report (
    .clk              (core_clk),
    .rst              (unit_rst),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .sums_valid       (sums_valid),
    .sums             (sums),
    .sums_ready       (sums_ready),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_ctx          (rpt_ctx),
    .rpt_doppler      (rpt_doppler),
    .rpt_delay_mean   (rpt_delay_mean),
    .rpt_delay_spread (rpt_delay_spread),
    .rpt_first        (rpt_first),
    .rpt_taps         (rpt_taps),
    .stats_clear      (stats_clear),
    .report_count     (report_count)
  );

  // Chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
