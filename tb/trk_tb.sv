// =========================================================================
//  trk_tb.sv                         self-checking testbench of trs_tracker
// =========================================================================

`timescale 1ns/1ps

module trk_tb;

  import trk_tb_env_pkg::*;

  // -----------------------------------------------------------------------
  //  Clocks
  // -----------------------------------------------------------------------

  real  core_period = 1.0;
  real  fab_period  = 2.5;
  real  fab_phase   = 0.37;
  logic core_clk    = 1'b0;
  logic fab_clk     = 1'b0;

  trk_bench bench;

  // Both clocks run at the shift period while the bench asks for it
  function automatic real core_half();
    return (bench != null && bench.shift_clocks ? bench.shift_period : core_period) / 2.0;
  endfunction

  function automatic real fab_half();
    return (bench != null && bench.shift_clocks ? bench.shift_period : fab_period) / 2.0;
  endfunction

  task automatic start_clocks();
    fork
      forever begin
        #(core_half());
        core_clk = ~core_clk;
      end
      begin
        #(fab_phase);
        forever begin
          #(fab_half());
          fab_clk = ~fab_clk;
        end
      end
    join_none
  endtask

  // -----------------------------------------------------------------------
  //  Device under test
  // -----------------------------------------------------------------------

  logic        core_rst_n = 1'b0;
  logic        fab_rst_n  = 1'b0;
  logic        prof_valid = 1'b0;
  logic        prof_ready;
  logic [95:0] prof_data  = '0;
  logic [2:0]  prof_set   = '0;
  logic [7:0]  prof_bin   = '0;
  logic        rpt_valid;
  logic        rpt_ready  = 1'b0;
  logic [4:0]  rpt_ctx;
  logic [15:0] rpt_doppler;
  logic [15:0] rpt_delay_mean;
  logic [15:0] rpt_delay_spread;
  logic [7:0]  rpt_first;
  logic [5:0]  rpt_taps;
  logic        hsel       = 1'b0;
  logic [11:0] haddr      = '0;
  logic [1:0]  htrans     = 2'b00;
  logic        hwrite     = 1'b0;
  logic [2:0]  hsize      = 3'b010;
  logic [31:0] hwdata     = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;

  trs_tracker dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .prof_valid       (prof_valid),
    .prof_ready       (prof_ready),
    .prof_data        (prof_data),
    .prof_set         (prof_set),
    .prof_bin         (prof_bin),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_ctx          (rpt_ctx),
    .rpt_doppler      (rpt_doppler),
    .rpt_delay_mean   (rpt_delay_mean),
    .rpt_delay_spread (rpt_delay_spread),
    .rpt_first        (rpt_first),
    .rpt_taps         (rpt_taps),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // -----------------------------------------------------------------------
  //  Bench
  // -----------------------------------------------------------------------

  string       test_name;
  int unsigned seed;

  // The slave of the data phase drives hready, else the default slave,
  // which the bench can stretch as another slave would
  logic        data_phase_selected = 1'b0;
  logic        other_slave_wait    = 1'b0;

  assign hready = data_phase_selected ? hreadyout : !other_slave_wait;

  // Outputs are sampled at the rising edge and inputs change at the falling
  // edge, so gated clocks inside the design never race the bench
  always @(posedge core_clk) begin
    if (bench != null) begin
      bench.pin_core_rst_n   = core_rst_n;
      bench.prof_ready       = prof_ready;
      bench.rpt_valid        = rpt_valid;
      bench.rpt_ctx          = rpt_ctx;
      bench.rpt_doppler      = rpt_doppler;
      bench.rpt_delay_mean   = rpt_delay_mean;
      bench.rpt_delay_spread = rpt_delay_spread;
      bench.rpt_first        = rpt_first;
      bench.rpt_taps         = rpt_taps;
      bench.clear_pulse      = clear_probe_level;
      bench.core_rising();
      ->bench.core_rise;
    end
  end

  always @(negedge core_clk) begin
    if (bench != null) begin
      bench.clear_now = clear_probe_level;
      bench.core_falling();
      prof_valid <= bench.prof_valid;
      prof_data  <= bench.prof_data;
      prof_set   <= bench.prof_set;
      prof_bin   <= bench.prof_bin;
      rpt_ready  <= bench.rpt_ready;
      test_mode  <= bench.test_mode;
      scan_en    <= bench.scan_en;
      scan_in    <= bench.scan_in;
      ->bench.core_fall;
    end
  end

  always @(posedge fab_clk) begin
    if (bench != null) begin
      bench.pin_fab_rst_n = fab_rst_n;
      bench.hready        = hready;
      bench.hreadyout     = hreadyout;
      bench.hresp         = hresp;
      bench.hrdata        = hrdata;
      bench.fab_rising();
      ->bench.fab_rise;
    end
  end

  always @(negedge fab_clk) begin
    if (bench != null) begin
      bench.fab_falling();
      fab_rst_n           <= bench.fab_rst_n;
      hsel                <= bench.hsel;
      haddr               <= bench.haddr;
      htrans              <= bench.htrans;
      hwrite              <= bench.hwrite;
      hsize               <= bench.hsize;
      hwdata              <= bench.hwdata;
      data_phase_selected <= bench.data_phase_selected;
      other_slave_wait    <= bench.other_slave_wait;
      ->bench.fab_fall;
    end
  end

  // The core reset pin is asynchronous: it follows the bench at a phase
  // inside the cycle, counted from the falling edge
  always @(negedge core_clk) begin
    if (bench != null && bench.core_rst_n !== core_rst_n) begin
      #(core_period * bench.core_reset_offset);
      core_rst_n = bench.core_rst_n;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    fab_period = 2.5 * core_period;

    bench = new(test_name, seed, core_period);

    // Random clock phase in the reset tests
    if (test_name.substr(0, 4) == "reset")
      fab_phase = core_period * bench.rng.between(0.05, 2.4);
    start_clocks();
    bench.run();
  end

  // Watchdog
  initial begin
    #500000.0;
    bench.fail($sformatf("watchdog: test %s still running after 500 us", test_name));
    bench.finish_bench();
  end

endmodule
