// =========================================================================
//  trk_report_fifo.sv                report FIFO with a registered head
// =========================================================================

module trk_report_fifo #(
  parameter int WIDTH = 67,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data
);

  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0]            occupied_held;
  logic [DEPTH-1:0]            occupied_popped;
  logic [DEPTH-1:0]            prior_occupied;
  logic [DEPTH-1:0]            next_occupied;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][WIDTH-1:0] next_entry;
  logic [DEPTH-1:0][WIDTH-1:0] entry_held;
  logic [DEPTH-1:0][WIDTH-1:0] entry_popped;
  logic                        accept;

  // Occupancy
  // Entries fill from 0 upwards, so occupied is a thermometer code and
  // entry 0 drives the outputs.
  assign full           = occupied[DEPTH-1];
  assign valid          = occupied[0];
  assign data           = entry[0];
  assign accept         = push && !full;
  assign prior_occupied = {occupied[DEPTH-2:0], 1'b1};
  assign next_occupied  = {1'b0, occupied[DEPTH-1:1]};

  // Next state with and without a pop
  // Both are formed from registers alone. ready only selects between them
  // in front of the flops, which keeps the port path short.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (accept && !occupied[slot] && prior_occupied[slot]) begin
        entry_held[slot] = push_data;
      end else begin
        entry_held[slot] = entry[slot];
      end
    end

    for (int slot = 0; slot < DEPTH; slot++) begin
      if (!occupied[0]) begin
        entry_popped[slot] = entry_held[slot];
      end else if (next_occupied[slot]) begin
        entry_popped[slot] = entry[(slot + 1) % DEPTH];
      end else if (accept && occupied[slot]) begin
        entry_popped[slot] = push_data;
      end else begin
        entry_popped[slot] = entry[slot];
      end
    end

    occupied_held = accept ? {occupied[DEPTH-2:0], 1'b1} : occupied;

    if (!occupied[0]) begin
      occupied_popped = occupied_held;
    end else if (accept) begin
      occupied_popped = occupied;
    end else begin
      occupied_popped = next_occupied;
    end
  end

  assign next_entry = ready ? entry_popped : entry_held;

  // Registers
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end else if (ready) begin
      occupied <= occupied_popped;
    end else begin
      occupied <= occupied_held;
    end
  end

  always_ff @(posedge clk) begin
    entry <= next_entry;
  end

endmodule
