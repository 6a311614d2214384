// =========================================================================
//  trk_sram_collar.sv                memory test and boundary scan collar
// =========================================================================

module trk_sram_collar
  import trk_pkg::*;
#(
  parameter int WIDTH    = 64,
  parameter bit GROUP    = 1'b0,
  parameter int OBSERVED = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             scan_en,

  // Functional side
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,

  // Memory test
  input  trk_mbist_op_t    op,
  output logic             fail,

  // Macro side
  output logic             macro_ce,
  output logic             macro_we,
  output logic [7:0]       macro_addr,
  output logic [WIDTH-1:0] macro_wdata,
  input  logic [WIDTH-1:0] macro_rdata
);

  localparam int INPUTS = WIDTH + 10;

  // -----------------------------------------------------------------------
  //  Macro inputs
  // -----------------------------------------------------------------------

  logic             selected;
  logic [WIDTH-1:0] checkerboard;
  logic [WIDTH-1:0] pattern;

  assign selected     = op.active & (op.group == GROUP);
  assign checkerboard = {(WIDTH / 2){2'b01}} ^ {WIDTH{op.addr[0]}};
  assign pattern      = {WIDTH{op.value}} ^ (op.background ? checkerboard : '0);

  // In test mode no macro is enabled, so none is clocked
  assign macro_ce    = ~test_mode & (op.active ? (selected & op.access) : enable);
  assign macro_we    = op.active ? op.write : write;
  assign macro_addr  = op.active ? op.addr : addr;
  assign macro_wdata = op.active ? pattern : wdata;

  // -----------------------------------------------------------------------
  //  Comparator
  // -----------------------------------------------------------------------

  logic             check;
  logic             expected_value;
  logic             expected_background;
  logic             expected_odd;
  logic [WIDTH-1:0] expected;
  logic             mismatch;

  always_ff @(posedge clk) begin
    if (rst)
      check <= 1'b0;
    else if (op.active | check)
      check <= selected & op.access & ~op.write & ~test_mode;
  end

  // The expected word follows from the access's value, background and
  // word parity, so three flops hold it
  always_ff @(posedge clk) begin
    if (selected & op.access) begin
      expected_value      <= op.value;
      expected_background <= op.background;
      expected_odd        <= op.addr[0];
    end
  end

  assign expected = {WIDTH{expected_value}} ^
                    (expected_background ? ({(WIDTH / 2){2'b01}} ^ {WIDTH{expected_odd}}) : '0);

  // The comparator sees the read data only in a checked cycle, so that it
  // does not switch with every functional read. The read data are unknown
  // in test mode, where scan sets check.
  logic [WIDTH-1:0] checked;

  assign checked  = macro_rdata & {WIDTH{check}};
  assign mismatch = check & ~test_mode & (checked != expected);

  always_ff @(posedge clk) begin
    if (rst || op.clear)
      fail <= 1'b0;
    else if (mismatch)
      fail <= 1'b1;
  end

  // -----------------------------------------------------------------------
  //  Boundary scan
  // -----------------------------------------------------------------------

  // Every functional input of the macro, ahead of the collar multiplexer,
  // is folded into an observe flop, and the same flops stand in for the
  // read data in test mode. The folding trees are held at 0 outside test
  // mode, where they would switch with every access.
  logic [INPUTS-1:0]   functional;
  logic [OBSERVED-1:0] observe_next;
  logic [OBSERVED-1:0] observe;
  logic                observe_clk;
  logic [WIDTH-1:0]    bypass;

  assign functional = {wdata, addr, write, enable} & {INPUTS{test_mode}};

  always_comb begin
    observe_next = '0;
    for (int index = 0; index < INPUTS; index++)
      observe_next[index % OBSERVED] = observe_next[index % OBSERVED] ^ functional[index];
  end

  // Test-only flops, clocked in test mode alone
  trk_clock_gate u_observe_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (scan_en),
    .gated_clk   (observe_clk)
  );

  always_ff @(posedge observe_clk) begin
    observe <= observe_next;
  end

  always_comb begin
    for (int index = 0; index < WIDTH; index++)
      bypass[index] = observe[index % OBSERVED];
  end

  assign rdata = test_mode ? bypass : macro_rdata;

  // The observe flops are clocked in test mode alone
  assert property (@(posedge observe_clk) test_mode !== 1'b0)
    else $error("trk_sram_collar: observe flops clocked outside test mode");

endmodule
