// =========================================================================
//  trk_mbist.sv                      March C- memory test controller
// =========================================================================

module trk_mbist
  import trk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Start from the register slave
  input  logic                  start,
  input  logic [1:0]            skip,

  // Broadcast to the lanes, and the collars' fail flags back from them
  output trk_mbist_op_t         op,
  input  logic [NUM_MACROS-1:0] fail,

  output trk_mbist_result_t     result
);

  // A collar's fail flag reaches this controller four cycles after the
  // read left the op register: lane stage, macro, compare, lane stage.
  localparam int RETURN_STAGES = 4;

  // The last read's flag is back after the return stages; the collars then
  // release the macros before the lanes leave their reset.
  localparam logic [2:0] DRAIN_CYCLES   = 3'd6;
  localparam logic [2:0] RELEASE_CYCLES = 3'd3;

  localparam logic [1:0] PHASE_IDLE    = 2'd0;
  localparam logic [1:0] PHASE_RUN     = 2'd1;
  localparam logic [1:0] PHASE_DRAIN   = 2'd2;
  localparam logic [1:0] PHASE_RELEASE = 2'd3;

  // -----------------------------------------------------------------------
  //  Sequence
  // -----------------------------------------------------------------------

  logic [1:0] phase;
  logic [2:0] count;
  logic [1:0] skip_q;
  logic       group;
  logic       background;
  logic [2:0] element;
  logic [7:0] addr;
  logic       second;

  logic       two_ops;
  logic       descending;
  logic       last_addr;
  logic       next_descending;
  logic       op_write;
  logic       op_value;

  // Elements 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  assign two_ops         = (element != 3'd0) && (element != 3'd5);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign last_addr       = descending ? (addr == 8'd0) : (addr == 8'd255);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign op_write        = (element == 3'd0) || second;
  assign op_value        = second ? ((element == 3'd1) || (element == 3'd3))
                                  : ((element == 3'd2) || (element == 3'd4));

  always_ff @(posedge clk) begin
    if (rst) begin
      phase   <= PHASE_IDLE;
      count   <= 3'd0;
      skip_q  <= 2'd0;
      group   <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      addr    <= 8'd0;
      second  <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            skip_q  <= skip;
            group   <= skip[0];
            background <= 1'b0;
            element <= 3'd0;
            addr    <= 8'd0;
            second  <= 1'b0;
            count   <= DRAIN_CYCLES;
            phase   <= (&skip) ? PHASE_DRAIN : PHASE_RUN;
          end
        end

        PHASE_RUN: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_addr) begin
              addr <= descending ? addr - 8'd1 : addr + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              addr    <= next_descending ? 8'd255 : 8'd0;
            end else begin
              element <= 3'd0;
              addr    <= 8'd0;
              background <= ~background;
              if (background) begin
                if (!group && !skip_q[1])
                  group <= 1'b1;
                else
                  phase <= PHASE_DRAIN;
              end
            end
          end
        end

        PHASE_DRAIN: begin
          if (count == 3'd1) begin
            count <= RELEASE_CYCLES;
            phase <= PHASE_RELEASE;
          end else begin
            count <= count - 3'd1;
          end
        end

        default: begin
          if (count == 3'd1)
            phase <= PHASE_IDLE;
          else
            count <= count - 3'd1;
        end
      endcase
    end
  end

  // -----------------------------------------------------------------------
  //  Broadcast
  // -----------------------------------------------------------------------

  trk_mbist_op_t op_next;
  logic [2:0]    op_element;

  always_comb begin
    op_next         = '0;
    op_next.active  = (phase != PHASE_IDLE && phase != PHASE_RELEASE) || (phase == PHASE_IDLE && start);
    op_next.clear   = phase == PHASE_IDLE && start;
    op_next.group   = group;
    op_next.access  = phase == PHASE_RUN;
    op_next.write   = op_write;
    op_next.value   = op_value;
    op_next.background = background;
    op_next.addr    = addr;
  end

  // The broadcast and the fail pipeline load only while a test runs
  logic running;

  assign running = phase != PHASE_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      op         <= '0;
      op_element <= 3'd0;
    end else if (running | start) begin
      op         <= op_next;
      op_element <= element;
    end
  end

  // -----------------------------------------------------------------------
  //  Fail flags
  // -----------------------------------------------------------------------

  typedef struct packed {
    logic       read;
    logic [7:0] addr;
    logic [2:0] element;
    logic       background;
  } read_info_t;

  read_info_t [RETURN_STAGES-1:0] info;
  logic       [NUM_MACROS-1:0]    fail_seen;
  logic       [NUM_MACROS-1:0]    fail_new;
  logic                           returned;
  logic       [3:0]               lowest;

  always_ff @(posedge clk) begin
    if (rst) begin
      info      <= '0;
      fail_seen <= '0;
    end else if (running) begin
      info[0].read    <= op.active & op.access & ~op.write;
      info[0].addr    <= op.addr;
      info[0].element <= op_element;
      info[0].background <= op.background;
      for (int stage = 1; stage < RETURN_STAGES; stage++)
        info[stage] <= info[stage - 1];
      fail_seen <= fail;
    end
  end

  // Flags left from an earlier test return in the first cycles after the
  // start, before its clear has reached the collars, and are counted only
  // where a read of this test returns.
  assign returned = info[RETURN_STAGES-1].read;
  assign fail_new = fail & ~fail_seen;

  // Two macros failing in one cycle: the first failure names the lower
  always_comb begin
    lowest = 4'd0;
    for (int macro = NUM_MACROS - 1; macro >= 0; macro--) begin
      if (fail_new[macro])
        lowest = 4'(macro);
    end
  end

  // -----------------------------------------------------------------------
  //  Result
  // -----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
    end else begin
      if (phase == PHASE_IDLE && start) begin
        result      <= '0;
        result.busy <= 1'b1;
      end else begin
        if (returned) begin
          result.fail <= result.fail | fail;
          if (!result.first_valid && fail_new != '0) begin
            result.first_valid   <= 1'b1;
            result.first_macro   <= lowest;
            result.first_addr    <= info[RETURN_STAGES-1].addr;
            result.first_element <= info[RETURN_STAGES-1].element;
            result.first_background <= info[RETURN_STAGES-1].background;
          end
        end
        if (phase == PHASE_RELEASE && count == 3'd1) begin
          result.busy <= 1'b0;
          result.done <= 1'b1;
          result.pass <= result.fail == '0;
        end
      end
    end
  end

endmodule
