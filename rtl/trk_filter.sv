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

  // Stage n holds the slot read n cycles earlier. Stage 7 is the write.
  logic [7:1]       stage_valid;
  logic [7:1]       stage_last;
  logic [7:1][5:0]  stage_slot;
  logic [7:1][7:0]  stage_stamp;
  logic [6:1][7:0]  stage_delay;
  logic [6:1]       stage_born;
  logic [6:3]       stage_keep;
  logic [6:1][2:0]  stage_age;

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
      stage_valid <= {stage_valid[6:1], issue};
  end

  always_ff @(posedge gated_clk) begin
    stage_last  <= {stage_last[6:1], slot_count == LAST_SLOT};
    stage_slot  <= {stage_slot[6:1], slot_count};
    stage_stamp <= {stage_stamp[6:1], now};
    stage_delay <= {stage_delay[5:1], rd_delay};
    stage_born  <= {stage_born[5:1], rd_born};

    bank_valid   <= {bank_valid[1], rd_valid};
    bank_claimed <= {bank_claimed[1], rd_claimed};

    stage_age[1] <= rd_age;
    stage_age[2] <= stage_age[1];
    stage_age[3] <= age_new;
    stage_age[4] <= stage_age[3];
    stage_age[5] <= stage_age[4];
    stage_age[6] <= stage_age[5];

    stage_keep[3] <= keep_tap;
    stage_keep[4] <= stage_keep[3];
    stage_keep[5] <= stage_keep[4];
    stage_keep[6] <= stage_keep[5];
  end

  // -----------------------------------------------------------------------
  //  Stage 2: products and gain difference
  // -----------------------------------------------------------------------

  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [11:0] last_i;
  logic signed [11:0] last_q;
  logic signed [13:0] gain_i;
  logic signed [13:0] gain_q;
  logic        [23:0] power_old;
  logic signed [19:0] corr_i;
  logic signed [19:0] corr_q;

  // A born tap starts from zero gain and power with no shift, so the
  // recursions give 4x and the sample power exactly.
  assign sample_i  = sample_word[11:0];
  assign sample_q  = sample_word[23:12];
  assign last_i    = tap_word_b[11:0];
  assign last_q    = tap_word_b[23:12];
  assign gain_i    = stage_born[2] ? 14'sd0 : tap_fields_a[13:0];
  assign gain_q    = stage_born[2] ? 14'sd0 : tap_fields_a[27:14];
  assign power_old = stage_born[2] ? 24'd0 : tap_fields_a[51:28];
  assign corr_i    = tap_word_b[43:24];
  assign corr_q    = tap_word_b[63:44];

  logic signed [13:0] sample_i4;
  logic signed [13:0] sample_q4;
  logic signed [14:0] gain_diff_i;
  logic signed [14:0] gain_diff_q;

  assign sample_i4   = {sample_i, 2'b00};
  assign sample_q4   = {sample_q, 2'b00};
  assign gain_diff_i = 15'(sample_i4) - 15'(gain_i);
  assign gain_diff_q = 15'(sample_q4) - 15'(gain_q);

  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_qi;
  logic signed [23:0] product_iq;
  logic signed [23:0] product_pi;
  logic signed [23:0] product_pq;
  logic signed [14:0] stage3_gain_diff_i;
  logic signed [14:0] stage3_gain_diff_q;
  logic signed [13:0] stage3_gain_i;
  logic signed [13:0] stage3_gain_q;
  logic        [23:0] stage3_power;
  logic signed [19:0] stage3_corr_i;
  logic signed [19:0] stage3_corr_q;
  logic        [23:0] stage3_sample;

  always_ff @(posedge gated_clk) begin
    product_ii        <= sample_i * last_i;
    product_qq        <= sample_q * last_q;
    product_qi        <= sample_q * last_i;
    product_iq        <= sample_i * last_q;
    product_pi        <= sample_i * sample_i;
    product_pq        <= sample_q * sample_q;
    stage3_gain_diff_i <= gain_diff_i;
    stage3_gain_diff_q <= gain_diff_q;
    stage3_gain_i      <= gain_i;
    stage3_gain_q      <= gain_q;
    stage3_power       <= power_old;
    stage3_corr_i      <= corr_i;
    stage3_corr_q      <= corr_q;
    stage3_sample      <= sample_word;
  end

  // -----------------------------------------------------------------------
  //  Stage 3: correlator and power differences, gain shift
  // -----------------------------------------------------------------------

  // (r >>> 4) - corr is formed as (r - 16 corr) >>> 4, which is the same
  // value, so the product sum and the difference share one adder.
  logic signed [21:0] corr_diff_i;
  logic signed [21:0] corr_diff_q;
  logic signed [25:0] power_diff;
  logic signed [23:0] corr16_i;
  logic signed [23:0] corr16_q;
  logic signed [24:0] power_old_signed;
  logic        [3:0]  gain_shift_slot;
  logic        [3:0]  power_shift_slot;

  assign corr16_i         = {stage3_corr_i, 4'b0000};
  assign corr16_q         = {stage3_corr_q, 4'b0000};
  assign power_old_signed = {1'b0, stage3_power};
  assign corr_diff_i      = 22'((26'(product_ii) + 26'(product_qq) - 26'(corr16_i)) >>> 4);
  assign corr_diff_q      = 22'((26'(product_qi) - 26'(product_iq) - 26'(corr16_q)) >>> 4);
  assign power_diff       = 26'(product_pi) + 26'(product_pq) - 26'(power_old_signed);
  assign gain_shift_slot  = stage_born[3] ? 4'd0 : gain_shift;
  assign power_shift_slot = stage_born[3] ? 4'd0 : power_shift;

  logic signed [21:0] stage4_corr_diff_i;
  logic signed [21:0] stage4_corr_diff_q;
  logic signed [25:0] stage4_power_diff;
  logic signed [13:0] stage4_gain_step_i;
  logic signed [13:0] stage4_gain_step_q;
  logic        [3:0]  stage4_power_shift;
  logic signed [13:0] stage4_gain_i;
  logic signed [13:0] stage4_gain_q;
  logic        [23:0] stage4_power;
  logic signed [19:0] stage4_corr_i;
  logic signed [19:0] stage4_corr_q;
  logic        [23:0] stage4_sample;

  always_ff @(posedge gated_clk) begin
    stage4_corr_diff_i <= corr_diff_i;
    stage4_corr_diff_q <= corr_diff_q;
    stage4_power_diff  <= power_diff;
    stage4_gain_step_i <= 14'(stage3_gain_diff_i >>> gain_shift_slot);
    stage4_gain_step_q <= 14'(stage3_gain_diff_q >>> gain_shift_slot);
    stage4_power_shift <= power_shift_slot;
    stage4_gain_i      <= stage3_gain_i;
    stage4_gain_q      <= stage3_gain_q;
    stage4_power       <= stage3_power;
    stage4_corr_i      <= stage3_corr_i;
    stage4_corr_q      <= stage3_corr_q;
    stage4_sample      <= stage3_sample;
  end

  // -----------------------------------------------------------------------
  //  Stage 4: correlator and power shifts, gain sum
  // -----------------------------------------------------------------------

  // Every new field fits its own width, so the steps are cut to that width
  // and the sums formed there.
  logic signed [13:0] gain_sum_i;
  logic signed [13:0] gain_sum_q;

  assign gain_sum_i = stage4_gain_i + stage4_gain_step_i;
  assign gain_sum_q = stage4_gain_q + stage4_gain_step_q;

  logic signed [19:0] stage5_corr_step_i;
  logic signed [19:0] stage5_corr_step_q;
  logic        [23:0] stage5_power_step;
  logic signed [13:0] stage5_gain_i;
  logic signed [13:0] stage5_gain_q;
  logic        [23:0] stage5_power;
  logic signed [19:0] stage5_corr_i;
  logic signed [19:0] stage5_corr_q;
  logic        [23:0] stage5_sample;

  always_ff @(posedge gated_clk) begin
    stage5_corr_step_i <= 20'(stage4_corr_diff_i >>> corr_shift);
    stage5_corr_step_q <= 20'(stage4_corr_diff_q >>> corr_shift);
    stage5_power_step  <= 24'(stage4_power_diff >>> stage4_power_shift);
    stage5_gain_i      <= gain_sum_i;
    stage5_gain_q      <= gain_sum_q;
    stage5_power       <= stage4_power;
    stage5_corr_i      <= stage4_corr_i;
    stage5_corr_q      <= stage4_corr_q;
    stage5_sample      <= stage4_sample;
  end

  // -----------------------------------------------------------------------
  //  Stage 5: correlator and power sums
  // -----------------------------------------------------------------------

  logic signed [19:0] corr_sum_i;
  logic signed [19:0] corr_sum_q;
  logic        [23:0] power_sum;

  assign corr_sum_i = stage5_corr_i + stage5_corr_step_i;
  assign corr_sum_q = stage5_corr_q + stage5_corr_step_q;
  assign power_sum  = stage5_power + stage5_power_step;

  logic signed [13:0] stage6_gain_i;
  logic signed [13:0] stage6_gain_q;
  logic        [23:0] stage6_power;
  logic signed [19:0] stage6_corr_i;
  logic signed [19:0] stage6_corr_q;
  logic        [23:0] stage6_sample;

  always_ff @(posedge gated_clk) begin
    stage6_gain_i <= stage5_gain_i;
    stage6_gain_q <= stage5_gain_q;
    stage6_power  <= power_sum;
    stage6_corr_i <= corr_sum_i;
    stage6_corr_q <= corr_sum_q;
    stage6_sample <= stage5_sample;
  end

  // -----------------------------------------------------------------------
  //  Stage 6: new tap word
  // -----------------------------------------------------------------------

  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [19:0] corr_new_i;
  logic [19:0] corr_new_q;

  assign corr_new_i = stage_born[6] ? 20'd0 : stage6_corr_i;
  assign corr_new_q = stage_born[6] ? 20'd0 : stage6_corr_q;
  assign word_a     = {stage6_power, stage6_gain_q, stage6_gain_i, stage_age[6], 1'b1, stage_delay[6]};
  assign word_b     = {corr_new_q, corr_new_i, stage6_sample};

  logic write_keep;

  always_ff @(posedge gated_clk) begin
    if (stage_keep[6]) begin
      write_word_a <= word_a;
      write_word_b <= word_b;
    end else begin
      write_word_a <= '0;
      write_word_b <= '0;
    end
    write_keep <= stage_keep[6];
  end

  assign slot_write    = stage_valid[7];
  assign write_slot    = stage_slot[7];
  assign done          = stage_valid[7] & stage_last[7];
  assign update_sample = stage_valid[7];
  assign update_cycles = now - stage_stamp[7];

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

  // Power times delay products
  logic        sum1_valid;
  logic        sum1_last;
  logic [31:0] sum1_power_delay;
  logic [7:0]  sum1_delay;
  logic        sum2_valid;
  logic        sum2_last;
  logic [39:0] sum2_power_delay2;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sum1_valid <= 1'b0;
      sum2_valid <= 1'b0;
    end else begin
      sum1_valid <= stage_valid[7];
      sum2_valid <= sum1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    sum1_last         <= stage_last[7];
    sum1_power_delay  <= tap_power * tap_delay;
    sum1_delay        <= tap_delay;
    sum2_last         <= sum1_last;
    sum2_power_delay2 <= sum1_power_delay * sum1_delay;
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
      if (stage_valid[7]) begin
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
        sum_power_delay2 <= sum_power_delay2 + 46'(sum2_power_delay2);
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
