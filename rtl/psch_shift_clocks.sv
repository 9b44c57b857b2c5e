// Four staggered scan shift clocks derived from the test clock.
module psch_shift_clocks (
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] shift_clk
);

  logic [3:0] ring;

  // ONE-HOT RING
  // Bit 0 restarts from the NOR of bits 0 to 2, so any power-up state becomes one-hot within four cycles.
  always_ff @(posedge test_clk) begin
    if (!test_mode) begin
      ring <= 4'b0001;
    end else begin
      ring <= {ring[2:0], !(|ring[2:0])};
    end
  end

  // GROUP CLOCK GATES
  for (genvar g = 0; g < 4; g++) begin : gen_gate
    psch_clock_gate u_gate (
      .clock       (test_clk),
      .enable      (ring[g] && scan_en && test_mode),
      .gated_clock (shift_clk[g])
    );
  end

endmodule
