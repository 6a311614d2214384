// =========================================================================
//  trk_tb_fault_pkg.sv               memory faults of the macro models
// =========================================================================

package trk_tb_fault_pkg;

  // Fault classes
  localparam int FAULT_NONE     = 0;
  localparam int FAULT_STUCK_0  = 1;
  localparam int FAULT_STUCK_1  = 2;
  localparam int FAULT_RISE     = 3;
  localparam int FAULT_FALL     = 4;
  localparam int FAULT_ALIAS    = 5;
  localparam int FAULT_COUPLING = 6;
  localparam int FAULT_BRIDGE   = 7;
  localparam int FAULT_GATE     = 8;
  localparam int FAULT_SLOTS    = 2;

  // A fault of one macro. The cell is word addr, bit bit_index; other is
  // the second address of an alias (which reaches the cell) or the victim
  // of a coupling fault. A bridge joins bit_index and bit_index + 1.
  typedef struct {
    int kind;
    int macro;
    int addr;
    int bit_index;
    int other;
  } fault_t;

  // Off unless a test arms it. Each arming bumps the serial, and a macro
  // then sets the faulty cell to 0 at its next clock edge, so that every
  // run starts from the same cell state.
  bit     enabled = 1'b0;
  int     serial  = 0;
  fault_t faults [FAULT_SLOTS];

  function automatic void arm(int slot, int kind, int macro, int addr, int bit_index, int other = 0);
    faults[slot].kind      = kind;
    faults[slot].macro     = macro;
    faults[slot].addr      = addr;
    faults[slot].bit_index = bit_index;
    faults[slot].other     = other;
    enabled = 1'b1;
    serial++;
  endfunction

  function automatic void disarm();
    for (int slot = 0; slot < FAULT_SLOTS; slot++)
      faults[slot].kind = FAULT_NONE;
    enabled = 1'b0;
    serial++;
  endfunction

  // Macro number from the instance path: four a lane, the two profile
  // buffers first, then tap macros A and B
  function automatic int macro_number(string path);
    int lane;
    int local_index;
    lane        = -1;
    local_index = -1;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[")
        lane = path.getc(i + 7) - "0";
    end
    for (int i = 0; i + 11 < path.len(); i++) begin
      if (path.substr(i, i + 9) == "g_buffer[0")
        local_index = 0;
      if (path.substr(i, i + 9) == "g_buffer[1")
        local_index = 1;
    end
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_tap_a")
        local_index = 2;
      if (path.substr(i, i + 6) == "u_tap_b")
        local_index = 3;
    end
    if (lane < 0 || local_index < 0)
      return -1;
    return 4 * lane + local_index;
  endfunction

  function automatic bit active(int slot, int macro);
    return enabled && faults[slot].kind != FAULT_NONE && faults[slot].macro == macro;
  endfunction

  function automatic bit gate_closed(int macro);
    for (int slot = 0; slot < FAULT_SLOTS; slot++)
      if (active(slot, macro) && faults[slot].kind == FAULT_GATE)
        return 1'b1;
    return 1'b0;
  endfunction

  // The word that an address reaches
  function automatic int cell_addr(int macro, int addr);
    for (int slot = 0; slot < FAULT_SLOTS; slot++)
      if (active(slot, macro) && faults[slot].kind == FAULT_ALIAS && addr == faults[slot].other)
        return faults[slot].addr;
    return addr;
  endfunction

  // The word as read
  function automatic logic [63:0] read_word(int macro, int addr, logic [63:0] word);
    logic [63:0] result;
    result = word;
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if (active(slot, macro) && addr == faults[slot].addr) begin
        if (faults[slot].kind == FAULT_STUCK_0)
          result[faults[slot].bit_index] = 1'b0;
        if (faults[slot].kind == FAULT_STUCK_1)
          result[faults[slot].bit_index] = 1'b1;
      end
    end
    return result;
  endfunction

  // The word as stored by a write of data over old
  function automatic logic [63:0] store_word(int macro, int addr, logic [63:0] old, logic [63:0] data);
    logic [63:0] result;
    int          b;
    result = data;
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if (active(slot, macro) && addr == faults[slot].addr) begin
        b = faults[slot].bit_index;
        case (faults[slot].kind)
          FAULT_STUCK_0: result[b] = 1'b0;
          FAULT_STUCK_1: result[b] = 1'b1;
          FAULT_RISE:    if (!old[b] && data[b]) result[b] = 1'b0;
          FAULT_FALL:    if (old[b] && !data[b]) result[b] = 1'b1;
          FAULT_BRIDGE: begin
            result[b]     = data[b] & data[b + 1];
            result[b + 1] = data[b] & data[b + 1];
          end
          default: ;
        endcase
      end
    end
    return result;
  endfunction

  // Victim of a coupling fault that a write of data over old at addr
  // sets: a rising aggressor bit sets the victim's bit of the same index
  function automatic int coupled_victim(int macro, int addr, logic [63:0] old, logic [63:0] data,
                                        output int bit_index);
    bit_index = 0;
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if (active(slot, macro) && faults[slot].kind == FAULT_COUPLING && addr == faults[slot].addr &&
          !old[faults[slot].bit_index] && data[faults[slot].bit_index]) begin
        bit_index = faults[slot].bit_index;
        return faults[slot].other;
      end
    end
    return -1;
  endfunction

endpackage
