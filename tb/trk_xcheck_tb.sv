// =========================================================================
//  trk_xcheck_tb.sv                  four-state check of outputs after reset
// =========================================================================

`timescale 1ns/1ps

module trk_xcheck_tb;

  // Clocks
  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  // Stimulus held known, state left unknown
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n  = 1'b0;
  logic        prof_valid = 1'b0;
  logic        rpt_ready  = 1'b1;
  logic        hsel       = 1'b0;
  logic [1:0]  htrans     = 2'b00;
  logic        hready     = 1'b1;

  logic        prof_ready;
  logic        rpt_valid;
  logic [4:0]  rpt_ctx;
  logic [15:0] rpt_doppler;
  logic [15:0] rpt_delay_mean;
  logic [15:0] rpt_delay_spread;
  logic [7:0]  rpt_first;
  logic [5:0]  rpt_taps;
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
    .prof_data        (96'd0),
    .prof_set         (3'd0),
    .prof_bin         (8'd0),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_ctx          (rpt_ctx),
    .rpt_doppler      (rpt_doppler),
    .rpt_delay_mean   (rpt_delay_mean),
    .rpt_delay_spread (rpt_delay_spread),
    .rpt_first        (rpt_first),
    .rpt_taps         (rpt_taps),
    .hsel             (hsel),
    .haddr            (12'd0),
    .htrans           (htrans),
    .hwrite           (1'b0),
    .hsize            (3'b010),
    .hwdata           (32'd0),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // Control outputs
  int  errors   = 0;
  bit  checking = 1'b0;

  task automatic check_known(string name, logic value);
    if ($isunknown(value)) begin
      $display("XCHECK FAIL: %s is unknown at %0t", name, $time);
      errors++;
    end
  endtask

  // Sampled inside the resets as well, where the specification gives
  // every control output a value. After the release, idle inputs would
  // soon set a register that has no reset and hide it.
  always @(negedge core_clk) begin
    if (checking) begin
      check_known("prof_ready", prof_ready);
      check_known("rpt_valid", rpt_valid);
      check_known("hreadyout", hreadyout);
      check_known("hresp", hresp);
      check_known("scan_out", ^scan_out);
      if (rpt_valid === 1'b1)
        check_known("rpt fields", ^{rpt_ctx, rpt_doppler, rpt_delay_mean, rpt_delay_spread, rpt_first, rpt_taps});
    end
  end

  // +no_core_reset leaves the core reset off, the bad case that shows
  // the check failing
  initial begin
    if ($test$plusargs("no_core_reset"))
      core_rst_n = 1'b1;

    // The core reset acts on the fourth core_clk edge after the pin, the
    // fabric reset on the first fab_clk edge
    repeat (6) @(posedge core_clk);
    checking = 1'b1;

    // Minimum reset lengths with margin
    repeat (14) @(posedge core_clk);
    @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (208) @(posedge core_clk);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown samples", errors);
    $finish;
  end

endmodule
