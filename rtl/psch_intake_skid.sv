// Two-entry input buffer behind a registered ready, with the age of each entry against the other event port.
module psch_intake_skid #(
  parameter int WIDTH = 12
) (
  input  logic clk,
  input  logic reset,
  input  logic flush,
  input  logic accept,
  input  logic stop,                    // a reset reaches this buffer at the next edge

  // PORT
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic [1:0] in_older,

  // ENTRIES
  output logic [1:0] count,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0] head_older,
  output logic [1:0] second_bank,       // flow bank of the entry behind the head
  input  logic pop,
  input  logic other_pop
);

  // The older count of an entry is the number of entries of the other port that arrived before it and are still
  // buffered, so it steps down with every pop of the other port.
  logic [1:0][WIDTH-1:0] entry_data;
  logic [1:0][1:0] entry_older;
  logic write_pointer;
  logic read_pointer;
  logic ready;
  logic transfer;
  logic [1:0] count_next;

  // The ready flop sees a reset only at the edge that applies it. Stop is high in the cycle before that edge, so the
  // buffer takes no word at it.
  assign in_ready = ready && !stop;
  assign transfer = in_valid && in_ready;
  assign count_next = count + {1'b0, transfer} - {1'b0, pop};

  // STORAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (transfer && write_pointer == i[0]) begin
        entry_data[i] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (transfer && write_pointer == i[0]) begin
        entry_older[i] <= in_older;
      end else if (other_pop && entry_older[i] != 2'd0) begin
        entry_older[i] <= entry_older[i] - 2'd1;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ transfer;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      ready <= accept && count_next != 2'd2;
    end
  end

  // OUTPUTS
  assign head_valid = count != 2'd0;
  assign head_data = entry_data[read_pointer];
  assign head_older = entry_older[read_pointer];
  assign second_bank = read_pointer ? entry_data[0][1:0] : entry_data[1][1:0];

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!pop || head_valid);
      assert (!transfer || count != 2'd2 || pop);
    end
  end

endmodule
