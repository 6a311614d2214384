// =========================================================================
//  trk_report_square.sv              shift-and-add squarer of the mean
// =========================================================================

module trk_report_square (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] value,
  output logic        busy,
  output logic [31:0] square
);

  logic [3:0] bit_index;

  // Step control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      bit_index <= '0;
    end else if (start) begin
      busy      <= 1'b1;
      bit_index <= 4'd15;
    end else if (busy) begin
      busy      <= (bit_index != 4'd0);
      bit_index <= bit_index - 1'b1;
    end
  end

  // Partial products, most significant first
  // value must stay stable from start until busy falls.
  always_ff @(posedge clk) begin
    if (start) begin
      square <= '0;
    end else if (busy) begin
      square <= {square[30:0], 1'b0} + (value[bit_index] ? {16'd0, value} : 32'd0);
    end
  end

endmodule
