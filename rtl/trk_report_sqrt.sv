// =========================================================================
//  trk_report_sqrt.sv                restoring square root, one bit a cycle
// =========================================================================

module trk_report_sqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] radicand_in,
  output logic        busy,
  output logic [15:0] root
);

  logic [3:0]  bit_index;
  logic [31:0] radicand;
  logic [15:0] remainder;
  logic [17:0] partial;
  logic [17:0] trial_root;
  logic [15:0] difference;
  logic        borrow;

  // Trial subtract
  // A difference that is kept is below 2^16, so 16 bits of it are formed.
  assign partial    = {remainder, radicand[31:30]};
  assign trial_root = {root, 2'b01};
  assign borrow     = (partial < trial_root);
  assign difference = partial[15:0] - trial_root[15:0];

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

  // Root and remainder
  // The remainder never exceeds twice the root, so it fits 16 bits before
  // every step. The last step may truncate it, but it is not used again.
  always_ff @(posedge clk) begin
    if (start) begin
      radicand  <= radicand_in;
      remainder <= '0;
      root      <= '0;
    end else if (busy) begin
      radicand <= {radicand[29:0], 2'b00};
      if (borrow) begin
        remainder <= partial[15:0];
        root      <= {root[14:0], 1'b0};
      end else begin
        remainder <= difference;
        root      <= {root[14:0], 1'b1};
      end
    end
  end

endmodule
