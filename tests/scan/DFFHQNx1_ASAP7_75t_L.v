// Flip-flop of the ASAP7 kit with an inverted output, as its Liberty ff group describes it.
`timescale 1ns / 1ps

module DFFHQNx1_ASAP7_75t_L (
  input      CLK,
  input      D,
  output reg QN
);

  // Same clock to output delay as the scan flop
  always @(posedge CLK) begin
    QN <= #0.010 !D;
  end

endmodule
