// Two-flop synchronizer for a single level from another clock domain.
module psch_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic sync_first;
  logic sync_second;

  // No reset, so a level held through a reset of this domain is seen again as soon as the reset ends
  always_ff @(posedge clk) begin
    sync_first <= data_in;
    sync_second <= sync_first;
  end

  assign data_out = sync_second;

endmodule
