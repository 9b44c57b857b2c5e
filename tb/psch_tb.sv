// Self-checking top-level testbench of the pacing scheduler.
`timescale 1ns/1ps

module psch_tb;
  import psch_tb_pkg::*;

  // No bound is given for applying an accepted event or request, so the scoreboard takes this many cycles and widens
  // every window by it, which only loosens the checks.
  localparam longint APPLY_CYCLES = 400;
  localparam longint HISTORY_CYCLES = 4096;
  localparam real REG_WATCHDOG_NS = 8000.0;
  localparam longint OPEN_END = 64'sh3FFF_FFFF_FFFF_FFFF;

  // No latency is given from mbist_mode to the ports, so transfers in these first cycles count as lost.
  localparam longint BIST_SETTLE = 6;

  // RUN SETTINGS
  string test_name;
  int unsigned seed;
  int unsigned slot_setting;
  string cases_file;
  real clk_period = 1.25;
  real reg_period = 5.0;
  real test_period = 2.5;
  real reg_phase = 0.0;

  // CLOCKS AND RESETS
  // Variables that act at time zero are set where they are declared, since gate simulation starts the bench's
  // other variables at random.
  logic clk;
  logic reg_clk;
  logic test_clk;
  bit clk_run = 1'b0;
  bit reg_run = 1'b0;
  bit test_run = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  longint cycle;

  // DUT PORTS
  logic cn_valid;
  logic cn_ready;
  logic [31:0] cn_data;
  logic rtt_valid;
  logic rtt_ready;
  logic [47:0] rtt_data;
  logic txr_valid;
  logic txr_ready;
  logic [31:0] txr_data;
  logic grant_valid;
  logic grant_ready;
  logic [31:0] grant_data;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [PAYLOAD_BITS-1:0] tx_payload_in;
  logic [PAYLOAD_BITS-1:0] tx_payload_out;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic mbist_mode;
  logic mbist_done;
  logic mbist_fail;

  psch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cn_valid       (cn_valid),
    .cn_ready       (cn_ready),
    .cn_data        (cn_data),
    .rtt_valid      (rtt_valid),
    .rtt_ready      (rtt_ready),
    .rtt_data       (rtt_data),
    .txr_valid      (txr_valid),
    .txr_ready      (txr_ready),
    .txr_data       (txr_data),
    .grant_valid    (grant_valid),
    .grant_ready    (grant_ready),
    .grant_data     (grant_data),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .tx_payload_in  (tx_payload_in),
    .tx_payload_out (tx_payload_out),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // CLOCK GENERATORS
  // Each clock stops low and restarts with a rising edge.
  initial begin
    clk = 1'b0;
    forever begin
      wait (clk_run);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    reg_clk = 1'b0;
    wait (reg_run);
    #(reg_phase);
    forever begin
      wait (reg_run);
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  initial begin
    test_clk = 1'b0;
    forever begin
      wait (test_run);
      test_clk = 1'b1;
      #(test_period / 2.0);
      test_clk = 1'b0;
      #(test_period / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Inputs change a quarter period after a rising edge and ports are sampled at the falling edge, so the bench
  // never races the DUT's muxed and gated clocks.
  task automatic drive_point();
    @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic reg_drive_point();
    @(posedge reg_clk);
    #(reg_period / 4.0);
  endtask

  // RANDOM NUMBERS
  longint unsigned prng_state;

  function automatic int unsigned rand32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state[63:32];
  endfunction

  function automatic int unsigned rand_below(int unsigned limit);
    if (limit == 0) return 0;
    return rand32() % limit;
  endfunction

  function automatic int unsigned rand_range(int unsigned low, int unsigned high);
    if (high <= low) return low;
    return low + rand_below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return rand_below(100) < percent;
  endfunction

  // VERDICT
  function automatic void fail(string message);
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    $finish;
  endfunction

  // MODEL STATE
  typedef struct {
    logic [63:0] word;
    longint earliest;     // accepted: the earliest cycle that it can be in effect
    longint applied_by;   // in effect by this cycle at the latest
    bit uncertain;
  } rate_state_t;

  typedef struct {
    longint applied_by;
    longint total;
  } request_point_t;

  typedef struct {
    longint request;
    longint acknowledge;
    int unsigned previous;
    int unsigned value;
  } quantum_change_t;

  params_t params;
  int unsigned slot_shift;        // slot width exponent that the wheel uses
  bit slot_pending;
  int unsigned slot_pending_value;
  longint slot_write_ack;
  longint slot_change_cycle;
  longint epoch_cycle;
  int unsigned quantum_initial;
  quantum_change_t quantum_changes[$];
  bit write_active;
  logic [7:0] write_address;
  int unsigned write_flow;

  rate_state_t rate_states[FLOWS][$];
  longint last_event_cycle[FLOWS];
  longint last_request_cycle[FLOWS];
  longint idle_request_cycle[FLOWS];
  longint accepted_bytes[FLOWS];
  longint granted_bytes[FLOWS];
  request_point_t request_points[FLOWS][$];
  longint request_base[FLOWS];
  bit request_unsure[FLOWS];
  bit has_last[FLOWS];
  longint last_transfer[FLOWS];
  int unsigned last_gap[FLOWS];
  int unsigned last_width[FLOWS];
  longint raw_last_transfer[FLOWS];
  bit raw_has_last[FLOWS];
  longint outstanding_total;
  int unsigned flows_outstanding;
  bit saturation_seen;

  longint events_total;
  longint grants_total;
  longint grants_seen;
  longint events_seen;
  longint event_cycles[$];
  longint grant_cycles[$];
  longint last_grant_cycle;
  longint last_wheel_activity;

  logic [31:0] window_flow;
  bit window_flow_known;
  logic [31:0] kept_high;
  bit kept_high_known;
  bit low_read_pending;
  logic [31:0] low_read_value;
  longint low_read_request;
  longint low_read_ack;
  int unsigned low_read_flow;
  logic [31:0] staged_high;
  logic [31:0] mbist_result;

  bit now_known;
  longint now_value;
  longint now_request;
  longint now_ack;
  bit now_write_pending;
  longint now_write_value;
  longint now_write_request;
  longint now_write_ack;

  // Directed expectations
  logic [31:0] expected_grants[$];
  longint expected_gaps[FLOWS][$];
  int unsigned open_gap_expectations;

  // MONITOR STATE
  bit monitor_on = 1'b0;
  bit previous_rst_n;
  bit in_core_reset;
  longint reset_fall;
  longint reset_release;
  bit previous_mbist;
  bit in_bist;
  longint bist_rise;
  longint bist_fall;
  bit grant_shown;
  longint grant_first;
  logic [31:0] grant_shown_data;
  logic [PAYLOAD_BITS-1:0] payload_history[2];
  int unsigned payload_samples;
  longint payload_checks;
  bit reg_reset_active;
  real reg_reset_time_ns;
  longint reg_reset_release;

  // RATE HISTORY
  function automatic void flow_epoch(int unsigned flow, logic [63:0] word, longint start);
    rate_state_t state;
    rate_states[flow].delete();
    state.word = word;
    state.earliest = start;
    state.applied_by = start;
    state.uncertain = 1'b0;
    rate_states[flow].push_back(state);
    request_points[flow].delete();
    request_base[flow] = 0;
    request_unsure[flow] = 1'b0;
    accepted_bytes[flow] = 0;
    granted_bytes[flow] = 0;
    has_last[flow] = 1'b0;
    last_event_cycle[flow] = start - APPLY_CYCLES - 1;
    last_request_cycle[flow] = start - APPLY_CYCLES - 1;
    idle_request_cycle[flow] = start;
    expected_gaps[flow].delete();
  endfunction

  function automatic void all_flows_epoch(int unsigned max_rate, longint start);
    for (int unsigned flow = 0; flow < FLOWS; flow++) flow_epoch(flow, initial_rate_word(max_rate), start);
    outstanding_total = 0;
    flows_outstanding = 0;
    epoch_cycle = start;
    open_gap_expectations = 0;
  endfunction

  function automatic longint next_pop_bound(int unsigned flow);
    longint bound;
    bound = epoch_cycle;
    if (has_last[flow]) bound = last_transfer[flow] + longint'(last_gap[flow]) * last_width[flow];
    if (idle_request_cycle[flow] > bound) bound = idle_request_cycle[flow];
    return bound;
  endfunction

  function automatic void prune_flow(int unsigned flow);
    longint limit;
    limit = cycle - 256;
    if (accepted_bytes[flow] > granted_bytes[flow] && next_pop_bound(flow) < limit) limit = next_pop_bound(flow);
    while (rate_states[flow].size() > 1 && rate_states[flow][1].applied_by < limit)
      void'(rate_states[flow].pop_front());
    while (request_points[flow].size() > 0 && request_points[flow][0].applied_by < limit) begin
      request_base[flow] = request_points[flow][0].total;
      void'(request_points[flow].pop_front());
    end
  endfunction

  function automatic int state_low(int unsigned flow, longint when);
    int index;
    index = 0;
    for (int i = 1; i < rate_states[flow].size(); i++) if (rate_states[flow][i].applied_by < when) index = i;
    return index;
  endfunction

  function automatic int state_high(int unsigned flow, longint when);
    int index;
    index = 0;
    for (int i = 1; i < rate_states[flow].size(); i++) if (rate_states[flow][i].earliest < when) index = i;
    return index;
  endfunction

  function automatic logic [63:0] current_word(int unsigned flow);
    return rate_states[flow][rate_states[flow].size() - 1].word;
  endfunction

  function automatic bit current_uncertain(int unsigned flow);
    return rate_states[flow][rate_states[flow].size() - 1].uncertain;
  endfunction

  function automatic void push_state(int unsigned flow, logic [63:0] word, longint earliest, longint applied_by,
                                     bit uncertain);
    rate_state_t state;
    state.word = word;
    state.earliest = earliest;
    state.applied_by = applied_by;
    state.uncertain = uncertain;
    rate_states[flow].push_back(state);
    prune_flow(flow);
  endfunction

  // Marks every state that may have been computed on the other side of a register write.
  function automatic void mark_uncertain_after(int unsigned flow, longint request);
    for (int i = 0; i < rate_states[flow].size(); i++) begin
      if (rate_states[flow][i].applied_by > request && i > 0) rate_states[flow][i].uncertain = 1'b1;
    end
  endfunction

  // EVENTS
  // An event during a parameter write, or during a rate write of its flow, may be applied either side of it.
  function automatic bit write_overlaps(int unsigned flow);
    return write_active &&
           (is_parameter(write_address) || (write_address == REG_WINDOW_RATE_LOW && write_flow == flow));
  endfunction

  function automatic void model_cn(logic [31:0] data, longint when);
    int unsigned flow;
    int unsigned kind;
    logic [63:0] word;
    bit uncertain;
    flow = data[9:0];
    kind = data[11:10];
    word = apply_cn(current_word(flow), kind, params);
    uncertain = current_uncertain(flow) || write_overlaps(flow);
    if (kind == 3 && apply_cn(current_word(flow), kind, params, 1'b0) != word) uncertain = 1'b1;
    push_state(flow, word, when, when + APPLY_CYCLES, uncertain);
    last_event_cycle[flow] = when;
    events_total++;
    events_seen++;
    event_cycles.push_back(when);
  endfunction

  function automatic void model_rtt(logic [47:0] data, longint when);
    int unsigned flow;
    logic [63:0] word;
    flow = data[9:0];
    word = apply_rtt(current_word(flow), data[33:10], params);
    push_state(flow, word, when, when + APPLY_CYCLES, current_uncertain(flow) || write_overlaps(flow));
    last_event_cycle[flow] = when;
    events_total++;
    events_seen++;
    event_cycles.push_back(when);
  endfunction

  // REQUESTS
  function automatic void model_request(logic [31:0] data, longint when);
    int unsigned flow;
    longint bytes;
    request_point_t point;
    flow = data[9:0];
    bytes = data[31:10];
    if (bytes == 0) return;
    if (slot_pending && when > slot_write_ack) begin
      if (when < last_grant_cycle + 511 * (longint'(1) << slot_shift) && slot_pending_value != slot_shift)
        fail($sformatf("request accepted while the slot width change to %0d is pending", slot_pending_value));
      apply_slot_change(when);
    end
    if (now_write_pending && when > now_write_ack) now_write_pending = 1'b0;
    if (accepted_bytes[flow] == granted_bytes[flow]) begin
      flows_outstanding++;
      idle_request_cycle[flow] = when;
    end
    accepted_bytes[flow] += bytes;
    outstanding_total += bytes;
    if (accepted_bytes[flow] - granted_bytes[flow] > BYTES_MAX) begin
      request_unsure[flow] = 1'b1;
      saturation_seen = 1'b1;
    end
    point.applied_by = when + APPLY_CYCLES;
    point.total = accepted_bytes[flow];
    request_points[flow].push_back(point);
    last_request_cycle[flow] = when;
    last_wheel_activity = when;
  endfunction

  function automatic longint applied_requests_before(int unsigned flow, longint when);
    longint total;
    total = request_base[flow];
    foreach (request_points[flow][i]) begin
      if (request_points[flow][i].applied_by < when) total = request_points[flow][i].total;
    end
    return total;
  endfunction

  // QUANTUM HISTORY
  function automatic void quantum_range(longint from_cycle, longint to_cycle, output int unsigned low,
                                        output int unsigned high);
    int unsigned value;
    value = quantum_initial;
    low = 32'hFFFF_FFFF;
    high = 0;
    foreach (quantum_changes[i]) begin
      if (quantum_changes[i].acknowledge < from_cycle) value = quantum_changes[i].value;
      else if (quantum_changes[i].request <= to_cycle) begin
        if (quantum_changes[i].previous < low) low = quantum_changes[i].previous;
        if (quantum_changes[i].previous > high) high = quantum_changes[i].previous;
        if (quantum_changes[i].value < low) low = quantum_changes[i].value;
        if (quantum_changes[i].value > high) high = quantum_changes[i].value;
      end
    end
    if (value < low) low = value;
    if (value > high) high = value;
  endfunction

  // SLOT WIDTH
  function automatic void apply_slot_change(longint when);
    if (slot_pending_value != slot_shift) slot_change_cycle = when;
    slot_shift = slot_pending_value;
    slot_pending = 1'b0;
  endfunction

  // GRANTS
  function automatic void model_grant(logic [31:0] data, longint first, longint when);
    int unsigned flow;
    longint bytes;
    longint width;
    longint pop_bound;
    int low_index;
    int high_index;
    bit unknown;
    int unsigned gap_min;
    longint cap_low;
    longint cap_high;
    int unsigned quantum_low;
    int unsigned quantum_high;
    longint pending_low;
    longint upper;
    longint lower;
    int unsigned rc;
    flow = data[9:0];
    bytes = data[31:10];
    width = longint'(1) << slot_shift;

    // Byte conservation
    if (bytes == 0) fail($sformatf("grant of zero bytes for flow %0d", flow));
    if (granted_bytes[flow] + bytes > accepted_bytes[flow])
      fail($sformatf("flow %0d granted %0d bytes with only %0d outstanding", flow, bytes,
                     accepted_bytes[flow] - granted_bytes[flow]));

    // Pacing rule
    if (has_last[flow] && when < last_transfer[flow] + longint'(last_gap[flow]) * last_width[flow])
      fail($sformatf("flow %0d granted %0d cycles after its grant at cycle %0d, paced %0d slots of %0d cycles", flow,
                     when - last_transfer[flow], last_transfer[flow], last_gap[flow], last_width[flow]));

    // Directed expectations
    if (expected_grants.size() > 0) begin
      if (data != expected_grants[0])
        fail($sformatf("grant %h, expected %h", data, expected_grants[0]));
      void'(expected_grants.pop_front());
    end
    if (expected_gaps[flow].size() > 0) begin
      if (raw_has_last[flow] && when - raw_last_transfer[flow] < expected_gaps[flow][0])
        fail($sformatf("flow %0d granted %0d cycles after its previous grant, expected at least %0d", flow,
                       when - raw_last_transfer[flow], expected_gaps[flow][0]));
      void'(expected_gaps[flow].pop_front());
      open_gap_expectations--;
    end

    // Rates that the wheel may have read at the pop
    pop_bound = next_pop_bound(flow);
    if (pop_bound >= first) pop_bound = first - 1;
    low_index = state_low(flow, pop_bound);
    high_index = state_high(flow, first);
    if (high_index < low_index) high_index = low_index;
    unknown = 1'b0;
    gap_min = 511;
    cap_low = 64'h7FFF_FFFF_FFFF;
    cap_high = 0;
    for (int i = low_index; i <= high_index; i++) begin
      rc = rate_states[flow][i].word[13:0];
      if (rate_states[flow][i].uncertain || rc == 0) unknown = 1'b1;
      else begin
        if (gap_slots(bytes, rc, slot_shift) < gap_min) gap_min = gap_slots(bytes, rc, slot_shift);
        if (grant_cap(rc, slot_shift) < cap_low) cap_low = grant_cap(rc, slot_shift);
        if (grant_cap(rc, slot_shift) > cap_high) cap_high = grant_cap(rc, slot_shift);
      end
    end
    if (unknown) gap_min = gap_slots(bytes, 16383, slot_shift);

    // Grant size is min(pending, quantum, cap)
    quantum_range(pop_bound, first, quantum_low, quantum_high);
    upper = longint'(quantum_high);
    if (!unknown && cap_high < upper) upper = cap_high;
    if (bytes > upper)
      fail($sformatf("flow %0d granted %0d bytes, above min(quantum %0d, rate cap %0d)", flow, bytes, quantum_high,
                     cap_high));
    if (!unknown && !request_unsure[flow]) begin
      pending_low = applied_requests_before(flow, pop_bound) - granted_bytes[flow];
      if (pending_low < 0) pending_low = 0;
      lower = pending_low;
      if (longint'(quantum_low) < lower) lower = quantum_low;
      if (cap_low < lower) lower = cap_low;
      if (bytes < lower)
        fail($sformatf("flow %0d granted %0d bytes, below min(pending %0d, quantum %0d, rate cap %0d)", flow, bytes,
                       pending_low, quantum_low, cap_low));
    end

    // Bookkeeping
    granted_bytes[flow] += bytes;
    outstanding_total -= bytes;
    if (granted_bytes[flow] == accepted_bytes[flow]) begin
      flows_outstanding--;
      request_unsure[flow] = 1'b0;
    end
    has_last[flow] = 1'b1;
    last_transfer[flow] = when;
    last_gap[flow] = gap_min;
    last_width[flow] = width;
    raw_has_last[flow] = 1'b1;
    raw_last_transfer[flow] = when;
    grants_total++;
    grants_seen++;
    grant_cycles.push_back(when);
    last_grant_cycle = when;
    last_wheel_activity = when;
    prune_flow(flow);
  endfunction

  // RESET OF THE MODEL
  function automatic void model_core_reset(longint when);
    params = reset_params();
    slot_shift = params.slot_shift;
    slot_pending = 1'b0;
    slot_change_cycle = when;
    quantum_initial = params.quantum;
    quantum_changes.delete();
    all_flows_epoch(params.max_rate, when);
    events_total = 0;
    grants_total = 0;
    event_cycles.delete();
    grant_cycles.delete();
    last_grant_cycle = when - 600 * 256;
    last_wheel_activity = when;
    window_flow = 0;
    window_flow_known = 1'b1;
    write_active = 1'b0;
    kept_high = 0;
    kept_high_known = 1'b1;
    low_read_pending = 1'b0;
    staged_high = 0;
    mbist_result = 0;
    now_known = 1'b0;
    now_write_pending = 1'b0;
    expected_grants.delete();
    foreach (raw_has_last[i]) raw_has_last[i] = 1'b0;
  endfunction

  // MONITOR
  function automatic longint count_before(ref longint times[$], input longint total, input longint when);
    longint count;
    count = total;
    for (int i = times.size() - 1; i >= 0 && times[i] >= when; i--) count--;
    return count;
  endfunction

  function automatic void monitor_edge();
    longint c;
    bit lost;
    bit quiet;
    bit grant_allowed;
    c = cycle;

    // Core reset
    if (!rst_n && previous_rst_n) begin
      reset_fall = c;
      in_core_reset = 1'b1;
      grant_shown = 1'b0;
      model_core_reset(c);
    end
    if (rst_n && !previous_rst_n) begin
      reset_release = c;
      in_core_reset = 1'b0;
      all_flows_epoch(params.max_rate, c);
      now_known = 1'b1;
      now_value = 0;
      now_request = c;
      now_ack = c;
    end
    previous_rst_n = rst_n;

    // Memory BIST
    if (mbist_mode && !previous_mbist) begin
      bist_rise = c;
      in_bist = 1'b1;
      grant_shown = 1'b0;
      now_known = 1'b0;
    end
    if (!mbist_mode && previous_mbist) begin
      bist_fall = c;
      in_bist = 1'b0;
      all_flows_epoch(params.max_rate, c);
    end
    previous_mbist = mbist_mode;

    lost = (in_core_reset && c < reset_fall + 3) || (in_bist && c < bist_rise + BIST_SETTLE);
    quiet = (in_core_reset && c >= reset_fall + 3) || (!in_core_reset && c < reset_release + 256) ||
            (in_bist && c >= bist_rise + BIST_SETTLE) || (!in_bist && c < bist_fall + 256);
    grant_allowed = !(in_core_reset && c >= reset_fall + 3);

    if (quiet && (cn_ready || rtt_ready || txr_ready))
      fail($sformatf("event or request port ready during reset, initialisation or BIST (cn %b rtt %b txr %b)",
                     cn_ready, rtt_ready, txr_ready));
    if (!grant_allowed && grant_valid) fail("grant_valid high during reset");

    // Crossing bus
    if (!scan_en) begin
      if (payload_samples >= 2 && tx_payload_out !== payload_history[1]) begin
        fail($sformatf("tx_payload_out differs from tx_payload_in two cycles earlier (bits %h)",
                       tx_payload_out ^ payload_history[1]));
      end
      if (payload_samples >= 2) payload_checks++;
      payload_history[1] = payload_history[0];
      payload_history[0] = tx_payload_in;
      if (payload_samples < 2) payload_samples++;
    end

    // Grant port
    if (lost) grant_shown = 1'b0;
    else if (grant_valid) begin
      if (!grant_shown) begin
        grant_shown = 1'b1;
        grant_first = c;
        grant_shown_data = grant_data;
      end else if (grant_data !== grant_shown_data)
        fail($sformatf("grant_data changed from %h to %h before the transfer", grant_shown_data, grant_data));
      if (grant_ready) begin
        model_grant(grant_data, grant_first, c);
        grant_shown = 1'b0;
      end
    end else if (grant_shown) fail("grant_valid fell before the transfer");

    // Events and requests; a notification goes ahead of a sample of the same cycle
    if (trace_flow < FLOWS) trace_edge(c, lost);
    if (!lost) begin
      if (cn_valid && cn_ready) model_cn(cn_data, c);
      if (rtt_valid && rtt_ready) model_rtt(rtt_data, c);
      if (txr_valid && txr_ready) model_request(txr_data, c);
    end

    // Histories
    while (event_cycles.size() > 0 && event_cycles[0] < c - HISTORY_CYCLES) void'(event_cycles.pop_front());
    while (grant_cycles.size() > 0 && grant_cycles[0] < c - HISTORY_CYCLES) void'(grant_cycles.pop_front());
    if (outstanding_total > 0) last_wheel_activity = c;
  endfunction

  always @(negedge clk) if (monitor_on) monitor_edge();

  // Transfers of one flow, for debugging
  int unsigned trace_flow;

  function automatic void trace_edge(longint c, bit lost);
    if (cn_valid && cn_ready && cn_data[9:0] == trace_flow)
      $display("trace %0d: notification type %0d%s", c, cn_data[11:10], lost ? " (lost)" : "");
    if (rtt_valid && rtt_ready && rtt_data[9:0] == trace_flow)
      $display("trace %0d: RTT sample %0d%s", c, rtt_data[33:10], lost ? " (lost)" : "");
    if (txr_valid && txr_ready && txr_data[9:0] == trace_flow)
      $display("trace %0d: request of %0d bytes%s", c, txr_data[31:10], lost ? " (lost)" : "");
    if (grant_valid && grant_ready && grant_data[9:0] == trace_flow)
      $display("trace %0d: grant of %0d bytes, shown from %0d, rate word %h", c, grant_data[31:10], grant_first,
               current_word(trace_flow));
  endfunction

  // Register port: the acknowledge stays low during its own reset
  always @(negedge reg_clk) begin
    if (reg_reset_active && $realtime > reg_reset_time_ns + 3.0 * reg_period && reg_ack)
      fail("reg_ack high during reg_rst_n");
  end

  // REGISTER PORT
  longint access_request;
  longint access_ack;
  real worst_latency_ns;
  int unsigned accesses;

  function automatic bit core_settled(longint when);
    return !in_core_reset && when > reset_release + 300 && (in_bist || when > bist_fall + 300) &&
           when > reg_reset_release + 100;
  endfunction

  // One process runs every register transaction, so the model checks behind it are built once.
  int unsigned register_calls = 0;
  int unsigned register_returns = 0;
  bit call_write;
  logic [7:0] call_address;
  logic [31:0] call_wdata;
  logic [31:0] call_rdata;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int unsigned ticket;
    wait (register_calls == register_returns);
    call_write = write;
    call_address = address;
    call_wdata = wdata;
    register_calls++;
    ticket = register_calls;
    wait (register_returns == ticket);
    rdata = call_rdata;
  endtask

  initial begin : register_host
    realtime start;
    realtime rise;
    longint request;
    bit check_latency;
    forever begin
      wait (register_calls != register_returns);
      reg_drive_point();
      while (reg_ack) reg_drive_point();
      reg_req = 1'b1;
      reg_write = call_write;
      reg_addr = call_address;
      reg_wdata = call_wdata;
      start = $realtime;
      request = cycle;
      check_latency = core_settled(request);
      if (call_write) note_write_start(call_address, call_wdata, request);
      forever begin
        @(negedge reg_clk);
        if (reg_ack) break;
        if ($realtime - start > REG_WATCHDOG_NS) fail($sformatf("no reg_ack for address %h", call_address));
      end
      call_rdata = reg_rdata;
      rise = $realtime - reg_period / 2.0;
      access_request = request;
      access_ack = cycle;
      if (check_latency && core_settled(cycle) && reset_fall < request) begin
        if (rise - start > 6.0 * reg_period + 24.0 * clk_period + 0.001)
          fail($sformatf("register access to %h took %0.2f ns, above 6 reg_clk plus 24 clk cycles", call_address,
                         rise - start));
        if (rise - start > worst_latency_ns) worst_latency_ns = rise - start;
      end
      reg_drive_point();
      reg_req = 1'b0;
      reg_write = 1'b0;
      forever begin
        @(negedge reg_clk);
        if (!reg_ack) break;
        if ($realtime - start > 2.0 * REG_WATCHDOG_NS)
          fail($sformatf("reg_ack stuck high after access to %h", call_address));
      end
      accesses++;
      if (trace_flow < FLOWS)
        $display("trace %0d: register %s %h data %h, from cycle %0d", access_ack, call_write ? "write" : "read",
                 call_address, call_write ? call_wdata : call_rdata, request);
      if (reset_fall < request - 3) begin
        if (call_write) note_write(call_address, call_wdata, request, access_ack);
        else check_read(call_address, call_rdata, request, access_ack);
      end
      register_returns++;
    end
  end

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // REGISTER EFFECTS ON THE MODEL
  // A write may take effect as soon as its request is driven, so the model opens it then and closes it at the
  // acknowledge.
  function automatic void note_write_start(logic [7:0] address, logic [31:0] data, longint request);
    quantum_change_t change;
    int unsigned flow;
    bit uncertain;
    write_active = 1'b1;
    write_address = address;
    write_flow = window_flow[9:0];
    if (is_parameter(address) && write_param(params, address, data) != params)
      for (int unsigned f = 0; f < FLOWS; f++) mark_uncertain_after(f, request);
    case (address)
      REG_QUANTUM: begin
        change.request = request;
        change.acknowledge = OPEN_END;
        change.previous = params.quantum;
        change.value = write_param(params, address, data).quantum;
        quantum_changes.push_back(change);
      end
      REG_WINDOW_RATE_LOW: begin
        flow = window_flow[9:0];
        uncertain = last_event_cycle[flow] + APPLY_CYCLES >= request;
        push_state(flow, {staged_high, data}, request, OPEN_END, uncertain);
      end
      default: ;
    endcase
  endfunction

  function automatic void note_write(logic [7:0] address, logic [31:0] data, longint request, longint acknowledge);
    int unsigned flow;
    write_active = 1'b0;
    if (is_parameter(address)) params = write_param(params, address, data);
    case (address)
      REG_QUANTUM: begin
        params = write_param(params, address, data);
        if (quantum_changes.size() > 0) quantum_changes[quantum_changes.size() - 1].acknowledge = acknowledge;
      end
      REG_SLOT_SHIFT: begin
        params = write_param(params, address, data);
        slot_pending = 1'b1;
        slot_pending_value = params.slot_shift;
        slot_write_ack = acknowledge;
      end
      REG_NOW: begin
        now_write_pending = 1'b1;
        now_write_value = data[21:0];
        now_write_request = request;
        now_write_ack = acknowledge;
        now_known = 1'b0;
      end
      REG_WINDOW_FLOW: window_flow = data[9:0];
      REG_WINDOW_RATE_HIGH: begin
        staged_high = data;
        kept_high_known = 1'b0;
      end
      REG_WINDOW_RATE_LOW: begin
        flow = window_flow[9:0];
        foreach (rate_states[flow][i]) begin
          if (rate_states[flow][i].applied_by == OPEN_END) rate_states[flow][i].applied_by = acknowledge;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void check_read(logic [7:0] address, logic [31:0] value, longint request,
                                     longint acknowledge);
    longint expected;
    longint low;
    longint high;
    case (address)
      REG_STATUS: begin
        if (value[0] !== 1'b0) fail("STATUS shows initialisation running after an access completed");
        if (value[31:4] !== 0) fail($sformatf("STATUS reads %h with unused bits set", value));
        if (value[1] && !slot_pending && !now_write_pending)
          fail("STATUS shows a slot change pending, none was written");
        if (!value[1] && slot_pending && request > slot_write_ack) apply_slot_change(request);
        if (!value[1] && now_write_pending && request > now_write_ack) now_write_pending = 1'b0;
        if (!in_bist && request > bist_fall + 8 && value[3:2] !== 2'b00)
          fail($sformatf("STATUS reads BIST bits %b outside BIST", value[3:2]));
      end
      REG_EVENT_COUNT: begin
        low = count_before(event_cycles, events_total, request - APPLY_CYCLES);
        high = events_total;
        if (longint'(value - low[31:0]) > high - low)
          fail($sformatf("EVENT_COUNT reads %0d, expected %0d to %0d", value, low, high));
      end
      REG_GRANT_COUNT: begin
        low = count_before(grant_cycles, grants_total, request);
        high = grants_total;
        if (longint'(value - low[31:0]) > high - low)
          fail($sformatf("GRANT_COUNT reads %0d, expected %0d to %0d", value, low, high));
      end
      REG_WAIT_COUNT:
        if (!saturation_seen && value !== 0) fail($sformatf("WAIT_COUNT reads %0d without saturation", value));
      REG_NOW: check_now(value, request, acknowledge);
      REG_MBIST_RESULT:
        if (!in_bist && request > bist_fall + 8 && value !== mbist_result)
          fail($sformatf("MBIST_RESULT reads %h, expected %h", value, mbist_result));
      REG_WINDOW_FLOW:
        if (window_flow_known && value !== window_flow)
          fail($sformatf("WINDOW_FLOW reads %h, expected %h", value, window_flow));
      REG_WINDOW_RATE_LOW: begin
        low_read_pending = 1'b1;
        low_read_value = value;
        low_read_request = request;
        low_read_ack = acknowledge;
        low_read_flow = window_flow[9:0];
      end
      REG_WINDOW_RATE_HIGH: begin
        if (low_read_pending) begin
          check_rate_read(low_read_flow, {value, low_read_value}, low_read_request, low_read_ack);
          low_read_pending = 1'b0;
          kept_high = value;
          kept_high_known = 1'b1;
        end else if (kept_high_known && value !== kept_high)
          fail($sformatf("WINDOW_RATE_HIGH reads %h, expected the kept %h", value, kept_high));
      end
      REG_WINDOW_FLOW_WORD: check_flow_word(window_flow[9:0], value, request, acknowledge);
      default: begin
        expected = read_param(params, address);
        if (expected < 0) expected = 0;
        if (value !== expected[31:0])
          fail($sformatf("register %h reads %h, expected %h", address, value, expected[31:0]));
      end
    endcase
  endfunction

  function automatic void check_rate_read(int unsigned flow, logic [63:0] word, longint request,
                                          longint acknowledge);
    int low_index;
    int high_index;
    bit unknown;
    bit found;
    low_index = state_low(flow, request);
    high_index = state_high(flow, acknowledge + 1);
    if (high_index < low_index) high_index = low_index;
    unknown = 1'b0;
    found = 1'b0;
    for (int i = low_index; i <= high_index; i++) begin
      if (rate_states[flow][i].uncertain) unknown = 1'b1;
      else if (rate_states[flow][i].word == word) found = 1'b1;
    end
    if (!unknown && !found)
      fail($sformatf("flow %0d rate word reads %h, expected %h (one of %0d states)", flow, word,
                     rate_states[flow][high_index].word, high_index - low_index + 1));

    // A quiet flow takes its state from the read
    if (unknown && low_index == high_index && high_index == rate_states[flow].size() - 1 &&
        last_event_cycle[flow] + APPLY_CYCLES < request) begin
      rate_states[flow][high_index].word = word;
      rate_states[flow][high_index].uncertain = 1'b0;
    end
  endfunction

  function automatic void check_flow_word(int unsigned flow, logic [31:0] value, longint request,
                                          longint acknowledge);
    bit quiet;
    longint outstanding;
    outstanding = accepted_bytes[flow] - granted_bytes[flow];
    quiet = last_request_cycle[flow] + APPLY_CYCLES < request &&
            (!has_last[flow] || last_transfer[flow] + APPLY_CYCLES < request) &&
            request > epoch_cycle + 300 && !request_unsure[flow];
    if (!quiet) return;
    if (outstanding == 0) begin
      if (value[9:0] !== flow[9:0]) fail($sformatf("idle flow %0d has flow word %h", flow, value));
      if (!has_last[flow] && value[31:10] !== 0)
        fail($sformatf("flow %0d not granted since initialisation has paced slot %0d", flow, value[31:10]));
    end else if (has_last[flow] && next_pop_bound(flow) > acknowledge + 2) begin
      if (value[9:0] === flow[9:0]) fail($sformatf("queued flow %0d has an idle flow word %h", flow, value));
      if (value[31:10] !== outstanding[21:0])
        fail($sformatf("queued flow %0d has %0d pending bytes in its flow word, expected %0d", flow, value[31:10],
                       outstanding));
      if (flows_outstanding == 1 && value[9:0] !== (flow[9:0] ^ 10'd1))
        fail($sformatf("flow %0d, alone in its slot, has link %0d", flow, value[9:0]));
    end
  endfunction

  function automatic void check_now(logic [31:0] value, longint request, longint acknowledge);
    longint width;
    longint delta;
    longint most;
    longint least;
    width = longint'(1) << slot_shift;
    if (value[31:22] !== 0) fail($sformatf("NOW reads %h with bits above 21 set", value));
    if (now_write_pending) begin
      now_known = 1'b0;
      return;
    end
    if (!now_known && now_write_value >= 0 && request > now_write_ack) begin
      delta = (longint'(value) - now_write_value) & SLOT_MASK;
      if (delta > (acknowledge - now_write_request) / width + 2)
        fail($sformatf("NOW reads %h after writing %h", value, now_write_value));
      now_write_value = -1;
    end
    if (now_known && slot_change_cycle < now_request && !slot_pending) begin
      delta = (longint'(value) - now_value) & SLOT_MASK;
      most = (acknowledge - now_request) / width + 2;
      if (delta > most)
        fail($sformatf("NOW advanced %0d slots in at most %0d cycles of %0d", delta, acknowledge - now_request, width));
      least = (request - now_ack) / width - 2;
      if (last_wheel_activity < now_request - 2 * width - 16 && delta < least)
        fail($sformatf("NOW advanced %0d slots in %0d idle cycles of %0d", delta, request - now_ack, width));
    end
    now_known = 1'b1;
    now_value = value;
    now_request = request;
    now_ack = acknowledge;
  endfunction

  // WINDOW ACCESS
  task automatic window_select(input int unsigned flow);
    if (window_flow != flow) reg_write_value(REG_WINDOW_FLOW, flow);
  endtask

  task automatic window_read_rate(input int unsigned flow, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    window_select(flow);
    reg_read(REG_WINDOW_RATE_LOW, low);
    reg_read(REG_WINDOW_RATE_HIGH, high);
    word = {high, low};
  endtask

  task automatic window_write_rate(input int unsigned flow, input logic [63:0] word);
    window_select(flow);
    reg_write_value(REG_WINDOW_RATE_HIGH, word[63:32]);
    reg_write_value(REG_WINDOW_RATE_LOW, word[31:0]);
  endtask

  task automatic window_read_flow_word(input int unsigned flow, output logic [31:0] word);
    window_select(flow);
    reg_read(REG_WINDOW_FLOW_WORD, word);
  endtask

  // TRAFFIC SETTINGS
  bit events_on;
  bit requests_on;
  bit events_full;
  int unsigned cn_percent;
  int unsigned rtt_percent;
  int unsigned txr_percent;
  int unsigned grant_mode;        // 0 level, 1 random backpressure, 2 always ready
  logic grant_level;
  bit payload_on;
  bit flow_locked[FLOWS];
  int unsigned hot_flows[$];
  int unsigned hot_percent;
  int unsigned congestion_percent;
  longint flow_budget;
  longint total_budget;
  int unsigned request_bytes_max;
  bit cn_busy;
  bit rtt_busy;
  bit txr_busy;
  int unsigned cn_item_flow;
  int unsigned rtt_item_flow;
  int unsigned full_row_cn;
  int unsigned full_row_rtt;
  bit full_bank_cn;
  bit full_bank_rtt;

  function automatic int unsigned pick_flow();
    int unsigned flow;
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (hot_flows.size() > 0 && chance(hot_percent)) flow = hot_flows[rand_below(hot_flows.size())];
      else flow = rand_below(FLOWS);
      if (!flow_locked[flow]) return flow;
    end
    return FLOWS;
  endfunction

  function automatic logic [31:0] make_cn(int unsigned flow);
    int unsigned kind;
    int unsigned draw;
    int unsigned rc;
    int unsigned rt;
    logic [63:0] word;
    logic [31:0] ignored;
    word = current_word(flow);
    ignored = rand32();
    draw = rand_below(100);
    kind = draw < congestion_percent ? 0 : draw < 70 ? 1 : draw < 90 ? 2 : 3;
    rc = word[13:0];
    rt = word[27:14];
    if (kind == 3 && (rc < params.min_rate || rc > params.max_rate || rt < params.min_rate || rt > params.max_rate))
      kind = 2;
    return {ignored[19:0], kind[1:0], flow[9:0]};
  endfunction

  function automatic logic [47:0] make_rtt(int unsigned flow);
    int unsigned last;
    int unsigned high;
    int unsigned sample;
    int unsigned draw;
    logic [63:0] word;
    logic [31:0] ignored;
    word = current_word(flow);
    ignored = rand32();
    last = word[63:40];
    high = params.rtt_high;
    draw = rand_below(100);
    if (draw < 35) sample = rand_range(0, last);
    else if (draw < 65 && last < high) sample = rand_range(last + 1, high);
    else if (draw < 85 && high < 24'hFF_FFFF) sample = rand_range(high + 1, high + 1 + high / 2);
    else sample = rand32() & 24'hFF_FFFF;
    if (sample > 24'hFF_FFFF) sample = 24'hFF_FFFF;
    return {ignored[13:0], sample[23:0], flow[9:0]};
  endfunction

  // The full-load pattern gives every lane one event every two cycles, each to a new row.
  function automatic int unsigned full_flow(bit is_rtt);
    int unsigned bank;
    int unsigned row;
    if (is_rtt) begin
      bank = full_bank_rtt ? 3 : 1;
      row = full_row_rtt;
      full_bank_rtt = !full_bank_rtt;
      if (!full_bank_rtt) full_row_rtt = (full_row_rtt + 1) % 256;
    end else begin
      bank = full_bank_cn ? 2 : 0;
      row = full_row_cn;
      full_bank_cn = !full_bank_cn;
      if (!full_bank_cn) full_row_cn = (full_row_cn + 1) % 256;
    end
    return bank + 4 * row;
  endfunction

  // DRIVERS
  // Directed items go through the same drivers as random traffic.
  bit cn_manual = 1'b0;
  bit rtt_manual = 1'b0;
  bit txr_manual = 1'b0;
  logic [31:0] cn_manual_data;
  logic [47:0] rtt_manual_data;
  logic [31:0] txr_manual_data;

  initial begin : cn_driver
    int unsigned flow;
    bit taken;
    bit manual;
    cn_busy = 1'b0;
    manual = 1'b0;
    forever begin
      @(negedge clk);
      taken = cn_busy && cn_ready;
      drive_point();
      if (taken) begin
        cn_busy = 1'b0;
        if (manual) cn_manual = 1'b0;
      end
      if (!cn_busy && cn_manual) begin
        cn_data = cn_manual_data;
        cn_item_flow = cn_manual_data[9:0];
        manual = 1'b1;
        cn_valid = 1'b1;
        cn_busy = 1'b1;
      end else if (!cn_busy && events_on && (events_full || chance(cn_percent))) begin
        flow = events_full ? full_flow(1'b0) : pick_flow();
        if (flow < FLOWS) begin
          cn_data = make_cn(flow);
          cn_item_flow = flow;
          manual = 1'b0;
          cn_valid = 1'b1;
          cn_busy = 1'b1;
        end
      end
      if (!cn_busy) cn_valid = 1'b0;
    end
  end

  initial begin : rtt_driver
    int unsigned flow;
    bit taken;
    bit manual;
    rtt_busy = 1'b0;
    manual = 1'b0;
    forever begin
      @(negedge clk);
      taken = rtt_busy && rtt_ready;
      drive_point();
      if (taken) begin
        rtt_busy = 1'b0;
        if (manual) rtt_manual = 1'b0;
      end
      if (!rtt_busy && rtt_manual) begin
        rtt_data = rtt_manual_data;
        rtt_item_flow = rtt_manual_data[9:0];
        manual = 1'b1;
        rtt_valid = 1'b1;
        rtt_busy = 1'b1;
      end else if (!rtt_busy && events_on && (events_full || chance(rtt_percent))) begin
        flow = events_full ? full_flow(1'b1) : pick_flow();
        if (flow < FLOWS) begin
          rtt_data = make_rtt(flow);
          rtt_item_flow = flow;
          manual = 1'b0;
          rtt_valid = 1'b1;
          rtt_busy = 1'b1;
        end
      end
      if (!rtt_busy) rtt_valid = 1'b0;
    end
  end

  initial begin : txr_driver
    int unsigned flow;
    longint room;
    int unsigned bytes;
    bit taken;
    bit manual;
    txr_busy = 1'b0;
    manual = 1'b0;
    forever begin
      @(negedge clk);
      taken = txr_busy && txr_ready;
      drive_point();
      if (taken) begin
        txr_busy = 1'b0;
        if (manual) txr_manual = 1'b0;
      end
      if (!txr_busy && txr_manual) begin
        txr_data = txr_manual_data;
        manual = 1'b1;
        txr_valid = 1'b1;
        txr_busy = 1'b1;
      end else if (!txr_busy && requests_on && chance(txr_percent) && outstanding_total < total_budget) begin
        flow = pick_flow();
        if (flow < FLOWS) begin
          room = flow_budget - (accepted_bytes[flow] - granted_bytes[flow]);
          if (room > 0) begin
            bytes = rand_range(1, request_bytes_max);
            if (bytes > room) bytes = room;
            if (chance(3)) bytes = 0;
            txr_data = {bytes[21:0], flow[9:0]};
            manual = 1'b0;
            txr_valid = 1'b1;
            txr_busy = 1'b1;
          end
        end
      end
      if (!txr_busy) txr_valid = 1'b0;
    end
  end

  initial begin : grant_driver
    int unsigned hold;
    bit level;
    hold = 0;
    level = 1'b1;
    forever begin
      drive_point();
      case (grant_mode)
        0: grant_ready = grant_level;
        2: grant_ready = 1'b1;
        default: begin
          if (hold == 0) begin
            if (chance(2)) begin
              level = 1'b0;
              hold = rand_range(100, 400);
            end else if (chance(20)) begin
              level = 1'b0;
              hold = rand_range(1, 6);
            end else begin
              level = 1'b1;
              hold = rand_range(1, 40);
            end
          end else hold--;
          grant_ready = level;
        end
      endcase
    end
  end

  initial begin : payload_driver
    logic [PAYLOAD_BITS-1:0] value;
    forever begin
      drive_point();
      if (payload_on) begin
        for (int i = 0; i < PAYLOAD_BITS; i += 32) value[i +: 32] = rand32();
        tx_payload_in = value;
      end
    end
  end

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic stop_events();
    events_on = 1'b0;
    while (cn_busy || rtt_busy) @(posedge clk);
  endtask

  task automatic stop_requests();
    requests_on = 1'b0;
    while (txr_busy) @(posedge clk);
  endtask

  // Waits until no event is still being applied, so a parameter write has a single before and after.
  task automatic quiesce_events();
    stop_events();
    wait_cycles(APPLY_CYCLES + 2);
  endtask

  task automatic lock_flow(input int unsigned flow);
    flow_locked[flow] = 1'b1;
    while ((cn_busy && cn_item_flow == flow) || (rtt_busy && rtt_item_flow == flow)) @(posedge clk);
    while (last_event_cycle[flow] + APPLY_CYCLES + 2 >= cycle) @(posedge clk);
  endtask

  task automatic drain(input longint limit);
    longint start;
    stop_events();
    stop_requests();
    grant_mode = 2;
    start = cycle;
    while (outstanding_total > 0) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("%0d bytes not granted %0d cycles after the traffic stopped",
                                                outstanding_total, limit));
    end
  endtask

  task automatic expect_no_grant(input longint count);
    repeat (count) begin
      @(negedge clk);
      if (grant_valid) fail("grant without a request");
    end
  endtask

  // Counters match the traffic since the last core reset once everything has settled.
  task automatic check_counters();
    wait_cycles(APPLY_CYCLES);
    reg_expect(REG_EVENT_COUNT, events_total[31:0]);
    reg_expect(REG_GRANT_COUNT, grants_total[31:0]);
    if (!saturation_seen) reg_expect(REG_WAIT_COUNT, 32'h0);
  endtask

  // RESET SEQUENCES
  task automatic reset_both(input int unsigned core_cycles, input int unsigned reg_cycles);
    drive_point();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_reset_active = 1'b1;
    reg_reset_time_ns = $realtime;
    fork
      begin
        #(clk_period * core_cycles);
        rst_n = 1'b1;
      end
      begin
        #(reg_period * reg_cycles);
        reg_rst_n = 1'b1;
        reg_reset_active = 1'b0;
        reg_reset_release = cycle;
      end
    join
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!(cn_ready && rtt_ready && txr_ready)) begin
      @(negedge clk);
      if (cycle - start > 2000) fail("event ports not ready after initialisation");
    end
  endtask

  // Settings after a reset; SLOT_SHIFT takes effect at once because no flow was granted yet.
  task automatic configure(input int unsigned k, input int unsigned quantum, input int unsigned min_rate);
    logic [31:0] data;
    reg_write_value(REG_SLOT_SHIFT, k);
    reg_write_value(REG_QUANTUM, quantum);
    reg_write_value(REG_MIN_RATE, min_rate);
    reg_expect(REG_STATUS, 32'h0);
    reg_read(REG_QUANTUM, data);
    reg_read(REG_SLOT_SHIFT, data);
  endtask

  // DIRECTED CASES
  logic [63:0] case_words[262144];

  // Every case starts from both resets, as the case generator runs each one on a fresh block.
  task automatic run_directed();
    int file;
    int index;
    int case_count;
    bit case_start;
    logic [63:0] word;
    logic [63:0] rate;
    longint case_base;
    longint case_target;
    longint idle_count;
    longint start;
    file = $fopen(cases_file, "r");
    if (file == 0) fail($sformatf("cannot open %s", cases_file));
    $fclose(file);
    for (int i = 0; i < 262144; i++) case_words[i] = 64'hFE00_0000_0000_0000;
    $readmemh(cases_file, case_words);
    grant_mode = 0;
    payload_on = 1'b1;

    index = 0;
    case_count = 0;
    case_start = 1'b1;
    case_base = 0;
    case_target = 0;
    forever begin
      word = case_words[index];
      if (word[63:56] == 8'hFE) break;
      if (case_start) begin
        reset_both(8, 4);
        grant_level = 1'b1;
        wait_ready();
        case_base = grants_seen;
        case_target = 0;
        case_start = 1'b0;
      end
      if (trace_flow < FLOWS) $display("trace %0d: case %0d command %h", cycle, case_count, word);
      case (word[63:56])
        8'h01: reg_write_value(word[39:32], word[31:0]);
        8'h02: reg_expect(word[39:32], word[31:0]);
        8'h03: send_cn(word[31:0]);
        8'h04: send_rtt(word[47:0]);
        8'h05: send_txr(word[31:0]);
        8'h06: wait_cycles(word[31:0]);
        8'h07: begin
          index++;
          window_read_rate(word[9:0], rate);
          if (rate !== case_words[index])
            fail($sformatf("case %0d: flow %0d rate word %h, expected %h", case_count, word[9:0], rate,
                           case_words[index]));
        end
        8'h08: expected_grants.push_back(word[31:0]);
        8'h09: grant_level = word[0];
        8'h0A: begin
          expected_gaps[word[9:0]].push_back(longint'(word[41:10]));
          open_gap_expectations++;
        end
        8'h0B: begin
          // Counted from the start of the case, so grants that came early are not waited for again
          case_target += word[31:0];
          start = cycle;
          while (grants_seen - case_base < case_target) begin
            @(posedge clk);
            if (cycle - start > longint'(word[31:0] + 1) * 1100 * (longint'(1) << slot_shift) + 4000)
              fail($sformatf("case %0d: %0d of %0d grants missing", case_count,
                             case_target - (grants_seen - case_base), word[31:0]));
          end
        end
        8'h0C: begin
          idle_count = grants_seen;
          wait_cycles(word[31:0]);
          if (grants_seen != idle_count) fail($sformatf("case %0d: grant during an idle check", case_count));
        end
        8'hFF: begin
          if (expected_grants.size() > 0 || open_gap_expectations > 0)
            fail($sformatf("case %0d ends with %0d grants and %0d gaps still expected", case_count,
                           expected_grants.size(), open_gap_expectations));
          case_count++;
          case_start = 1'b1;
        end
        default: fail($sformatf("unknown case command %h at word %0d", word, index));
      endcase
      index++;
      if (index >= 262144) fail("case file has no end marker");
    end
    $display("directed: %0d cases, %0d grants", case_count, grants_seen);
    if (case_count == 0) fail("no directed cases");
    drain(200000);
  endtask

  task automatic send_cn(input logic [31:0] data);
    cn_manual_data = data;
    cn_manual = 1'b1;
    wait (!cn_manual);
  endtask

  task automatic send_rtt(input logic [47:0] data);
    rtt_manual_data = data;
    rtt_manual = 1'b1;
    wait (!rtt_manual);
  endtask

  task automatic send_txr(input logic [31:0] data);
    txr_manual_data = data;
    txr_manual = 1'b1;
    wait (!txr_manual);
  endtask

  // RANDOM TRAFFIC
  task automatic choose_hot_flows(input int unsigned count);
    hot_flows.delete();
    repeat (count) hot_flows.push_back(rand_below(FLOWS));
  endtask

  task automatic start_traffic();
    events_on = 1'b1;
    requests_on = 1'b1;
  endtask

  // A random register operation against the running traffic.
  task automatic random_register_operation(input bit parameters_allowed);
    int unsigned draw;
    int unsigned flow;
    logic [31:0] data;
    logic [63:0] word;
    logic [7:0] address;
    int unsigned value;
    draw = rand_below(100);
    if (draw < 30) begin
      flow = hot_flows[rand_below(hot_flows.size())];
      window_read_rate(flow, word);
    end else if (draw < 40) begin
      flow = hot_flows[rand_below(hot_flows.size())];
      window_read_flow_word(flow, data);
    end else if (draw < 50) begin
      address = 8'(rand_below(32));
      reg_read(address, data);
    end else if (draw < 58) begin
      reg_read(REG_NOW, data);
    end else if (draw < 66) begin
      reg_read(draw < 62 ? REG_EVENT_COUNT : REG_GRANT_COUNT, data);
    end else if (draw < 74) begin
      // Window write of a flow with no event in flight
      flow = hot_flows[rand_below(hot_flows.size())];
      lock_flow(flow);
      word = rate_word(rand_range(params.min_rate, params.max_rate), rand_range(params.min_rate, params.max_rate),
                       rand_below(4096), rand_below(1 << 24));
      window_write_rate(flow, word);
      window_read_rate(flow, word);
      flow_locked[flow] = 1'b0;
    end else if (draw < 82) begin
      value = rand_range(64, 8192);
      reg_write_value(REG_QUANTUM, value);
    end else if (draw < 90 && parameters_allowed) begin
      quiesce_events();
      case (rand_below(6))
        0: reg_write_value(REG_AI_STEP, rand_range(1, 400));
        1: reg_write_value(REG_ALPHA_SHIFT, rand_below(12));
        2: reg_write_value(REG_RTT_HIGH, rand_range(5000, 40000));
        3: reg_write_value(REG_MD_SHIFT, rand_below(12));
        4: reg_write_value(REG_GRAD_SHIFT, rand_below(12));
        default: begin
          value = rand_range(800, 3000);
          reg_write_value(REG_MIN_RATE, value);
          reg_write_value(REG_MAX_RATE, rand_range(value + 4000, 16383));
        end
      endcase
      events_on = 1'b1;
    end else begin
      reg_read(REG_STATUS, data);
    end
  endtask

  task automatic slot_width_change(input int unsigned k);
    logic [31:0] status;
    longint start;
    longint queued;
    stop_requests();
    reg_write_value(REG_SLOT_SHIFT, k);
    start = cycle;

    // With flows still queued the change must be pending and requests refused
    queued = outstanding_total;
    reg_read(REG_STATUS, status);
    if (queued > 0 && outstanding_total > 0) begin
      if (!status[1]) fail("STATUS shows no slot width change pending while flows are queued");
      @(negedge clk);
      if (txr_ready) fail("txr_ready high while a slot width change is pending");
    end
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start > 600 * (longint'(1) << slot_shift) + 200000)
        fail("slot width change never applied");
    end while (status[1]);
    if (slot_shift != k) fail("slot width change not seen by the testbench");
    requests_on = 1'b1;
  endtask

  task automatic run_random();
    longint stop;
    int unsigned k;
    k = slot_setting;
    reset_both(8, 4);
    payload_on = 1'b1;
    grant_mode = 1;
    wait_ready();
    configure(k, rand_range(256, 4096), 1000);
    reg_write_value(REG_AI_STEP, 200);

    choose_hot_flows(48);
    hot_percent = 80;
    cn_percent = 30;
    rtt_percent = 30;
    txr_percent = 20;
    flow_budget = 24000;
    total_budget = 200000 >> (k > 4 ? k - 4 : 0);
    request_bytes_max = 6000;
    start_traffic();

    stop = cycle + 30000;
    while (cycle < stop) begin
      wait_cycles(rand_range(10, 120));
      random_register_operation(1'b1);
      if (k == 1 && cycle > stop - 16000 && slot_shift == 1) slot_width_change(2);
    end

    drain(400000);
    expect_no_grant(64);
    check_counters();
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] written;
    int unsigned flow;
    longint stop;
    longint start;
    longint previous_request;
    logic [31:0] previous;
    reset_both(8, 4);
    payload_on = 1'b1;
    grant_mode = 2;
    wait_ready();

    // Empty wheel at 256-cycle slots: a request for an idle flow enters the next slot, never the current one, so
    // its grant comes at least a slot width after the advance seen between two reads of NOW.
    reg_write_value(REG_SLOT_SHIFT, 8);
    reg_expect(REG_STATUS, 32'h0);
    reg_read(REG_NOW, data);
    start = cycle;
    forever begin
      previous = data;
      previous_request = access_request;
      reg_read(REG_NOW, data);
      if (data != previous) break;
      if (cycle - start > 2000) fail("NOW does not advance with an empty wheel");
    end
    send_txr({22'd100, 10'd500});
    start = cycle;
    while (granted_bytes[500] == 0) begin
      @(posedge clk);
      if (cycle - start > 2000) fail("request for an idle flow not granted within two slots");
    end
    if (last_transfer[500] < previous_request + 256)
      fail($sformatf("request for an idle flow granted %0d cycles after an advance, inside the current slot",
                     last_transfer[500] - previous_request));

    // Reset values, through the model
    reset_both(8, 4);
    wait_ready();
    reg_expect(REG_WINDOW_RATE_HIGH, 32'h0);
    for (int address = 0; address < 32; address++) reg_read(8'(address), data);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(8'h3F, 32'h0);
    reg_expect(8'h80, 32'h0);
    reg_expect(8'hFF, 32'h0);

    // Write, clamp and read back
    reg_write_value(REG_QUANTUM, 32'hFFFF_FFFF);
    reg_expect(REG_QUANTUM, 32'h3F_FFFF);
    reg_write_value(REG_QUANTUM, 0);
    reg_expect(REG_QUANTUM, 1);
    reg_write_value(REG_MIN_RATE, 0);
    reg_expect(REG_MIN_RATE, 1);
    reg_write_value(REG_MIN_RATE, 32'hFFFF_C123);
    reg_expect(REG_MIN_RATE, 32'h0000_0123);
    reg_write_value(REG_MAX_RATE, 32'hFFFF_FFFF);
    reg_expect(REG_MAX_RATE, 32'h3FFF);
    reg_write_value(REG_AI_STEP, 32'h1234_5678);
    reg_expect(REG_AI_STEP, 32'h1678);
    reg_write_value(REG_RTT_HIGH, 32'hABCD_EF01);
    reg_expect(REG_RTT_HIGH, 32'hCD_EF01);
    for (int value = 0; value < 16; value += 3) begin
      reg_write_value(REG_ALPHA_SHIFT, value);
      reg_write_value(REG_MD_SHIFT, 15 - value);
      reg_write_value(REG_GRAD_SHIFT, value + 1);
      reg_read(REG_ALPHA_SHIFT, data);
      reg_read(REG_MD_SHIFT, data);
      reg_read(REG_GRAD_SHIFT, data);
    end
    reg_write_value(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_write_value(8'h0C, 32'hFFFF_FFFF);
    reg_expect(8'h0C, 32'h0);
    reg_write_value(8'hFF, 32'hFFFF_FFFF);
    reg_expect(8'hFF, 32'h0);
    reg_write_value(REG_WINDOW_FLOW, 32'hFFFF_FFFF);
    reg_expect(REG_WINDOW_FLOW, 32'h3FF);

    // Defaults back, with a slot of 16 cycles
    reg_write_value(REG_QUANTUM, 16384);
    reg_write_value(REG_MIN_RATE, 40);
    reg_write_value(REG_MAX_RATE, 16000);
    reg_write_value(REG_AI_STEP, 40);
    reg_write_value(REG_ALPHA_SHIFT, 4);
    reg_write_value(REG_RTT_HIGH, 20000);
    reg_write_value(REG_MD_SHIFT, 2);
    reg_write_value(REG_GRAD_SHIFT, 4);

    // Idle wheel: NOW advances once a slot
    reg_read(REG_NOW, data);
    wait_cycles(1000);
    reg_read(REG_NOW, data);
    reg_write_value(REG_NOW, 32'h3F_FFE0);
    reg_read(REG_STATUS, data);
    reg_read(REG_NOW, data);
    wait_cycles(700);
    reg_read(REG_NOW, data);
    if (data[21:0] > 22'h100) fail($sformatf("NOW reads %h, expected a wrap past zero", data));

    // Rate words through the window
    for (int i = 0; i < 6; i++) begin
      flow = rand_below(FLOWS);
      window_read_rate(flow, word);
      if (word !== initial_rate_word(16000)) fail($sformatf("flow %0d starts with rate word %h", flow, word));
      written = rate_word(rand_range(40, 16000), rand_range(40, 16000), rand_below(4096), rand_below(1 << 24));
      window_write_rate(flow, written);
      window_read_rate(flow, word);
      if (word !== written) fail($sformatf("flow %0d rate word reads %h after writing %h", flow, word, written));
      reg_expect(REG_WINDOW_RATE_HIGH, written[63:32]);
      window_read_flow_word(flow, data);
      if (data !== {22'd0, flow[9:0]}) fail($sformatf("flow %0d has flow word %h after initialisation", flow, data));
    end

    // Events on a written rate, then the read of the result
    flow = 77;
    window_write_rate(flow, rate_word(9000, 12000, 1000, 30000));
    send_cn({20'h0, 2'd0, 10'd77});
    send_rtt({14'h0, 24'd10000, 10'd77});
    send_cn({20'h0, 2'd1, 10'd77});
    send_rtt({14'h0, 24'd25000, 10'd77});
    send_cn({20'h0, 2'd2, 10'd77});
    wait_cycles(APPLY_CYCLES + 2);
    window_read_rate(flow, word);
    if (word !== current_word(flow)) fail($sformatf("flow 77 rate word %h after five events, expected %h", word,
                                                    current_word(flow)));

    // A queued flow's word: 5,000 bytes at rate 800 with a 1,000-byte quantum
    window_write_rate(200, rate_word(800, 800, 0, 0));
    reg_write_value(REG_QUANTUM, 1000);
    send_txr({22'd5000, 10'd200});
    while (granted_bytes[200] == 0) @(posedge clk);
    wait_cycles(24);
    window_read_flow_word(200, data);
    if (data !== {22'd4000, 10'd201}) fail($sformatf("queued flow 200 has flow word %h, expected %h", data,
                                                     {22'd4000, 10'd201}));
    drain(100000);
    reg_write_value(REG_QUANTUM, 4096);
    reg_write_value(REG_MIN_RATE, 2000);
    reg_write_value(REG_AI_STEP, 200);

    // Register traffic under sustained load
    choose_hot_flows(64);
    hot_percent = 70;
    cn_percent = 100;
    rtt_percent = 100;
    txr_percent = 40;
    flow_budget = 16000;
    total_budget = 200000;
    request_bytes_max = 3000;
    grant_mode = 2;
    start_traffic();
    stop = cycle + 16000;
    while (cycle < stop) random_register_operation(1'b0);
    grant_mode = 1;
    stop = cycle + 4000;
    while (cycle < stop) random_register_operation(1'b0);

    drain(400000);
    expect_no_grant(64);
    check_counters();
  endtask

  // MEMORY BIST
  task automatic run_mbist();
    logic [31:0] data;
    logic [63:0] word;
    longint start;
    int unsigned flow;
    reset_both(8, 4);
    payload_on = 1'b1;
    grant_mode = 1;
    wait_ready();
    if (mbist_done || mbist_fail) fail("mbist_done or mbist_fail high after reset");
    reg_expect(REG_MBIST_RESULT, 32'h0);
    configure(2, 2048, 2000);
    reg_write_value(REG_MAX_RATE, 12000);

    // Traffic before the BIST, drained
    choose_hot_flows(32);
    hot_percent = 80;
    cn_percent = 30;
    rtt_percent = 30;
    txr_percent = 20;
    flow_budget = 12000;
    total_budget = 100000;
    request_bytes_max = 3000;
    start_traffic();
    wait_cycles(3000);
    drain(200000);
    wait_cycles(APPLY_CYCLES);

    // BIST with the event ports offered
    drive_point();
    mbist_mode = 1'b1;
    $display("mbist: mbist_mode raised at cycle %0d", cycle);
    wait_cycles(4);
    cn_percent = 100;
    rtt_percent = 100;
    txr_percent = 100;
    start_traffic();
    start = cycle;
    while (!mbist_done) begin
      @(negedge clk);
      if (mbist_fail) fail("mbist_fail high before mbist_done");
      if (cycle - start > 8000) fail("mbist_done not raised 8,000 cycles after mbist_mode");
    end
    if (cycle - start < 2560) fail($sformatf("mbist_done after only %0d cycles", cycle - start));
    $display("mbist: done after %0d cycles", cycle - start);
    wait_cycles(2);
    if (mbist_fail) fail("mbist_fail high on fault-free memories");
    mbist_result = 32'h0001_0000;
    reg_read(REG_STATUS, data);
    if (data[3:0] !== 4'b0100) fail($sformatf("STATUS reads %h during BIST done", data));
    reg_expect(REG_MBIST_RESULT, 32'h0001_0000);
    wait_cycles(20);
    if (!mbist_done || mbist_fail) fail("mbist_done or mbist_fail changed while mbist_mode is high");

    // Back to traffic without a reset: the sweep runs again
    events_on = 1'b0;
    requests_on = 1'b0;
    drive_point();
    mbist_mode = 1'b0;
    $display("mbist: mbist_mode lowered at cycle %0d", cycle);
    wait_cycles(6);
    if (mbist_done || mbist_fail) fail("mbist_done or mbist_fail high after mbist_mode fell");
    cn_percent = 30;
    rtt_percent = 30;
    txr_percent = 20;
    wait_ready();
    reg_expect(REG_MBIST_RESULT, 32'h0001_0000);
    reg_expect(REG_STATUS, 32'h0);
    for (int i = 0; i < 4; i++) begin
      flow = rand_below(FLOWS);
      window_read_rate(flow, word);
      if (word !== initial_rate_word(12000)) fail($sformatf("flow %0d has rate word %h after BIST", flow, word));
      window_read_flow_word(flow, data);
      if (data !== {22'd0, flow[9:0]}) fail($sformatf("flow %0d has flow word %h after BIST", flow, data));
    end
    start_traffic();
    wait_cycles(6000);
    drain(200000);
    expect_no_grant(64);
    check_counters();
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint start;
    longint accepted;
    longint grants;
    real rate;
    $display("FIGURE lanes 4");
    reset_both(8, 4);
    payload_on = 1'b0;
    grant_mode = 2;
    wait_ready();

    // Event rate: both ports every cycle, banks in turn, no grants
    events_full = 1'b1;
    events_on = 1'b1;
    wait_cycles(64);
    accepted = events_total;
    start = cycle;
    wait_cycles(4096);
    rate = real'(events_total - accepted) / real'(cycle - start);
    $display("FIGURE event_rate %0.4f", rate);
    stop_events();
    events_full = 1'b0;
    check_counters();

    // Grant rate with a backlogged wheel: a held grant keeps now on its slot while 1,023 flows of 1,024 bytes enter
    // the next one. With a 256-byte quantum and two-cycle slots every flow of that slot is reinserted three slots
    // on, so each slot in turn holds all of them and the pops run back to back.
    reset_both(8, 4);
    wait_ready();
    configure(1, 256, 4000);
    grant_mode = 0;
    grant_level = 1'b0;
    send_txr({22'd1, 10'd0});
    wait_cycles(60);
    for (int flow = 1; flow < FLOWS; flow++) send_txr({22'd1024, flow[9:0]});
    grant_mode = 2;
    wait_cycles(50);
    grants = grants_total;
    start = cycle;
    wait_cycles(4096);
    rate = real'(grants_total - grants) / real'(cycle - start);
    $display("FIGURE grant_rate %0.4f", rate);

    // Sustained full load for power
    choose_hot_flows(512);
    hot_percent = 100;
    cn_percent = 100;
    rtt_percent = 100;
    txr_percent = 100;
    flow_budget = 8192;
    total_budget = 2000000;
    request_bytes_max = 512;
    payload_on = 1'b1;
    start_traffic();
    wait_cycles(16);
    $display("FIGURE power_start_ns %0.1f", $realtime);
    wait_cycles(2400);
    $display("FIGURE power_end_ns %0.1f", $realtime);
    drain(400000);
    expect_no_grant(64);
    check_counters();
  endtask

  // SCAN SHIFT
  task automatic stop_clocks();
    @(negedge clk);
    clk_run = 1'b0;
    @(negedge reg_clk);
    reg_run = 1'b0;
    #(reg_period);
  endtask

  task automatic start_clocks();
    clk_run = 1'b1;
    reg_run = 1'b1;
  endtask

  task automatic run_shift();
    reset_both(8, 4);
    payload_on = 1'b1;
    grant_mode = 1;
    wait_ready();
    reg_write_value(REG_MIN_RATE, 3000);
    reg_write_value(REG_AI_STEP, 200);
    choose_hot_flows(32);
    hot_percent = 80;
    cn_percent = 40;
    rtt_percent = 40;
    txr_percent = 30;
    flow_budget = 8000;
    total_budget = 60000;
    request_bytes_max = 2000;
    start_traffic();
    wait_cycles(1500);

    // Capture mode: test_mode high with the functional clocks, which still pass the group muxes
    stop_events();
    stop_requests();
    stop_clocks();
    test_mode = 1'b1;
    #(test_period);
    start_clocks();
    start_traffic();
    wait_cycles(1500);
    drain(200000);
    check_counters();

    // Shift: the functional clocks stop low before scan_en rises
    payload_on = 1'b0;
    wait_cycles(2);
    monitor_on = 1'b0;
    stop_clocks();
    #(test_period);
    scan_en = 1'b1;
    #(test_period);
    $display("FIGURE shift_start_ns %0.1f", $realtime);
    test_run = 1'b1;
    repeat (4000) begin
      @(negedge test_clk);
      scan_in = 16'(rand32());
    end
    test_run = 1'b0;
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    #(test_period);
    scan_en = 1'b0;
    #(test_period);
    test_mode = 1'b0;
    #(test_period);

    // Back to functional mode through both resets; the crossing stages hold shifted data until refilled
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    payload_samples = 0;
    start_clocks();
    @(posedge clk);
    monitor_on = 1'b1;
    wait_cycles(8);
    if ($isunknown({cn_ready, rtt_ready, txr_ready, grant_valid, reg_ack, mbist_done, mbist_fail}))
      fail("unknown control output in reset after shift");
    #(reg_period * 4);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_ready();
    if ($isunknown({cn_ready, rtt_ready, txr_ready, grant_valid, reg_ack, mbist_done, mbist_fail, grant_data}))
      fail("unknown control output after shift and reset");
    if (mbist_done || mbist_fail || grant_valid) fail("BIST or grant output high after shift and reset");
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_QUANTUM, 16384);
    reg_write_value(REG_MIN_RATE, 3000);
    payload_on = 1'b1;
    start_traffic();
    wait_cycles(2000);
    drain(200000);
    expect_no_grant(64);
    check_counters();
  endtask

  // RESETS IN TRAFFIC
  task automatic run_resets();
    longint handshake;
    longint start;
    reset_both(4, 4);
    payload_on = 1'b1;
    grant_mode = 1;
    wait_ready();
    reg_expect(REG_ID, ID_VALUE);
    reg_write_value(REG_MIN_RATE, 3000);
    reg_write_value(REG_AI_STEP, 200);

    choose_hot_flows(40);
    congestion_percent = 10;
    hot_percent = 80;
    cn_percent = 40;
    rtt_percent = 40;
    txr_percent = 30;
    flow_budget = 6000;
    total_budget = 40000;
    request_bytes_max = 1500;
    start_traffic();
    wait_cycles(500);

    // One transfer's length, in clk cycles
    start = cycle;
    reg_write_value(REG_WINDOW_FLOW, 5);
    handshake = cycle - start + 4;
    $display("resets: register transfer of %0d cycles", handshake);

    for (int kind = 0; kind < 3; kind++) begin
      for (longint offset = 0; offset <= handshake; offset++) begin
        reset_trial(kind, offset);
        wait_cycles(rand_range(20, 200));
      end
    end

    drain(200000);
    expect_no_grant(64);
    check_counters();
  endtask

  // kind 0: rst_n alone, 1: reg_rst_n alone, 2: both. The reset starts offset cycles into a write of WINDOW_FLOW.
  task automatic reset_trial(input int kind, input longint offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    longint start;
    real fall_time;
    real watch_end;
    bit acknowledged;
    bit completed;
    bit hold_request;
    old_value = window_flow;
    new_value = (old_value + 1 + rand_below(1000)) % 1024;
    if (new_value == 0) new_value = 1;
    hold_request = offset % 2 == 1;
    if (kind == 1) reg_write_value(REG_QUANTUM, 3000 + 16 * offset);
    if (trace_flow < FLOWS) $display("trace %0d: reset trial %0d at offset %0d", cycle, kind, offset);

    reg_drive_point();
    while (reg_ack) reg_drive_point();
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_WINDOW_FLOW;
    reg_wdata = new_value;
    start = cycle;
    acknowledged = 1'b0;
    completed = 1'b0;
    fall_time = 0.0;

    fork
      begin
        while (cycle < start + offset) @(posedge clk);
        #(clk_period / 4.0);
        fall_time = $realtime;
        if (kind != 1) rst_n = 1'b0;
        if (kind != 0) begin
          reg_rst_n = 1'b0;
          reg_reset_active = 1'b1;
          reg_reset_time_ns = $realtime;
        end
        fork
          begin
            if (kind != 1) begin
              #(clk_period * 4);
              rst_n = 1'b1;
            end
          end
          begin
            if (kind != 0) begin
              #(reg_period * 4);
              reg_rst_n = 1'b1;
              reg_reset_active = 1'b0;
              reg_reset_release = cycle;
            end
          end
        join
      end
      begin
        // Host side of the handshake; the host lets go when a reset starts, unless it holds the request
        forever begin
          @(negedge reg_clk);
          if (!rst_n || !reg_rst_n) begin
            if (acknowledged || !(kind == 0 && hold_request)) begin
              reg_drive_point();
              reg_req = 1'b0;
              reg_write = 1'b0;
            end
            break;
          end
          if (!acknowledged && reg_ack) begin
            acknowledged = 1'b1;
            reg_drive_point();
            reg_req = 1'b0;
            reg_write = 1'b0;
          end else if (acknowledged && !reg_ack) begin
            completed = 1'b1;
            break;
          end
        end
      end
    join

    // A request held through rst_n must be ignored until it falls
    if (kind == 0 && hold_request && !acknowledged) begin
      watch_end = $realtime + 300.0 * clk_period + 20.0 * reg_period;
      while ($realtime < watch_end) begin
        @(negedge reg_clk);
        if (reg_ack && $realtime - reg_period / 2.0 > fall_time + 3.0 * clk_period + 4.0 * reg_period)
          fail($sformatf("register request held through rst_n acknowledged after the reset (offset %0d)", offset));
      end
      reg_drive_point();
      reg_req = 1'b0;
      reg_write = 1'b0;
    end
    while (reg_ack) @(negedge reg_clk);

    // First access: the first reg_clk cycle after reg_rst_n, else right after the host let go
    window_flow_known = 1'b0;
    reg_read(REG_WINDOW_FLOW, data);
    if (kind == 1) begin
      if (data !== old_value && data !== new_value)
        fail($sformatf("WINDOW_FLOW reads %h after an abandoned write of %h over %h", data, new_value, old_value));
      if (completed && data !== new_value)
        fail($sformatf("WINDOW_FLOW reads %h after a completed write of %h", data, new_value));
      reg_expect(REG_QUANTUM, 3000 + 16 * offset);
    end else if (data !== 0) fail($sformatf("WINDOW_FLOW reads %h after rst_n, expected 0 (offset %0d)", data, offset));
    window_flow = data;
    window_flow_known = 1'b1;
    reg_expect(REG_ID, ID_VALUE);
    if (kind != 1) begin
      reg_write_value(REG_MIN_RATE, 3000);
      reg_write_value(REG_AI_STEP, 200);
    end
  endtask

  // MAIN
  real run_limit_ns;

  initial begin
    test_name = "random";
    seed = 1;
    slot_setting = 4;
    cases_file = "tests/cases/all.mem";
    clk_period = 1.25;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slot=%d", slot_setting));
    void'($value$plusargs("cases=%s", cases_file));
    trace_flow = FLOWS;
    void'($value$plusargs("trace=%d", trace_flow));
    void'($value$plusargs("period_ns=%f", clk_period));
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (prng_state == 0) prng_state = 1;
    void'(rand32());
    test_period = 2.0 * clk_period;
    reg_period = 4.0 * clk_period;
    if (test_name == "random" || test_name == "resets" || test_name == "registers") reg_period = reg_period * 1.0073;
    reg_phase = clk_period * (0.13 + 0.37 * (seed % 5));

    // Initial values
    cycle = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cn_valid = 1'b0;
    cn_data = 32'h0;
    rtt_valid = 1'b0;
    rtt_data = 48'h0;
    txr_valid = 1'b0;
    txr_data = 32'h0;
    grant_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    tx_payload_in = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    mbist_mode = 1'b0;
    events_on = 1'b0;
    requests_on = 1'b0;
    events_full = 1'b0;
    payload_on = 1'b0;
    grant_mode = 0;
    grant_level = 1'b0;
    hot_percent = 0;
    congestion_percent = 25;
    flow_budget = 0;
    total_budget = 0;
    request_bytes_max = 1;
    full_row_cn = 0;
    full_row_rtt = 0;
    full_bank_cn = 1'b0;
    full_bank_rtt = 1'b0;
    foreach (flow_locked[i]) flow_locked[i] = 1'b0;
    monitor_on = 1'b0;
    previous_rst_n = 1'b1;
    previous_mbist = 1'b0;
    in_core_reset = 1'b0;
    in_bist = 1'b0;
    reset_fall = -64'sd1000000;
    reset_release = -64'sd1000000;
    bist_rise = -64'sd1000000;
    bist_fall = -64'sd1000000;
    grant_shown = 1'b0;
    payload_samples = 0;
    payload_checks = 0;
    reg_reset_active = 1'b0;
    reg_reset_release = -64'sd1000000;
    saturation_seen = 1'b0;
    grants_seen = 0;
    events_seen = 0;
    accesses = 0;
    worst_latency_ns = 0.0;
    now_write_value = -1;
    model_core_reset(0);

    clk_run = 1'b1;
    reg_run = 1'b1;
    test_run = 1'b0;
    @(posedge clk);
    monitor_on = 1'b1;

    case (test_name)
      "directed": run_limit_ns = 30.0e6;
      "workload": run_limit_ns = 2.0e6;
      default: run_limit_ns = 4.0e6;
    endcase
    fork
      begin
        #(run_limit_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, run_limit_ns));
      end
    join_none

    case (test_name)
      "directed": run_directed();
      "random": run_random();
      "resets": run_resets();
      "registers": run_registers();
      "mbist": run_mbist();
      "workload": run_workload();
      "shift": run_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (payload_checks == 0) fail("crossing bus never checked");
    $display("%s: %0d cycles, %0d events, %0d grants, %0d register accesses, longest %0.1f ns", test_name, cycle,
             events_seen, grants_seen, accesses, worst_latency_ns);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
