// =========================================================================
//  trk_lane.sv                       lane control and memory sequencing
// =========================================================================

module trk_lane
  import trk_pkg::*;
#(
  parameter int LANE = 0,
  parameter int TAPS = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             core_rst,
  input  logic             test_mode,
  input  logic             scan_en,

  // Beats
  input  logic             beat_valid,
  input  trk_beat_t        beat,
  input  logic             beat_abandon,
  input  trk_cfg_t         beat_cfg,

  // Configuration
  input  logic             cfg_apply,
  input  logic             stats_clear,
  input  trk_cfg_t         cfg_active,

  // Admission
  output logic             lane_free,
  output logic [7:0]       busy_sets,

  // Sums
  output logic             sums_valid,
  output trk_sums_t        sums,
  input  logic             sums_ready,

  // Status
  output trk_lane_status_t status,

  // Memory test
  input  trk_mbist_op_t    mbist_op,
  output logic [3:0]       mbist_fail
);

  localparam logic [1:0] LANE_INDEX = 2'(LANE);
  localparam logic [5:0] LAST_SLOT  = 6'(TAPS - 1);

  // Above 32 taps the tap RAM holds TAPS words a set over two macros each
  localparam bit DEEP      = TAPS > 32;
  localparam int ADDR_BITS = DEEP ? 9 : 8;
  localparam int SET_WORDS = DEEP ? TAPS : 32;

  // Only the enables of the active configuration act in the lane
  logic unused_config;

  assign unused_config = ^{cfg_active.det_factor, cfg_active.fa_factor, cfg_active.gain_shift,
                           cfg_active.corr_shift, cfg_active.power_shift, cfg_active.nf_shift,
                           cfg_active.max_age};

  function automatic logic [ADDR_BITS-1:0] tap_addr(input logic [2:0] set, input logic [5:0] slot);
    return ADDR_BITS'(set) * ADDR_BITS'(SET_WORDS) + ADDR_BITS'(slot);
  endfunction

  // -----------------------------------------------------------------------
  //  Cycle stamp
  // -----------------------------------------------------------------------

  logic [7:0] now;

  always_ff @(posedge clk) begin
    if (rst)
      now <= 8'd0;
    else
      now <= now + 8'd1;
  end

  // -----------------------------------------------------------------------
  //  Unit connections
  // -----------------------------------------------------------------------

  // Peak detector
  logic        thr_strobe;
  logic [27:0] peak_fa_thr;
  logic        cand_valid;
  logic [1:0]  cand_kind;
  logic        cand_close;
  logic [7:0]  cand_bin;
  logic [7:0]  cand_stamp;
  logic        cand_pop;

  // Associator
  logic        load_valid;
  logic        load_bank;
  logic [5:0]  load_slot;
  logic [7:0]  load_delay;
  logic        load_tap_valid;
  logic [2:0]  load_age;
  logic        assoc_start;
  logic        assoc_bank;
  logic        assoc_busy;
  logic        assoc_done;
  logic        assoc_done_abandoned;
  logic        bank_rd_bank;
  logic [5:0]  bank_rd_slot;
  logic [7:0]  bank_rd_delay;
  logic        bank_rd_valid;
  logic [2:0]  bank_rd_age;
  logic        bank_rd_claimed;
  logic        bank_rd_born;
  logic        absorbed;
  logic        dropped;
  logic        match_sample;
  logic [3:0]  match_cycles;
  logic        wait_sample;
  logic [7:0]  wait_cycles;

  // Filter
  logic        filter_start;
  logic        filter_start_bank;
  logic [2:0]  filter_start_set;
  logic        filter_hold;
  logic        filter_busy;
  logic        filter_bank;
  logic [2:0]  filter_set;
  logic        filter_done;
  logic [3:0]  filter_gain_shift;
  logic [3:0]  filter_corr_shift;
  logic [3:0]  filter_power_shift;
  logic [2:0]  filter_max_age;
  logic [27:0] filter_fa_thr;
  logic        slot_read;
  logic [7:0]  sample_addr;
  logic [63:0] tap_word_a;
  logic [63:0] tap_word_b;
  logic [23:0] sample_word;
  logic        slot_write;
  logic [5:0]  write_slot;
  logic [63:0] write_word_a;
  logic [63:0] write_word_b;
  logic        update_sample;
  logic [7:0]  update_cycles;

  // -----------------------------------------------------------------------
  //  Profile in progress
  // -----------------------------------------------------------------------

  // Profile n takes buffer and bank n mod 2, abandoned profiles included
  logic next_index;
  logic write_index;
  logic in_profile;
  logic first_beat;
  logic last_beat;
  logic abandon;
  logic beat_index;
  logic beat_enabled;

  assign first_beat   = beat_valid & beat.first;
  assign last_beat    = beat_valid & beat.last;
  assign abandon      = beat_abandon & in_profile;
  assign beat_index   = beat.first ? next_index : write_index;
  assign beat_enabled = beat_cfg.ctx_enable[{beat.set, LANE_INDEX}];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_index  <= 1'b0;
      write_index <= 1'b0;
      in_profile  <= 1'b0;
    end else begin
      if (first_beat) begin
        next_index  <= ~next_index;
        write_index <= next_index;
      end
      if (first_beat)
        in_profile <= 1'b1;
      else if (last_beat | abandon)
        in_profile <= 1'b0;
    end
  end

  // -----------------------------------------------------------------------
  //  Profile state by buffer index
  // -----------------------------------------------------------------------

  logic [1:0]       profile_busy;
  logic [1:0]       profile_busy_next;
  logic [1:0][2:0]  profile_set;
  logic [1:0][2:0]  profile_set_next;
  logic [1:0]       profile_enabled;
  logic [1:0]       profile_fresh;
  logic [1:0]       profile_clears_fresh;
  logic [1:0]       profile_loaded;
  logic [1:0][3:0]  profile_gain_shift;
  logic [1:0][3:0]  profile_corr_shift;
  logic [1:0][3:0]  profile_power_shift;
  logic [1:0][2:0]  profile_max_age;
  logic [1:0][27:0] profile_fa_thr;
  logic             bank_loaded;
  logic             bank_loaded_index;
  logic [7:0]       fresh;

  // A profile admitted in the cycle of an application counts as admitted
  // before it, so its filter pass leaves a newly disabled context fresh.
  logic beat_disabled_now;

  assign beat_disabled_now = cfg_apply & ~cfg_active.ctx_enable[{beat.set, LANE_INDEX}];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      profile_busy_next[index] = profile_busy[index];
      profile_set_next[index]  = profile_set[index];
      if (first_beat && beat_index == 1'(index)) begin
        profile_busy_next[index] = 1'b1;
        profile_set_next[index]  = beat.set;
      end
      if ((last_beat | abandon) && write_index == 1'(index) && !profile_enabled[index])
        profile_busy_next[index] = 1'b0;
      if (assoc_done_abandoned && assoc_bank == 1'(index))
        profile_busy_next[index] = 1'b0;
      if (filter_done && filter_bank == 1'(index))
        profile_busy_next[index] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      profile_busy         <= '0;
      profile_set          <= '0;
      profile_enabled      <= '0;
      profile_fresh        <= '0;
      profile_clears_fresh <= '0;
      profile_loaded       <= '0;
    end else begin
      profile_busy <= profile_busy_next;
      profile_set  <= profile_set_next;
      for (int index = 0; index < 2; index++) begin
        if (first_beat && beat_index == 1'(index)) begin
          profile_enabled[index]      <= beat_enabled;
          profile_fresh[index]        <= fresh[beat.set];
          profile_clears_fresh[index] <= ~beat_disabled_now;
          profile_loaded[index]       <= 1'b0;
        end else begin
          if (cfg_apply && !cfg_active.ctx_enable[{profile_set[index], LANE_INDEX}])
            profile_clears_fresh[index] <= 1'b0;
          if (bank_loaded && bank_loaded_index == 1'(index))
            profile_loaded[index] <= 1'b1;
        end
      end
    end
  end

  // Settings of the profile for its filter pass
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (first_beat && beat_index == 1'(index)) begin
        profile_gain_shift[index]  <= beat_cfg.gain_shift;
        profile_corr_shift[index]  <= beat_cfg.corr_shift;
        profile_power_shift[index] <= beat_cfg.power_shift;
        profile_max_age[index]     <= beat_cfg.max_age;
      end
      if (thr_strobe && write_index == 1'(index))
        profile_fa_thr[index] <= peak_fa_thr;
    end
  end

  assign filter_gain_shift  = profile_gain_shift[filter_bank];
  assign filter_corr_shift  = profile_corr_shift[filter_bank];
  assign filter_power_shift = profile_power_shift[filter_bank];
  assign filter_max_age     = profile_max_age[filter_bank];
  assign filter_fa_thr      = profile_fa_thr[filter_bank];

  // -----------------------------------------------------------------------
  //  Fresh contexts
  // -----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '1;
    end else begin
      if (filter_done && profile_clears_fresh[filter_bank])
        fresh[filter_set] <= 1'b0;
      if (cfg_apply) begin
        for (int set = 0; set < NUM_SETS; set++) begin
          if (!cfg_active.ctx_enable[{3'(set), LANE_INDEX}])
            fresh[set] <= 1'b1;
        end
      end
    end
  end

  // -----------------------------------------------------------------------
  //  Admission flags
  // -----------------------------------------------------------------------

  logic       next_index_next;
  logic [7:0] busy_sets_next;

  assign next_index_next = first_beat ? ~next_index : next_index;

  always_comb begin
    busy_sets_next = '0;
    for (int index = 0; index < 2; index++) begin
      if (profile_busy_next[index])
        busy_sets_next[profile_set_next[index]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_free <= 1'b0;
      busy_sets <= '0;
    end else begin
      lane_free <= ~profile_busy_next[next_index_next];
      busy_sets <= busy_sets_next;
    end
  end

  // -----------------------------------------------------------------------
  //  Bank load
  // -----------------------------------------------------------------------

  // At most one load waits while another runs, since a third profile needs
  // the first one's association to have ended.
  logic [1:0] load_pending;
  logic       load_begin;
  logic       load_begin_index;
  logic       load_active;
  logic       load_index;
  logic [2:0] load_set;
  logic       load_fresh;
  logic [5:0] load_count;
  logic       load_step;
  logic       load_read;

  assign load_begin       = ~load_active & (|load_pending);
  assign load_begin_index = ~load_pending[0];

  // A fresh context loads every slot invalid without reading the macro
  assign load_step = load_active & (load_fresh | ~slot_write);
  assign load_read = load_step & ~load_fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= '0;
      load_active  <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (first_beat && beat_enabled && beat_index == 1'(index))
          load_pending[index] <= 1'b1;
        else if (load_begin && load_begin_index == 1'(index))
          load_pending[index] <= 1'b0;
      end
      if (load_begin)
        load_active <= 1'b1;
      else if (load_step && load_count == LAST_SLOT)
        load_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_begin) begin
      load_index <= load_begin_index;
      load_set   <= profile_set[load_begin_index];
      load_fresh <= profile_fresh[load_begin_index];
      load_count <= '0;
    end else if (load_step) begin
      load_count <= load_count + 6'd1;
    end
  end

  // Load data pipeline
  logic [2:1]      load_stage_valid;
  logic [2:1]      load_stage_last;
  logic [2:1][5:0] load_stage_slot;
  logic [2:1]      load_stage_index;
  logic [2:1]      load_stage_fresh;

  always_ff @(posedge clk) begin
    if (rst)
      load_stage_valid <= '0;
    else
      load_stage_valid <= {load_stage_valid[1], load_step};
  end

  always_ff @(posedge clk) begin
    load_stage_last  <= {load_stage_last[1], load_count == LAST_SLOT};
    load_stage_slot  <= {load_stage_slot[1], load_count};
    load_stage_index <= {load_stage_index[1], load_index};
    load_stage_fresh <= {load_stage_fresh[1], load_fresh};
  end

  assign load_valid     = load_stage_valid[2];
  assign load_bank      = load_stage_index[2];
  assign load_slot      = load_stage_slot[2];
  assign load_delay     = load_stage_fresh[2] ? 8'd0 : tap_word_a[7:0];
  assign load_tap_valid = ~load_stage_fresh[2] & tap_word_a[8];
  assign load_age       = load_stage_fresh[2] ? 3'd0 : tap_word_a[11:9];

  assign bank_loaded       = load_stage_valid[2] & load_stage_last[2];
  assign bank_loaded_index = load_stage_index[2];

  // The filter issues no new slot while a load that reads the macro waits
  // or runs.
  assign filter_hold = (load_active & ~load_fresh) | (|load_pending);

  // -----------------------------------------------------------------------
  //  Association order
  // -----------------------------------------------------------------------

  // Profiles in flight alternate in index, so a queue of two is its count
  // and the index at its head.
  logic [1:0] assoc_count;
  logic       assoc_head;
  logic       assoc_push;

  assign assoc_push  = first_beat & beat_enabled;
  assign assoc_start = ~assoc_busy & (assoc_count != 2'd0) & profile_loaded[assoc_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      assoc_count <= 2'd0;
      assoc_head  <= 1'b0;
      assoc_bank  <= 1'b0;
    end else begin
      if (assoc_push && !assoc_start)
        assoc_count <= assoc_count + 2'd1;
      else if (assoc_start && !assoc_push)
        assoc_count <= assoc_count - 2'd1;
      if (assoc_count == 2'd0 && assoc_push)
        assoc_head <= beat_index;
      else if (assoc_start)
        assoc_head <= ~assoc_head;
      if (assoc_start)
        assoc_bank <= assoc_head;
    end
  end

  // -----------------------------------------------------------------------
  //  Filter order
  // -----------------------------------------------------------------------

  logic [1:0] filter_count;
  logic       filter_head;
  logic       filter_push;

  assign filter_push       = assoc_done & ~assoc_done_abandoned;
  assign filter_start      = ~filter_busy & ~sums_valid & (filter_count != 2'd0);
  assign filter_start_bank = filter_head;
  assign filter_start_set  = profile_set[filter_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      filter_count <= 2'd0;
      filter_head  <= 1'b0;
    end else begin
      if (filter_push && !filter_start)
        filter_count <= filter_count + 2'd1;
      else if (filter_start && !filter_push)
        filter_count <= filter_count - 2'd1;
      if (filter_count == 2'd0 && filter_push)
        filter_head <= assoc_bank;
      else if (filter_start)
        filter_head <= ~filter_head;
    end
  end

  // -----------------------------------------------------------------------
  //  Memory test stages
  // -----------------------------------------------------------------------

  // The broadcast and the fail flags take one register each way between
  // the controller and the lane's collars. Both run on the core reset,
  // since the lane itself is held in reset during a test, and load only
  // around a test.
  trk_mbist_op_t mbist_stage;
  logic [3:0]    macro_fail;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mbist_stage <= '0;
      mbist_fail  <= '0;
    end else if (mbist_op.active | mbist_stage.active) begin
      mbist_stage <= mbist_op;
      mbist_fail  <= macro_fail;
    end
  end

  // -----------------------------------------------------------------------
  //  Tap RAM ports
  // -----------------------------------------------------------------------

  // Filter writes first, then loads, then filter reads
  logic                 tap_a_enable;
  logic                 tap_b_enable;
  logic                 tap_write;
  logic [ADDR_BITS-1:0] tap_a_addr;
  logic [ADDR_BITS-1:0] tap_b_addr;
  logic [ADDR_BITS-1:0] filter_read_addr;
  logic [ADDR_BITS-1:0] filter_write_addr;

  assign filter_read_addr  = tap_addr(filter_set, bank_rd_slot);
  assign filter_write_addr = tap_addr(filter_set, write_slot);
  assign tap_write         = slot_write;
  assign tap_a_enable      = slot_write | load_read | slot_read;
  assign tap_b_enable      = slot_write | slot_read;

  always_comb begin
    if (slot_write)
      tap_a_addr = filter_write_addr;
    else if (load_read)
      tap_a_addr = tap_addr(load_set, load_count);
    else
      tap_a_addr = filter_read_addr;
  end

  assign tap_b_addr = slot_write ? filter_write_addr : filter_read_addr;

  // Read data registers at the macros
  logic tap_a_read;
  logic tap_b_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_a_read <= 1'b0;
      tap_b_read <= 1'b0;
    end else begin
      tap_a_read <= tap_a_enable & ~tap_write;
      tap_b_read <= tap_b_enable & ~tap_write;
    end
  end

  if (DEEP) begin : g_deep

    logic [63:0] macro_a_low_rdata;
    logic [63:0] macro_a_high_rdata;
    logic [63:0] macro_b_low_rdata;
    logic [63:0] macro_b_high_rdata;
    logic [63:0] tap_a_low_data;
    logic [63:0] tap_a_high_data;
    logic [63:0] tap_b_low_data;
    logic [63:0] tap_b_high_data;
    logic [2:1]  tap_a_high_stage;
    logic [2:1]  tap_b_high_stage;
    logic        tap_a_low_fail;
    logic        tap_a_high_fail;
    logic        tap_b_low_fail;
    logic        tap_b_high_fail;

    // The two halves of each tap macro share its fail bit
    assign macro_fail[2] = tap_a_low_fail | tap_a_high_fail;
    assign macro_fail[3] = tap_b_low_fail | tap_b_high_fail;

    trk_sram_256x64 u_tap_a_low (
      .clk        (clk),
      .rst        (core_rst),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (tap_a_enable & ~tap_a_addr[8]),
      .write      (tap_write),
      .addr       (tap_a_addr[7:0]),
      .wdata      (write_word_a),
      .rdata      (macro_a_low_rdata),
      .mbist_op   (mbist_stage),
      .mbist_fail (tap_a_low_fail)
    );

    trk_sram_256x64 u_tap_a_high (
      .clk        (clk),
      .rst        (core_rst),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (tap_a_enable & tap_a_addr[8]),
      .write      (tap_write),
      .addr       (tap_a_addr[7:0]),
      .wdata      (write_word_a),
      .rdata      (macro_a_high_rdata),
      .mbist_op   (mbist_stage),
      .mbist_fail (tap_a_high_fail)
    );

    trk_sram_256x64 u_tap_b_low (
      .clk        (clk),
      .rst        (core_rst),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (tap_b_enable & ~tap_b_addr[8]),
      .write      (tap_write),
      .addr       (tap_b_addr[7:0]),
      .wdata      (write_word_b),
      .rdata      (macro_b_low_rdata),
      .mbist_op   (mbist_stage),
      .mbist_fail (tap_b_low_fail)
    );

    trk_sram_256x64 u_tap_b_high (
      .clk        (clk),
      .rst        (core_rst),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (tap_b_enable & tap_b_addr[8]),
      .write      (tap_write),
      .addr       (tap_b_addr[7:0]),
      .wdata      (write_word_b),
      .rdata      (macro_b_high_rdata),
      .mbist_op   (mbist_stage),
      .mbist_fail (tap_b_high_fail)
    );

    always_ff @(posedge clk) begin
      tap_a_high_stage <= {tap_a_high_stage[1], tap_a_addr[8]};
      tap_b_high_stage <= {tap_b_high_stage[1], tap_b_addr[8]};
    end

    always_ff @(posedge clk) begin
      if (tap_a_read && !tap_a_high_stage[1])
        tap_a_low_data <= macro_a_low_rdata;
      if (tap_a_read && tap_a_high_stage[1])
        tap_a_high_data <= macro_a_high_rdata;
      if (tap_b_read && !tap_b_high_stage[1])
        tap_b_low_data <= macro_b_low_rdata;
      if (tap_b_read && tap_b_high_stage[1])
        tap_b_high_data <= macro_b_high_rdata;
    end

    assign tap_word_a = tap_a_high_stage[2] ? tap_a_high_data : tap_a_low_data;
    assign tap_word_b = tap_b_high_stage[2] ? tap_b_high_data : tap_b_low_data;

  end else begin : g_shallow

    logic [63:0] macro_a_rdata;
    logic [63:0] macro_b_rdata;
    logic [63:0] tap_a_data;
    logic [63:0] tap_b_data;

    trk_sram_256x64 u_tap_a (
      .clk        (clk),
      .rst        (core_rst),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (tap_a_enable),
      .write      (tap_write),
      .addr       (tap_a_addr),
      .wdata      (write_word_a),
      .rdata      (macro_a_rdata),
      .mbist_op   (mbist_stage),
      .mbist_fail (macro_fail[2])
    );

    trk_sram_256x64 u_tap_b (
      .clk        (clk),
      .rst        (core_rst),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (tap_b_enable),
      .write      (tap_write),
      .addr       (tap_b_addr),
      .wdata      (write_word_b),
      .rdata      (macro_b_rdata),
      .mbist_op   (mbist_stage),
      .mbist_fail (macro_fail[3])
    );

    always_ff @(posedge clk) begin
      if (tap_a_read)
        tap_a_data <= macro_a_rdata;
      if (tap_b_read)
        tap_b_data <= macro_b_rdata;
    end

    assign tap_word_a = tap_a_data;
    assign tap_word_b = tap_b_data;

  end

  // -----------------------------------------------------------------------
  //  Profile buffers
  // -----------------------------------------------------------------------

  // Beat register
  logic        buffer_write;
  logic        buffer_write_index;
  logic [7:0]  buffer_write_addr;
  logic [23:0] buffer_write_data;

  always_ff @(posedge clk) begin
    if (rst)
      buffer_write <= 1'b0;
    else
      buffer_write <= beat_valid;
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      buffer_write_index <= beat_index;
      buffer_write_addr  <= beat.bin;
      buffer_write_data  <= {beat.sample_q, beat.sample_i};
    end
  end

  logic [1:0]       buffer_read;
  logic [1:0][23:0] sample_data;

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic        enable;
    logic        write;
    logic [31:0] rdata;

    assign write = buffer_write & (buffer_write_index == 1'(index));
    assign enable = write | (slot_read & (filter_bank == 1'(index)));

    trk_sram_256x32 u_buffer (
      .clk        (clk),
      .rst        (core_rst),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .addr       (write ? buffer_write_addr : sample_addr),
      .wdata      ({8'd0, buffer_write_data}),
      .rdata      (rdata),
      .mbist_op   (mbist_stage),
      .mbist_fail (macro_fail[index])
    );

    always_ff @(posedge clk) begin
      if (rst)
        buffer_read[index] <= 1'b0;
      else
        buffer_read[index] <= enable & ~write;
    end

    always_ff @(posedge clk) begin
      if (buffer_read[index])
        sample_data[index] <= rdata[23:0];
    end

    logic unused_rdata;

    assign unused_rdata = ^rdata[31:24];
  end

  assign sample_word = sample_data[filter_bank];

  // -----------------------------------------------------------------------
  //  Units
  // -----------------------------------------------------------------------

  trk_peak #(
    .LANE (LANE)
  ) u_peak (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .now          (now),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .beat_abandon (beat_abandon),
    .beat_cfg     (beat_cfg),
    .fresh        (fresh),
    .thr_strobe   (thr_strobe),
    .fa_thr       (peak_fa_thr),
    .cand_valid   (cand_valid),
    .cand_kind    (cand_kind),
    .cand_close   (cand_close),
    .cand_bin     (cand_bin),
    .cand_stamp   (cand_stamp),
    .cand_pop     (cand_pop)
  );

  trk_assoc #(
    .TAPS (TAPS)
  ) u_assoc (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .now            (now),
    .load_valid     (load_valid),
    .load_bank      (load_bank),
    .load_slot      (load_slot),
    .load_delay     (load_delay),
    .load_tap_valid (load_tap_valid),
    .load_age       (load_age),
    .start          (assoc_start),
    .start_bank     (assoc_head),
    .busy           (assoc_busy),
    .done           (assoc_done),
    .done_abandoned (assoc_done_abandoned),
    .cand_valid     (cand_valid),
    .cand_kind      (cand_kind),
    .cand_close     (cand_close),
    .cand_bin       (cand_bin),
    .cand_stamp     (cand_stamp),
    .cand_pop       (cand_pop),
    .rd_bank        (bank_rd_bank),
    .rd_slot        (bank_rd_slot),
    .rd_delay       (bank_rd_delay),
    .rd_valid       (bank_rd_valid),
    .rd_age         (bank_rd_age),
    .rd_claimed     (bank_rd_claimed),
    .rd_born        (bank_rd_born),
    .absorbed       (absorbed),
    .dropped        (dropped),
    .match_sample   (match_sample),
    .match_cycles   (match_cycles),
    .wait_sample    (wait_sample),
    .wait_cycles    (wait_cycles)
  );

  trk_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .now           (now),
    .start         (filter_start),
    .start_bank    (filter_start_bank),
    .start_set     (filter_start_set),
    .hold          (filter_hold),
    .busy          (filter_busy),
    .pass_bank     (filter_bank),
    .pass_set      (filter_set),
    .done          (filter_done),
    .gain_shift    (filter_gain_shift),
    .corr_shift    (filter_corr_shift),
    .power_shift   (filter_power_shift),
    .max_age       (filter_max_age),
    .fa_thr        (filter_fa_thr),
    .rd_bank       (bank_rd_bank),
    .rd_slot       (bank_rd_slot),
    .rd_delay      (bank_rd_delay),
    .rd_valid      (bank_rd_valid),
    .rd_age        (bank_rd_age),
    .rd_claimed    (bank_rd_claimed),
    .rd_born       (bank_rd_born),
    .slot_read     (slot_read),
    .sample_addr   (sample_addr),
    .tap_fields_a  (tap_word_a[63:12]),
    .tap_word_b    (tap_word_b),
    .sample_word   (sample_word),
    .slot_write    (slot_write),
    .write_slot    (write_slot),
    .write_word_a  (write_word_a),
    .write_word_b  (write_word_b),
    .update_sample (update_sample),
    .update_cycles (update_cycles),
    .sums_valid    (sums_valid),
    .sums          (sums),
    .sums_ready    (sums_ready)
  );

  // -----------------------------------------------------------------------
  //  Counters and monitors
  // -----------------------------------------------------------------------

  // The counters keep their counts through a memory test
  always_ff @(posedge clk) begin
    if (core_rst || stats_clear) begin
      status <= '0;
    end else begin
      if (absorbed && status.absorbed != 16'hFFFF)
        status.absorbed <= status.absorbed + 16'd1;
      if (dropped && status.dropped != 16'hFFFF)
        status.dropped <= status.dropped + 16'd1;
      if (match_sample && {4'd0, match_cycles} > status.mon_match)
        status.mon_match <= {4'd0, match_cycles};
      if (update_sample && update_cycles > status.mon_update)
        status.mon_update <= update_cycles;
      if (wait_sample && wait_cycles > status.mon_wait)
        status.mon_wait <= wait_cycles;
    end
  end

  // -----------------------------------------------------------------------
  //  Assertions
  // -----------------------------------------------------------------------

  // Checks start eight cycles in, when the synchronized core reset has
  // acted on a random start state.

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (match_sample |-> match_cycles == 4'd2))
    else $error("trk_lane %0d: match latency of %0d cycles, expected 2", LANE, match_cycles);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (update_sample |-> update_cycles <= 8'd10))
    else $error("trk_lane %0d: update latency of %0d cycles, bound 10", LANE, update_cycles);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> ($onehot0({slot_write, load_read, slot_read})))
    else $error("trk_lane %0d: tap macro A requested twice in one cycle", LANE);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   $past(1'b1, 8) |-> (slot_read |-> !(buffer_write && buffer_write_index == filter_bank)))
    else $error("trk_lane %0d: profile buffer read and written in one cycle", LANE);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (first_beat |-> !profile_busy[next_index]))
    else $error("trk_lane %0d: first beat without a free buffer and bank", LANE);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (first_beat |-> !busy_sets[beat.set]))
    else $error("trk_lane %0d: first beat of a set still in the lane", LANE);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (!(&load_pending)))
    else $error("trk_lane %0d: two bank loads waiting", LANE);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (assoc_push |-> assoc_count != 2'd2 || assoc_start))
    else $error("trk_lane %0d: association queue overflow", LANE);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (filter_push |-> filter_count != 2'd2 || filter_start))
    else $error("trk_lane %0d: filter queue overflow", LANE);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (assoc_start |-> profile_busy[assoc_head] && profile_enabled[assoc_head]))
    else $error("trk_lane %0d: association of a profile not in the lane", LANE);

endmodule
