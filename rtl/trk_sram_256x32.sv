// =========================================================================
//  trk_sram_256x32.sv                256x32 single-port SRAM wrapper
// =========================================================================

module trk_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Macro held idle in test mode
  logic macro_ce;

  assign macro_ce = enable & ~test_mode;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
