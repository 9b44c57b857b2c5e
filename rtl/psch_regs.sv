// Register file, counters and indirect window on the core clock.
module psch_regs
  import psch_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,

  // FRONT END HANDSHAKE
  input  logic                    front_request,
  input  logic                    front_write,
  input  logic [7:0]              front_address,
  input  logic [31:0]             front_wdata,
  output logic                    core_ack,
  output logic [31:0]             core_rdata,

  // STATUS
  input  logic                    init_active,
  input  logic                    bist_active,
  input  logic                    slot_change_pending,
  input  logic [SLOT_BITS-1:0]    now,
  input  logic                    mbist_done,
  input  logic                    mbist_fail,
  input  logic [9:0]              mbist_result,
  input  logic                    mbist_result_done,

  // COUNTED EVENTS
  input  logic [LANES-1:0]        event_applied,
  input  logic                    grant_sent,
  input  logic                    request_waited,

  // PARAMETERS
  output logic [3:0]              slot_shift,
  output logic                    slot_shift_written,
  output logic [SLOT_BITS-1:0]    now_value,
  output logic                    now_written,
  output logic [BYTE_BITS-1:0]    quantum,
  output logic [RATE_BITS-1:0]    min_rate,
  output logic [RATE_BITS-1:0]    max_rate,
  output logic [RATE_BITS-1:0]    ai_step,
  output logic [3:0]              alpha_shift,
  output logic [RTT_BITS-1:0]     rtt_high,
  output logic [3:0]              md_shift,
  output logic [3:0]              grad_shift,

  // RATE WINDOW
  output logic [BANKS-1:0]        window_rate_request,
  output logic                    window_rate_write,
  output logic [ROW_BITS-1:0]     window_rate_row,
  output logic [63:0]             window_rate_wdata,
  input  logic [BANKS-1:0]        window_rate_done,
  input  logic [BANKS-1:0][63:0]  window_rate_rdata,

  // FLOW WINDOW
  output logic                    window_flow_request,
  output logic [FLOW_BITS-1:0]    window_flow,
  input  logic                    window_flow_done,
  input  logic [31:0]             window_flow_rdata
);

  localparam logic [2:0] RESTART = 3'd0;
  localparam logic [2:0] IDLE = 3'd1;
  localparam logic [2:0] DECODE = 3'd2;
  localparam logic [2:0] WINDOW = 3'd3;
  localparam logic [2:0] ACK = 3'd4;

  logic request_synced;
  logic [2:0] state;
  logic abandoned;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_wdata;

  logic start;
  logic rate_window;
  logic flow_window;
  logic write_strobe;
  logic window_done;
  logic finish;
  logic request_next;
  logic [31:0] read_value;

  logic [31:0] event_count;
  logic [31:0] grant_count;
  logic [31:0] wait_count;
  logic [2:0] event_increment;
  logic [2:0] event_increment_held;
  logic [32:0] event_sum;
  logic [32:0] grant_sum;
  logic [32:0] wait_sum;
  logic event_write;
  logic grant_write;
  logic wait_write;
  logic [31:0] window_rate_high;
  logic [BANKS-1:0] bank_select;
  logic [63:0] window_rate_selected;

  // Field values outside 1 to 8 store the nearest limit
  function automatic logic [3:0] shift_value(input logic [3:0] value);
    if (value == 4'd0) begin
      return 4'd1;
    end else if (value > 4'd8) begin
      return 4'd8;
    end else begin
      return value;
    end
  endfunction

  // REQUEST SYNCHRONIZER
  psch_sync u_request_sync (
    .clk      (clk),
    .data_in  (front_request),
    .data_out (request_synced)
  );

  // ACCESS DECODE
  // Accesses wait for the initialisation sweep. Plain registers stay accessible during memory BIST, while window
  // accesses also wait for BIST because the lanes and the wheel are held in reset.
  assign start = (state == IDLE) && request_synced && (!init_active || bist_active);
  assign rate_window = (access_address == REG_WINDOW_RATE_LOW);
  assign flow_window = (access_address == REG_WINDOW_FLOW_WORD) && !access_write;
  assign write_strobe = (state == DECODE) && access_write && !rate_window;
  assign window_done = |(window_rate_request & window_rate_done) || (window_flow_request && window_flow_done);
  assign finish = ((state == DECODE) && !rate_window && !flow_window) || ((state == WINDOW) && window_done);
  assign request_next = ((state == DECODE && (rate_window || flow_window)) || (state == WINDOW && !window_done))
                        && !init_active;

  // HANDSHAKE
  // After a core reset the level can still be high for an access acknowledged just before it, until the front end
  // drops it. The core waits for the level to fall or for the sweep, which takes far longer, to end. A level still
  // high then belongs to an access held across the reset and is served. BIST holds the sweep off, and with it such
  // an access. An access whose level falls before it finishes still completes, but is not acknowledged.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= RESTART;
      abandoned <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      case (state)
        RESTART: begin
          if (!request_synced || !init_active) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (start) begin
            state <= DECODE;
            abandoned <= 1'b0;
          end
        end

        DECODE, WINDOW: begin
          if (!request_synced) begin
            abandoned <= 1'b1;
          end
          if (finish && (abandoned || !request_synced)) begin
            state <= IDLE;
          end else if (finish) begin
            state <= ACK;
            core_ack <= 1'b1;
          end else begin
            state <= WINDOW;
          end
        end

        // Acknowledge held until the request level falls
        default: begin
          if (!request_synced) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Address, data and direction are stable while the request level is high
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= front_write;
      access_address <= front_address;
      access_wdata <= front_wdata;
    end
  end

  // PARAMETER REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_shift <= SLOT_SHIFT_RESET;
      quantum <= QUANTUM_RESET;
      min_rate <= MIN_RATE_RESET;
      max_rate <= MAX_RATE_RESET;
      ai_step <= AI_STEP_RESET;
      alpha_shift <= ALPHA_SHIFT_RESET;
      rtt_high <= RTT_HIGH_RESET;
      md_shift <= MD_SHIFT_RESET;
      grad_shift <= GRAD_SHIFT_RESET;
      now_value <= '0;
      window_flow <= '0;
    end else if (write_strobe) begin
      case (access_address)
        REG_SLOT_SHIFT: slot_shift <= shift_value(access_wdata[3:0]);
        REG_QUANTUM: quantum <= (access_wdata[BYTE_BITS-1:0] == '0) ? BYTE_BITS'(1) : access_wdata[BYTE_BITS-1:0];
        REG_MIN_RATE: min_rate <= (access_wdata[RATE_BITS-1:0] == '0) ? RATE_BITS'(1) : access_wdata[RATE_BITS-1:0];
        REG_MAX_RATE: max_rate <= access_wdata[RATE_BITS-1:0];
        REG_AI_STEP: ai_step <= access_wdata[RATE_BITS-1:0];
        REG_ALPHA_SHIFT: alpha_shift <= shift_value(access_wdata[3:0]);
        REG_RTT_HIGH: rtt_high <= access_wdata[RTT_BITS-1:0];
        REG_MD_SHIFT: md_shift <= shift_value(access_wdata[3:0]);
        REG_GRAD_SHIFT: grad_shift <= shift_value(access_wdata[3:0]);
        REG_NOW: now_value <= access_wdata[SLOT_BITS-1:0];
        REG_WINDOW_FLOW: window_flow <= access_wdata[FLOW_BITS-1:0];
        default: ;
      endcase
    end
  end

  // Deferred writes, applied by the wheel
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_shift_written <= 1'b0;
      now_written <= 1'b0;
    end else begin
      slot_shift_written <= write_strobe && (access_address == REG_SLOT_SHIFT);
      now_written <= write_strobe && (access_address == REG_NOW);
    end
  end

  // COUNTERS
  always_comb begin
    event_increment = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      event_increment = event_increment + 3'(event_applied[l]);
    end
  end

  // A write replaces the count and drops the increment of its own cycle. A sum that carries out saturates.
  assign event_write = write_strobe && (access_address == REG_EVENT_COUNT);
  assign grant_write = write_strobe && (access_address == REG_GRANT_COUNT);
  assign wait_write = write_strobe && (access_address == REG_WAIT_COUNT);
  assign event_sum = {1'b0, event_count} + 33'(event_increment_held);
  assign grant_sum = {1'b0, grant_count} + 33'(grant_sent);
  assign wait_sum = {1'b0, wait_count} + 33'(request_waited);

  // The event count is taken a cycle late, so its adder has no lane logic in front of it
  always_ff @(posedge clk) begin
    if (reset) begin
      event_increment_held <= 3'd0;
      event_count <= 32'd0;
      grant_count <= 32'd0;
      wait_count <= 32'd0;
    end else begin
      event_increment_held <= event_increment;

      if (event_write) begin
        event_count <= access_wdata;
      end else if (event_sum[32]) begin
        event_count <= 32'hFFFF_FFFF;
      end else begin
        event_count <= event_sum[31:0];
      end

      if (grant_write) begin
        grant_count <= access_wdata;
      end else if (grant_sum[32]) begin
        grant_count <= 32'hFFFF_FFFF;
      end else begin
        grant_count <= grant_sum[31:0];
      end

      if (wait_write) begin
        wait_count <= access_wdata;
      end else if (wait_sum[32]) begin
        wait_count <= 32'hFFFF_FFFF;
      end else begin
        wait_count <= wait_sum[31:0];
      end
    end
  end

  // INDIRECT WINDOW
  assign window_rate_row = window_flow[FLOW_BITS-1:2];
  assign window_rate_write = access_write;
  assign window_rate_wdata = {window_rate_high, access_wdata};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = (window_flow[1:0] == 2'(b));
    end
  end

  assign window_rate_selected = window_rate_rdata[window_flow[1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      window_rate_request <= '0;
      window_flow_request <= 1'b0;
    end else begin
      window_rate_request <= (request_next && rate_window) ? bank_select : '0;
      window_flow_request <= request_next && flow_window;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_rate_high <= 32'd0;
    end else if (write_strobe && access_address == REG_WINDOW_RATE_HIGH) begin
      window_rate_high <= access_wdata;
    end else if (state == WINDOW && window_done && rate_window && !access_write) begin
      window_rate_high <= window_rate_selected[63:32];
    end
  end

  // READ DATA
  always_comb begin
    case (access_address)
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = {28'd0, mbist_fail, mbist_done, slot_change_pending, init_active && !bist_active};
      REG_SLOT_SHIFT: read_value = {28'd0, slot_shift};
      REG_QUANTUM: read_value = 32'(quantum);
      REG_MIN_RATE: read_value = 32'(min_rate);
      REG_MAX_RATE: read_value = 32'(max_rate);
      REG_AI_STEP: read_value = 32'(ai_step);
      REG_ALPHA_SHIFT: read_value = {28'd0, alpha_shift};
      REG_RTT_HIGH: read_value = 32'(rtt_high);
      REG_MD_SHIFT: read_value = {28'd0, md_shift};
      REG_GRAD_SHIFT: read_value = {28'd0, grad_shift};
      REG_EVENT_COUNT: read_value = event_count;
      REG_GRANT_COUNT: read_value = grant_count;
      REG_WAIT_COUNT: read_value = wait_count;
      REG_NOW: read_value = 32'(now);
      REG_MBIST_RESULT: read_value = {15'd0, mbist_result_done, 6'd0, mbist_result};
      REG_WINDOW_FLOW: read_value = 32'(window_flow);
      REG_WINDOW_RATE_HIGH: read_value = window_rate_high;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == DECODE && !rate_window && !flow_window) begin
      core_rdata <= read_value;
    end else if (state == WINDOW && window_done && rate_window) begin
      core_rdata <= window_rate_selected[31:0];
    end else if (state == WINDOW && window_done) begin
      core_rdata <= window_flow_rdata;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((window_rate_done & ~window_rate_request) == '0);
      assert (!(window_flow_done && !window_flow_request));
      assert (!(core_ack && state != ACK));
    end
  end

endmodule
