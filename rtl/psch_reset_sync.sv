// Reset synchronizer with a test bypass that hands reset to the tester.
module psch_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic test_mode,
  output logic reset
);

  logic sync_first;
  logic sync_second;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    sync_first <= raw_reset_n;
    sync_second <= sync_first;
  end

  // TEST BYPASS
  assign reset = test_mode ? !raw_reset_n : !sync_second;

endmodule
