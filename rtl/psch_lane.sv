// Rate-update lane: read-modify-write of the rate words of the banks that this lane owns.
module psch_lane
  import psch_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic slot_phase,
  input  logic init_active,
  input  logic [ROW_BITS-1:0] init_row,

  // EVENTS
  input  logic event_valid,
  output logic event_ready,
  input  logic event_is_rtt,
  input  logic [FLOW_BITS-1:0] event_flow,
  input  logic [1:0] event_type,
  input  logic [RTT_BITS-1:0] event_rtt,

  // RATE BANK PORTS
  output logic [BANKS-1:0] sram_ce,
  output logic [BANKS-1:0] sram_we,
  output logic [BANKS-1:0][ROW_BITS-1:0] sram_addr,
  output logic [BANKS-1:0][RATE_WORD_BITS-1:0] sram_wdata,
  input  logic [BANKS-1:0][RATE_WORD_BITS-1:0] sram_rdata,

  // WHEEL RATE READS
  input  logic [BANKS-1:0] rate_read,
  input  logic [BANKS-1:0][ROW_BITS-1:0] rate_row,
  output logic [BANKS-1:0] rate_valid,
  output logic [BANKS-1:0][RATE_BITS-1:0] rate_current,

  // HOLD LIST
  input  logic [HOLD_ENTRIES-1:0] hold_valid,
  input  logic [HOLD_ENTRIES-1:0][FLOW_BITS-1:0] hold_flow,

  // REGISTER WINDOW
  input  logic [BANKS-1:0] window_rate_request,
  input  logic window_rate_write,
  input  logic [ROW_BITS-1:0] window_rate_row,
  input  logic [RATE_WORD_BITS-1:0] window_rate_wdata,
  output logic [BANKS-1:0] window_rate_done,
  output logic [BANKS-1:0][RATE_WORD_BITS-1:0] window_rate_rdata,
  output logic [BANKS-1:0] read_slot_claim,

  // PARAMETERS
  input  logic [RATE_BITS-1:0] min_rate,
  input  logic [RATE_BITS-1:0] max_rate,
  input  logic [RATE_BITS-1:0] ai_step,
  input  logic [3:0] alpha_shift,
  input  logic [RTT_BITS-1:0] rtt_high,
  input  logic [3:0] md_shift,
  input  logic [3:0] grad_shift,

  output logic event_applied
);

  // OWNED BANKS
  function automatic logic [BANKS-1:0] owned_banks();
    logic [BANKS-1:0] mask;
    for (int b = 0; b < BANKS; b++) begin
      mask[b] = (b % LANES) == LANE;
    end
    return mask;
  endfunction

  localparam logic [BANKS-1:0] OWNED = owned_banks();
  localparam logic [3:0] WAIT_LIMIT = 4'd8;

  logic [RATE_WORD_BITS-1:0] init_word;

  assign init_word = {{RTT_BITS{1'b0}}, ALPHA_INIT, max_rate, max_rate};

  // READ SLOT REQUESTS
  logic [BANKS-1:0] wheel_banks;
  logic wheel_request;
  logic [ROW_BITS-1:0] wheel_row;

  always_comb begin
    wheel_banks = rate_read & OWNED;
    wheel_row = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (wheel_banks[b]) begin
        wheel_row = wheel_row | rate_row[b];
      end
    end
  end

  assign wheel_request = |wheel_banks;

  logic [BANKS-1:0] window_banks;
  logic window_busy;
  logic window_waiting;
  logic window_urgent;
  logic [3:0] window_wait_count;

  always_comb begin
    window_banks = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (window_rate_request[b] && OWNED[b]) begin
        window_banks = '0;
        window_banks[b] = 1'b1;
      end
    end
  end

  assign window_waiting = (|window_banks) && !window_busy;
  assign window_urgent = window_waiting && window_wait_count == WAIT_LIMIT;

  logic [BANKS-1:0] event_banks;
  logic event_held;
  logic event_was_held;

  always_comb begin
    event_banks = '0;
    event_banks[event_flow[1:0]] = 1'b1;
    event_banks = event_banks & OWNED;
  end

  always_comb begin
    event_held = 1'b0;
    for (int i = 0; i < HOLD_ENTRIES; i++) begin
      if (hold_valid[i] && hold_flow[i] == event_flow) begin
        event_held = 1'b1;
      end
    end
  end

  // READ SLOT CLAIMS
  // The wheel registers the claim and holds back a pop of a flow in these banks in the next read slot, which the
  // lane then gives to the register access or the event. It is raised one cycle early so that the wheel decides
  // from flops, and it covers every bank of the lane, since the lane reads one of them per slot. An event that
  // waited for its flow's reinsertion claims the slots until it is taken, because the wheel may pop the flow again
  // in the first read slot after the reinsertion.
  logic window_due;
  logic event_due;

  assign window_due = window_waiting && window_wait_count >= WAIT_LIMIT - 4'd1;
  assign event_due = event_valid && event_was_held && !event_held;
  assign read_slot_claim = (window_due || event_due) ? OWNED : '0;

  // READ SLOT ARBITRATION
  logic slot_open;
  logic take_wheel;
  logic take_window;
  logic take_event;
  logic take_any;

  assign slot_open = slot_phase && !init_active;
  assign event_ready = slot_open && !wheel_request && !window_urgent && !event_held;
  assign take_wheel = slot_open && wheel_request;
  assign take_event = event_ready && event_valid;
  assign take_window = slot_open && !wheel_request && window_waiting && (window_urgent || !event_valid || event_held);
  assign take_any = take_wheel || take_window || take_event;

  logic [BANKS-1:0] read_banks;
  logic [ROW_BITS-1:0] read_row;

  always_comb begin
    if (take_wheel) begin
      read_banks = wheel_banks;
      read_row = wheel_row;
    end else if (take_window) begin
      read_banks = window_banks;
      read_row = window_rate_row;
    end else begin
      read_banks = event_banks;
      read_row = event_flow[FLOW_BITS-1:2];
    end
  end

  // WINDOW WAIT
  always_ff @(posedge clk) begin
    if (reset || init_active) begin
      window_busy <= 1'b0;
      window_wait_count <= '0;
    end else begin
      if (take_window) begin
        window_busy <= 1'b1;
        window_wait_count <= '0;
      end else if (window_rate_done != '0) begin
        window_busy <= 1'b0;
      end else if (window_waiting && window_wait_count != WAIT_LIMIT) begin
        window_wait_count <= window_wait_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || init_active || take_event) begin
      event_was_held <= 1'b0;
    end else if (event_valid && event_held) begin
      event_was_held <= 1'b1;
    end
  end

  // PIPELINE STATE
  logic forward_valid;                   // forward stage
  logic forward_wheel;
  logic forward_window;
  logic forward_writes;
  logic forward_event;
  logic forward_bypass;
  logic [BANKS-1:0] forward_bank;
  logic [ROW_BITS-1:0] forward_row;
  logic forward_is_rtt;
  logic [1:0] forward_type;
  logic [RTT_BITS-1:0] forward_rtt;

  logic compute_valid;                   // compute stage
  logic compute_wheel;
  logic compute_window;
  logic compute_writes;
  logic compute_event;
  logic [BANKS-1:0] compute_bank;
  logic [ROW_BITS-1:0] compute_row;
  logic compute_is_rtt;
  logic [1:0] compute_type;
  logic [RTT_BITS-1:0] compute_rtt;
  logic [RATE_WORD_BITS-1:0] compute_word;

  logic write_valid;                     // write stage
  logic write_event;
  logic [BANKS-1:0] write_bank;
  logic [ROW_BITS-1:0] write_row;
  logic [RATE_WORD_BITS-1:0] write_word;

  // READ
  // The access in the compute stage is written in the cycle after this read, so the match is registered now and
  // selects its word in the forward stage, a single level behind the SRAM output.
  logic row_match;

  assign row_match = compute_valid && compute_writes && (read_banks & compute_bank) != '0 && read_row == compute_row;

  always_ff @(posedge clk) begin
    if (reset || init_active) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= take_any;
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      forward_wheel <= take_wheel;
      forward_window <= take_window;
      forward_writes <= take_event || (take_window && window_rate_write);
      forward_event <= take_event;
      forward_bypass <= row_match;
      forward_bank <= read_banks;
      forward_row <= read_row;
      forward_is_rtt <= event_is_rtt;
      forward_type <= event_type;
      forward_rtt <= event_rtt;
    end
  end

  // FORWARD
  logic [RATE_WORD_BITS-1:0] forwarded_word;

  always_comb begin
    forwarded_word = forward_bypass ? write_word : '0;
    for (int b = 0; b < BANKS; b++) begin
      if (OWNED[b] && forward_bank[b] && !forward_bypass) begin
        forwarded_word = forwarded_word | sram_rdata[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || init_active) begin
      compute_valid <= 1'b0;
    end else begin
      compute_valid <= forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_valid) begin
      compute_wheel <= forward_wheel;
      compute_window <= forward_window;
      compute_writes <= forward_writes;
      compute_event <= forward_event;
      compute_bank <= forward_bank;
      compute_row <= forward_row;
      compute_is_rtt <= forward_is_rtt;
      compute_type <= forward_type;
      compute_rtt <= forward_rtt;
      compute_word <= forwarded_word;
    end
  end

  // COMPUTE
  logic [RATE_WORD_BITS-1:0] update_word;

  psch_lane_update u_update (
    .word(compute_word),
    .is_rtt(compute_is_rtt),
    .event_type(compute_type),
    .rtt(compute_rtt),
    .min_rate(min_rate),
    .max_rate(max_rate),
    .ai_step(ai_step),
    .alpha_shift(alpha_shift),
    .rtt_high(rtt_high),
    .md_shift(md_shift),
    .grad_shift(grad_shift),
    .result(update_word)
  );

  always_ff @(posedge clk) begin
    if (reset || init_active) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= compute_valid && compute_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_valid && compute_writes) begin
      write_event <= compute_event;
      write_bank <= compute_bank;
      write_row <= compute_row;
      write_word <= compute_event ? update_word : window_rate_wdata;
    end
  end

  assign event_applied = write_valid && write_event;

  // WRITE AND BANK PORTS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (!OWNED[b]) begin
        sram_ce[b] = 1'b0;
        sram_we[b] = 1'b0;
        sram_addr[b] = '0;
        sram_wdata[b] = '0;
      end else if (init_active) begin
        sram_ce[b] = 1'b1;
        sram_we[b] = 1'b1;
        sram_addr[b] = init_row;
        sram_wdata[b] = init_word;
      end else begin
        sram_ce[b] = (take_any && read_banks[b]) || (write_valid && write_bank[b]);
        sram_we[b] = write_valid && write_bank[b];
        sram_addr[b] = slot_phase ? read_row : write_row;
        sram_wdata[b] = write_word;
      end
    end
  end

  // RESULTS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rate_valid[b] = OWNED[b] && compute_valid && compute_wheel && compute_bank[b];
      rate_current[b] = OWNED[b] ? compute_word[RC_LSB +: RATE_BITS] : '0;
      window_rate_done[b] = OWNED[b] && compute_valid && compute_window && compute_bank[b];
      window_rate_rdata[b] = OWNED[b] ? compute_word : '0;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!wheel_request || (slot_phase && !init_active));
      assert (!(wheel_request && window_urgent));
      assert ((wheel_banks & (wheel_banks - 1'b1)) == '0);
      assert (!event_valid || event_banks != '0);
      assert (!(write_valid && slot_phase));
    end
  end

endmodule
