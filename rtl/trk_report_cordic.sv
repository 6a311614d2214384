// =========================================================================
//  trk_report_cordic.sv              vectoring CORDIC for the Doppler phase
// =========================================================================

module trk_report_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [25:0] x_in,
  input  logic [25:0] y_in,
  output logic        busy,
  output logic [15:0] phase
);

  // Angle table, pi = 2^15
  function automatic logic [15:0] arctangent(input logic [3:0] iteration);
    case (iteration)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      4'd11:   arctangent = 16'd5;
      4'd12:   arctangent = 16'd3;
      4'd13:   arctangent = 16'd1;
      4'd14:   arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  endfunction

  logic signed [27:0] x;
  logic signed [27:0] y;
  logic signed [27:0] x_shifted;
  logic signed [27:0] y_shifted;
  logic        [3:0]  iteration;
  logic               folding;
  logic               add_phase;
  logic               zero;

  // Sequence
  // One fold cycle, then a shift cycle and an add cycle per iteration.
  // The shift has a cycle of its own to keep the barrel shifter out of
  // the adder path.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      folding   <= 1'b0;
      add_phase <= 1'b0;
      iteration <= '0;
    end else if (start) begin
      busy      <= 1'b1;
      folding   <= 1'b1;
      add_phase <= 1'b0;
      iteration <= '0;
    end else if (busy) begin
      if (folding) begin
        folding <= 1'b0;
      end else if (!add_phase) begin
        add_phase <= 1'b1;
      end else begin
        add_phase <= 1'b0;
        iteration <= iteration + 1'b1;
        busy      <= (iteration != 4'd15);
      end
    end
  end

  // Rotation
  always_ff @(posedge clk) begin
    if (start) begin
      x <= {{2{x_in[25]}}, x_in};
      y <= {{2{y_in[25]}}, y_in};
    end else if (busy) begin
      if (folding) begin
        zero <= (x == '0) && (y == '0);
        if (x < 0) begin
          x     <= -x;
          y     <= -y;
          phase <= 16'h8000;
        end else begin
          phase <= 16'h0000;
        end
      end else if (!add_phase) begin
        x_shifted <= x >>> iteration;
        y_shifted <= y >>> iteration;
      end else if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        if (!zero) begin
          phase <= phase + arctangent(iteration);
        end
      end else begin
        x     <= x - y_shifted;
        y     <= y + x_shifted;
        phase <= phase - arctangent(iteration);
      end
    end
  end

endmodule
