// Integrated clock gate built from the kit's latch-based cell.
module psch_clock_gate (
  input  logic clock,
  input  logic enable,
  output logic gated_clock
);

  // The test enable stays low, because shift must stop these clocks rather than force them on.
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clock)
  );

endmodule
