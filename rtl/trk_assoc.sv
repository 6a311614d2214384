// =========================================================================
//  trk_assoc.sv                      tap banks, candidate match and birth
// =========================================================================

module trk_assoc
  import trk_pkg::*;
#(
  parameter int TAPS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  now,

  // Bank load
  input  logic        load_valid,
  input  logic        load_bank,
  input  logic [5:0]  load_slot,
  input  logic [7:0]  load_delay,
  input  logic        load_tap_valid,
  input  logic [2:0]  load_age,

  // Profile control
  input  logic        start,
  input  logic        start_bank,
  output logic        busy,
  output logic        done,
  output logic        done_abandoned,

  // Candidate FIFO head
  input  logic        cand_valid,
  input  logic [1:0]  cand_kind,
  input  logic        cand_close,
  input  logic [7:0]  cand_bin,
  input  logic [7:0]  cand_stamp,
  output logic        cand_pop,

  // Filter read port
  input  logic        rd_bank,
  input  logic [5:0]  rd_slot,
  output logic [7:0]  rd_delay,
  output logic        rd_valid,
  output logic [2:0]  rd_age,
  output logic        rd_claimed,
  output logic        rd_born,

  // Counters and monitors
  output logic        absorbed,
  output logic        dropped,
  output logic        match_sample,
  output logic [3:0]  match_cycles,
  output logic        wait_sample,
  output logic [7:0]  wait_cycles
);

  localparam logic [1:0] KIND_CANDIDATE = 2'd0;
  localparam logic [1:0] KIND_ABANDON   = 2'd2;

  // Offset classes in order of priority: 0, -1, +1, -2, +2
  localparam int OFFSETS = 5;

  // Lowest set bit as a one-hot vector, built as a log-depth prefix OR
  function automatic logic [TAPS-1:0] lowest_set(input logic [TAPS-1:0] bits);
    logic [TAPS-1:0] below;
    below = bits << 1;
    for (int span = 1; span < TAPS; span = span * 2)
      below = below | (below << span);
    return bits & ~below;
  endfunction

  // -----------------------------------------------------------------------
  //  Tap banks
  // -----------------------------------------------------------------------

  logic [1:0][TAPS-1:0][7:0] tap_delay;
  logic [1:0][TAPS-1:0]      tap_valid;
  logic [1:0][TAPS-1:0][2:0] tap_age;
  logic [1:0][TAPS-1:0]      tap_claimed;
  logic [1:0][TAPS-1:0]      tap_born;

  // -----------------------------------------------------------------------
  //  Issue control
  // -----------------------------------------------------------------------

  logic       active;
  logic       active_next;
  logic       active_bank;
  logic       active_bank_next;
  logic       compare_bank;
  logic       head_valid;
  logic [1:0] head_kind;
  logic       head_close;
  logic [7:0] head_bin;
  logic [7:0] head_stamp;
  logic       head_candidate;
  logic       head_marker;
  logic       issue;
  logic       take_marker;
  logic       select_valid;

  assign head_candidate = head_valid & (head_kind == KIND_CANDIDATE);
  assign head_marker    = head_valid & (head_kind != KIND_CANDIDATE);

  // A candidate may issue in the start cycle itself, so that a profile
  // boundary costs no issue slot. A select in progress blocks the issue,
  // because the compare must see that select's bank update.
  assign issue       = (active | start) & head_candidate & !select_valid;
  assign take_marker = active & head_marker;
  assign cand_pop    = cand_valid & (!head_valid | issue | take_marker);

  always_comb begin
    if (take_marker)
      active_next = start;
    else
      active_next = active | start;
    active_bank_next = start ? start_bank : active_bank;
  end

  // The bank of the next compare is kept in a register of its own, so that
  // its wide fanout starts at a flop. Outside a profile it follows
  // start_bank, which must then be stable for a cycle before start.
  always_ff @(posedge clk) begin
    if (rst) begin
      active       <= 1'b0;
      active_bank  <= 1'b0;
      compare_bank <= 1'b0;
    end else begin
      active       <= active_next;
      active_bank  <= active_bank_next;
      compare_bank <= active_next ? active_bank_next : start_bank;
    end
  end

  // Head register
  always_ff @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (cand_pop)
      head_valid <= 1'b1;
    else if (issue | take_marker)
      head_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cand_pop) begin
      head_kind  <= cand_kind;
      head_close <= cand_close;
      head_bin   <= cand_bin;
      head_stamp <= cand_stamp;
    end
  end

  assign busy           = active;
  assign done           = take_marker;
  assign done_abandoned = take_marker & (head_kind == KIND_ABANDON);

  // -----------------------------------------------------------------------
  //  Compare cycle
  // -----------------------------------------------------------------------

  logic [OFFSETS-1:0][TAPS-1:0] compare_free;
  logic [TAPS-1:0]              compare_range;
  logic [TAPS-1:0]              compare_empty;

  for (genvar slot = 0; slot < TAPS; slot++) begin : g_compare
    logic [7:0]         delay;
    logic               valid;
    logic               claimed;
    logic [8:0]         offset;
    logic               upper_zero;
    logic               upper_ones;
    logic [OFFSETS-1:0] in_range;

    assign delay   = tap_delay[compare_bank][slot];
    assign valid   = tap_valid[compare_bank][slot];
    assign claimed = tap_claimed[compare_bank][slot];

    // Offset d - b in nine bits, so that bins 0 and 255 are never adjacent
    assign offset     = {1'b0, delay} - {1'b0, head_bin};
    assign upper_zero = offset[8:2] == 7'h00;
    assign upper_ones = offset[8:2] == 7'h7F;

    // A close candidate leaves the tap at +2 to the candidate after it
    assign in_range[0] = valid & upper_zero & (offset[1:0] == 2'd0);
    assign in_range[1] = valid & upper_ones & (offset[1:0] == 2'd3);
    assign in_range[2] = valid & upper_zero & (offset[1:0] == 2'd1);
    assign in_range[3] = valid & upper_ones & (offset[1:0] == 2'd2);
    assign in_range[4] = valid & upper_zero & (offset[1:0] == 2'd2) & !head_close;

    for (genvar class_index = 0; class_index < OFFSETS; class_index++) begin : g_class
      assign compare_free[class_index][slot] = in_range[class_index] & !claimed;
    end

    assign compare_range[slot] = |in_range;
    assign compare_empty[slot] = !valid;
  end

  // -----------------------------------------------------------------------
  //  Select cycle
  // -----------------------------------------------------------------------

  logic [OFFSETS-1:0][TAPS-1:0] select_free;
  logic [TAPS-1:0]              select_range;
  logic [TAPS-1:0]              select_empty;
  logic [7:0]                   select_bin;
  logic [7:0]                   select_stamp;
  logic                         select_bank;

  always_ff @(posedge clk) begin
    if (rst)
      select_valid <= 1'b0;
    else
      select_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      select_free  <= compare_free;
      select_range <= compare_range;
      select_empty <= compare_empty;
      select_bin   <= head_bin;
      select_stamp <= now;
      select_bank  <= compare_bank;
    end
  end

  // Priority tree
  logic [OFFSETS-1:0]           free_any;
  logic [OFFSETS-1:0][TAPS-1:0] free_first;
  logic [OFFSETS-1:0]           class_pick;
  logic                         range_any;
  logic                         empty_any;
  logic [TAPS-1:0]              empty_first;
  logic                         move;
  logic                         birth;
  logic                         absorb;
  logic                         drop;
  logic [TAPS-1:0]              winner;

  always_comb begin
    for (int class_index = 0; class_index < OFFSETS; class_index++) begin
      free_any[class_index]   = |select_free[class_index];
      free_first[class_index] = lowest_set(select_free[class_index]);
    end

    class_pick[0] = free_any[0];
    class_pick[1] = free_any[1] & !free_any[0];
    class_pick[2] = free_any[2] & !(|free_any[1:0]);
    class_pick[3] = free_any[3] & !(|free_any[2:0]);
    class_pick[4] = free_any[4] & !(|free_any[3:0]);

    range_any   = |select_range;
    empty_any   = |select_empty;
    empty_first = lowest_set(select_empty);

    move   = |free_any;
    birth  = !range_any & empty_any;
    absorb = range_any & !move;
    drop   = !range_any & !empty_any;

    winner = {TAPS{birth}} & empty_first;
    for (int class_index = 0; class_index < OFFSETS; class_index++)
      winner = winner | ({TAPS{class_pick[class_index]}} & free_first[class_index]);
  end

  // -----------------------------------------------------------------------
  //  Bank write
  // -----------------------------------------------------------------------

  logic                 bank_enable;
  logic                 bank_clk;
  logic [1:0][TAPS-1:0] load_hit;
  logic [1:0][TAPS-1:0] update_hit;

  assign bank_enable = load_valid | select_valid | rst;

  trk_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < TAPS; slot++) begin
        load_hit[bank][slot]   = load_valid & (load_bank == 1'(bank)) & (load_slot == 6'(slot));
        update_hit[bank][slot] = select_valid & (select_bank == 1'(bank)) & winner[slot];
      end
    end
  end

  // Delay and age are written by every bank load before they are read
  always_ff @(posedge bank_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < TAPS; slot++) begin
        if (rst) begin
          tap_valid[bank][slot]   <= 1'b0;
          tap_claimed[bank][slot] <= 1'b0;
          tap_born[bank][slot]    <= 1'b0;
        end else if (load_hit[bank][slot]) begin
          tap_delay[bank][slot]   <= load_delay;
          tap_valid[bank][slot]   <= load_tap_valid;
          tap_age[bank][slot]     <= load_age;
          tap_claimed[bank][slot] <= 1'b0;
          tap_born[bank][slot]    <= 1'b0;
        end else if (update_hit[bank][slot]) begin
          tap_delay[bank][slot]   <= select_bin;
          tap_claimed[bank][slot] <= 1'b1;
          if (birth) begin
            tap_valid[bank][slot] <= 1'b1;
            tap_age[bank][slot]   <= 3'd0;
            tap_born[bank][slot]  <= 1'b1;
          end
        end
      end
    end
  end

  // -----------------------------------------------------------------------
  //  Filter read port
  // -----------------------------------------------------------------------

  always_comb begin
    rd_delay   = 8'd0;
    rd_valid   = 1'b0;
    rd_age     = 3'd0;
    rd_claimed = 1'b0;
    rd_born    = 1'b0;
    for (int slot = 0; slot < TAPS; slot++) begin
      if (rd_slot == 6'(slot)) begin
        rd_delay   = tap_delay[rd_bank][slot];
        rd_valid   = tap_valid[rd_bank][slot];
        rd_age     = tap_age[rd_bank][slot];
        rd_claimed = tap_claimed[rd_bank][slot];
        rd_born    = tap_born[rd_bank][slot];
      end
    end
  end

  // -----------------------------------------------------------------------
  //  Counters and monitors
  // -----------------------------------------------------------------------

  logic [7:0] match_stamp;
  logic [7:0] match_elapsed;

  always_ff @(posedge clk) begin
    if (rst) begin
      absorbed     <= 1'b0;
      dropped      <= 1'b0;
      match_sample <= 1'b0;
      wait_sample  <= 1'b0;
    end else begin
      absorbed     <= select_valid & absorb;
      dropped      <= select_valid & drop;
      match_sample <= select_valid & (move | birth);
      wait_sample  <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid)
      match_stamp <= select_stamp;
    if (issue)
      wait_cycles <= now - head_stamp;
  end

  // Measured in the first cycle that sees the updated bank
  assign match_elapsed = now - match_stamp;
  assign match_cycles  = (match_elapsed > 8'd15) ? 4'hF : match_elapsed[3:0];

  // -----------------------------------------------------------------------
  //  Assertions
  // -----------------------------------------------------------------------

  // Checks start eight cycles in, when the synchronized core reset has
  // acted on a random start state.

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (match_sample |-> match_cycles == 4'd2))
    else $error("trk_assoc: match latency of %0d cycles, expected 2", match_cycles);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (issue |=> !issue))
    else $error("trk_assoc: candidates issued in consecutive cycles");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (start |-> !active || take_marker))
    else $error("trk_assoc: start while an association is in progress");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (start && !active |-> start_bank == compare_bank))
    else $error("trk_assoc: start_bank changed in the cycle of start");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (start |-> !(load_valid && load_bank == start_bank)))
    else $error("trk_assoc: start before the bank load has ended");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (load_valid && active |-> load_bank != active_bank))
    else $error("trk_assoc: bank load into the bank under association");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (load_valid && select_valid |-> load_bank != select_bank))
    else $error("trk_assoc: bank load into the bank being updated");

  // A load strobes a slot only with a valid load beat, also while a paused
  // bank load waits at that slot
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |-> (|load_hit |-> load_valid))
    else $error("trk_assoc: bank slot strobed without a valid load beat");

  // A slot changes only by a load or an update of that slot
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_check
    for (genvar slot = 0; slot < TAPS; slot++) begin : g_slot_check
      assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(1'b1, 8) |->
        ($changed({tap_delay[bank][slot], tap_valid[bank][slot], tap_age[bank][slot],
                   tap_claimed[bank][slot], tap_born[bank][slot]})
         |-> $past(rst || update_hit[bank][slot]
                   || (load_valid && load_bank == 1'(bank) && load_slot == 6'(slot)))))
        else $error("trk_assoc: bank %0d slot %0d written without a load or an update", bank, slot);
    end
  end

endmodule
