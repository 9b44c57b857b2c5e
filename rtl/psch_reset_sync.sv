// Reset synchronizer with a test bypass that hands reset to the tester.
module psch_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_synced       // second stage alone, for outputs that must see the reset from a flop
);

  logic sync_first;
  logic sync_second;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    sync_first <= raw_reset_n;
    sync_second <= sync_first;
  end

  assign reset_synced = !sync_second;

  // TEST BYPASS
  assign reset = test_mode ? !raw_reset_n : !sync_second;

endmodule
