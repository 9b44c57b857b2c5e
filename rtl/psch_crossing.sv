// Two flop stages that carry the transmit payload bus across the block.
module psch_crossing (
  input  logic         clk_west,
  input  logic         clk_east,
  input  logic [543:0] payload_in,
  output logic [543:0] payload_out
);

  logic [543:0] stage_west;
  logic [543:0] stage_east;

  always_ff @(posedge clk_west) begin
    stage_west <= payload_in;
  end

  always_ff @(posedge clk_east) begin
    stage_east <= stage_west;
  end

  assign payload_out = stage_east;

endmodule
