// Mux-scan flip-flop of the ASAP7 kit with an inverted output, as its Liberty ff group describes it.
`timescale 1ns / 1ps

module SDFHx1_ASAP7_75t_L (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);

  // A clock to output delay of 10 ps lets every clock buffer of a zero-delay netlist settle before data moves.
  always @(posedge CLK) begin
    QN <= #0.010 (SE ? !SI : !D);
  end

endmodule
