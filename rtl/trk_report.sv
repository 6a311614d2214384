// =========================================================================
//  trk_report.sv                     report unit, results and output FIFO
// =========================================================================

module trk_report
  import trk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      core_rst,
  input  logic                      scan_en,

  // Lane sums
  input  logic      [NUM_LANES-1:0] sums_valid,
  input  trk_sums_t [NUM_LANES-1:0] sums,
  output logic      [NUM_LANES-1:0] sums_ready,

  // Report output
  output logic                      rpt_valid,
  input  logic                      rpt_ready,
  output logic      [4:0]           rpt_ctx,
  output logic      [15:0]          rpt_doppler,
  output logic      [15:0]          rpt_delay_mean,
  output logic      [15:0]          rpt_delay_spread,
  output logic      [7:0]           rpt_first,
  output logic      [5:0]           rpt_taps,

  // Status
  input  logic                      stats_clear,
  output logic      [15:0]          report_count
);

  localparam int LANE_BITS = $clog2(NUM_LANES);

  typedef struct packed {
    logic [4:0]  ctx;
    logic [15:0] doppler;
    logic [15:0] mean;
    logic [15:0] spread;
    logic [7:0]  first;
    logic [5:0]  taps;
  } report_t;

  // -----------------------------------------------------------------------
  //  Lane holding registers
  // -----------------------------------------------------------------------

  trk_sums_t [NUM_LANES-1:0] held;
  logic      [NUM_LANES-1:0] held_full;
  logic      [NUM_LANES-1:0] held_next;
  logic      [NUM_LANES-1:0] load;
  logic      [NUM_LANES-1:0] take;

  assign load      = sums_valid & sums_ready;
  assign held_next = (held_full & ~take) | load;

  // Flags
  // They run on the free clock, so that sums_valid stays out of the enable
  // of the unit's clock gate. sums_ready comes straight from a register,
  // so the long wires to the far lanes carry no logic. It can be high in
  // the first cycle of a reset, and sums taken then are dropped, as the
  // lanes drop theirs.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_full  <= '0;
      sums_ready <= '0;
    end else begin
      held_full  <= held_next;
      sums_ready <= ~held_next;
    end
  end

  // Sums, clocked only when taken
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_hold
    logic      hold_clk;
    trk_sums_t lane_sums;

    trk_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load[lane] | rst),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      lane_sums <= sums[lane];
    end

    assign held[lane] = lane_sums;
  end

  // -----------------------------------------------------------------------
  //  Clock gate
  // -----------------------------------------------------------------------

  logic gated_clk;
  logic gate_enable;
  logic stage1_full;
  logic stage2_full;

  // The clear opens the gate for the report count. Every other register
  // behind it holds its value while the unit is idle.
  assign gate_enable = stage1_full || stage2_full || (|held_full) || rpt_valid || rst || stats_clear;

  trk_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // -----------------------------------------------------------------------
  //  Lane arbitration
  // -----------------------------------------------------------------------

  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] chosen_lane;
  logic [LANE_BITS-1:0] candidate;
  logic [NUM_LANES-1:0] grant;
  logic                 stage1_free;
  logic                 accept;
  trk_sums_t            chosen;

  // Round robin from the lane after the one served last
  // The scan runs from the farthest lane to the nearest, and the last hit
  // wins.
  always_comb begin
    grant       = '0;
    chosen_lane = last_lane;
    for (int offset = NUM_LANES; offset >= 1; offset--) begin
      candidate = last_lane + LANE_BITS'(offset);
      if (held_full[candidate]) begin
        grant            = '0;
        grant[candidate] = 1'b1;
        chosen_lane      = candidate;
      end
    end
  end

  assign accept = (|grant) && stage1_free && !rst;
  assign take   = accept ? grant : '0;
  assign chosen = held[chosen_lane];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      last_lane <= LANE_BITS'(NUM_LANES - 1);
    end else if (accept) begin
      last_lane <= chosen_lane;
    end
  end

  // -----------------------------------------------------------------------
  //  Stage 1, divisions and Doppler
  // -----------------------------------------------------------------------

  logic [29:0] spow;
  logic [4:0]  stage1_ctx;
  logic [7:0]  stage1_first;
  logic [5:0]  stage1_taps;
  logic        mean_busy;
  logic [15:0] mean;
  logic        msq_busy;
  logic [31:0] msq;
  logic        cordic_busy;
  logic [15:0] phase;
  logic        square_start;
  logic        square_started;
  logic        square_busy;
  logic [31:0] mean_square;
  logic        stage1_done;
  logic        handoff;
  logic        stage2_free;

  // Context registers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage1_full    <= 1'b0;
      square_started <= 1'b0;
    end else if (accept) begin
      stage1_full    <= 1'b1;
      square_started <= 1'b0;
    end else begin
      if (handoff) begin
        stage1_full <= 1'b0;
      end
      if (square_start) begin
        square_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      spow         <= chosen.spow;
      stage1_ctx   <= {chosen.set, chosen_lane};
      stage1_first <= chosen.first;
      stage1_taps  <= chosen.taps;
    end
  end

  // Mean, floor((sd << 8) / spow)
  trk_report_divider #(
    .DIVISOR_WIDTH  (30),
    .QUOTIENT_WIDTH (16)
  ) u_mean_divider (
    .clk          (gated_clk),
    .rst          (rst),
    .start        (accept),
    .remainder_in (chosen.sd[37:8]),
    .dividend_in  ({chosen.sd[7:0], 8'h00}),
    .divisor      (spow),
    .busy         (mean_busy),
    .quotient     (mean)
  );

  // Mean square, floor((sdd << 16) / spow)
  trk_report_divider #(
    .DIVISOR_WIDTH  (30),
    .QUOTIENT_WIDTH (32)
  ) u_msq_divider (
    .clk          (gated_clk),
    .rst          (rst),
    .start        (accept),
    .remainder_in (chosen.sdd[45:16]),
    .dividend_in  ({chosen.sdd[15:0], 16'h0000}),
    .divisor      (spow),
    .busy         (msq_busy),
    .quotient     (msq)
  );

  // Square of the mean, while the mean square divides
  assign square_start = stage1_full && !mean_busy && !square_started;

  trk_report_square u_square (
    .clk    (gated_clk),
    .rst    (rst),
    .start  (square_start),
    .value  (mean),
    .busy   (square_busy),
    .square (mean_square)
  );

  // Doppler phase
  trk_report_cordic u_cordic (
    .clk   (gated_clk),
    .rst   (rst),
    .start (accept),
    .x_in  (chosen.sci),
    .y_in  (chosen.scq),
    .busy  (cordic_busy),
    .phase (phase)
  );

  assign stage1_done = stage1_full && square_started && !square_busy && !msq_busy && !cordic_busy;
  assign handoff     = stage1_done && stage2_free;
  assign stage1_free = !stage1_full || handoff;

  // -----------------------------------------------------------------------
  //  Stage 2, spread
  // -----------------------------------------------------------------------

  logic        power_zero;
  logic [32:0] variance;
  logic [31:0] radicand;
  logic [15:0] stage2_mean;
  logic [15:0] stage2_phase;
  logic [4:0]  stage2_ctx;
  logic [7:0]  stage2_first;
  logic [5:0]  stage2_taps;
  logic        sqrt_busy;
  logic [15:0] spread;
  logic        push;
  logic        fifo_full;

  // A zero power sum gives zero mean and spread, whatever the dividers
  // returned.
  assign power_zero = (spow == '0);
  assign variance   = {1'b0, msq} - {1'b0, mean_square};
  assign radicand   = (power_zero || variance[32]) ? 32'd0 : variance[31:0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage2_full <= 1'b0;
    end else if (handoff) begin
      stage2_full <= 1'b1;
    end else if (push) begin
      stage2_full <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (handoff) begin
      stage2_mean  <= power_zero ? 16'd0 : mean;
      stage2_phase <= phase;
      stage2_ctx   <= stage1_ctx;
      stage2_first <= stage1_first;
      stage2_taps  <= stage1_taps;
    end
  end

  trk_report_sqrt u_sqrt (
    .clk         (gated_clk),
    .rst         (rst),
    .start       (handoff),
    .radicand_in (radicand),
    .busy        (sqrt_busy),
    .root        (spread)
  );

  // The FIFO takes a result only when it has room, so rpt_ready never
  // reaches the stages.
  assign push        = stage2_full && !sqrt_busy && !fifo_full;
  assign stage2_free = !stage2_full || push;

  // -----------------------------------------------------------------------
  //  Report FIFO
  // -----------------------------------------------------------------------

  report_t result;
  report_t head;

  assign result = '{
    ctx:     stage2_ctx,
    doppler: stage2_phase,
    mean:    stage2_mean,
    spread:  spread,
    first:   stage2_first,
    taps:    stage2_taps
  };

  trk_report_fifo #(
    .WIDTH ($bits(report_t)),
    .DEPTH (4)
  ) u_fifo (
    .clk       (gated_clk),
    .rst       (rst),
    .push      (push),
    .push_data (result),
    .full      (fifo_full),
    .valid     (rpt_valid),
    .ready     (rpt_ready),
    .data      (head)
  );

  assign rpt_ctx          = head.ctx;
  assign rpt_doppler      = head.doppler;
  assign rpt_delay_mean   = head.mean;
  assign rpt_delay_spread = head.spread;
  assign rpt_first        = head.first;
  assign rpt_taps         = head.taps;

  // Transferred reports, held at 0xFFFF and kept through a memory test
  logic [15:0] count_next;

  assign count_next = (report_count == 16'hFFFF) ? report_count : report_count + 1'b1;

  always_ff @(posedge gated_clk) begin
    if (core_rst || stats_clear) begin
      report_count <= '0;
    end else if (rpt_valid && rpt_ready) begin
      report_count <= count_next;
    end
  end

  // -----------------------------------------------------------------------
  //  Assertions
  // -----------------------------------------------------------------------

  // Checks start eight cycles in, when the synchronized core reset has
  // acted on a random start state.

  // Delays of at most 255 keep sd below 256 spow and sdd below 65536 spow,
  // which the quotient widths rely on.
  mean_in_range : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(1'b1, 8) |-> (accept && (chosen.spow != '0) |-> (chosen.sd[37:8] < chosen.spow)))
    else $error("report: sd of lane %0d out of range", chosen_lane);

  msq_in_range : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(1'b1, 8) |-> (accept && (chosen.spow != '0) |-> (chosen.sdd[45:16] < chosen.spow)))
    else $error("report: sdd of lane %0d out of range", chosen_lane);

endmodule
