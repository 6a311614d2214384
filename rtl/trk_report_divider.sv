// =========================================================================
//  trk_report_divider.sv             restoring divider, one bit a cycle
// =========================================================================

module trk_report_divider #(
  parameter int DIVISOR_WIDTH  = 30,
  parameter int QUOTIENT_WIDTH = 16
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [DIVISOR_WIDTH-1:0]  remainder_in,
  input  logic [QUOTIENT_WIDTH-1:0] dividend_in,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      busy,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic [COUNT_WIDTH-1:0]    steps_left;
  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [QUOTIENT_WIDTH-1:0] shift;
  logic [DIVISOR_WIDTH:0]    partial;
  logic [DIVISOR_WIDTH+1:0]  trial;
  logic                      borrow;

  // Trial subtract
  assign partial = {remainder, shift[QUOTIENT_WIDTH-1]};
  assign trial   = {1'b0, partial} - {2'b00, divisor};
  assign borrow  = trial[DIVISOR_WIDTH+1];

  // Step count
  always_ff @(posedge clk) begin
    if (rst) begin
      steps_left <= '0;
    end else if (start) begin
      steps_left <= COUNT_WIDTH'(QUOTIENT_WIDTH);
    end else if (busy) begin
      steps_left <= steps_left - 1'b1;
    end
  end

  assign busy = (steps_left != '0);

  // Remainder and quotient
  // The shift register sends the low dividend bits out at the top and
  // takes the quotient bits in at the bottom. remainder_in must be below
  // the divisor for the quotient to fit QUOTIENT_WIDTH bits.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= remainder_in;
      shift     <= dividend_in;
    end else if (busy) begin
      if (borrow) begin
        remainder <= partial[DIVISOR_WIDTH-1:0];
      end else begin
        remainder <= DIVISOR_WIDTH'(trial);
      end
      shift <= {shift[QUOTIENT_WIDTH-2:0], ~borrow};
    end
  end

  assign quotient = shift;

endmodule
