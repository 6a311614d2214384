// =========================================================================
//  fakeram_256x64.sv             behavioural model of the fakeram_256x64 macro
// =========================================================================

// A write replaces the word. Every enabled cycle reads the word as it was
// before the edge. With ce_in low the read data hold. The faults of
// trk_tb_fault_pkg act only where a test arms them.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import trk_tb_fault_pkg::*;

  logic [63:0] mem [256];

  int macro     = -1;
  int armed     = 0;
  int word_addr = 0;
  int victim    = 0;
  int bit_index = 0;

  initial macro = macro_number($sformatf("%m"));

  always @(posedge clk) begin
    if (!enabled) begin
      if (ce_in) begin
        rd_out <= mem[addr_in];
        if (we_in)
          mem[addr_in] <= wd_in;
      end
    end else begin
      // A new fault starts from its word_addr at 0, and a closed gate holds a
      // word of ones at the output
      if (armed != serial) begin
        armed = serial;
        for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
          if (active(slot, macro)) begin
            mem[faults[slot].addr][faults[slot].bit_index] = 1'b0;
            if (faults[slot].kind == FAULT_GATE)
              rd_out <= '1;
          end
        end
      end
      if (ce_in && !gate_closed(macro)) begin
        word_addr = cell_addr(macro, int'(addr_in));
        rd_out <= 64'(read_word(macro, word_addr, 64'(mem[word_addr])));
        if (we_in) begin
          victim = coupled_victim(macro, word_addr, 64'(mem[word_addr]), 64'(wd_in), bit_index);
          mem[word_addr] <= 64'(store_word(macro, word_addr, 64'(mem[word_addr]), 64'(wd_in)));
          if (victim >= 0)
            mem[victim][bit_index] <= 1'b1;
        end
      end
    end
  end

endmodule
