// Initialisation sweep over every macro row and the bank slot phase.
module psch_init (
  input  logic       clk,
  input  logic       reset,
  output logic       init_active,
  output logic [7:0] init_row,
  output logic       slot_phase,
  output logic       ports_enable
);

  // SWEEP
  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_row <= 8'd0;
    end else if (init_active) begin
      init_active <= (init_row != 8'd255);
      init_row <= init_row + 8'd1;
    end
  end

  // SLOT PHASE
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_phase <= 1'b1;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  assign ports_enable = !init_active;

endmodule
