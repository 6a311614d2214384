// =========================================================================
//  trk_sram_256x32.sv                256x32 single-port SRAM wrapper
// =========================================================================

module trk_sram_256x32
  import trk_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    addr,
  input  logic [31:0]   wdata,
  output logic [31:0]   rdata,

  // Memory test
  input  trk_mbist_op_t mbist_op,
  output logic          mbist_fail
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;
  logic        macro_clk;

  trk_sram_collar #(
    .WIDTH    (32),
    .GROUP    (1'b1),
    .OBSERVED (8)
  ) u_collar (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .enable      (enable),
    .write       (write),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata),
    .op          (mbist_op),
    .fail        (mbist_fail),
    .macro_ce    (macro_ce),
    .macro_we    (macro_we),
    .macro_addr  (macro_addr),
    .macro_wdata (macro_wdata),
    .macro_rdata (macro_rdata)
  );

  // The macro's clock runs only in the cycles it is enabled, because its
  // view charges every edge alike. The gate's test enable is tied low, so
  // in test mode, where the enable is low, the macro gets no clock.
  trk_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Outside the memory test the macro is enabled, and so clocked, only in
  // the cycles that the lane asks for it
  assert property (@(posedge clk) !(mbist_op.active === 1'b0 && macro_ce === 1'b1 && enable === 1'b0))
    else $error("trk_sram: macro enabled without an access");

endmodule
