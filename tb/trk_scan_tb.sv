// =========================================================================
//  trk_scan_tb.sv                    scan shift through every chain
// =========================================================================

`timescale 1ns/1ps

module trk_scan_tb;

  localparam int  NUM_CHAINS    = 16;
  localparam real PERIOD        = 10.0;
  localparam int  EXTRA_BITS    = 64;
  localparam int  REPORT_LIMIT  = 4;
  localparam int  PAUSE_CYCLES  = 16;
  localparam int  CORE_PAUSE_AT = 24;
  localparam int  FAB_PAUSE_AT  = 400;

  // Shift clocks
  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;

  // Each clock stops low once while the other runs on, so that a flop on
  // the wrong clock slips against its chain. At one common rate a whole
  // chain on the wrong clock would shift correctly. The fab_clk edges
  // come a quarter period after those of core_clk.
  initial begin
    for (int cycle = 1; ; cycle++) begin
      #(PERIOD / 2) core_clk = 1'b1;
      #(PERIOD / 2) core_clk = 1'b0;
      if (cycle == CORE_PAUSE_AT)
        #(PAUSE_CYCLES * PERIOD);
    end
  end

  initial begin
    #(PERIOD / 4);
    for (int cycle = 1; ; cycle++) begin
      #(PERIOD / 2) fab_clk = 1'b1;
      #(PERIOD / 2) fab_clk = 1'b0;
      if (cycle == FAB_PAUSE_AT)
        #(PAUSE_CYCLES * PERIOD);
    end
  end

  // Shift mode
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  trs_tracker dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .fab_clk          (fab_clk),
    .fab_rst_n        (1'b1),
    .prof_valid       (1'b0),
    .prof_ready       (),
    .prof_data        (96'd0),
    .prof_set         (3'd0),
    .prof_bin         (8'd0),
    .rpt_valid        (),
    .rpt_ready        (1'b1),
    .rpt_ctx          (),
    .rpt_doppler      (),
    .rpt_delay_mean   (),
    .rpt_delay_spread (),
    .rpt_first        (),
    .rpt_taps         (),
    .hsel             (1'b0),
    .haddr            (12'd0),
    .htrans           (2'b00),
    .hwrite           (1'b0),
    .hsize            (3'b010),
    .hwdata           (32'd0),
    .hready           (1'b1),
    .hreadyout        (),
    .hresp            (),
    .hrdata           (),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // -----------------------------------------------------------------------
  //  Chain record
  // -----------------------------------------------------------------------

  int    chain_length [NUM_CHAINS];
  bit    chain_inverted [NUM_CHAINS];
  string chain_domain [NUM_CHAINS];
  bit    chain_listed [NUM_CHAINS];
  int    record_errors = 0;

  // Only the summary lines at the head of the record are read (chain,
  // domain, length and inversion of scan_out).
  task automatic read_record(string path);
    int    file;
    string line;
    int    chain;
    string domain;
    int    length;
    int    inverted;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan record: cannot open %s", path);
      record_errors++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "# %d %s %d %d", chain, domain, length, inverted) != 4)
        continue;
      if (chain < 0 || chain >= NUM_CHAINS || chain_listed[chain]) begin
        $display("scan record: chain %0d out of range or listed twice", chain);
        record_errors++;
        continue;
      end
      if ((domain != "core_clk" && domain != "fab_clk") || length < 1 || inverted < 0 || inverted > 1) begin
        $display("scan record: chain %0d has domain %s, length %0d, inverted %0d", chain, domain,
                 length, inverted);
        record_errors++;
        continue;
      end
      chain_listed[chain]   = 1'b1;
      chain_domain[chain]   = domain;
      chain_length[chain]   = length;
      chain_inverted[chain] = inverted[0];
    end
    $fclose(file);

    foreach (chain_listed[index]) begin
      if (!chain_listed[index]) begin
        $display("scan record: chain %0d missing from %s", index, path);
        record_errors++;
      end
    end
  endtask

  // -----------------------------------------------------------------------
  //  Patterns
  // -----------------------------------------------------------------------

  // Every chain gets its own xorshift stream, so that two swapped chains
  // of equal length still differ.
  bit pattern [NUM_CHAINS][];
  int total_bits;

  function automatic logic [31:0] next_state(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic make_patterns();
    logic [31:0] state;

    total_bits = 0;
    foreach (chain_length[index])
      total_bits = (chain_length[index] > total_bits) ? chain_length[index] : total_bits;
    total_bits += EXTRA_BITS;

    foreach (pattern[chain]) begin
      pattern[chain] = new[total_bits];
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < total_bits; bit_index++) begin
        state = next_state(state);
        pattern[chain][bit_index] = state[31];
      end
    end
  endtask

  // -----------------------------------------------------------------------
  //  Shift and compare
  // -----------------------------------------------------------------------

  int mismatches [NUM_CHAINS];

  // Pattern bit n enters before rising edge n+1 of the chain's clock. Once
  // a chain has seen as many edges as it has flops, scan_out shows the bit
  // that entered that many edges earlier, inverted if the chain's
  // parity says so. scan_out is sampled and scan_in driven on the falling
  // edge.
  task automatic shift_chain(int chain);
    logic expected;
    int   bit_index;

    scan_in[chain] = pattern[chain][0];
    for (int cycle = 1; cycle <= total_bits; cycle++) begin
      if (chain_domain[chain] == "fab_clk")
        @(negedge fab_clk);
      else
        @(negedge core_clk);

      if (cycle >= chain_length[chain]) begin
        bit_index = cycle - chain_length[chain];
        expected  = pattern[chain][bit_index] ^ chain_inverted[chain];
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT)
            $display("scan mismatch: chain %0d (%s, %0d flops) cycle %0d bit %0d: scan_out %b, expected %b",
                     chain, chain_domain[chain], chain_length[chain], cycle, bit_index,
                     scan_out[chain], expected);
        end
      end

      if (cycle < total_bits)
        scan_in[chain] = pattern[chain][cycle];
    end
  endtask

  // -----------------------------------------------------------------------
  //  Run
  // -----------------------------------------------------------------------

  initial begin
    string record_path;
    int    failed_chains;
    int    total_mismatches;
    string failed_list;
    int    flops;

    if (!$value$plusargs("chains=%s", record_path)) begin
      $error("no chain record");
      $display("SCAN FAIL: no chain record given (+chains=FILE)");
      $finish;
    end
    read_record(record_path);
    if (record_errors > 0) begin
      $error("chain record unusable");
      $display("SCAN FAIL: chain record %s unusable, %0d faults", record_path, record_errors);
      $finish;
    end
    make_patterns();

    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    failed_chains    = 0;
    total_mismatches = 0;
    failed_list      = "";
    flops            = 0;
    foreach (mismatches[chain]) begin
      flops += chain_length[chain];
      total_mismatches += mismatches[chain];
      if (mismatches[chain] > 0) begin
        failed_chains++;
        failed_list = {failed_list, $sformatf(" %0d", chain)};
        $display("scan chain %0d: %0d of %0d bits wrong", chain, mismatches[chain],
                 total_bits - chain_length[chain] + 1);
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", NUM_CHAINS, flops, total_bits);
      $finish;
    end
    // The error sets the exit code, the line after it closes the log
    $error("%0d scan chains failed", failed_chains);
    $display("SCAN FAIL: chains%s, %0d bits wrong in %0d shift cycles", failed_list, total_mismatches,
             total_bits);
    $finish;
  end

endmodule
