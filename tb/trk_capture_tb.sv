// =========================================================================
//  trk_capture_tb.sv                 capture with unknown macro outputs
// =========================================================================

`timescale 1ns/1ps

module trk_capture_tb;

  localparam int  NUM_CHAINS   = 16;
  localparam real PERIOD       = 10.0;
  localparam int  REPORT_LIMIT = 8;

  // Both clocks at the shift period, the fab_clk edges a quarter period
  // after those of core_clk
  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2) core_clk = 1'b1;
      #(PERIOD / 2) core_clk = 1'b0;
    end
  end

  initial begin
    #(PERIOD / 4);
    forever begin
      #(PERIOD / 2) fab_clk = 1'b1;
      #(PERIOD / 2) fab_clk = 1'b0;
    end
  end

  // The macros are never clocked in test mode, so their models keep the
  // unknown read data of power-up. Functional inputs hold random values.
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;
  logic        scan_en  = 1'b1;
  logic [95:0] prof_data;
  logic [7:0]  prof_bin;
  logic [2:0]  prof_set;
  logic [11:0] haddr;
  logic [31:0] hwdata;
  logic [5:0]  controls;

  trs_tracker dut (
    .core_clk         (core_clk),
    .core_rst_n       (controls[0]),
    .fab_clk          (fab_clk),
    .fab_rst_n        (controls[1]),
    .prof_valid       (controls[2]),
    .prof_ready       (),
    .prof_data        (prof_data),
    .prof_set         (prof_set),
    .prof_bin         (prof_bin),
    .rpt_valid        (),
    .rpt_ready        (controls[3]),
    .rpt_ctx          (),
    .rpt_doppler      (),
    .rpt_delay_mean   (),
    .rpt_delay_spread (),
    .rpt_first        (),
    .rpt_taps         (),
    .hsel             (controls[4]),
    .haddr            (haddr),
    .htrans           (2'b10),
    .hwrite           (controls[5]),
    .hsize            (3'b010),
    .hwdata           (hwdata),
    .hready           (1'b1),
    .hreadyout        (),
    .hresp            (),
    .hrdata           (),
    .test_mode        (1'b1),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // -----------------------------------------------------------------------
  //  Chain record
  // -----------------------------------------------------------------------

  int    chain_length [NUM_CHAINS];
  string chain_domain [NUM_CHAINS];
  bit    chain_listed [NUM_CHAINS];
  int    record_errors = 0;
  int    longest       = 0;

  task automatic read_record(string path);
    int    file;
    string line;
    int    chain;
    string domain;
    int    length;
    int    inverted;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("capture record: cannot open %s", path);
      record_errors++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "# %d %s %d %d", chain, domain, length, inverted) != 4)
        continue;
      if (chain < 0 || chain >= NUM_CHAINS || chain_listed[chain] || length < 1) begin
        $display("capture record: chain %0d out of range, listed twice or empty", chain);
        record_errors++;
        continue;
      end
      chain_listed[chain] = 1'b1;
      chain_domain[chain] = domain;
      chain_length[chain] = length;
      if (length > longest)
        longest = length;
    end
    $fclose(file);
    foreach (chain_listed[index]) begin
      if (!chain_listed[index]) begin
        $display("capture record: chain %0d missing from %s", index, path);
        record_errors++;
      end
    end
  endtask

  // -----------------------------------------------------------------------
  //  Load, capture and unload
  // -----------------------------------------------------------------------

  int unsigned state = 32'h1234_5677;

  function automatic int unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  int unknown [NUM_CHAINS];
  int unknown_before;

  initial begin
    string record_path;
    int    failed_chains;
    int    total_unknown;
    int    flops;
    string failed_list;

    if (!$value$plusargs("chains=%s", record_path)) begin
      $error("no chain record");
      $display("CAPTURE FAIL: no chain record given (+chains=FILE)");
      $finish;
    end
    read_record(record_path);
    if (record_errors > 0) begin
      $error("chain record unusable");
      $display("CAPTURE FAIL: chain record %s unusable, %0d faults", record_path, record_errors);
      $finish;
    end

    // Resets inactive, the rest of the functional inputs at random
    controls  = 6'(next_random()) | 6'b000011;
    prof_data = {next_random(), next_random(), next_random()};
    prof_set  = 3'(next_random());
    prof_bin  = 8'(next_random());
    haddr     = 12'(next_random());
    hwdata    = next_random();

    // Random load of every chain
    for (int cycle = 0; cycle < longest; cycle++) begin
      @(negedge core_clk);
      scan_in = 16'(next_random());
    end

    // The load leaves every flop known, or the shift itself is broken
    @(negedge core_clk);
    unknown_before = 0;
    for (int chain = 0; chain < NUM_CHAINS; chain++)
      if ($isunknown(scan_out[chain]))
        unknown_before++;

    // One capture edge of each clock
    scan_en = 1'b0;
    @(posedge core_clk);
    @(posedge fab_clk);
    @(negedge core_clk);
    scan_en = 1'b1;

    // Unload: flop n from scan_out comes out at shift n
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < NUM_CHAINS; chain++) begin
        if (cycle < chain_length[chain] && $isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (unknown[chain] <= REPORT_LIMIT)
            $display("capture unknown: chain %0d (%s, %0d flops), flop %0d from scan_out", chain,
                     chain_domain[chain], chain_length[chain], cycle);
        end
      end
      scan_in = 16'(next_random());
      @(negedge core_clk);
    end

    failed_chains = 0;
    total_unknown = 0;
    flops         = 0;
    failed_list   = "";
    foreach (unknown[chain]) begin
      flops         += chain_length[chain];
      total_unknown += unknown[chain];
      if (unknown[chain] > 0) begin
        failed_chains++;
        failed_list = {failed_list, $sformatf(" %0d", chain)};
      end
    end

    if (unknown_before > 0) begin
      $error("unknown scan_out after the load");
      $display("CAPTURE FAIL: %0d chains show an unknown flop after the random load", unknown_before);
    end else if (failed_chains == 0) begin
      $display("CAPTURE PASS: %0d chains, %0d flops, none unknown after one capture cycle", NUM_CHAINS, flops);
    end else begin
      $error("%0d flops unknown after capture", total_unknown);
      $display("CAPTURE FAIL: %0d flops unknown after capture, in chains%s", total_unknown, failed_list);
    end
    $finish;
  end

endmodule
