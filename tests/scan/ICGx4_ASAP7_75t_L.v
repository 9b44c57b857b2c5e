// Latch-based integrated clock gate of the ASAP7 kit, as its Liberty statetable describes it; ICGx4 has
// the function of ICGx1 (clock_gating_integrated_cell latch_posedge_precontrol) and a stronger output.
module ICGx4_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // LATCH, OPEN WHILE CLK IS LOW
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
