// =========================================================================
//  trk_distributor.sv                profile checks, admission, lane pipeline
// =========================================================================

module trk_distributor
  import trk_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    core_rst,

  // Profile input
  input  logic                                    prof_valid,
  output logic                                    prof_ready,
  input  logic      [95:0]                        prof_data,
  input  logic      [2:0]                         prof_set,
  input  logic      [7:0]                         prof_bin,

  // Configuration and lane state
  input  trk_cfg_t                                cfg_active,
  input  logic      [NUM_LANES-1:0]               lane_free,
  input  logic      [NUM_LANES-1:0][NUM_SETS-1:0] lane_busy_sets,

  // Lane beats
  output logic      [NUM_LANES-1:0]               beat_valid,
  output trk_beat_t [NUM_LANES-1:0]               beat,
  output logic      [NUM_LANES-1:0]               beat_abandon,
  output trk_cfg_t  [NUM_LANES-1:0]               beat_cfg,

  input  logic                                    stats_clear,
  output logic      [15:0]                        error_count
);

  // The lane flags reach the admission check through the lane's own
  // register, the extra stage of lanes 2 and 3 and the local register
  // below, so a first beat waits this many cycles after every admission
  // or abandon to see them settled.
  localparam logic [2:0] HOLDOFF_CYCLES = 3'd7;
  localparam logic [7:0] LAST_BIN       = 8'(NUM_BINS - 1);

  typedef struct packed {
    logic [95:0] data;
    logic [2:0]  set;
    logic [7:0]  bin;
  } input_beat_t;

  // -----------------------------------------------------------------------
  //  Pin and skid registers
  // -----------------------------------------------------------------------

  // The pin register loads whenever prof_ready is high. The skid register
  // keeps a stalled beat while the one behind it lands in the pin register,
  // and loads only from a valid pin register.
  input_beat_t pin_beat;
  logic        pin_valid;
  input_beat_t skid_beat;
  logic        skid_valid;

  input_beat_t head;
  logic        head_valid;
  logic        take;
  logic        pin_valid_kept;
  logic        skid_valid_next;

  assign head       = skid_valid ? skid_beat : pin_beat;
  assign head_valid = skid_valid | pin_valid;

  always_comb begin
    pin_valid_kept  = pin_valid & ~(take & ~skid_valid);
    skid_valid_next = skid_valid ? ~take : (pin_valid & ~take & prof_ready);
  end

  always_ff @(posedge clk) begin
    if (prof_ready) begin
      pin_beat.data <= prof_data;
      pin_beat.set  <= prof_set;
      pin_beat.bin  <= prof_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid & prof_ready & pin_valid)
      skid_beat <= pin_beat;
  end

  // prof_ready ignores prof_valid and counts a beat as arriving whenever
  // it was high, to keep the pin input off the ready path.
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid  <= 1'b0;
      skid_valid <= 1'b0;
      prof_ready <= 1'b0;
    end
    else begin
      pin_valid  <= prof_ready ? prof_valid : pin_valid_kept;
      skid_valid <= skid_valid_next;
      prof_ready <= ~(skid_valid_next & (prof_ready | pin_valid_kept));
    end
  end

  // -----------------------------------------------------------------------
  //  Lane flags
  // -----------------------------------------------------------------------

  logic [NUM_LANES-1:0]               lane_free_q;
  logic [NUM_LANES-1:0][NUM_SETS-1:0] lane_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_free_q <= '0;
      lane_busy_q <= '0;
    end
    else begin
      lane_free_q <= lane_free;
      lane_busy_q <= lane_busy_sets;
    end
  end

  // -----------------------------------------------------------------------
  //  Profile checks
  // -----------------------------------------------------------------------

  logic                 in_profile;
  logic [2:0]           profile_set;
  logic [7:0]           expected_bin;
  logic [2:0]           holdoff;
  logic [NUM_LANES-1:0] set_busy;
  logic                 lanes_ready;
  logic                 pass;
  logic                 discard;
  logic                 abandon;
  logic                 admit;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++)
      set_busy[lane] = lane_busy_q[lane][head.set];
  end

  assign lanes_ready = (&lane_free_q) & ~(|set_busy) & (holdoff == 3'd0);

  always_comb begin
    pass    = 1'b0;
    discard = 1'b0;
    abandon = 1'b0;
    if (head_valid) begin
      if (in_profile) begin
        if (head.bin == expected_bin && head.set == profile_set)
          pass = 1'b1;
        else
          abandon = 1'b1;
      end
      else if (head.bin != 8'd0)
        discard = 1'b1;
      else if (lanes_ready)
        pass = 1'b1;
    end
  end

  assign admit = pass & ~in_profile;
  assign take  = pass | discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_profile   <= 1'b0;
      expected_bin <= 8'd0;
      profile_set  <= 3'd0;
    end
    else if (abandon)
      in_profile <= 1'b0;
    else if (pass) begin
      in_profile   <= (head.bin != LAST_BIN);
      expected_bin <= head.bin + 8'd1;
      profile_set  <= head.set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      holdoff <= 3'd0;
    else if (admit | abandon)
      holdoff <= HOLDOFF_CYCLES;
    else if (holdoff != 3'd0)
      holdoff <= holdoff - 3'd1;
  end

  // Error counter, kept through a memory test
  always_ff @(posedge clk) begin
    if (core_rst || stats_clear)
      error_count <= 16'd0;
    else if ((discard | abandon) && error_count != 16'hFFFF)
      error_count <= error_count + 16'd1;
  end

  // -----------------------------------------------------------------------
  //  Output register, lanes 0 and 1
  // -----------------------------------------------------------------------

  logic        near_valid;
  logic        near_abandon;
  logic        near_first;
  logic        near_last;
  logic [2:0]  near_set;
  logic [7:0]  near_bin;
  logic [95:0] near_data;
  trk_cfg_t    near_cfg;

  always_ff @(posedge clk) begin
    if (rst) begin
      near_valid   <= 1'b0;
      near_abandon <= 1'b0;
      near_first   <= 1'b0;
      near_last    <= 1'b0;
      near_cfg     <= '0;
    end
    else begin
      near_valid   <= pass;
      near_abandon <= abandon;
      near_first   <= admit;
      near_last    <= pass & (head.bin == LAST_BIN);
      if (admit)
        near_cfg <= cfg_active;
    end
  end

  // Beat fields load only with a beat or an abandon, which are the only
  // cycles in which a lane reads them
  always_ff @(posedge clk) begin
    if (pass || abandon) begin
      near_set  <= head.set;
      near_bin  <= head.bin;
      near_data <= head.data;
    end
  end

  // -----------------------------------------------------------------------
  //  Extra stage, lanes 2 and 3
  // -----------------------------------------------------------------------

  logic        far_valid;
  logic        far_abandon;
  logic        far_first;
  logic        far_last;
  logic [2:0]  far_set;
  logic [7:0]  far_bin;
  logic [47:0] far_data;
  trk_cfg_t    far_cfg;

  always_ff @(posedge clk) begin
    if (rst) begin
      far_valid   <= 1'b0;
      far_abandon <= 1'b0;
      far_first   <= 1'b0;
      far_last    <= 1'b0;
      far_cfg     <= '0;
    end
    else begin
      far_valid   <= near_valid;
      far_abandon <= near_abandon;
      far_first   <= near_first;
      far_last    <= near_last;
      // near_cfg changes only at an admission, which near_first marks
      if (near_first)
        far_cfg <= near_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (near_valid || near_abandon) begin
      far_set  <= near_set;
      far_bin  <= near_bin;
      far_data <= near_data[95:48];
    end
  end

  // -----------------------------------------------------------------------
  //  Lane outputs
  // -----------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      beat_valid[lane]      = near_valid;
      beat_abandon[lane]    = near_abandon;
      beat_cfg[lane]        = near_cfg;
      beat[lane].first      = near_first;
      beat[lane].last       = near_last;
      beat[lane].set        = near_set;
      beat[lane].bin        = near_bin;
      beat[lane].sample_i   = near_data[24*lane +: 12];
      beat[lane].sample_q   = near_data[24*lane+12 +: 12];
    end
    for (int lane = 2; lane < NUM_LANES; lane++) begin
      beat_valid[lane]      = far_valid;
      beat_abandon[lane]    = far_abandon;
      beat_cfg[lane]        = far_cfg;
      beat[lane].first      = far_first;
      beat[lane].last       = far_last;
      beat[lane].set        = far_set;
      beat[lane].bin        = far_bin;
      beat[lane].sample_i   = far_data[24*(lane-2) +: 12];
      beat[lane].sample_q   = far_data[24*(lane-2)+12 +: 12];
    end
  end

  // -----------------------------------------------------------------------
  //  Assertions
  // -----------------------------------------------------------------------

  // Checks start eight cycles in, when the synchronized core reset has
  // acted on a random start state.

  // Skid capacity
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (!(skid_valid && pin_valid && prof_ready)))
    else $error("trk_distributor: pin register overwritten while the skid register is full");

  // Beat and abandon apart
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (!(near_valid && near_abandon)))
    else $error("trk_distributor: beat and abandon in one cycle");

  // A lane beat is a beat that passed the profile checks, also right after reset
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (near_valid |-> $past(pass)))
    else $error("trk_distributor: beat to lanes 0 and 1 without a passed beat");

  // Configuration of lanes 2 and 3, loaded at admissions only
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (far_cfg == $past(near_cfg)))
    else $error("trk_distributor: far_cfg lags near_cfg by more than one cycle");

endmodule
