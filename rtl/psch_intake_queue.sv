// Small in-order queue that takes up to two entries a cycle.
module psch_intake_queue #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic flush,

  // WRITE
  input  logic [1:0] write_valid,
  input  logic [1:0][WIDTH-1:0] write_data,

  // READ
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_WIDTH = POINTER_BITS + 1;
  localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [1:0] writes;

  // The second write port is used only together with the first, so the entries stay in arrival order.
  assign second_pointer = write_pointer + 1'b1;
  assign writes = {1'b0, write_valid[0]} + {1'b0, write_valid[1]};

  // STORAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_valid[0] && write_pointer == i[POINTER_BITS-1:0]) begin
        entry_data[i] <= write_data[0];
      end else if (write_valid[1] && second_pointer == i[POINTER_BITS-1:0]) begin
        entry_data[i] <= write_data[1];
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(writes);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + COUNT_WIDTH'(writes) - COUNT_WIDTH'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry_data[read_pointer];

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!write_valid[1] || write_valid[0]);
      assert (!pop || head_valid);
      assert (count + COUNT_WIDTH'(writes) <= FULL + COUNT_WIDTH'(pop));
    end
  end

endmodule
