// =========================================================================
//  trk_filter.sv                     tap state update and report sums
// =========================================================================

module trk_filter
  import trk_pkg::*;
#(
  parameter int TAPS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  now,

  // Pass control
  input  logic        start,
  input  logic        start_bank,
  input  logic [2:0]  start_set,
  input  logic        hold,
  output logic        busy,
  output logic        pass_bank,
  output logic [2:0]  pass_set,
  output logic        done,

  // Settings of the profile, stable through the pass
  input  logic [3:0]  gain_shift,
  input  logic [3:0]  corr_shift,
  input  logic [3:0]  power_shift,
  input  logic [2:0]  max_age,
  input  logic [27:0] fa_thr,

  // Bank read port
  output logic        rd_bank,
  output logic [5:0]  rd_slot,
  input  logic [7:0]  rd_delay,
  input  logic        rd_valid,
  input  logic [2:0]  rd_age,
  input  logic        rd_claimed,
  input  logic        rd_born,

  // Tap and sample reads
  output logic        slot_read,
  output logic [7:0]  sample_addr,
  input  logic [51:0] tap_fields_a,
  input  logic [63:0] tap_word_b,
  input  logic [23:0] sample_word,

  // Tap writes
  output logic        slot_write,
  output logic [5:0]  write_slot,
  output logic [63:0] write_word_a,
  output logic [63:0] write_word_b,

  // Update latency
  output logic        update_sample,
  output logic [7:0]  update_cycles,

  // Sums register
  output logic        sums_valid,
  output trk_sums_t   sums,
  input  logic        sums_ready
);

  localparam logic [5:0] LAST_SLOT = 6'(TAPS - 1);

  // -----------------------------------------------------------------------
  //  Clock gate
  // -----------------------------------------------------------------------

  logic gated_clk;
  logic final_sum;

  trk_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (final_sum)
      busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      sums_valid <= 1'b0;
    else if (final_sum)
      sums_valid <= 1'b1;
    else if (sums_ready)
      sums_valid <= 1'b0;
  end

  // -----------------------------------------------------------------------
  //  Slot issue
  // -----------------------------------------------------------------------

  // Slots issue on even cycles only, so every write lands on an odd cycle
  // and never meets a read of the same macros.
  logic       pass_active;
  logic [5:0] slot_count;
  logic       issue;

  assign issue = pass_active & ~now[0] & ~hold;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      slot_count  <= '0;
      pass_bank   <= 1'b0;
      pass_set    <= '0;
    end else if (start) begin
      pass_active <= 1'b1;
      slot_count  <= '0;
      pass_bank   <= start_bank;
      pass_set    <= start_set;
    end else if (issue) begin
      slot_count <= slot_count + 6'd1;
      if (slot_count == LAST_SLOT)
        pass_active <= 1'b0;
    end
  end

  assign rd_bank     = pass_bank;
  assign rd_slot     = slot_count;
  assign slot_read   = issue;
  assign sample_addr = rd_delay;

  // -----------------------------------------------------------------------
  //  Slot control pipeline
  // -----------------------------------------------------------------------

  // Stage n holds the slot read n cycles earlier. Stage 9 is the write.
  // The depth must stay odd, so that writes keep to odd cycles.
  logic [9:1]       stage_valid;
  logic [9:1]       stage_last;
  logic [9:1][5:0]  stage_slot;
  logic [9:1][7:0]  stage_stamp;
  logic [8:1][7:0]  stage_delay;
  logic [8:1]       stage_born;
  logic [8:3]       stage_keep;
  logic [8:1][2:0]  stage_age;

  // Bank fields of the slot
  logic [2:1]       bank_valid;
  logic [2:1]       bank_claimed;

  // Tap decision
  logic [3:0] age_next;
  logic       age_over;
  logic       keep_tap;
  logic [2:0] age_new;

  assign age_next = {1'b0, stage_age[2]} + 4'd1;
  assign age_over = age_next > {1'b0, max_age};
  assign keep_tap = stage_born[2] | (bank_valid[2] & (bank_claimed[2] | ~age_over));
  assign age_new  = (bank_claimed[2] | stage_born[2]) ? 3'd0 : age_next[2:0];

  always_ff @(posedge gated_clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[8:1], issue};
  end

  always_ff @(posedge gated_clk) begin
    stage_last  <= {stage_last[8:1], slot_count == LAST_SLOT};
    stage_slot  <= {stage_slot[8:1], slot_count};
    stage_stamp <= {stage_stamp[8:1], now};
    stage_delay <= {stage_delay[7:1], rd_delay};
    stage_born  <= {stage_born[7:1], rd_born};

    bank_valid   <= {bank_valid[1], rd_valid};
    bank_claimed <= {bank_claimed[1], rd_claimed};

    stage_age[1]   <= rd_age;
    stage_age[2]   <= stage_age[1];
    stage_age[3]   <= age_new;
    stage_age[8:4] <= stage_age[7:3];

    stage_keep[3]   <= keep_tap;
    stage_keep[8:4] <= stage_keep[7:3];
  end

  // -----------------------------------------------------------------------
  //  Stage 2: read data into the filter
  // -----------------------------------------------------------------------

  // The read data registers sit at the macros, so this stage only carries
  // them across to the filter before any arithmetic.
  logic signed [13:0] stage3_gain_i;
  logic signed [13:0] stage3_gain_q;
  logic        [23:0] stage3_power;
  logic signed [19:0] stage3_corr_i;
  logic signed [19:0] stage3_corr_q;
  logic signed [11:0] stage3_last_i;
  logic signed [11:0] stage3_last_q;
  logic        [23:0] stage3_sample;

  // A born tap starts from zero gain and power with no shift, so the
  // recursions give 4x and the sample power exactly.
  always_ff @(posedge gated_clk) begin
    stage3_gain_i <= stage_born[2] ? 14'sd0 : tap_fields_a[13:0];
    stage3_gain_q <= stage_born[2] ? 14'sd0 : tap_fields_a[27:14];
    stage3_power  <= stage_born[2] ? 24'd0 : tap_fields_a[51:28];
    stage3_corr_i <= tap_word_b[43:24];
    stage3_corr_q <= tap_word_b[63:44];
    stage3_last_i <= tap_word_b[11:0];
    stage3_last_q <= tap_word_b[23:12];
    stage3_sample <= sample_word;
  end

  // -----------------------------------------------------------------------
  //  Stage 3: partial products, gain update
  // -----------------------------------------------------------------------

  // Every product takes the sample as its second factor, split into a
  // signed high part and an unsigned low part of six bits each.
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [5:0]  sample_i_high;
  logic signed [5:0]  sample_q_high;
  logic signed [6:0]  sample_i_low;
  logic signed [6:0]  sample_q_low;

  assign sample_i      = stage3_sample[11:0];
  assign sample_q      = stage3_sample[23:12];
  assign sample_i_high = sample_i[11:6];
  assign sample_q_high = sample_q[11:6];
  assign sample_i_low  = {1'b0, sample_i[5:0]};
  assign sample_q_low  = {1'b0, sample_q[5:0]};

  // Every new field fits its own width, so the steps are cut to that width
  // and the sums formed there.
  logic signed [13:0] sample_i4;
  logic signed [13:0] sample_q4;
  logic signed [14:0] gain_diff_i;
  logic signed [14:0] gain_diff_q;
  logic        [3:0]  gain_shift_slot;
  logic signed [13:0] gain_step_i;
  logic signed [13:0] gain_step_q;

  assign sample_i4       = {sample_i, 2'b00};
  assign sample_q4       = {sample_q, 2'b00};
  assign gain_diff_i     = 15'(sample_i4) - 15'(stage3_gain_i);
  assign gain_diff_q     = 15'(sample_q4) - 15'(stage3_gain_q);
  assign gain_shift_slot = stage_born[3] ? 4'd0 : gain_shift;
  assign gain_step_i     = 14'(gain_diff_i >>> gain_shift_slot);
  assign gain_step_q     = 14'(gain_diff_q >>> gain_shift_slot);

  // Partial products, high and low
  logic signed [17:0] partial_ii_high;
  logic signed [17:0] partial_ii_low;
  logic signed [17:0] partial_qq_high;
  logic signed [17:0] partial_qq_low;
  logic signed [17:0] partial_qi_high;
  logic signed [17:0] partial_qi_low;
  logic signed [17:0] partial_iq_high;
  logic signed [17:0] partial_iq_low;
  logic signed [17:0] partial_pi_high;
  logic signed [17:0] partial_pi_low;
  logic signed [17:0] partial_pq_high;
  logic signed [17:0] partial_pq_low;
  logic signed [13:0] stage4_gain_i;
  logic signed [13:0] stage4_gain_q;
  logic        [23:0] stage4_power;
  logic signed [19:0] stage4_corr_i;
  logic signed [19:0] stage4_corr_q;
  logic        [23:0] stage4_sample;

  always_ff @(posedge gated_clk) begin
    partial_ii_high    <= 18'(stage3_last_i) * 18'(sample_i_high);
    partial_ii_low     <= 18'(stage3_last_i) * 18'(sample_i_low);
    partial_qq_high    <= 18'(stage3_last_q) * 18'(sample_q_high);
    partial_qq_low     <= 18'(stage3_last_q) * 18'(sample_q_low);
    partial_qi_high    <= 18'(stage3_last_i) * 18'(sample_q_high);
    partial_qi_low     <= 18'(stage3_last_i) * 18'(sample_q_low);
    partial_iq_high    <= 18'(stage3_last_q) * 18'(sample_i_high);
    partial_iq_low     <= 18'(stage3_last_q) * 18'(sample_i_low);
    partial_pi_high    <= 18'(sample_i) * 18'(sample_i_high);
    partial_pi_low     <= 18'(sample_i) * 18'(sample_i_low);
    partial_pq_high    <= 18'(sample_q) * 18'(sample_q_high);
    partial_pq_low     <= 18'(sample_q) * 18'(sample_q_low);
    stage4_gain_i      <= stage3_gain_i + gain_step_i;
    stage4_gain_q      <= stage3_gain_q + gain_step_q;
    stage4_power       <= stage3_power;
    stage4_corr_i      <= stage3_corr_i;
    stage4_corr_q      <= stage3_corr_q;
    stage4_sample      <= stage3_sample;
  end

  // -----------------------------------------------------------------------
  //  Stage 4: product sums
  // -----------------------------------------------------------------------

  logic signed [24:0] product_i;
  logic signed [24:0] product_q;
  logic        [23:0] product_power;

  assign product_i     = (25'(partial_ii_high) <<< 6) + 25'(partial_ii_low)
                       + (25'(partial_qq_high) <<< 6) + 25'(partial_qq_low);
  assign product_q     = (25'(partial_qi_high) <<< 6) + 25'(partial_qi_low)
                       - (25'(partial_iq_high) <<< 6) - 25'(partial_iq_low);
  assign product_power = 24'((25'(partial_pi_high) <<< 6) + 25'(partial_pi_low)
                           + (25'(partial_pq_high) <<< 6) + 25'(partial_pq_low));

  logic signed [24:0] stage5_product_i;
  logic signed [24:0] stage5_product_q;
  logic        [23:0] stage5_sample_power;
  logic signed [13:0] stage5_gain_i;
  logic signed [13:0] stage5_gain_q;
  logic        [23:0] stage5_power;
  logic signed [19:0] stage5_corr_i;
  logic signed [19:0] stage5_corr_q;
  logic        [23:0] stage5_sample;

  always_ff @(posedge gated_clk) begin
    stage5_product_i    <= product_i;
    stage5_product_q    <= product_q;
    stage5_sample_power <= product_power;
    stage5_gain_i       <= stage4_gain_i;
    stage5_gain_q       <= stage4_gain_q;
    stage5_power        <= stage4_power;
    stage5_corr_i       <= stage4_corr_i;
    stage5_corr_q       <= stage4_corr_q;
    stage5_sample       <= stage4_sample;
  end

  // -----------------------------------------------------------------------
  //  Stage 5: correlator and power differences
  // -----------------------------------------------------------------------

  // (r >>> 4) - corr is formed as (r - 16 corr) >>> 4, which is the same
  // value, so one full-width subtraction serves both.
  logic signed [21:0] corr_diff_i;
  logic signed [21:0] corr_diff_q;
  logic signed [25:0] power_diff;
  logic signed [23:0] corr16_i;
  logic signed [23:0] corr16_q;

  assign corr16_i    = {stage5_corr_i, 4'b0000};
  assign corr16_q    = {stage5_corr_q, 4'b0000};
  assign corr_diff_i = 22'((26'(stage5_product_i) - 26'(corr16_i)) >>> 4);
  assign corr_diff_q = 22'((26'(stage5_product_q) - 26'(corr16_q)) >>> 4);
  assign power_diff  = 26'(stage5_sample_power) - 26'(stage5_power);

  logic signed [21:0] stage6_corr_diff_i;
  logic signed [21:0] stage6_corr_diff_q;
  logic signed [25:0] stage6_power_diff;
  logic signed [13:0] stage6_gain_i;
  logic signed [13:0] stage6_gain_q;
  logic        [23:0] stage6_power;
  logic signed [19:0] stage6_corr_i;
  logic signed [19:0] stage6_corr_q;
  logic        [23:0] stage6_sample;

  always_ff @(posedge gated_clk) begin
    stage6_corr_diff_i <= corr_diff_i;
    stage6_corr_diff_q <= corr_diff_q;
    stage6_power_diff  <= power_diff;
    stage6_gain_i      <= stage5_gain_i;
    stage6_gain_q      <= stage5_gain_q;
    stage6_power       <= stage5_power;
    stage6_corr_i      <= stage5_corr_i;
    stage6_corr_q      <= stage5_corr_q;
    stage6_sample      <= stage5_sample;
  end

  // -----------------------------------------------------------------------
  //  Stage 6: correlator and power shifts
  // -----------------------------------------------------------------------

  logic [3:0] power_shift_slot;

  assign power_shift_slot = stage_born[6] ? 4'd0 : power_shift;

  logic signed [19:0] stage7_corr_step_i;
  logic signed [19:0] stage7_corr_step_q;
  logic        [23:0] stage7_power_step;
  logic signed [13:0] stage7_gain_i;
  logic signed [13:0] stage7_gain_q;
  logic        [23:0] stage7_power;
  logic signed [19:0] stage7_corr_i;
  logic signed [19:0] stage7_corr_q;
  logic        [23:0] stage7_sample;

  always_ff @(posedge gated_clk) begin
    stage7_corr_step_i <= 20'(stage6_corr_diff_i >>> corr_shift);
    stage7_corr_step_q <= 20'(stage6_corr_diff_q >>> corr_shift);
    stage7_power_step  <= 24'(stage6_power_diff >>> power_shift_slot);
    stage7_gain_i      <= stage6_gain_i;
    stage7_gain_q      <= stage6_gain_q;
    stage7_power       <= stage6_power;
    stage7_corr_i      <= stage6_corr_i;
    stage7_corr_q      <= stage6_corr_q;
    stage7_sample      <= stage6_sample;
  end

  // -----------------------------------------------------------------------
  //  Stage 7: correlator and power sums
  // -----------------------------------------------------------------------

  logic signed [19:0] corr_sum_i;
  logic signed [19:0] corr_sum_q;
  logic        [23:0] power_sum;

  assign corr_sum_i = stage7_corr_i + stage7_corr_step_i;
  assign corr_sum_q = stage7_corr_q + stage7_corr_step_q;
  assign power_sum  = stage7_power + stage7_power_step;

  logic signed [13:0] stage8_gain_i;
  logic signed [13:0] stage8_gain_q;
  logic        [23:0] stage8_power;
  logic signed [19:0] stage8_corr_i;
  logic signed [19:0] stage8_corr_q;
  logic        [23:0] stage8_sample;

  always_ff @(posedge gated_clk) begin
    stage8_gain_i <= stage7_gain_i;
    stage8_gain_q <= stage7_gain_q;
    stage8_power  <= power_sum;
    stage8_corr_i <= corr_sum_i;
    stage8_corr_q <= corr_sum_q;
    stage8_sample <= stage7_sample;
  end

  // -----------------------------------------------------------------------
  //  Stage 8: new tap word
  // -----------------------------------------------------------------------

  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [19:0] corr_new_i;
  logic [19:0] corr_new_q;

  assign corr_new_i = stage_born[8] ? 20'd0 : stage8_corr_i;
  assign corr_new_q = stage_born[8] ? 20'd0 : stage8_corr_q;
  assign word_a     = {stage8_power, stage8_gain_q, stage8_gain_i, stage_age[8], 1'b1, stage_delay[8]};
  assign word_b     = {corr_new_q, corr_new_i, stage8_sample};

  logic write_keep;

  always_ff @(posedge gated_clk) begin
    if (stage_keep[8]) begin
      write_word_a <= word_a;
      write_word_b <= word_b;
    end else begin
      write_word_a <= '0;
      write_word_b <= '0;
    end
    write_keep <= stage_keep[8];
  end

  assign slot_write    = stage_valid[9];
  assign write_slot    = stage_slot[9];
  assign done          = stage_valid[9] & stage_last[9];
  assign update_sample = stage_valid[9];
  assign update_cycles = now - stage_stamp[9];

  // -----------------------------------------------------------------------
  //  Report sums
  // -----------------------------------------------------------------------

  // Retired and invalid slots are written as 0, so they add nothing to the
  // power, delay and correlator sums.
  logic        [23:0] tap_power;
  logic        [7:0]  tap_delay;
  logic signed [19:0] tap_corr_i;
  logic signed [19:0] tap_corr_q;
  logic               tap_first;

  assign tap_power  = write_word_a[63:40];
  assign tap_delay  = write_word_a[7:0];
  assign tap_corr_i = write_word_b[43:24];
  assign tap_corr_q = write_word_b[63:44];

  // Power times delay products. The second product is split on the delay
  // nibbles, and the accumulator adds both halves.
  logic        sum1_valid;
  logic        sum1_last;
  logic [31:0] sum1_power_delay;
  logic [7:0]  sum1_delay;
  logic        sum2_valid;
  logic        sum2_last;
  logic [35:0] sum2_power_delay2_low;
  logic [35:0] sum2_power_delay2_high;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sum1_valid <= 1'b0;
      sum2_valid <= 1'b0;
    end else begin
      sum1_valid <= stage_valid[9];
      sum2_valid <= sum1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    sum1_last              <= stage_last[9];
    sum1_power_delay       <= tap_power * tap_delay;
    sum1_delay             <= tap_delay;
    sum2_last              <= sum1_last;
    sum2_power_delay2_low  <= sum1_power_delay * sum1_delay[3:0];
    sum2_power_delay2_high <= sum1_power_delay * sum1_delay[7:4];
  end

  assign final_sum = sum2_valid & sum2_last;

  // Accumulators
  logic        [29:0] sum_power;
  logic        [37:0] sum_power_delay;
  logic        [45:0] sum_power_delay2;
  logic signed [25:0] sum_corr_i;
  logic signed [25:0] sum_corr_q;
  logic        [7:0]  first_delay;
  logic        [5:0]  tap_count;

  assign tap_first = write_keep & ({4'd0, tap_power} > fa_thr) & (tap_delay < first_delay);

  always_ff @(posedge gated_clk) begin
    if (rst | start) begin
      sum_power        <= '0;
      sum_power_delay  <= '0;
      sum_power_delay2 <= '0;
      sum_corr_i       <= '0;
      sum_corr_q       <= '0;
      first_delay      <= 8'd255;
      tap_count        <= '0;
    end else begin
      if (stage_valid[9]) begin
        sum_power  <= sum_power + 30'(tap_power);
        sum_corr_i <= sum_corr_i + 26'(tap_corr_i);
        sum_corr_q <= sum_corr_q + 26'(tap_corr_q);
        tap_count  <= tap_count + 6'(write_keep);
        if (tap_first)
          first_delay <= tap_delay;
      end
      if (sum1_valid)
        sum_power_delay <= sum_power_delay + 38'(sum1_power_delay);
      if (sum2_valid)
        sum_power_delay2 <= sum_power_delay2 + 46'(sum2_power_delay2_low) + (46'(sum2_power_delay2_high) << 4);
    end
  end

  assign sums.set   = pass_set;
  assign sums.spow  = sum_power;
  assign sums.sd    = sum_power_delay;
  assign sums.sdd   = sum_power_delay2;
  assign sums.sci   = sum_corr_i;
  assign sums.scq   = sum_corr_q;
  assign sums.first = first_delay;
  assign sums.taps  = tap_count;

endmodule
