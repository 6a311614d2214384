// =========================================================================
//  trk_sync.sv                       multi-stage synchronizer
// =========================================================================

module trk_sync #(
  parameter int   STAGES    = 2,
  parameter logic RESET_VAL = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    if (rst)
      stage <= {STAGES{RESET_VAL}};
    else
      stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
