// =========================================================================
//  trk_model_pkg.sv                  bit-exact reference model of the tracker
// =========================================================================

package trk_model_pkg;

  // -----------------------------------------------------------------------
  //  Sizes
  // -----------------------------------------------------------------------

  localparam int TAPS     = 24;
  localparam int BINS     = 256;
  localparam int LANES    = 4;
  localparam int SETS     = 8;
  localparam int CONTEXTS = 32;

  localparam int ATAN_TABLE [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81,
                                     41,   20,   10,   5,    3,   1,   1,   0};

  // -----------------------------------------------------------------------
  //  Types
  // -----------------------------------------------------------------------

  typedef int bin_array_t [BINS];

  typedef struct {
    bit [31:0] ctx_enable;
    int        det_factor;
    int        fa_factor;
    int        gain_shift;
    int        corr_shift;
    int        power_shift;
    int        nf_shift;
    int        max_age;
  } model_config_t;

  typedef struct {
    int     delay;
    bit     valid;
    int     age;
    int     gain_i;
    int     gain_q;
    longint power;
    int     last_i;
    int     last_q;
    int     corr_i;
    int     corr_q;
  } tap_word_t;

  typedef struct {
    int delay;
    bit valid;
    int age;
    bit claimed;
    bit born;
  } bank_slot_t;

  typedef bank_slot_t bank_t [TAPS];

  typedef struct {
    int bin;
    bit close;
  } candidate_t;

  typedef enum int {
    ASSOC_MOVED,
    ASSOC_ABSORBED,
    ASSOC_BORN,
    ASSOC_DROPPED
  } assoc_result_e;

  typedef struct {
    longint spow;
    longint sd;
    longint sdd;
    longint sci;
    longint scq;
    int     first;
    int     taps;
  } sums_t;

  typedef struct {
    int ctx;
    int doppler;
    int mean;
    int spread;
    int first;
    int taps;
  } report_t;

  // -----------------------------------------------------------------------
  //  Bit helpers
  // -----------------------------------------------------------------------

  function automatic longint sign_wrap(longint value, int width);
    longint shifted;
    shifted = value <<< (64 - width);
    return shifted >>> (64 - width);
  endfunction

  function automatic longint unsigned_wrap(longint value, int width);
    return value & ((64'sd1 <<< width) - 1);
  endfunction

  function automatic longint shift_right(longint value, int amount);
    return value >>> amount;
  endfunction

  function automatic model_config_t config_from_registers(bit [31:0] ctx_enable,
                                                           bit [31:0] threshold,
                                                           bit [31:0] filter);
    model_config_t cfg;
    cfg.ctx_enable  = ctx_enable;
    cfg.det_factor  = int'(threshold[7:0]);
    cfg.fa_factor   = int'(threshold[15:8]);
    cfg.gain_shift  = int'(filter[3:0]);
    cfg.corr_shift  = int'(filter[7:4]);
    cfg.power_shift = int'(filter[11:8]);
    cfg.nf_shift    = int'(filter[15:12]);
    cfg.max_age     = int'(filter[18:16]);
    return cfg;
  endfunction

  function automatic bit [31:0] threshold_register(model_config_t cfg);
    return {16'd0, cfg.fa_factor[7:0], cfg.det_factor[7:0]};
  endfunction

  function automatic bit [31:0] filter_register(model_config_t cfg);
    return {13'd0, cfg.max_age[2:0], cfg.nf_shift[3:0], cfg.power_shift[3:0],
            cfg.corr_shift[3:0], cfg.gain_shift[3:0]};
  endfunction

  // -----------------------------------------------------------------------
  //  Register slave responses
  // -----------------------------------------------------------------------

  localparam bit [31:0] REGISTER_ID         = 32'h54524B03;
  localparam bit [11:0] REGISTER_RW_FIRST   = 12'h004;
  localparam bit [11:0] REGISTER_RW_LAST    = 12'h010;
  localparam bit [11:0] REGISTER_MBIST_RW   = 12'h034;
  localparam bit [11:0] REGISTER_LAST       = 12'h03C;

  function automatic bit register_mapped(bit [11:0] addr);
    return addr[1:0] == 2'b00 && addr <= REGISTER_LAST;
  endfunction

  // From release 1.5 MBIST_CONTROL is writable and MBIST_STATUS and
  // MBIST_FAIL are read-only
  function automatic bit register_read_only(bit [11:0] addr);
    return register_mapped(addr) && (addr < REGISTER_RW_FIRST || addr > REGISTER_RW_LAST) &&
           addr != REGISTER_MBIST_RW;
  endfunction

  // A taken transfer gets the two-cycle ERROR response and changes nothing
  // when its word is unmapped or its size is not a word, and from release
  // 1.4 also when it writes a read-only register
  function automatic bit transfer_refused(bit [11:0] addr, bit [2:0] size, bit write);
    if (!register_mapped(addr) || size != 3'b010)
      return 1'b1;
    return write && register_read_only(addr);
  endfunction

  function automatic tap_word_t empty_tap();
    tap_word_t word;
    word.delay  = 0;
    word.valid  = 1'b0;
    word.age    = 0;
    word.gain_i = 0;
    word.gain_q = 0;
    word.power  = 0;
    word.last_i = 0;
    word.last_q = 0;
    word.corr_i = 0;
    word.corr_q = 0;
    return word;
  endfunction

  // -----------------------------------------------------------------------
  //  Report arithmetic
  // -----------------------------------------------------------------------

  function automatic longint integer_sqrt(longint value);
    longint remainder;
    longint root;
    longint place;
    remainder = value;
    root      = 0;
    place     = 64'sd1 <<< 62;
    while (place > remainder)
      place = place >>> 2;
    while (place != 0) begin
      if (remainder >= root + place) begin
        remainder = remainder - (root + place);
        root      = (root >>> 1) + place;
      end else begin
        root = root >>> 1;
      end
      place = place >>> 2;
    end
    return root;
  endfunction

  function automatic int cordic_phase(longint sum_i, longint sum_q);
    longint x;
    longint y;
    longint x_next;
    longint y_next;
    int     z;
    x = sign_wrap(sum_i, 28);
    y = sign_wrap(sum_q, 28);
    if (x == 0 && y == 0)
      return 0;
    if (x < 0) begin
      x = sign_wrap(-x, 28);
      y = sign_wrap(-y, 28);
      z = 'h8000;
    end else begin
      z = 0;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z      = z + ATAN_TABLE[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z      = z - ATAN_TABLE[i];
      end
      x = sign_wrap(x_next, 28);
      y = sign_wrap(y_next, 28);
    end
    return z & 'hFFFF;
  endfunction

  function automatic report_t report_from_sums(int ctx, sums_t sums);
    report_t report;
    longint  mean;
    longint  mean_square;
    longint  variance;
    report.ctx     = ctx;
    report.first   = sums.first;
    report.taps    = sums.taps;
    report.doppler = cordic_phase(sums.sci, sums.scq);
    if (sums.spow == 0) begin
      report.mean   = 0;
      report.spread = 0;
    end else begin
      mean        = (sums.sd <<< 8) / sums.spow;
      mean_square = (sums.sdd <<< 16) / sums.spow;
      variance    = mean_square - mean * mean;
      if (variance < 0)
        variance = 0;
      report.mean   = int'(mean);
      report.spread = int'(integer_sqrt(variance));
    end
    return report;
  endfunction

  function automatic string report_text(report_t report);
    return $sformatf("ctx %0d doppler %04h mean %04h spread %04h first %0d taps %0d",
                     report.ctx, report.doppler, report.mean, report.spread,
                     report.first, report.taps);
  endfunction

  function automatic bit reports_equal(report_t a, report_t b);
    return a.ctx == b.ctx && a.doppler == b.doppler && a.mean == b.mean &&
           a.spread == b.spread && a.first == b.first && a.taps == b.taps;
  endfunction

  // -----------------------------------------------------------------------
  //  Peak detector
  // -----------------------------------------------------------------------

  function automatic longint bin_power(int sample_i, int sample_q);
    return longint'(sample_i) * sample_i + longint'(sample_q) * sample_q;
  endfunction

  // Candidates of one profile, in increasing delay, with their close flags
  function automatic void find_candidates(bin_array_t sample_i, bin_array_t sample_q,
                                          longint det_thr, ref candidate_t list [$]);
    longint power [BINS + 2];
    bit     peak  [BINS + 3];
    candidate_t cand;
    list.delete();
    power[0]        = 0;
    power[BINS + 1] = 0;
    for (int b = 0; b < BINS; b++)
      power[b + 1] = bin_power(sample_i[b], sample_q[b]);
    for (int b = 0; b < BINS + 3; b++)
      peak[b] = 1'b0;
    for (int b = 0; b < BINS; b++)
      peak[b] = power[b + 1] > det_thr && power[b + 1] > power[b] &&
                power[b + 1] >= power[b + 2];
    for (int b = 0; b < BINS; b++) begin
      if (peak[b]) begin
        cand.bin   = b;
        cand.close = peak[b + 2] || peak[b + 3];
        list.push_back(cand);
      end
    end
  endfunction

  // -----------------------------------------------------------------------
  //  Associator
  // -----------------------------------------------------------------------

  function automatic assoc_result_e associate(inout bank_t bank, input candidate_t cand,
                                              output int slot);
    int offsets [5] = '{0, -1, 1, -2, 2};
    bit in_range;
    in_range = 1'b0;
    slot     = -1;

    // Rules 1 and 2
    for (int k = 0; k < 5; k++) begin
      if (cand.close && offsets[k] == 2)
        continue;
      for (int i = 0; i < TAPS; i++) begin
        if (bank[i].valid && bank[i].delay - cand.bin == offsets[k]) begin
          in_range = 1'b1;
          if (!bank[i].claimed && slot < 0)
            slot = i;
        end
      end
    end
    if (slot >= 0) begin
      bank[slot].delay   = cand.bin;
      bank[slot].claimed = 1'b1;
      return ASSOC_MOVED;
    end
    if (in_range)
      return ASSOC_ABSORBED;

    // Rules 3 and 4
    for (int i = 0; i < TAPS; i++) begin
      if (!bank[i].valid) begin
        bank[i].delay   = cand.bin;
        bank[i].valid   = 1'b1;
        bank[i].age     = 0;
        bank[i].claimed = 1'b1;
        bank[i].born    = 1'b1;
        slot = i;
        return ASSOC_BORN;
      end
    end
    return ASSOC_DROPPED;
  endfunction

  // -----------------------------------------------------------------------
  //  Filter
  // -----------------------------------------------------------------------

  function automatic tap_word_t filter_slot(bank_slot_t slot, tap_word_t stored,
                                            int sample_i, int sample_q,
                                            model_config_t cfg);
    tap_word_t word;
    longint    corr_target_i;
    longint    corr_target_q;
    longint    sample_power;
    int        age;
    word         = empty_tap();
    sample_power = bin_power(sample_i, sample_q);

    if (slot.born) begin
      word.delay  = slot.delay;
      word.valid  = 1'b1;
      word.age    = 0;
      word.gain_i = 4 * sample_i;
      word.gain_q = 4 * sample_q;
      word.power  = sample_power;
      word.last_i = sample_i;
      word.last_q = sample_q;
      return word;
    end
    if (!slot.valid)
      return word;

    age = slot.claimed ? 0 : slot.age + 1;
    if (age > cfg.max_age)
      return word;

    corr_target_i = longint'(sample_i) * stored.last_i + longint'(sample_q) * stored.last_q;
    corr_target_q = longint'(sample_q) * stored.last_i - longint'(sample_i) * stored.last_q;
    corr_target_i = corr_target_i >>> 4;
    corr_target_q = corr_target_q >>> 4;

    word.delay  = slot.delay;
    word.valid  = 1'b1;
    word.age    = age;
    word.gain_i = int'(sign_wrap(stored.gain_i +
                       shift_right(longint'(4 * sample_i) - stored.gain_i, cfg.gain_shift), 14));
    word.gain_q = int'(sign_wrap(stored.gain_q +
                       shift_right(longint'(4 * sample_q) - stored.gain_q, cfg.gain_shift), 14));
    word.corr_i = int'(sign_wrap(stored.corr_i +
                       shift_right(corr_target_i - stored.corr_i, cfg.corr_shift), 20));
    word.corr_q = int'(sign_wrap(stored.corr_q +
                       shift_right(corr_target_q - stored.corr_q, cfg.corr_shift), 20));
    word.power  = unsigned_wrap(stored.power +
                       shift_right(sample_power - stored.power, cfg.power_shift), 24);
    word.last_i = sample_i;
    word.last_q = sample_q;
    return word;
  endfunction

  // -----------------------------------------------------------------------
  //  Tracker state
  // -----------------------------------------------------------------------

  class trk_model;

    tap_word_t  tap_ram     [CONTEXTS][TAPS];
    longint     noise_floor [CONTEXTS];
    bit         fresh       [CONTEXTS];

    // Counters since the core reset
    int         absorbed;
    int         dropped;
    int         errors;
    int         reports;
    int         candidates_issued;
    int         taps_updated;
    int         filter_passes;

    // Candidates of abandoned profiles, which may or may not be counted
    int         count_slack;

    // Last profile of each context, for directed checks
    bank_t      last_bank        [CONTEXTS];
    int         last_candidates  [CONTEXTS];
    int         last_absorbed    [CONTEXTS];
    int         last_dropped     [CONTEXTS];
    int         last_born        [CONTEXTS];

    function new();
      for (int c = 0; c < CONTEXTS; c++)
        for (int i = 0; i < TAPS; i++)
          tap_ram[c][i] = empty_tap();
      core_reset();
    endfunction

    function void core_reset();
      for (int c = 0; c < CONTEXTS; c++) begin
        noise_floor[c]     = 0;
        fresh[c]           = 1'b1;
        last_candidates[c] = 0;
        last_absorbed[c]   = 0;
        last_dropped[c]    = 0;
        last_born[c]       = 0;
      end
      absorbed          = 0;
      dropped           = 0;
      errors            = 0;
      reports           = 0;
      candidates_issued = 0;
      taps_updated      = 0;
      filter_passes     = 0;
      count_slack       = 0;
    endfunction

    // A memory test leaves every context fresh, with the counters kept
    function void memory_test();
      for (int c = 0; c < CONTEXTS; c++) begin
        noise_floor[c] = 0;
        fresh[c]       = 1'b1;
      end
    endfunction

    function void apply_config(model_config_t cfg);
      for (int c = 0; c < CONTEXTS; c++)
        if (!cfg.ctx_enable[c])
          fresh[c] = 1'b1;
    endfunction

    static function int saturate(int count);
      return count > 'hFFFF ? 'hFFFF : count;
    endfunction

    function void count_error();
      errors = saturate(errors + 1);
    endfunction

    function void count_report();
      reports = saturate(reports + 1);
    endfunction

    // One context of a complete profile; returns 1 with the report when the
    // context is enabled
    function bit run_context(int ctx, model_config_t cfg, bin_array_t sample_i,
                             bin_array_t sample_q, output report_t report);
      bank_t      bank;
      candidate_t candidates [$];
      longint     det_thr;
      longint     fa_thr;
      longint     mean_power;
      longint     power_sum;
      sums_t      sums;
      tap_word_t  word;
      int         slot;
      int         sample_index;
      assoc_result_e result;

      report.ctx = ctx;
      if (!cfg.ctx_enable[ctx])
        return 1'b0;

      // Thresholds from the noise floor at the first beat
      det_thr = (noise_floor[ctx] * cfg.det_factor) >> 4;
      fa_thr  = (noise_floor[ctx] * cfg.fa_factor) >> 4;

      // Bank load
      for (int i = 0; i < TAPS; i++) begin
        bank[i].delay   = tap_ram[ctx][i].delay;
        bank[i].valid   = fresh[ctx] ? 1'b0 : tap_ram[ctx][i].valid;
        bank[i].age     = tap_ram[ctx][i].age;
        bank[i].claimed = 1'b0;
        bank[i].born    = 1'b0;
      end

      // Peak detection and association
      if (fresh[ctx])
        candidates.delete();
      else
        find_candidates(sample_i, sample_q, det_thr, candidates);
      last_candidates[ctx] = candidates.size();
      last_absorbed[ctx]   = 0;
      last_dropped[ctx]    = 0;
      last_born[ctx]       = 0;
      foreach (candidates[k]) begin
        result = associate(bank, candidates[k], slot);
        candidates_issued++;
        case (result)
          ASSOC_ABSORBED: begin
            absorbed = saturate(absorbed + 1);
            last_absorbed[ctx]++;
          end
          ASSOC_DROPPED: begin
            dropped = saturate(dropped + 1);
            last_dropped[ctx]++;
          end
          ASSOC_BORN: begin
            last_born[ctx]++;
            taps_updated++;
          end
          default:
            taps_updated++;
        endcase
      end
      last_bank[ctx] = bank;

      // Noise floor after bin 255
      power_sum = 0;
      for (int b = 0; b < BINS; b++)
        power_sum += bin_power(sample_i[b], sample_q[b]);
      mean_power = power_sum >> 8;
      if (fresh[ctx])
        noise_floor[ctx] = mean_power;
      else
        noise_floor[ctx] = unsigned_wrap(noise_floor[ctx] +
                             shift_right(mean_power - noise_floor[ctx], cfg.nf_shift), 24);

      // Filter pass and report sums
      sums.spow  = 0;
      sums.sd    = 0;
      sums.sdd   = 0;
      sums.sci   = 0;
      sums.scq   = 0;
      sums.first = 255;
      sums.taps  = 0;
      for (int i = 0; i < TAPS; i++) begin
        sample_index = bank[i].delay;
        word = filter_slot(bank[i], tap_ram[ctx][i], sample_i[sample_index],
                           sample_q[sample_index], cfg);
        tap_ram[ctx][i] = word;
        if (word.valid) begin
          sums.spow += word.power;
          sums.sd   += word.power * word.delay;
          sums.sdd  += word.power * word.delay * word.delay;
          sums.sci  += word.corr_i;
          sums.scq  += word.corr_q;
          sums.taps++;
          if (word.power > fa_thr && word.delay < sums.first)
            sums.first = word.delay;
        end
      end
      fresh[ctx] = 1'b0;
      filter_passes++;

      report = report_from_sums(ctx, sums);
      return 1'b1;
    endfunction

    // Candidates that an abandoned profile had already detected: the bins
    // before the abandon with both neighbours known
    function void abandon_context(int ctx, model_config_t cfg, bin_array_t sample_i,
                                  bin_array_t sample_q, int known_bins);
      candidate_t candidates [$];
      bin_array_t part_i;
      bin_array_t part_q;
      longint     det_thr;
      if (!cfg.ctx_enable[ctx] || fresh[ctx])
        return;
      for (int b = 0; b < BINS; b++) begin
        part_i[b] = b < known_bins ? sample_i[b] : 0;
        part_q[b] = b < known_bins ? sample_q[b] : 0;
      end
      det_thr = (noise_floor[ctx] * cfg.det_factor) >> 4;
      find_candidates(part_i, part_q, det_thr, candidates);
      foreach (candidates[k])
        if (candidates[k].bin + 1 < known_bins)
          count_slack++;
    endfunction

    function int valid_taps(int ctx);
      int count;
      count = 0;
      for (int i = 0; i < TAPS; i++)
        if (tap_ram[ctx][i].valid)
          count++;
      return count;
    endfunction

  endclass

  // -----------------------------------------------------------------------
  //  Model self-test
  // -----------------------------------------------------------------------

  function automatic longint test_random(inout longint state);
    state = state * 64'sd6364136223846793005 + 64'sd1442695040888963407;
    return (state >>> 17) & 64'h7FFF_FFFF_FFFF;
  endfunction

  function automatic bank_t empty_bank();
    bank_t bank;
    for (int i = 0; i < TAPS; i++) begin
      bank[i].delay   = 0;
      bank[i].valid   = 1'b0;
      bank[i].age     = 0;
      bank[i].claimed = 1'b0;
      bank[i].born    = 1'b0;
    end
    return bank;
  endfunction

  function automatic candidate_t make_candidate(int bin, bit close);
    candidate_t cand;
    cand.bin   = bin;
    cand.close = close;
    return cand;
  endfunction

  // Hand-worked association cases, CORDIC against atan2, divisions and
  // square root against exact integer checks; returns the failure count
  function automatic int self_test(int random_vectors);
    int            failures;
    bank_t         bank;
    int            slot;
    assoc_result_e result;
    longint        state;
    longint        numerator;
    longint        denominator;
    longint        quotient;
    longint        root;
    longint        x;
    longint        y;
    real           pi;
    real           angle;
    int            expected_phase;
    int            error;
    int            worst;
    candidate_t    list [$];
    bin_array_t    sample_i;
    bin_array_t    sample_q;

    failures = 0;
    pi       = 3.14159265358979323846;

    // Taps 21 (slot 0) and 19 (slot 1) drift up to 20 and 22
    bank = empty_bank();
    bank[0].valid = 1'b1;
    bank[0].delay = 21;
    bank[1].valid = 1'b1;
    bank[1].delay = 19;
    result = associate(bank, make_candidate(20, 1'b1), slot);
    if (result != ASSOC_MOVED || slot != 1 || bank[1].delay != 20)
      failures++;
    result = associate(bank, make_candidate(22, 1'b0), slot);
    if (result != ASSOC_MOVED || slot != 0 || bank[0].delay != 22)
      failures++;

    // Fresh bank, candidates 20 (close) and 22
    bank = empty_bank();
    result = associate(bank, make_candidate(20, 1'b1), slot);
    if (result != ASSOC_BORN || slot != 0)
      failures++;
    result = associate(bank, make_candidate(22, 1'b0), slot);
    if (result != ASSOC_ABSORBED)
      failures++;

    // Tap at 100, sidelobe 98 flagged close, then 100
    bank = empty_bank();
    bank[0].valid = 1'b1;
    bank[0].delay = 100;
    result = associate(bank, make_candidate(98, 1'b1), slot);
    if (result != ASSOC_BORN || slot != 1 || bank[0].delay != 100)
      failures++;
    result = associate(bank, make_candidate(100, 1'b0), slot);
    if (result != ASSOC_MOVED || slot != 0 || bank[0].delay != 100)
      failures++;

    // Without the flag the same sidelobe takes the tap at +2
    bank = empty_bank();
    bank[0].valid = 1'b1;
    bank[0].delay = 100;
    result = associate(bank, make_candidate(98, 1'b0), slot);
    if (result != ASSOC_MOVED || slot != 0 || bank[0].delay != 98)
      failures++;

    // Offset order 0, -1, +1, -2, +2 and lowest slot within an offset
    bank = empty_bank();
    bank[0].valid = 1'b1;
    bank[0].delay = 52;
    bank[1].valid = 1'b1;
    bank[1].delay = 49;
    bank[2].valid = 1'b1;
    bank[2].delay = 51;
    bank[3].valid = 1'b1;
    bank[3].delay = 49;
    result = associate(bank, make_candidate(50, 1'b0), slot);
    if (result != ASSOC_MOVED || slot != 1)
      failures++;
    result = associate(bank, make_candidate(50, 1'b0), slot);
    if (result != ASSOC_MOVED || slot != 3)
      failures++;
    result = associate(bank, make_candidate(50, 1'b0), slot);
    if (result != ASSOC_MOVED || slot != 2)
      failures++;
    result = associate(bank, make_candidate(50, 1'b0), slot);
    if (result != ASSOC_MOVED || slot != 0)
      failures++;
    result = associate(bank, make_candidate(50, 1'b0), slot);
    if (result != ASSOC_ABSORBED)
      failures++;

    // Offsets are plain differences, with no wrap at the ends of the profile
    bank = empty_bank();
    bank[0].valid = 1'b1;
    bank[0].delay = 255;
    result = associate(bank, make_candidate(1, 1'b0), slot);
    if (result != ASSOC_BORN || slot != 1)
      failures++;

    // Full bank drops
    bank = empty_bank();
    for (int i = 0; i < TAPS; i++) begin
      bank[i].valid = 1'b1;
      bank[i].delay = 8 * i;
    end
    result = associate(bank, make_candidate(4, 1'b0), slot);
    if (result != ASSOC_DROPPED)
      failures++;

    // Peak rule and close flag on a hand-made profile
    for (int b = 0; b < BINS; b++) begin
      sample_i[b] = 0;
      sample_q[b] = 0;
    end
    sample_i[0]   = 10;
    sample_i[98]  = 30;
    sample_i[99]  = 5;
    sample_i[100] = 40;
    sample_i[200] = 20;
    sample_i[201] = 20;
    sample_q[255] = 7;
    find_candidates(sample_i, sample_q, 0, list);
    if (list.size() != 5)
      failures++;
    else begin
      if (list[0].bin != 0   || list[0].close)
        failures++;
      if (list[1].bin != 98  || !list[1].close)
        failures++;
      if (list[2].bin != 100 || list[2].close)
        failures++;
      if (list[3].bin != 200 || list[3].close)
        failures++;
      if (list[4].bin != 255 || list[4].close)
        failures++;
    end

    // Report of a context with taps but no power
    begin
      sums_t   sums;
      report_t report;
      sums.spow  = 0;
      sums.sd    = 0;
      sums.sdd   = 0;
      sums.sci   = 100;
      sums.scq   = 0;
      sums.first = 255;
      sums.taps  = 3;
      report = report_from_sums(5, sums);
      if (report.mean != 0 || report.spread != 0 || report.taps != 3 || report.first != 255)
        failures++;
      sums.spow = 1000;
      sums.sd   = 1000 * 40;
      sums.sdd  = 1000 * 40 * 40;
      report = report_from_sums(5, sums);
      if (report.mean != 40 * 256 || report.spread != 0)
        failures++;
      sums.spow = 2;
      sums.sd   = 10 + 20;
      sums.sdd  = 100 + 400;
      report = report_from_sums(5, sums);
      if (report.mean != 15 * 256 || report.spread != 5 * 256)
        failures++;
    end

    // CORDIC axes
    if (cordic_phase(0, 0) != 0)
      failures++;
    if (cordic_phase(1000000, 0) > 2 && cordic_phase(1000000, 0) < 'hFFFE)
      failures++;

    // Random vectors
    state = 64'sd20260101;
    worst = 0;
    for (int n = 0; n < random_vectors; n++) begin
      numerator   = test_random(state) & ((64'sd1 <<< 46) - 1);
      denominator = (test_random(state) & ((64'sd1 <<< 30) - 1)) + 1;
      quotient    = numerator / denominator;
      if (quotient * denominator > numerator || (quotient + 1) * denominator <= numerator)
        failures++;
      root = integer_sqrt(numerator);
      if (root * root > numerator || (root + 1) * (root + 1) <= numerator)
        failures++;

      x = sign_wrap(test_random(state), 26);
      y = sign_wrap(test_random(state), 26);
      if (n % 3 == 0) begin
        x = x >>> (test_random(state) % 14);
        y = y >>> (test_random(state) % 14);
      end
      if (x * x + y * y >= 64'sd1 <<< 24) begin
        angle          = $atan2(real'(y), real'(x)) * 32768.0 / pi;
        expected_phase = int'($floor(angle + 0.5));
        error          = ((cordic_phase(x, y) - expected_phase) % 65536 + 65536 + 32768) % 65536 - 32768;
        if (error < 0)
          error = -error;
        if (error > worst)
          worst = error;
      end
    end
    if (worst > 12) begin
      $display("model self-test: CORDIC error %0d against atan2", worst);
      failures++;
    end
    return failures;
  endfunction

endpackage
