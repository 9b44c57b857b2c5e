// March C- memory BIST controller for the ten macros.
module psch_mbist (
  input  logic       clk,
  input  logic       reset,
  input  logic       mbist_mode,

  // COLLARS
  output logic       bist_active,
  output logic       bist_enable,
  output logic       bist_write,
  output logic [7:0] bist_address,
  output logic       bist_data,
  output logic       bist_compare,
  output logic       bist_expect,
  output logic       bist_clear,
  input  logic [9:0] macro_fail,

  // RESULTS
  output logic       mbist_done,
  output logic       mbist_fail,
  output logic [9:0] result_fail,
  output logic       result_done
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  // Elements 0 to 5: write 0 up, read 0 write 1 up, read 1 write 0 up, read 0 write 1 down,
  // read 1 write 0 down, read 0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic mode;
  logic [1:0] state;
  logic [2:0] element;
  logic [7:0] index;
  logic step;
  logic [1:0] drain_count;
  logic read_expect;

  logic has_read;
  logic has_write;
  logic op_read;
  logic op_last;

  // MODE SYNCHRONIZER
  psch_sync u_mode_sync (
    .clk      (clk),
    .data_in  (mbist_mode),
    .data_out (mode)
  );

  // MARCH ELEMENT DECODE
  assign has_read = (element != 3'd0);
  assign has_write = (element != LAST_ELEMENT);
  assign op_read = has_read && !step;
  assign op_last = (index == 8'd255) && !(has_read && has_write && !step);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      element <= 3'd0;
      index <= 8'd0;
      step <= 1'b0;
      drain_count <= 2'd0;
    end else if (!mode) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          state <= RUN;
          element <= 3'd0;
          index <= 8'd0;
          step <= 1'b0;
        end

        RUN: begin
          if (has_read && has_write && !step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            index <= index + 8'd1;
            if (op_last && element == LAST_ELEMENT) begin
              state <= DRAIN;
              drain_count <= 2'd0;
            end else if (op_last) begin
              element <= element + 3'd1;
            end
          end
        end

        // Wait for the last read to pass the collar compare stages
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            state <= DONE;
          end
        end

        // Done, until the mode falls
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // COLLAR DRIVE
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      bist_active <= mode;
      bist_clear <= mode && state == IDLE;
      bist_enable <= mode && state == RUN;
      bist_write <= !op_read;
      bist_compare <= bist_enable && !bist_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= (element == 3'd3 || element == 3'd4) ? ~index : index;
    bist_data <= (element == 3'd1 || element == 3'd3);
    read_expect <= (element == 3'd2 || element == 3'd4);
    bist_expect <= read_expect;
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      result_fail <= 10'd0;
      result_done <= 1'b0;
    end else if (!mode) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (state == IDLE) begin
      result_fail <= 10'd0;
      result_done <= 1'b0;
    end else if (state == DRAIN && drain_count == 2'd3) begin
      mbist_done <= 1'b1;
      mbist_fail <= |macro_fail;
      result_fail <= macro_fail;
      result_done <= 1'b1;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (element <= LAST_ELEMENT);
      assert (!(bist_enable && !bist_active));
    end
  end

endmodule
