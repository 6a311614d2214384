// =========================================================================
//  trk_mbist_tb.sv                   memory test workload for the power check
// =========================================================================

`timescale 1ns/1ps

module trk_mbist_tb;

  localparam bit [11:0] ADDR_MBIST_CONTROL = 12'h034;
  localparam bit [11:0] ADDR_MBIST_STATUS  = 12'h038;
  localparam bit [11:0] ADDR_MBIST_FAIL    = 12'h03C;
  localparam bit [31:0] MBIST_START        = 32'h0000_A501;

  // The tap state macros are tested first, for 5,120 cycles after the
  // start; the window lies inside them
  localparam int        WINDOW_FROM        = 100;
  localparam int        WINDOW_TO          = 5000;

  // -----------------------------------------------------------------------
  //  Clocks
  // -----------------------------------------------------------------------

  real  core_period = 1.0;
  real  fab_period  = 2.5;
  logic core_clk    = 1'b0;
  logic fab_clk     = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    fab_period = 2.5 * core_period;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #0.37;
        forever #(fab_period / 2.0) fab_clk = ~fab_clk;
      end
    join_none
  end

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
  logic        rpt_ready  = 1'b1;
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
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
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
    .hready           (hreadyout),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  // -----------------------------------------------------------------------
  //  Checks
  // -----------------------------------------------------------------------

  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL: %s (%0t)", message, $time);
  endtask

  // No report while every context is disabled
  always @(posedge core_clk)
    if (core_rst_n && rpt_valid === 1'b1)
      fail("report from a block with every context disabled");

  always @(posedge fab_clk)
    if (fab_rst_n && hresp !== 1'b0)
      fail("hresp is not OKAY");

  // -----------------------------------------------------------------------
  //  AHB-Lite master
  // -----------------------------------------------------------------------

  task automatic ahb_transfer(bit write, bit [11:0] addr, bit [31:0] data,
                              output bit [31:0] read_data);
    @(negedge fab_clk);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'b10;
    hwrite = write;
    @(posedge fab_clk);
    @(negedge fab_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr  = '0;
    if (write)
      hwdata = data;
    do
      @(posedge fab_clk);
    while (hreadyout !== 1'b1);
    read_data = hrdata;
    @(negedge fab_clk);
    hwdata = '0;
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    ahb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data);
    ahb_transfer(1'b0, addr, 32'h0, data);
  endtask

  // -----------------------------------------------------------------------
  //  Sequence
  // -----------------------------------------------------------------------

  bit [31:0] value;
  int        polls;
  realtime   started;

  initial begin
    repeat (6) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (24) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);

    // Start with every context disabled, as after reset. The lanes drop
    // prof_ready while the test runs.
    ahb_write(ADDR_MBIST_CONTROL, MBIST_START);
    for (polls = 0; polls < 2000 && prof_ready !== 1'b0; polls++)
      @(posedge core_clk);
    if (prof_ready !== 1'b0)
      fail("prof_ready stayed high after the start");
    started = $realtime;
    #(WINDOW_FROM * core_period);
    $display("FIGURE mbist_start_ns %0d", $time);
    #((WINDOW_TO - WINDOW_FROM) * core_period);
    $display("FIGURE mbist_end_ns %0d", $time);

    value = 32'h0;
    for (polls = 0; polls < 2000 && !value[1]; polls++) begin
      repeat (20) @(posedge fab_clk);
      ahb_read(ADDR_MBIST_STATUS, value);
    end
    if (!value[1] || !value[2])
      fail($sformatf("MBIST_STATUS %08h at the end, expected DONE and PASS", value));
    ahb_read(ADDR_MBIST_FAIL, value);
    if (value != 32'h0)
      fail($sformatf("MBIST_FAIL %08h on fault-free macros", value));
    $display("memory test of %0d ns", int'(($realtime - started) / 1.0));

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #100000.0;
    fail("watchdog: memory test bench still running after 100 us");
    $finish;
  end

endmodule
