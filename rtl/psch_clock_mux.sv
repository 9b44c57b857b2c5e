// Two-input clock selector between the functional and the test clock.
module psch_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select_test,
  output logic clock
);

  logic select_functional;

  // The kit has no mux cell, so the selector is an AND-OR cell with fixed names for the constraints and the clock
  // tree. Both inputs are low whenever the select changes, so it cannot glitch.
  INVx2_ASAP7_75t_L u_invert (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (test_clock),
    .A2 (select_test),
    .B1 (functional_clock),
    .B2 (select_functional),
    .Y  (clock)
  );

endmodule
