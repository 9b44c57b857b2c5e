// Grant queue of the wheel whose first entry is the grant port register.
module psch_wheel_grant_queue
  import psch_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic push_valid,
  input  logic [31:0] push_data,

  output logic grant_valid,
  input  logic grant_ready,
  output logic [31:0] grant_data,
  output logic transfer
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0][31:0] entry_data;
  logic [DEPTH-1:0] load_push;
  logic [DEPTH-1:0] load_shift;

  assign grant_valid = entry_valid[0];
  assign grant_data = entry_data[0];
  assign transfer = entry_valid[0] && grant_ready;

  // LOAD SELECT
  // Entries fill from 0 upwards. On a transfer every entry takes the one above it, and a push lands in the
  // lowest entry that is free after the shift.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (transfer) begin
        load_shift[i] = (i < DEPTH - 1) ? entry_valid[(i + 1) % DEPTH] : 1'b0;
        load_push[i] = push_valid && !load_shift[i] && (i == 0 || entry_valid[i]);
      end else begin
        load_shift[i] = 1'b0;
        load_push[i] = push_valid && !entry_valid[i] && (i == 0 || entry_valid[i - 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= load_shift[i] || load_push[i] || (entry_valid[i] && !transfer);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load_shift[i]) begin
        entry_data[i] <= entry_data[(i + 1) % DEPTH];
      end else if (load_push[i]) begin
        entry_data[i] <= push_data;
      end
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!push_valid || !entry_valid[DEPTH-1] || transfer);
    end
  end

endmodule
