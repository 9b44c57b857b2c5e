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

  // A grant in these first cycles after mbist_mode rises counts as lost.
  localparam longint BIST_SETTLE = 6;

  // Clk edges after rst_n falls, and after mbist_mode rises, at which an event or request port may still accept a
  // word that is then lost (Interface, Resets and Memory BIST)
  localparam longint RESET_READY_EDGES = 2;
  localparam longint BIST_READY_EDGES = 3;

  // RUN SETTINGS
  string test_name;
  int unsigned seed;
  int unsigned slot_setting;
  string cases_file;
  real clk_period = 1.25;
  real reg_period = 5.0;
  real test_period = 2.5;
  real reg_phase = 0.0;
  real reg_stretch = 0.0;
  realtime clk_rise_time = 0.0;
  realtime reg_rise_time = 0.0;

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
      clk_rise_time = $realtime;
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
      reg_rise_time = $realtime;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);

      // One longer low phase moves the next rising edge against clk
      if (reg_stretch > 0.0) begin
        #(reg_stretch);
        reg_stretch = 0.0;
      end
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

  // Counter model, index 0 EVENT_COUNT, 1 GRANT_COUNT, 2 WAIT_COUNT. Anchor 0 is the last write or reset and
  // anchor 1 the last read since, each a value and the transfer totals that bound what was counted after it
  // (Interface, Counters).
  longint counter_value[3][2];
  longint counter_low_total[3][2];
  longint counter_high_total[3][2];
  bit counter_read_anchor[3];
  bit wait_unsure;
  bit counter_cut;
  longint counter_cut_value;
  realtime counter_cut_request;
  longint grants_seen;
  longint events_seen;
  realtime event_times[$];       // transfer edges
  realtime grant_times[$];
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
  longint reset_quiet;
  realtime reset_fall_time;
  longint reset_release;
  bit previous_mbist;
  bit in_bist;
  longint bist_rise;
  longint bist_quiet;
  realtime bist_rise_time;
  longint bist_fall;
  bit grant_shown;
  longint grant_first;
  logic [31:0] grant_shown_data;
  logic [PAYLOAD_BITS-1:0] payload_history[2];
  int unsigned payload_samples;
  longint payload_checks;
  bit chains_tied;
  int chain_errors;
  int chain_misses [16][2];
  string chain_message;
  logic [15:0] scan_sent[$];
  logic [PAYLOAD_BITS-1:0] crossing_west;
  logic [PAYLOAD_BITS-1:0] crossing_east;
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
    event_times.push_back($realtime + clk_period / 2.0);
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
    event_times.push_back($realtime + clk_period / 2.0);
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
      wait_unsure = 1'b1;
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
    grant_times.push_back($realtime + clk_period / 2.0);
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
    event_times.delete();
    grant_times.delete();
    for (int i = 0; i < 3; i++) begin
      counter_value[i][0] = 0;
      counter_low_total[i][0] = 0;
      counter_high_total[i][0] = 0;
      counter_read_anchor[i] = 1'b0;
    end
    wait_unsure = 1'b0;
    counter_cut = 1'b0;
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
  function automatic longint total_before(ref realtime times[$], input longint total, input realtime when);
    longint count;
    count = total;
    for (int i = times.size() - 1; i >= 0 && times[i] >= when; i--) count--;
    return count;
  endfunction

  function automatic longint total_upto(ref realtime times[$], input longint total, input realtime when);
    longint count;
    count = total;
    for (int i = times.size() - 1; i >= 0 && times[i] > when; i--) count--;
    return count;
  endfunction

  function automatic void monitor_edge();
    longint c;
    bit lost;
    bit intake_lost;
    bit quiet;
    bit grant_allowed;
    c = cycle;

    // Core reset
    // Edge 0 is the last clk rise at or before the fall, and the level seen here is the one that the next rise
    // samples, so the ports turn quiet one cycle sooner when the fall came before the last rise.
    if (!rst_n && previous_rst_n) begin
      reset_fall = c;
      reset_quiet = c + RESET_READY_EDGES - (reset_fall_time < clk_rise_time ? 1 : 0);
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
      bist_quiet = c + BIST_READY_EDGES - (bist_rise_time < clk_rise_time ? 1 : 0);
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
    intake_lost = (in_core_reset && c < reset_quiet) || (in_bist && c < bist_quiet);
    quiet = (in_core_reset && c >= reset_quiet) || (!in_core_reset && c < reset_release + 256) ||
            (in_bist && c >= bist_quiet) || (!in_bist && c < bist_fall + 256);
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
    if (trace_flow < FLOWS) trace_edge(c, intake_lost);
    if (!intake_lost) begin
      if (cn_valid && cn_ready) model_cn(cn_data, c);
      if (rtt_valid && rtt_ready) model_rtt(rtt_data, c);
      if (txr_valid && txr_ready) model_request(txr_data, c);
    end

    // Histories
    while (event_times.size() > 0 && event_times[0] < $realtime - HISTORY_CYCLES * clk_period)
      void'(event_times.pop_front());
    while (grant_times.size() > 0 && grant_times[0] < $realtime - HISTORY_CYCLES * clk_period)
      void'(grant_times.pop_front());
    if (outstanding_total > 0) last_wheel_activity = c;
  endfunction

  always @(negedge clk) if (monitor_on) monitor_edge();
  always @(negedge rst_n) reset_fall_time = $realtime;
  always @(posedge mbist_mode) bist_rise_time = $realtime;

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
  realtime access_request_time;
  realtime access_ack_time;
  real call_phase = -1.0;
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
      if (call_phase >= 0.0) align_reg_clk(call_phase);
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
      access_request_time = start;
      access_ack_time = rise;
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

  // Stretches reg_clk once so that the rising edge that samples the request comes phase clk periods after a clk
  // rising edge.
  function automatic void align_reg_clk(real phase);
    realtime natural_edge;
    realtime target;
    natural_edge = reg_rise_time + reg_period;
    target = clk_rise_time + phase * clk_period;
    while (target < natural_edge) target += clk_period;
    reg_stretch = target - natural_edge;
  endfunction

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
    if (address == REG_WAIT_COUNT) begin
      wait_unsure = 1'b0;
      foreach (request_unsure[f]) if (request_unsure[f]) wait_unsure = 1'b1;
    end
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
      REG_EVENT_COUNT, REG_GRANT_COUNT, REG_WAIT_COUNT:
        counter_anchor(address - REG_EVENT_COUNT, 0, data, access_request_time, access_ack_time);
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
      REG_EVENT_COUNT, REG_GRANT_COUNT: begin
        if (address == REG_EVENT_COUNT && counter_cut) take_cut_write(value);
        counter_bounds(address - REG_EVENT_COUNT, access_request_time, access_ack_time, low, high);
        if (longint'(value) < low || longint'(value) > high)
          fail($sformatf("%s reads %h, expected %h to %h", address == REG_EVENT_COUNT ? "EVENT_COUNT" :
                         "GRANT_COUNT", value, low, high));
        counter_reads[address - REG_EVENT_COUNT][longint'(value) == low ? 0 : longint'(value) == high ? 2 : 1]++;
        counter_anchor(address - REG_EVENT_COUNT, 1, value, access_request_time, access_ack_time);
      end
      REG_WAIT_COUNT: begin
        if (wait_unsure && longint'(value) < counter_value[2][0])
          fail($sformatf("WAIT_COUNT reads %h, expected at least %h", value, counter_value[2][0][31:0]));
        if (!wait_unsure && longint'(value) != counter_value[2][0])
          fail($sformatf("WAIT_COUNT reads %h, expected %h", value, counter_value[2][0][31:0]));
      end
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

  // COUNTER BOUNDS
  // A write of V reads back at least V plus what was counted from its acknowledge to the read's request, and at
  // most V plus what was counted from its request to the read's acknowledge, plus the events still in a lane. A
  // read that returned V bounds later reads in the same way. An event counts when its lane applies it, which the
  // scoreboard places up to APPLY_CYCLES after its transfer.
  function automatic void counter_anchor(int index, int anchor, logic [31:0] data, realtime request,
                                         realtime acknowledge);
    counter_value[index][anchor] = data;
    counter_read_anchor[index] = anchor == 1;
    if (index == 0) begin
      counter_low_total[0][anchor] = total_upto(event_times, events_total, acknowledge);
      counter_high_total[0][anchor] = total_upto(event_times, events_total, request - APPLY_CYCLES * clk_period);
    end else if (index == 1) begin
      counter_low_total[1][anchor] = total_upto(grant_times, grants_total, acknowledge);
      counter_high_total[1][anchor] = total_before(grant_times, grants_total, request);
    end
  endfunction

  function automatic void counter_bounds(int index, realtime request, realtime acknowledge, output longint low,
                                         output longint high);
    longint counted_low;
    longint counted_high;
    longint anchor_low;
    longint anchor_high;
    if (index == 0) begin
      counted_low = total_before(event_times, events_total, request - APPLY_CYCLES * clk_period);
      counted_high = total_upto(event_times, events_total, acknowledge);
    end else begin
      counted_low = total_before(grant_times, grants_total, request);
      counted_high = total_upto(grant_times, grants_total, acknowledge);
    end
    low = 0;
    high = COUNT_MAX;
    for (int anchor = 0; anchor < (counter_read_anchor[index] ? 2 : 1); anchor++) begin
      anchor_low = counted_low - counter_low_total[index][anchor];
      if (anchor_low < 0) anchor_low = 0;
      anchor_low = saturated(counter_value[index][anchor] + anchor_low);
      anchor_high = saturated(counter_value[index][anchor] + counted_high - counter_high_total[index][anchor]);
      if (anchor_low > low) low = anchor_low;
      if (anchor_high < high) high = anchor_high;
    end
  endfunction

  // A write of EVENT_COUNT that reg_rst_n cut off was applied whole or not at all. Its value lies far above the
  // counts, so the first read tells which, and the write then counts as applied by that read's request.
  function automatic void take_cut_write(logic [31:0] value);
    counter_cut = 1'b0;
    if (value < 32'h8000_0000) return;
    counter_value[0][0] = counter_cut_value;
    counter_low_total[0][0] = total_before(event_times, events_total, access_request_time);
    counter_high_total[0][0] = total_upto(event_times, events_total, counter_cut_request - APPLY_CYCLES * clk_period);
    counter_read_anchor[0] = 1'b0;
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
  logic [31:0] cn_script[$];
  logic [47:0] rtt_script[$];
  logic [31:0] txr_script[$];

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
      end else if (!cn_busy && cn_script.size() > 0) begin
        cn_data = cn_script.pop_front();
        cn_item_flow = cn_data[9:0];
        manual = 1'b0;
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
      end else if (!rtt_busy && rtt_script.size() > 0) begin
        rtt_data = rtt_script.pop_front();
        rtt_item_flow = rtt_data[9:0];
        manual = 1'b0;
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
      end else if (!txr_busy && txr_script.size() > 0) begin
        txr_data = txr_script.pop_front();
        manual = 1'b0;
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

  // Once everything has settled, a read within the bounds fixes each counter, and a second read must match it.
  task automatic check_counters();
    logic [31:0] data;
    longint low;
    longint high;
    wait_cycles(APPLY_CYCLES);
    for (int index = 0; index < 2; index++) begin
      reg_read(REG_EVENT_COUNT + 8'(index), data);
      counter_bounds(index, $realtime, $realtime, low, high);
      if (low != high || low != longint'(data))
        fail($sformatf("counter %0d not settled, %h to %h after reading %h", index, low, high, data));
      reg_expect(REG_EVENT_COUNT + 8'(index), data);
    end
    if (!wait_unsure) reg_expect(REG_WAIT_COUNT, counter_value[2][0][31:0]);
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
      address = draw < 62 ? REG_EVENT_COUNT : REG_GRANT_COUNT;
      if (chance(30)) reg_write_value(address, chance(30) ? 32'hFFFF_FFFF - rand_below(64) : rand32());
      reg_read(address, data);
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
  task automatic lone_flow_gaps(input int unsigned flow, input int unsigned rate, input int unsigned quantum,
                                input int unsigned grants);
    logic [31:0] data;
    longint granted;
    longint start;
    longint previous_now;
    int unsigned gap;
    window_write_rate(flow, rate_word(rate, rate, 0, 0));
    reg_write_value(REG_QUANTUM, quantum);
    send_txr({22'(quantum * grants), flow[9:0]});

    for (int i = 0; i < grants; i++) begin
      granted = granted_bytes[flow];
      start = cycle;
      while (granted_bytes[flow] == granted) begin
        @(posedge clk);
        if (cycle - start > 4000) fail($sformatf("lone flow %0d: grant %0d missing", flow, i));
      end

      reg_read(REG_NOW, data);
      if (access_ack > last_transfer[flow] + (longint'(1) << slot_shift))
        fail("NOW read more than a slot width after the grant");
      if (i > 0 && ((longint'(data) - previous_now) & SLOT_MASK) != gap)
        fail($sformatf("lone flow %0d: NOW moved from %0d to %0d between grants, expected a gap of %0d", flow,
                       previous_now, data, gap));
      previous_now = data;
      gap = gap_slots(granted_bytes[flow] - granted, rate, slot_shift);
    end

    reg_write_value(REG_QUANTUM, 16384);
  endtask

  // Wheel pops of bank 0 flows take every read slot of lane 0, so lane 0 takes no event while they last. Four
  // events fill its queue, a fifth waits in the port buffer with an event for the chosen flow behind it, and an
  // event for that flow on the other port arrives behind both. Its own lane is empty, yet it must be applied after
  // the older event (Interface, Requests that meet). The run fails if the buffer was not full when the younger
  // event arrived, since the rate check would then prove nothing.
  task automatic held_event_order(input bit samples_wait, input int unsigned flow, input int unsigned row);
    logic [31:0] notification;
    logic [47:0] sample;
    logic [63:0] start_word;
    logic [63:0] in_order;
    logic [63:0] swapped;
    logic [63:0] word;
    longint seen;
    longint start;
    bit [1:0] full;
    notification = {20'h0, 2'd0, flow[9:0]};
    sample = {14'h0, 24'd10000, flow[9:0]};
    start_word = rate_word(9000, 12000, 1000, 30000);
    if (samples_wait) begin
      in_order = apply_cn(apply_rtt(start_word, 10000, params), 0, params);
      swapped = apply_rtt(apply_cn(start_word, 0, params), 10000, params);
    end else begin
      in_order = apply_rtt(apply_cn(start_word, 0, params), 10000, params);
      swapped = apply_cn(apply_rtt(start_word, 10000, params), 0, params);
    end
    if (in_order == swapped) fail($sformatf("flow %0d: both event orders give rate word %h", flow, in_order));
    window_write_rate(flow, start_word);

    // Bank 0 flows in one slot behind a held grant
    grant_mode = 0;
    grant_level = 1'b0;
    send_txr({22'd1, 10'd1022});
    wait_cycles(60);
    for (int i = 0; i < 24; i++) send_txr({22'd100, 10'(4 * (row + i))});
    seen = grants_seen;
    grant_level = 1'b1;
    start = cycle;
    while (grants_seen < seen + 2) begin
      @(posedge clk);
      if (cycle - start > 2000) fail("bank 0 flows not granted behind the held grant");
    end

    // Lane 0 queue and the two waiting events
    @(negedge clk);
    for (int i = 0; i < 5; i++) begin
      if (samples_wait) rtt_script.push_back({14'h0, 24'd100, 10'(4 * (row + 24 + i))});
      else cn_script.push_back(decay_event(4 * (row + 24 + i)));
    end
    if (samples_wait) rtt_script.push_back(sample);
    else cn_script.push_back(notification);
    wait (rtt_script.size() == 0 && cn_script.size() == 0);
    while (cn_busy || rtt_busy) @(posedge clk);

    // The younger event, taken while the other buffer stays full
    @(negedge clk);
    if (samples_wait) cn_script.push_back(notification);
    else rtt_script.push_back(sample);
    start = cycle;
    forever begin
      @(negedge clk);
      if (samples_wait ? cn_valid && cn_ready : rtt_valid && rtt_ready) break;
      if (cycle - start > 100) fail($sformatf("flow %0d: younger event not taken", flow));
    end
    full[0] = samples_wait ? !rtt_ready : !cn_ready;
    @(negedge clk);
    full[1] = samples_wait ? !rtt_ready : !cn_ready;
    if (full != 2'b11)
      fail($sformatf("flow %0d: the other port's buffer was not full when the younger event arrived (%b)", flow,
                     full));

    // Rate word in arrival order
    wait_cycles(APPLY_CYCLES + 2);
    window_read_rate(flow, word);
    if (word !== in_order)
      fail($sformatf("flow %0d rate word %h, expected %h in arrival order (%h in the other order)", flow, word,
                     in_order, swapped));
    drain(100000);
  endtask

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

    // Lone flow at rate 2,000 with a 3,000-byte quantum. now holds while a grant waits and for a slot width after
    // its transfer, and it cannot pass the slot that the flow was reinserted into, so NOW read right after each
    // grant moves by exactly the previous grant's gap.
    lone_flow_gaps(600, 2000, 3000, 3);

    // Reset values, through the model
    reset_both(8, 4);
    wait_ready();
    reg_expect(REG_WINDOW_RATE_HIGH, 32'h0);

    // Each address is read twice in a row, since a read must leave the register as it was
    for (int address = 0; address < 32; address++) begin
      reg_read(8'(address), data);
      reg_read(8'(address), data);
    end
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

    // 128 flows of bank 0 with one grant each, all in one slot behind a held grant. Each pop is followed by a
    // single idle write, so the wheel can pop from that bank in every read slot for 256 cycles. Window reads of a
    // bank 0 flow must still meet the latency bound.
    grant_mode = 0;
    grant_level = 1'b0;
    send_txr({22'd1, 10'd0});
    wait_cycles(60);
    for (int i = 1; i <= 128; i++) send_txr({22'd100, 10'(4 * i)});
    window_select(4);
    grant_level = 1'b1;
    for (int i = 0; i < 4; i++) window_read_rate(4, word);
    drain(100000);

    // Events of one flow on both ports, the older one held behind a stalled lane
    held_event_order(1'b1, 601, 130);
    held_event_order(1'b0, 602, 160);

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

  // RECIPROCAL TABLE
  // One flow walks its rate through the 256 entries of the reciprocal table (Interface, Grant size and gap). With
  // MAX_RATE 16,383 and AI_STEP 32, a rate sample of 0 adds 32 to rc, which at p = 13 is the next entry. Each entry
  // takes two grants: the fewest bytes whose gap would change if the entry were one lower, and the fewest whose gap
  // would change if it were one higher. A gap never falls as its entry grows, so these sizes also show any larger
  // change of the entry. Each grant is held on the port, and now holds while a grant waits, so NOW is the slot that
  // the grant was popped from, and the flow goes idle at that slot plus the gap. The request for its next grant,
  // sent while the grant is held, inserts it there, so NOW moves by exactly each grant's gap. k = 1 keeps the slots
  // short. Entry 0 one lower changes a gap only from 32,768 bytes, above the cap at k = 1, so the sizes that no
  // grant under the cap can show at k = 1 are run at k = 2 first.
  localparam int unsigned TABLE_FLOW = 700;
  localparam int unsigned TABLE_RATE = 8208;
  localparam int unsigned TABLE_STEP = 32;

  // Cycles that a grant is held from its appearance on the port. Its pop came at least one cycle before, its idle
  // write comes at most 12 cycles after the pop and the next request at most 18 cycles after that (Interface,
  // Latency and Request rate), so the flow is inserted before the release, and now moves only after it.
  localparam longint TABLE_HOLD = 30;

  int unsigned table_grants;

  function automatic longint table_bytes(int unsigned rc, int unsigned k, int delta);
    for (longint bytes = 1; bytes <= grant_cap(rc, k); bytes++)
      if (gap_slots_moved(bytes, rc, k, delta) != gap_slots(bytes, rc, k)) return bytes;
    return 0;
  endfunction

  // Grants of sizes[i] at entries[i], then one closing byte whose own gap is not judged. NOW is read at the first
  // grant of each entry, so it must move by the sum of that entry's gaps, and both gaps move the same way if the
  // entry is wrong. The rate step is shown by EVENT_COUNT while the entry's last grant is held.
  task automatic table_walk(input int unsigned k, input int unsigned entries[$], input longint sizes[$]);
    logic [31:0] data;
    logic [31:0] events;
    longint previous_now;
    int unsigned gaps;
    int unsigned entry;
    int first;
    longint shown;
    longint start;
    reset_both(8, 4);
    payload_on = 1'b1;
    grant_mode = 0;
    grant_level = 1'b0;
    wait_ready();
    configure(k, BYTES_MAX, 40);
    reg_write_value(REG_MAX_RATE, 16383);
    reg_write_value(REG_AI_STEP, TABLE_STEP);
    entries.push_back(entries[entries.size() - 1] + 1);
    sizes.push_back(1);
    entry = entries[0];
    window_write_rate(TABLE_FLOW, rate_word(TABLE_RATE + TABLE_STEP * entry, TABLE_RATE + TABLE_STEP * entry, 0, 0));
    reg_read(REG_EVENT_COUNT, events);
    send_txr({22'(sizes[0]), 10'(TABLE_FLOW)});
    first = 0;
    gaps = 0;

    for (int i = 0; i < sizes.size(); i++) begin
      start = cycle;
      @(negedge clk);
      while (!grant_valid) begin
        @(negedge clk);
        if (cycle - start > 4000) fail($sformatf("reciprocal table: grant %0d of flow %0d missing", i, TABLE_FLOW));
      end
      shown = cycle;
      if (grant_data !== {22'(sizes[i]), 10'(TABLE_FLOW)})
        fail($sformatf("reciprocal table: grant %h, expected %0d bytes of flow %0d", grant_data, sizes[i],
                       TABLE_FLOW));

      // The next request, and the rate steps to its entry
      if (i + 1 < sizes.size()) begin
        send_txr({22'(sizes[i + 1]), 10'(TABLE_FLOW)});
        if (entries[i + 1] != entry && i + 1 < sizes.size() - 1)
          for (int e = entry; e < entries[i + 1]; e++) send_rtt({14'h0, 24'd0, 10'(TABLE_FLOW)});
      end

      if (i == 0 || entries[i] != entries[i - 1]) begin
        reg_read(REG_NOW, data);
        if (i > 0 && ((longint'(data) - previous_now) & SLOT_MASK) != gaps)
          fail($sformatf("reciprocal table entry %0d at k = %0d, rc %0d: NOW moved from %0d to %0d over grants of %0d to %0d bytes, expected the sum of their gaps, %0d",
                         entries[i - 1], k, TABLE_RATE + TABLE_STEP * entries[i - 1], previous_now, data,
                         sizes[first], sizes[i - 1], gaps));
        previous_now = data;
        first = i;
        gaps = 0;
      end
      gaps += gap_slots(sizes[i], TABLE_RATE + TABLE_STEP * entries[i], k);

      // EVENT_COUNT shows that the rate steps were applied before the next pop reads the rate
      if (i + 2 < sizes.size() && entries[i + 1] != entry) begin
        events += entries[i + 1] - entry;
        start = cycle;
        forever begin
          reg_read(REG_EVENT_COUNT, data);
          if (data == events) break;
          if (cycle - start > 2000)
            fail($sformatf("reciprocal table: EVENT_COUNT %0d, expected %0d after the rate steps", data, events));
        end
      end
      if (i + 1 < sizes.size()) entry = entries[i + 1];

      while (cycle < shown + TABLE_HOLD) @(posedge clk);
      grant_pulse();
      table_grants++;
    end
    grant_mode = 2;
  endtask

  task automatic run_gap_table();
    int unsigned entries[2][$];
    longint sizes[2][$];
    longint bytes;
    int unsigned rc;
    for (int unsigned entry = 0; entry < 256; entry++) begin
      rc = TABLE_RATE + TABLE_STEP * entry;
      for (int delta = -1; delta <= 1; delta += 2) begin
        bytes = table_bytes(rc, 1, delta);
        if (bytes > 0) begin
          entries[1].push_back(entry);
          sizes[1].push_back(bytes);
        end else begin
          bytes = table_bytes(rc, 2, delta);
          if (bytes == 0)
            fail($sformatf("reciprocal table entry %0d one %s changes no gap at k = 1 or 2", entry,
                           delta < 0 ? "lower" : "higher"));
          entries[0].push_back(entry);
          sizes[0].push_back(bytes);
        end
      end
    end
    table_grants = 0;
    if (entries[0].size() > 0) table_walk(2, entries[0], sizes[0]);
    table_walk(1, entries[1], sizes[1]);
    $display("gap_table: %0d sizes at k = 1 and %0d at k = 2, %0d grants", sizes[1].size(), sizes[0].size(),
             table_grants);
    if (sizes[0].size() + sizes[1].size() != 512) fail("reciprocal table: not every entry was shown both ways");
  endtask

  // MEMORY BIST
  // March C- on 256 words: ten operations a word, one a cycle
  localparam longint MARCH_CYCLES = 2560;

  task automatic run_mbist();
    logic [31:0] data;
    logic [63:0] word;
    longint start;
    longint raised;
    longint bist_length;
    bit done_seen;
    bit stopped_last;
    int stopped_early;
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
    raised = cycle;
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
    bist_length = cycle - raised;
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

    // BIST stopped at its end: mbist_mode falls one cycle earlier in each trial, from the cycle at which mbist_done
    // rose, until mbist_done no longer rises before the fall reaches the controller. The test stopped in its last cycle must leave nothing behind, so
    // the next BIST ends only after a whole March C- test.
    stopped_last = 1'b0;
    for (int early = 1; early <= 6 && !stopped_last; early++) begin
      drive_point();
      mbist_mode = 1'b1;
      raised = cycle;
      done_seen = 1'b0;
      while (cycle < raised + bist_length - early) begin
        @(negedge clk);
        if (mbist_done) done_seen = 1'b1;
      end
      drive_point();
      mbist_mode = 1'b0;
      repeat (6) begin
        @(negedge clk);
        if (mbist_done) done_seen = 1'b1;
      end
      wait_ready();
      stopped_last = !done_seen;
      stopped_early = early;
    end
    if (!stopped_last) fail("mbist_done rose in every BIST stopped up to 6 cycles before its end");
    $display("mbist: BIST stopped %0d cycles before its end without mbist_done", stopped_early);
    drive_point();
    mbist_mode = 1'b1;
    raised = cycle;
    while (!mbist_done) begin
      @(negedge clk);
      if (cycle - raised > 8000) fail("mbist_done not raised 8,000 cycles after mbist_mode");
    end
    if (cycle - raised < MARCH_CYCLES)
      fail($sformatf("mbist_done after %0d cycles in a BIST that follows one stopped at its end, before the %0d operations of March C-",
                     cycle - raised, MARCH_CYCLES));
    $display("mbist: done after %0d cycles following a BIST stopped at its end", cycle - raised);
    wait_cycles(2);
    if (mbist_fail) fail("mbist_fail high on fault-free memories");
    reg_expect(REG_MBIST_RESULT, 32'h0001_0000);
    drive_point();
    mbist_mode = 1'b0;
    wait_cycles(4);
    wait_ready();
  endtask

  // WORKLOAD
  // The specification's limit for the grant rate: the wheel pops one flow every two cycles while its current slot
  // holds flows (Specification, Throughput)
  localparam real GRANT_RATE_MIN = 0.49;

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
    if (rate < GRANT_RATE_MIN)
      fail($sformatf("backlogged wheel grants %0.4f a cycle, below %0.2f: %0d grants in %0d cycles", rate,
                     GRANT_RATE_MIN, grants_total - grants, cycle - start));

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
  // The flow balances the chains to 347 or 348 flops, and which chains get 348 follows the layout (Integration
  // notes, Scan chains), so each chain is held to both lengths and must match one. Shifts run in whole generator
  // rounds, and the crossing burst follows the power window.
  localparam int SHIFT_CYCLES = 4000;
  localparam int CROSSING_CYCLES = 64;
  localparam int CHAIN_SHORT = 347;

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
    realtime request_start;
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

    // Four test clock pulses with test_mode low start the shift clock generator at group 0
    test_run = 1'b1;
    repeat (4) @(negedge test_clk);
    test_run = 1'b0;
    #(test_period);
    test_mode = 1'b1;
    #(test_period);
    start_clocks();
    start_traffic();
    wait_cycles(1500);
    drain(200000);
    check_counters();

    // reg_rst_n of the minimum length in capture mode, where test_mode bypasses its synchronizer, with an
    // acknowledged read of ID still held: reg_ack must be low by the end of the reset
    reg_drive_point();
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_ID;
    request_start = $realtime;
    while (!reg_ack) begin
      @(negedge reg_clk);
      if ($realtime - request_start > REG_WATCHDOG_NS) fail("no reg_ack for a read of ID in capture mode");
    end
    reg_drive_point();
    reg_rst_n = 1'b0;
    reg_reset_active = 1'b1;
    reg_reset_time_ns = $realtime;
    repeat (4) @(negedge reg_clk);
    if (reg_ack) fail("reg_ack still high at the end of a 4-cycle reg_rst_n in capture mode");
    reg_drive_point();
    reg_req = 1'b0;
    reg_rst_n = 1'b1;
    reg_reset_active = 1'b0;
    reg_reset_release = cycle;
    reg_expect(REG_ID, ID_VALUE);

    // Shift: the functional clocks stop low before scan_en rises
    payload_on = 1'b0;
    wait_cycles(2);
    monitor_on = 1'b0;
    stop_clocks();
    #(test_period);
    scan_en = 1'b1;
    #(test_period);
    // Group g shifts at the test clock rises k with k mod 4 = g. Where the flow has stitched the chains, scan_out
    // returns scan_in after the chain's length of shifts. Where it has not, scan_out is tied low, and the crossing
    // stages show the shift clocks instead: the west stage takes tx_payload_in on shift_clk0 and the east stage
    // passes it to tx_payload_out on shift_clk3, three test clock cycles later.
    chains_tied = 1'b1;
    chain_errors = 0;
    chain_misses = '{default: '{default: 0}};
    scan_sent.delete();
    crossing_east = tx_payload_out;
    $display("FIGURE shift_start_ns %0.1f", $realtime);
    test_run = 1'b1;
    for (int k = 0; k < SHIFT_CYCLES + CROSSING_CYCLES; k++) begin
      scan_sent.push_back(scan_in);
      if (k % 4 == 3) crossing_east = crossing_west;
      if (k % 4 == 0) crossing_west = tx_payload_in;
      @(negedge test_clk);

      // Chains
      if (scan_out !== 16'h0) chains_tied = 1'b0;
      for (int chain = 0; chain < 16; chain++) begin
        int group;
        int shifts;
        int length;
        logic expected;
        group = chain / 4;
        shifts = (k >= group) ? (k - group) / 4 + 1 : 0;
        for (int extra = 0; extra < 2; extra++) begin
          length = CHAIN_SHORT + extra;
          if (shifts < length) continue;
          expected = scan_sent[4 * (shifts - length) + group][chain] ^ 1'(length % 2);
          if (scan_out[chain] !== expected) chain_misses[chain][extra]++;
        end
      end

      // Crossing stages, where no chain is stitched
      if (k >= SHIFT_CYCLES && chains_tied && tx_payload_out !== crossing_east)
        fail($sformatf("tx_payload_out in shift at test clock cycle %0d (group %0d) is not the tx_payload_in of the last shift_clk0 edge before the last shift_clk3 edge (bits %h)",
                       k, k % 4, tx_payload_out ^ crossing_east));

      if (k == SHIFT_CYCLES - 1) $display("FIGURE shift_end_ns %0.1f", $realtime);
      scan_in = 16'(rand32());
      if (k >= SHIFT_CYCLES - 1)
        for (int i = 0; i < PAYLOAD_BITS; i += 32) tx_payload_in[i +: 32] = rand32();
    end
    test_run = 1'b0;
    for (int chain = 0; chain < 16; chain++) begin
      if (chain_misses[chain][0] == 0 || chain_misses[chain][1] == 0) continue;
      if (chain_errors == 0)
        chain_message = $sformatf("chain %0d returns scan_in after neither %0d nor %0d shifts (%0d and %0d misses)",
                                  chain, CHAIN_SHORT, CHAIN_SHORT + 1, chain_misses[chain][0],
                                  chain_misses[chain][1]);
      chain_errors++;
    end
    if (!chains_tied && chain_errors > 0)
      fail($sformatf("%0d chains broken over %0d shift cycles, first: %s", chain_errors,
                     SHIFT_CYCLES + CROSSING_CYCLES, chain_message));
    if (chains_tied)
      $display("shift: %0d test clock cycles, scan_out tied low, crossing stages checked",
               SHIFT_CYCLES + CROSSING_CYCLES);
    else
      $display("shift: %0d test clock cycles, %0d chains broken", SHIFT_CYCLES + CROSSING_CYCLES,
               chain_errors);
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

    $display("resets: writes held through rst_n answered before the sweep's end %0d, after it %0d", cut_answers[0],
             cut_answers[1]);
    drain(200000);
    expect_no_grant(64);
    check_counters();
  endtask

  // kind 0: rst_n alone, 1: reg_rst_n alone, 2: both. The reset starts offset cycles into a write of WINDOW_FLOW.
  task automatic reset_trial(input int kind, input longint offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit acknowledged;
    bit completed;
    old_value = window_flow;
    new_value = (old_value + 1 + rand_below(1000)) % 1024;
    if (new_value == 0) new_value = 1;
    if (kind == 1) reg_write_value(REG_QUANTUM, 3000 + 16 * offset);
    if (trace_flow < FLOWS) $display("trace %0d: reset trial %0d at offset %0d", cycle, kind, offset);
    cut_write(kind, offset, REG_WINDOW_FLOW, new_value, acknowledged, completed);

    // First access: the first reg_clk cycle after reg_rst_n, else right after the host let go
    window_flow_known = 1'b0;
    reg_read(REG_WINDOW_FLOW, data);
    if (kind == 1) begin
      if (data !== old_value && data !== new_value)
        fail($sformatf("WINDOW_FLOW reads %h after an abandoned write of %h over %h", data, new_value, old_value));
      if (completed && data !== new_value)
        fail($sformatf("WINDOW_FLOW reads %h after a completed write of %h", data, new_value));
      reg_expect(REG_QUANTUM, 3000 + 16 * offset);
    end else if (cut_after_sweep) begin
      if (data !== new_value)
        fail($sformatf("WINDOW_FLOW reads %h after a write of %h answered after the sweep (offset %0d)", data, new_value,
                       offset));
    end else if (data !== 0) fail($sformatf("WINDOW_FLOW reads %h after rst_n, expected 0 (offset %0d)", data, offset));
    window_flow = data;
    window_flow_known = 1'b1;
    reg_expect(REG_ID, ID_VALUE);
    if (kind != 1) begin
      reg_write_value(REG_MIN_RATE, 3000);
      reg_write_value(REG_AI_STEP, 200);
    end
  endtask

  realtime cut_request_time;
  bit cut_after_sweep;           // held through rst_n and answered after the sweep
  realtime cut_ack_time;
  int unsigned cut_answers[2];   // held writes answered before and after the sweep's end

  // A register write that a reset starts offset cycles into. The host lets go when the reset starts, except that
  // under rst_n alone it holds the request through the reset at odd offsets until reg_ack. At offsets of 3 mod 4 it
  // also keeps holding an acknowledge that came before the sweep's end until the register latency after it.
  task automatic cut_write(input int kind, input longint offset, input logic [7:0] address, input logic [31:0] value,
                           output bit acknowledged, output bit completed);
    longint start;
    longint release_cycle;
    real fall_time;
    real bound;
    realtime sweep_end;
    realtime edge_time;
    realtime drop_time;
    realtime quiet_from;
    bit hold_request;
    bit linger;
    bit previous_ack;
    hold_request = offset % 2 == 1;
    reg_drive_point();
    while (reg_ack) reg_drive_point();
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = value;
    start = cycle;
    cut_request_time = $realtime;
    cut_after_sweep = 1'b0;
    cut_ack_time = -1.0;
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

    // HELD THROUGH RST_N
    // The request is answered exactly once, by a reg_ack that rises before the sweep's end and stays high until
    // reg_req falls, or by one that rises within the register latency after the sweep's end. The sweep ends at the
    // clk edge at which the first event or request port turns ready.
    if (kind == 0 && hold_request && !acknowledged) begin
      bound = 6.0 * reg_period + 24.0 * clk_period;
      linger = offset % 4 == 3;
      sweep_end = -1.0;
      drop_time = -1.0;
      previous_ack = 1'b0;
      fork
        begin
          while (!rst_n) @(negedge clk);
          release_cycle = cycle;
          @(negedge clk);
          while (!(cn_ready || rtt_ready || txr_ready)) begin
            if (cycle > release_cycle + 400) fail($sformatf("no port ready 400 cycles after rst_n (offset %0d)", offset));
            @(negedge clk);
          end
          sweep_end = $realtime - clk_period / 2.0;
        end
        forever begin
          @(negedge reg_clk);
          edge_time = $realtime - reg_period / 2.0;
          if (reg_ack && !previous_ack) begin
            if (cut_ack_time >= 0.0)
              fail($sformatf("register request held through rst_n answered twice (offset %0d)", offset));
            cut_ack_time = edge_time;
          end
          if (!reg_ack && previous_ack && reg_req)
            fail($sformatf("reg_ack fell while a request held through rst_n was high (offset %0d)", offset));
          previous_ack = reg_ack;
          if (cut_ack_time < 0.0 && sweep_end >= 0.0 && edge_time > sweep_end + bound)
            fail($sformatf("register request held through rst_n not acknowledged within %0.1f ns of the sweep's end (offset %0d)",
                           bound, offset));

          // Host lets go
          if (reg_req && reg_ack && (!linger || sweep_end >= 0.0 && (cut_ack_time >= sweep_end ||
                                                                      edge_time > sweep_end + bound))) begin
            reg_drive_point();
            reg_req = 1'b0;
            reg_write = 1'b0;
            drop_time = $realtime;
          end

          // The acknowledge falls behind the request and stays low
          if (!reg_req && sweep_end >= 0.0) begin
            quiet_from = (drop_time > sweep_end ? drop_time : sweep_end) + bound;
            if (reg_ack && $realtime > quiet_from + reg_period)
              fail($sformatf("reg_ack still high %0.1f ns after reg_req fell, request held through rst_n (offset %0d)",
                             $realtime - drop_time, offset));
            if (!reg_ack && $realtime > quiet_from + 2.0 * reg_period) break;
          end
        end
      join
      cut_after_sweep = cut_ack_time >= sweep_end;
      cut_answers[cut_after_sweep]++;
      acknowledged = 1'b1;
      completed = 1'b1;
      if (trace_flow < FLOWS)
        $display("trace %0d: held write answered %0.1f ns after the sweep's end (offset %0d)", cycle,
                 cut_ack_time - sweep_end, offset);
    end
    while (reg_ack) @(negedge reg_clk);
  endtask

  // COUNTERS
  int unsigned counter_reads[2][3];    // reads at the low end, inside and at the high end of the bound

  function automatic logic [31:0] decay_event(int unsigned flow);
    return {20'h0, 2'd2, flow[9:0]};
  endfunction

  function automatic logic [47:0] sample_event(int unsigned flow);
    return {14'h0, 24'd100, flow[9:0]};
  endfunction

  // Lanes 0 and 1 get two events each before lanes 2 and 3 get one, so that the second events of lanes 0 and 1 and
  // the events of lanes 2 and 3 can be applied in one cycle.
  task automatic four_lane_burst(input int unsigned row);
    @(negedge clk);
    cn_script.push_back(decay_event(4 * row));
    rtt_script.push_back(sample_event(4 * row + 1));
    cn_script.push_back(decay_event(4 * row + 4));
    rtt_script.push_back(sample_event(4 * row + 5));
    cn_script.push_back(decay_event(4 * row + 2));
    rtt_script.push_back(sample_event(4 * row + 3));
    wait (cn_script.size() == 0 && rtt_script.size() == 0);
    while (cn_busy || rtt_busy) @(posedge clk);
  endtask

  // One cycle of grant_ready, which transfers the grant that waits on the port.
  task automatic grant_pulse();
    longint seen;
    seen = grants_seen;
    @(negedge clk);
    while (!grant_valid) @(negedge clk);
    grant_level = 1'b1;
    @(negedge clk);
    grant_level = 1'b0;
    @(negedge clk);
    if (grants_seen != seen + 1) fail($sformatf("grant pulse transferred %0d grants", grants_seen - seen));
  endtask

  // The next pop, and time for the request queue to move behind it
  task automatic wait_popped_grant();
    longint start;
    start = cycle;
    while (!grant_valid) begin
      @(negedge clk);
      if (cycle - start > 4000) fail("no grant popped behind a grant pulse");
    end
    wait_cycles(100);
  endtask

  // A write of GRANT_COUNT with its request edge at a given phase of clk and one grant transferred delay cycles
  // after that edge. The grant is counted exactly when it comes after the write's core cycle.
  task automatic grant_against_write(input real phase, input int delay, input logic [31:0] value,
                                     output logic [31:0] data);
    longint seen;
    @(negedge clk);
    while (!grant_valid) @(negedge clk);
    seen = grants_seen;
    fork
      begin
        call_phase = phase;
        reg_write_value(REG_GRANT_COUNT, value);
        call_phase = -1.0;
      end
      begin
        @(posedge reg_req);
        @(negedge clk);
        repeat (delay) @(negedge clk);
        grant_level = 1'b1;
        @(negedge clk);
        grant_level = 1'b0;
      end
    join
    reg_read(REG_GRANT_COUNT, data);
    if (grants_seen != seen + 1) fail($sformatf("%0d grants during a counter write", grants_seen - seen));
    if (data !== value && data !== value + 1)
      fail($sformatf("GRANT_COUNT reads %h after a write of %h and one grant", data, value));
  endtask

  // rst_n while GRANT_COUNT is saturated and counting and while a write of EVENT_COUNT is in flight (E1). After the
  // reset both read 0 plus what they counted since, except that a write held through rst_n and answered after the
  // sweep counts on from its value. Under reg_rst_n alone the write is applied whole or not at all.
  task automatic counter_reset_trial(input int kind, input longint offset);
    logic [31:0] value;
    logic [31:0] data;
    bit acknowledged;
    bit completed;
    value = 32'h9000_0000 | 32'(offset);
    if (kind == 1) reg_write_value(REG_EVENT_COUNT, 32'h0);
    else reg_write_value(REG_GRANT_COUNT, 32'hFFFF_FFFF);
    cut_write(kind, offset, REG_EVENT_COUNT, value, acknowledged, completed);
    if (kind == 1) begin
      counter_cut = 1'b1;
      counter_cut_value = value;
      counter_cut_request = cut_request_time;
    end
    if (cut_after_sweep) counter_anchor(0, 0, value, cut_request_time, cut_ack_time);

    // First access after the reset
    reg_read(REG_EVENT_COUNT, data);
    if (kind == 1 && completed && data < 32'h8000_0000)
      fail($sformatf("EVENT_COUNT reads %h after a completed write of %h", data, value));
    if (cut_after_sweep && data < 32'h8000_0000)
      fail($sformatf("EVENT_COUNT reads %h after a write of %h answered after the sweep (offset %0d)", data, value,
                     offset));
    if (kind != 1 && !cut_after_sweep && data >= 32'h8000_0000)
      fail($sformatf("EVENT_COUNT reads %h after rst_n cut a write of %h (offset %0d)", data, value, offset));
    reg_read(REG_GRANT_COUNT, data);
    if (kind != 1 && data == 32'hFFFF_FFFF)
      fail($sformatf("GRANT_COUNT still saturated after rst_n (offset %0d)", offset));
    if (kind != 1) begin
      reg_write_value(REG_MIN_RATE, 3000);
      reg_write_value(REG_AI_STEP, 200);
    end
  endtask

  task automatic run_counters();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] results[32];
    longint start;
    longint handshake;
    int first_counted;
    reset_both(8, 4);
    payload_on = 1'b1;
    grant_mode = 2;
    wait_ready();
    configure(1, 256, 4000);

    // Load then count, each read the first access after its write
    reg_write_value(REG_EVENT_COUNT, 32'h0000_1000);
    reg_expect(REG_EVENT_COUNT, 32'h0000_1000);
    four_lane_burst(10);
    four_lane_burst(20);
    wait_cycles(APPLY_CYCLES);
    reg_expect(REG_EVENT_COUNT, 32'h0000_100C);
    reg_write_value(REG_GRANT_COUNT, 32'h7FFF_FFF0);
    reg_expect(REG_GRANT_COUNT, 32'h7FFF_FFF0);
    send_txr({22'd768, 10'd300});
    start = cycle;
    while (granted_bytes[300] < 768) begin
      @(posedge clk);
      if (cycle - start > 4000) fail("three grants of flow 300 missing");
    end
    wait_cycles(8);
    reg_expect(REG_GRANT_COUNT, 32'h7FFF_FFF3);

    // EVENT_COUNT saturation: two events and then four in one cycle from 0xFFFFFFFA, and the full event load from
    // 0xFFFFFFFE
    reg_write_value(REG_EVENT_COUNT, 32'hFFFF_FFF0);
    four_lane_burst(30);
    wait_cycles(APPLY_CYCLES);
    reg_expect(REG_EVENT_COUNT, 32'hFFFF_FFF6);
    reg_write_value(REG_EVENT_COUNT, 32'hFFFF_FFFA);
    four_lane_burst(40);
    wait_cycles(APPLY_CYCLES);
    reg_expect(REG_EVENT_COUNT, 32'hFFFF_FFFF);
    reg_write_value(REG_EVENT_COUNT, 32'hFFFF_FFFC);
    four_lane_burst(50);
    wait_cycles(APPLY_CYCLES);
    reg_expect(REG_EVENT_COUNT, 32'hFFFF_FFFF);
    reg_write_value(REG_EVENT_COUNT, 32'hFFFF_FFFE);
    events_full = 1'b1;
    events_on = 1'b1;
    wait_cycles(APPLY_CYCLES + 100);
    reg_expect(REG_EVENT_COUNT, 32'hFFFF_FFFF);
    reg_write_value(REG_EVENT_COUNT, 32'hFFFF_FFFC);
    reg_read(REG_EVENT_COUNT, data);
    wait_cycles(APPLY_CYCLES);
    reg_expect(REG_EVENT_COUNT, 32'hFFFF_FFFF);
    stop_events();
    events_full = 1'b0;

    // A backlogged wheel behind a held grant, as in the workload run
    grant_mode = 0;
    grant_level = 1'b0;
    send_txr({22'd1, 10'd0});
    wait_cycles(60);
    for (int flow = 1; flow <= 200; flow++) send_txr({22'd4096, flow[9:0]});

    // A grant against a write at four phases of clk. The grants before one delay are overwritten and those after it
    // are counted.
    for (int step = 0; step < 4; step++) begin
      first_counted = -1;
      for (int delay = 0; delay < 32; delay++) begin
        value = 32'h4000_0000 + 32'(step * 256 + delay * 4);
        grant_against_write((real'(step) + 0.5) / 4.0, delay, value, results[delay]);
        if (results[delay] == value + 1 && first_counted < 0) first_counted = delay;
        if (results[delay] == value && first_counted >= 0)
          fail($sformatf("phase %0d: grant at delay %0d lost after one at delay %0d was counted", step, delay,
                         first_counted));
      end
      if (first_counted <= 0) fail($sformatf("phase %0d: no grant was overwritten or none counted", step));
      $display("counters: phase %0d/4, a grant is counted from %0d cycles after the write's request", step,
               first_counted);
    end

    // GRANT_COUNT saturation at the full grant rate
    reg_write_value(REG_GRANT_COUNT, 32'hFFFF_FFFE);
    reg_expect(REG_GRANT_COUNT, 32'hFFFF_FFFE);
    grant_mode = 2;
    wait_cycles(40);
    reg_expect(REG_GRANT_COUNT, 32'hFFFF_FFFF);
    wait_cycles(100);
    reg_expect(REG_GRANT_COUNT, 32'hFFFF_FFFF);

    // Writes during sustained events and grants, with the request edge moved through clk in sixteenths of its
    // period, each followed by a read whose edge moves the other way (E2)
    events_full = 1'b1;
    events_on = 1'b1;
    for (int step = 0; step < 16; step++) begin
      for (int index = 0; index < 2; index++) begin
        value = chance(25) ? 32'hFFFF_FFFF - rand_below(256) : rand32();
        call_phase = (real'(step) + 0.5) / 16.0;
        reg_write_value(REG_EVENT_COUNT + 8'(index), value);
        call_phase = (real'(15 - step) + 0.5) / 16.0;
        reg_read(REG_EVENT_COUNT + 8'(index), data);
        call_phase = -1.0;
        reg_read(REG_EVENT_COUNT + 8'(1 - index), data);
      end
    end
    stop_events();
    events_full = 1'b0;
    drain(200000);
    check_counters();

    // WAIT_COUNT behind a held grant: the first request that does not fit waits, and each later grant pop lets it
    // in and makes the next one wait
    grant_mode = 0;
    grant_level = 1'b0;
    reg_write_value(REG_QUANTUM, 100);
    window_write_rate(400, rate_word(16000, 16000, 0, 0));
    send_txr({22'd1, 10'd1000});
    wait_cycles(60);
    reg_write_value(REG_WAIT_COUNT, 32'hFFFF_FFFD);
    reg_expect(REG_WAIT_COUNT, 32'hFFFF_FFFD);
    send_txr({22'(BYTES_MAX - 50), 10'd400});
    fork
      for (int i = 0; i < 6; i++) send_txr({22'd100, 10'd400});
    join_none
    wait_cycles(300);
    reg_expect(REG_WAIT_COUNT, 32'hFFFF_FFFE);
    grant_pulse();
    wait_popped_grant();
    reg_expect(REG_WAIT_COUNT, 32'hFFFF_FFFF);
    grant_pulse();
    wait_popped_grant();
    reg_expect(REG_WAIT_COUNT, 32'hFFFF_FFFF);
    reg_write_value(REG_WAIT_COUNT, 32'h0000_0005);
    reg_expect(REG_WAIT_COUNT, 32'h0000_0005);
    grant_pulse();
    wait_popped_grant();
    reg_expect(REG_WAIT_COUNT, 32'h0000_0006);

    // Writes during memory BIST hold, since nothing is counted there
    reset_both(8, 4);
    grant_mode = 2;
    wait_ready();
    drive_point();
    mbist_mode = 1'b1;
    wait_cycles(8);
    cn_percent = 100;
    rtt_percent = 100;
    txr_percent = 100;
    choose_hot_flows(32);
    hot_percent = 80;
    flow_budget = 8000;
    total_budget = 60000;
    request_bytes_max = 2000;
    start_traffic();
    reg_write_value(REG_EVENT_COUNT, 32'hFFFF_FFFD);
    reg_expect(REG_EVENT_COUNT, 32'hFFFF_FFFD);
    reg_write_value(REG_GRANT_COUNT, 32'h0000_0042);
    reg_expect(REG_GRANT_COUNT, 32'h0000_0042);
    reg_write_value(REG_WAIT_COUNT, 32'h0000_0007);
    reg_expect(REG_WAIT_COUNT, 32'h0000_0007);
    start = cycle;
    while (!mbist_done) begin
      @(negedge clk);
      if (cycle - start > 8000) fail("mbist_done not raised 8,000 cycles after mbist_mode");
    end
    mbist_result = 32'h0001_0000;
    reg_expect(REG_EVENT_COUNT, 32'hFFFF_FFFD);
    events_on = 1'b0;
    requests_on = 1'b0;
    drive_point();
    mbist_mode = 1'b0;
    wait_ready();
    reg_expect(REG_GRANT_COUNT, 32'h0000_0042);
    cn_percent = 40;
    rtt_percent = 40;
    txr_percent = 30;
    start_traffic();
    wait_cycles(2000);
    drain(200000);
    check_counters();
    reg_expect(REG_EVENT_COUNT, 32'hFFFF_FFFF);

    // rst_n in each cycle of a counter write in traffic, reg_rst_n alone and both in every other cycle
    reg_write_value(REG_MIN_RATE, 3000);
    reg_write_value(REG_AI_STEP, 200);
    start_traffic();
    wait_cycles(300);
    start = cycle;
    reg_write_value(REG_WINDOW_FLOW, 5);
    handshake = cycle - start + 4;
    for (int kind = 0; kind < 3; kind++) begin
      for (longint offset = 0; offset <= handshake; offset += kind == 0 ? 1 : 2) begin
        counter_reset_trial(kind, offset);
        wait_cycles(rand_range(20, 100));
      end
    end

    drain(200000);
    expect_no_grant(64);
    check_counters();
    $display("counters: EVENT_COUNT reads at the low end, inside and at the high end of the bound %0d %0d %0d",
             counter_reads[0][0], counter_reads[0][1], counter_reads[0][2]);
    $display("counters: GRANT_COUNT reads at the low end, inside and at the high end of the bound %0d %0d %0d",
             counter_reads[1][0], counter_reads[1][1], counter_reads[1][2]);
    $display("counters: writes held through rst_n answered before the sweep's end %0d, after it %0d", cut_answers[0],
             cut_answers[1]);
  endtask

  // FLOW POPPED AGAIN AT ITS REINSERTION
  // Both bounds stay below APPLY_CYCLES, so the reads that check them are not yet held to the scoreboard's window
  // and the failure names this rule.
  localparam longint HOLD_EVENT_CYCLES = 300;
  localparam longint HOLD_REQUEST_CYCLES = 300;

  task automatic run_hold_pop();
    logic [31:0] data;
    logic [31:0] word;
    longint sent;
    longint grants;
    bit granted;

    // Events: a flow of each rate bank in turn (flow 100 first) backlogged with 10-byte grants in 2-cycle slots, so
    // that it is popped again as soon as it is reinserted. The flow 4 above it shares its lane at two and four
    // lanes, the next flow does not.
    for (int bank = 0; bank < 4; bank++) begin
      int unsigned flow;
      int unsigned partner;
      int unsigned other;
      flow = 100 + bank;
      partner = flow + 4;
      other = 100 + (bank + 1) % 4;
      reset_both(8, 4);
      payload_on = 1'b1;
      grant_mode = 2;
      wait_ready();
      configure(1, 10, 40);
      send_txr({22'(BYTES_MAX), 10'(flow)});
      wait_cycles(300);
      reg_expect(REG_EVENT_COUNT, 32'h0);
      grants = grants_seen;
      fork
        begin
          send_cn({20'h0, 2'd0, 10'(flow)});
          send_cn({20'h0, 2'd0, 10'(partner)});
        end
        begin
          wait_cycles(2);
          send_rtt({14'h0, 24'd100, 10'(other)});
        end
      join
      sent = cycle;
      do begin
        reg_read(REG_EVENT_COUNT, data);
      end while (data < 3 && access_ack + 60 < sent + HOLD_EVENT_CYCLES);
      $display("hold_pop: EVENT_COUNT %0d of 3, %0d cycles after the events, %0d grants of flow %0d meanwhile", data,
               access_ack - sent, grants_seen - grants, flow);
      if (data < 3)
        fail($sformatf("rate events not applied within %0d cycles while flow %0d is popped at every reinsertion: EVENT_COUNT reads %0d of 3 (flows %0d and %0d in one lane, %0d in another), %0d grants of flow %0d meanwhile",
                       HOLD_EVENT_CYCLES, flow, data, flow, partner, other, grants_seen - grants, flow));
    end

    // Requests: one for the backlogged flow and one for an idle flow behind it. All of flow 100's grants are 10
    // bytes, so its pending bytes end in 5 once its request is added, whatever the grants in flight.
    reset_both(8, 4);
    wait_ready();
    configure(1, 10, 40);
    send_txr({22'd1000000, 10'd100});
    wait_cycles(300);
    grants = grants_seen;
    send_txr({22'd5, 10'd100});
    send_txr({22'd5, 10'd101});
    sent = cycle;
    while (granted_bytes[101] == 0 && cycle < sent + HOLD_REQUEST_CYCLES) @(posedge clk);
    granted = granted_bytes[101] != 0;
    window_read_flow_word(100, word);
    if (granted)
      $display("hold_pop: flow 101 granted %0d cycles after its request, flow 100 pending bytes %0d",
               last_transfer[101] - sent, word[31:10]);
    else $display("hold_pop: flow 101 not granted, flow 100 pending bytes %0d", word[31:10]);
    if (word[31:10] % 10 != 5)
      fail($sformatf("request of 5 bytes for flow 100, popped at every reinsertion, not added within %0d cycles: pending bytes %0d, %0d grants of flow 100 meanwhile",
                     HOLD_REQUEST_CYCLES, word[31:10], grants_seen - grants));
    if (!granted)
      fail($sformatf("request for idle flow 101 behind one for flow 100 not granted within %0d cycles, %0d grants of flow 100 meanwhile",
                     HOLD_REQUEST_CYCLES, grants_seen - grants));

    // Flow 100 is left with about a million bytes
    reset_both(8, 4);
    wait_ready();
  endtask

  // REQUESTS QUEUED AHEAD OF A SLOT WIDTH OR NOW CHANGE
  // 24 requests at 10 to 18 cycles each and two slots of 128 cycles for the grant
  localparam longint DRAIN_GRANT_CYCLES = 1500;

  task automatic slot_drain_case(input bit now_write);
    logic [31:0] status;
    logic [31:0] data;
    bit queued[24];
    int unsigned count;
    int unsigned missing;
    longint last_accept;
    longint last_grant;
    longint start;
    int unsigned width;
    string name;
    if (now_write) name = "NOW";
    else name = "SLOT_SHIFT";
    reset_both(8, 4);
    payload_on = 1'b1;
    grant_mode = 2;
    wait_ready();
    if (!now_write) reg_write_value(REG_SLOT_SHIFT, 7);
    reg_expect(REG_STATUS, 32'h0);
    width = 1 << slot_shift;

    for (int i = 0; i < 24; i++) txr_script.push_back({22'd500, 10'(200 + i)});
    if (now_write) begin
      while (accepted_bytes[205] == 0) @(posedge clk);
      reg_write_value(REG_NOW, 5000);
    end else reg_write_value(REG_SLOT_SHIFT, 2);

    // Requests accepted up to the write's acknowledge are queued ahead of the change
    count = 0;
    last_accept = 0;
    for (int i = 0; i < 24; i++) begin
      queued[i] = accepted_bytes[200 + i] != 0;
      if (queued[i]) begin
        count++;
        if (last_request_cycle[200 + i] > last_accept) last_accept = last_request_cycle[200 + i];
      end
    end

    // Each of them is granted while the change is pending
    forever begin
      missing = 0;
      foreach (queued[i]) if (queued[i] && granted_bytes[200 + i] == 0) missing++;
      if (missing == 0 || cycle >= last_accept + DRAIN_GRANT_CYCLES) break;
      @(posedge clk);
    end
    reg_read(REG_STATUS, status);
    last_grant = 0;
    foreach (queued[i]) if (queued[i] && granted_bytes[200 + i] != 0 && last_transfer[200 + i] > last_grant)
      last_grant = last_transfer[200 + i];
    $display("slot_drain: %s write, %0d requests queued ahead of it, %0d not granted %0d cycles after the last, STATUS %h",
             name, count, missing, cycle - last_accept, status);
    if (missing > 0)
      fail($sformatf("%0d of %0d requests queued when the %s write became pending not granted within %0d cycles at the old slot width (STATUS bit 1 %b)",
                     missing, count, name, DRAIN_GRANT_CYCLES, status[1]));
    if (!status[1])
      fail($sformatf("%s change applied right after the grants of the requests queued ahead of it", name));

    // The change waits 511 slots after the last grant, and the remaining requests go in at the new width
    start = cycle;
    do begin
      wait_cycles(1000);
      reg_read(REG_STATUS, status);
      if (status[1] && cycle > last_grant + 512 * width + 4000)
        fail($sformatf("%s change not applied %0d cycles after the request queue drained", name, cycle - last_grant));
    end while (status[1]);
    $display("slot_drain: change applied %0d to %0d cycles after the last queued grant", access_request - last_grant,
             access_ack - last_grant);
    if (now_write) begin
      reg_read(REG_NOW, data);
      if (data < 5000 || data > 5000 + (access_ack - start) / width + 2)
        fail($sformatf("NOW reads %0d after the write of 5000 applied", data));
    end else reg_expect(REG_SLOT_SHIFT, 2);
    wait (txr_script.size() == 0);
    drain(100000);
    for (int i = 0; i < 24; i++)
      if (granted_bytes[200 + i] != 500) fail($sformatf("flow %0d granted %0d of 500 bytes", 200 + i,
                                                          granted_bytes[200 + i]));
  endtask

  // REQUEST COST ON A BACKLOGGED WHEEL
  // Flows 1 to 500 with eight 999-byte grants each, every one a gap of one 16-cycle slot, fill one slot at a time.
  // Flow 1 is popped first in each slot, so the spacing of its grants is the length of a slot.
  localparam int COST_TOLERANCE = 8;

  longint marker_times[$];
  int unsigned marker_flow = 1024;

  always @(negedge clk) begin
    if (marker_flow < FLOWS && grant_valid && grant_ready && grant_data[9:0] == marker_flow)
      marker_times.push_back(cycle);
  end

  // Requests 12 cycles apart from 40 cycles into the slot that starts with grant first of flow 1. Returns the slot's
  // length less the one before it.
  task automatic costed_slot(input int first, input int unsigned flow_base, input int unsigned bytes,
                             output longint added, output longint plain);
    longint start;
    while (marker_times.size() < first + 1) @(posedge clk);
    start = marker_times[first];
    plain = marker_times[first] - marker_times[first - 1];
    for (int i = 0; i < 40; i++) begin
      while (cycle < start + 40 + 12 * i) @(posedge clk);
      send_txr({22'(bytes), 10'(flow_base + i)});
    end
    while (marker_times.size() < first + 2) @(posedge clk);
    added = marker_times[first + 1] - marker_times[first] - plain;
  endtask

  task automatic run_request_cost();
    longint added;
    longint plain;
    reset_both(8, 4);
    payload_on = 1'b1;
    grant_mode = 0;
    grant_level = 1'b0;
    wait_ready();
    configure(4, 999, 40);
    send_txr({22'd1, 10'd0});
    wait_cycles(60);
    for (int flow = 1; flow <= 500; flow++) txr_script.push_back({22'd7992, flow[9:0]});
    wait (txr_script.size() == 0);
    while (txr_busy) @(posedge clk);
    wait_cycles(100);
    marker_times.delete();
    marker_flow = 1;
    grant_level = 1'b1;

    // Queued flows, popped late in the slot
    costed_slot(3, 461, 1, added, plain);
    $display("request_cost: 40 requests for queued flows, slot of %0d cycles against %0d, %0.2f cycles a request",
             plain + added, plain, real'(added) / 40.0);
    if (added > 40 * 2 + COST_TOLERANCE)
      fail($sformatf("request for a queued flow on a backlogged wheel costs %0.2f cycles, above one pop (2 cycles): slot of %0d cycles against %0d with 40 requests",
                     real'(added) / 40.0, plain + added, plain));

    // Idle flows, one list operation for the read and one for the insertion
    costed_slot(5, 501, 10, added, plain);
    $display("request_cost: 40 requests for idle flows, slot of %0d cycles against %0d, %0.2f cycles a request",
             plain + added, plain, real'(added) / 40.0);
    if (added > 40 * 4 + COST_TOLERANCE)
      fail($sformatf("request for an idle flow on a backlogged wheel costs %0.2f cycles, above two pops (4 cycles): slot of %0d cycles against %0d with 40 requests",
                     real'(added) / 40.0, plain + added, plain));
    marker_flow = FLOWS;
    drain(100000);
  endtask

  // REQUEST RATE ON A BACKLOGGED WHEEL
  // Flows 1 to 500 with sixty 999-byte grants each, every one a gap of one 16-cycle slot, keep the wheel backlogged
  // through every window. The request port is offered a word in every cycle, so the request queue stays full and
  // the port takes requests as fast as the wheel starts them.
  localparam longint RATE_WINDOW = 3000;
  localparam longint RATE_FILL = 100;
  localparam real RATE_LIMIT = 18.0;

  // A window holds two or three of the pauses of about 20 cycles between slots, so two windows without any lost
  // pop can differ by about 10 grants.
  localparam int RATE_TOLERANCE = 12;

  // Rate samples keep moving flows between gaps of one and two slots, so that consecutive reinsertions go to
  // different slots. A sample of 30,000 ns (above RTT_HIGH) cuts the rate to 12,000 or less, clamped at 8,000, and
  // a sample of 0 adds AI_STEP back up to 16,000.
  localparam int MIXED_MIN_RATE = 8000;
  localparam int MIXED_AI_STEP = 8000;
  localparam longint MIXED_WINDOW = 6000;
  localparam int MIXED_SPACING = 16;
  bit gap_mixing;

  // Kind 0 offers nothing, 1 a byte for a random queued flow, 2 ten bytes for the next idle flow, 3 a byte for the
  // flow of the latest grant once every MIXED_SPACING cycles. Counts over the window that follows the fill.
  task automatic request_window(input int kind, input longint length, inout int unsigned idle_flow, output int taken,
                                output int grants, output int backlog_grants);
    longint fill;
    int unsigned granted_flow;
    fill = kind == 0 ? 0 : RATE_FILL;
    granted_flow = 1;
    taken = 0;
    grants = 0;
    backlog_grants = 0;
    for (longint i = 0; i < fill + length; i++) begin
      @(negedge clk);
      if (i >= fill) begin
        if (txr_valid && txr_ready) taken++;
        if (grant_valid && grant_ready) grants++;
        if (grant_valid && grant_ready && grant_data[9:0] <= 500) backlog_grants++;
      end
      if (grant_valid && grant_ready) granted_flow = grant_data[9:0];
      while (gap_mixing && rtt_script.size() < 2)
        rtt_script.push_back({14'd0, chance(50) ? 24'd30000 : 24'd0, 10'(rand_range(1, 500))});
      if (kind == 3 && i % MIXED_SPACING == 0) txr_script.push_back({22'd1, 10'(granted_flow)});
      while (kind == 1 && txr_script.size() < 2) txr_script.push_back({22'd1, 10'(rand_range(1, 500))});
      while (kind == 2 && txr_script.size() < 2) begin
        if (idle_flow >= FLOWS) fail($sformatf("idle flows 600 to %0d all requested within one window", FLOWS - 1));
        txr_script.push_back({22'd10, 10'(idle_flow)});
        idle_flow++;
      end
    end
    txr_script.delete();
    while (txr_busy) @(posedge clk);
  endtask

  task automatic run_request_rate();
    int unsigned idle_flow;
    int taken[5];
    int grants[5];
    int backlog_grants[5];
    int lost;
    real per_request;
    reset_both(8, 4);
    payload_on = 1'b1;
    grant_mode = 2;
    wait_ready();
    reg_write_value(REG_QUANTUM, 999);
    for (int flow = 1; flow <= 500; flow++) txr_script.push_back({22'd59940, flow[9:0]});
    wait (txr_script.size() == 0);
    while (txr_busy) @(posedge clk);
    wait_cycles(2000);

    // Backlog alone
    idle_flow = 600;
    request_window(0, RATE_WINDOW, idle_flow, taken[0], grants[0], backlog_grants[0]);
    $display("request_rate: no requests, %0d grants in %0d cycles, %0.4f a cycle", grants[0], RATE_WINDOW,
             real'(grants[0]) / real'(RATE_WINDOW));

    // Queued flows, one list operation each
    request_window(1, RATE_WINDOW, idle_flow, taken[1], grants[1], backlog_grants[1]);
    per_request = taken[1] > 0 ? real'(RATE_WINDOW) / real'(taken[1]) : real'(RATE_WINDOW);
    lost = grants[0] - grants[1];
    $display("request_rate: queued flows, %0d requests in %0d cycles, %0.2f cycles a request, %0d grants, %0d lost",
             taken[1], RATE_WINDOW, per_request, grants[1], lost);
    if (per_request > RATE_LIMIT)
      fail($sformatf("requests for queued flows on a backlogged wheel taken once every %0.2f cycles, above %0.1f: %0d requests in %0d cycles with one offered in every cycle",
                     per_request, RATE_LIMIT, taken[1], RATE_WINDOW));
    if (lost > taken[1] + RATE_TOLERANCE)
      fail($sformatf("%0d requests for queued flows cost %0d grants in %0d cycles (%0d against %0d without requests), above one pop a request plus %0d",
                     taken[1], lost, RATE_WINDOW, grants[1], grants[0], RATE_TOLERANCE));

    // Idle flows, a second list operation for the insertion. Each new flow is granted once in the next slot, and
    // that grant is a pop like any other, so the lost grants count every flow.
    wait_cycles(400);
    request_window(2, RATE_WINDOW, idle_flow, taken[2], grants[2], backlog_grants[2]);
    per_request = taken[2] > 0 ? real'(RATE_WINDOW) / real'(taken[2]) : real'(RATE_WINDOW);
    lost = grants[0] - grants[2];
    $display("request_rate: idle flows, %0d requests in %0d cycles, %0.2f cycles a request, %0d grants (%0d of flows 1 to 500), %0d lost",
             taken[2], RATE_WINDOW, per_request, grants[2], backlog_grants[2], lost);
    if (per_request > RATE_LIMIT)
      fail($sformatf("requests for idle flows on a backlogged wheel taken once every %0.2f cycles, above %0.1f: %0d requests in %0d cycles with one offered in every cycle",
                     per_request, RATE_LIMIT, taken[2], RATE_WINDOW));
    if (lost > 2 * taken[2] + RATE_TOLERANCE)
      fail($sformatf("%0d requests for idle flows cost %0d grants in %0d cycles (%0d against %0d without requests), above two pops a request plus %0d",
                     taken[2], lost, RATE_WINDOW, grants[2], grants[0], RATE_TOLERANCE));

    // Requests for the flow just granted, with mixed gaps. Such a request waits for the flow's reinsertion, and
    // its list operation then often cannot start in the read slot that its skipped pop was meant for, since the
    // tail of the other slot lies in its flow bank. It must still cost one pop. The requests are spaced so that a
    // second skipped pop is not used by the next request and shows as a lost grant.
    reg_write_value(REG_MIN_RATE, MIXED_MIN_RATE);
    reg_write_value(REG_AI_STEP, MIXED_AI_STEP);
    gap_mixing = 1'b1;
    wait_cycles(1000);
    request_window(0, MIXED_WINDOW, idle_flow, taken[3], grants[3], backlog_grants[3]);
    $display("request_rate: mixed gaps, no requests, %0d grants in %0d cycles, %0.4f a cycle", grants[3],
             MIXED_WINDOW, real'(grants[3]) / real'(MIXED_WINDOW));
    request_window(3, MIXED_WINDOW, idle_flow, taken[4], grants[4], backlog_grants[4]);
    gap_mixing = 1'b0;
    rtt_script.delete();
    while (rtt_busy) @(posedge clk);
    per_request = taken[4] > 0 ? real'(MIXED_WINDOW) / real'(taken[4]) : real'(MIXED_WINDOW);
    lost = grants[3] - grants[4];
    $display("request_rate: mixed gaps, just-granted flows, %0d requests in %0d cycles, %0.2f cycles a request, %0d grants, %0d lost",
             taken[4], MIXED_WINDOW, per_request, grants[4], lost);
    if (per_request > RATE_LIMIT)
      fail($sformatf("requests for just-granted flows with mixed gaps taken once every %0.2f cycles, above %0.1f: %0d requests in %0d cycles with one offered every %0d cycles",
                     per_request, RATE_LIMIT, taken[4], MIXED_WINDOW, MIXED_SPACING));
    if (lost > taken[4] + RATE_TOLERANCE)
      fail($sformatf("%0d requests for just-granted flows with mixed gaps cost %0d grants in %0d cycles (%0d against %0d without requests), above one pop a request plus %0d",
                     taken[4], lost, MIXED_WINDOW, grants[4], grants[3], RATE_TOLERANCE));

    // A larger QUANTUM for the drain lets each flow take what is left in one grant instead of some 50 more slots
    // of 1,000 cycles.
    reg_write_value(REG_QUANTUM, 60000);
    drain(100000);
  endtask

  // PORT READY AT RESET
  // Edge 0 is the clk rise before the reset input changes. Ports are registered, so the level seen at a falling
  // edge is the one that the next rising edge samples.
  task automatic ready_after(input string name, input int first_low, input int last_edge);
    int edge_index;
    int last_ready[3];
    bit checked;
    last_ready = '{0, 0, 0};
    edge_index = 1;
    checked = !clk;
    while (edge_index <= last_edge) begin
      if (checked) begin
        if (cn_ready) last_ready[0] = edge_index;
        if (rtt_ready) last_ready[1] = edge_index;
        if (txr_ready) last_ready[2] = edge_index;
        if (edge_index >= first_low && (cn_ready || rtt_ready || txr_ready))
          fail($sformatf("port ready at edge %0d after %s (cn %b rtt %b txr %b with valid high), allowed up to edge %0d",
                         edge_index, name, cn_ready, rtt_ready, txr_ready, first_low - 1));
        edge_index++;
      end
      @(negedge clk);
      checked = 1'b1;
    end
    $display("port_reset: %s, last ready edge cn %0d rtt %0d txr %0d", name, last_ready[0], last_ready[1],
             last_ready[2]);
  endtask

  task automatic full_offer();
    choose_hot_flows(512);
    hot_percent = 100;
    txr_percent = 100;
    flow_budget = 2048;
    total_budget = 1 << 30;
    request_bytes_max = 64;
    events_full = 1'b1;
    start_traffic();
  endtask

  task automatic run_port_reset();
    real phases[5] = '{0.05, 0.3, 0.45, 0.7, 0.95};
    longint start;
    reset_both(8, 4);
    payload_on = 1'b1;
    grant_mode = 2;
    wait_ready();
    reg_write_value(REG_MIN_RATE, 3000);

    foreach (phases[i]) begin
      full_offer();
      wait_cycles(rand_range(2, 3));
      #(clk_period * phases[i]);
      rst_n = 1'b0;
      fork
        ready_after($sformatf("rst_n fell at %0.2f of a cycle", phases[i]), 3, 10);
        begin
          #(clk_period * 8);
          rst_n = 1'b1;
        end
      join
      events_on = 1'b0;
      requests_on = 1'b0;
      wait_ready();
      reg_write_value(REG_MIN_RATE, 3000);
    end

    foreach (phases[i]) begin
      if (i % 2 == 1) continue;
      full_offer();
      wait_cycles(rand_range(2, 3));
      #(clk_period * phases[i]);
      mbist_mode = 1'b1;
      ready_after($sformatf("mbist_mode rose at %0.2f of a cycle", phases[i]), 4, 40);
      events_on = 1'b0;
      requests_on = 1'b0;
      start = cycle;
      while (!mbist_done) begin
        @(negedge clk);
        if (cycle - start > 8000) fail("mbist_done not raised 8,000 cycles after mbist_mode");
      end
      drive_point();
      mbist_mode = 1'b0;
      wait_ready();
      reset_both(8, 4);
      wait_ready();
      reg_write_value(REG_MIN_RATE, 3000);
    end
    events_full = 1'b0;
    drain(100000);
  endtask

  // REGISTER ACCESS ACROSS RST_N
  // The host holds the request until reg_ack. The sweep's end is where the event ports turn ready.
  realtime sweep_end_time;

  task automatic held_access(input int kind, input bit write, input logic [7:0] address, input logic [31:0] value,
                             output logic [31:0] rdata, output bit early);
    int unsigned length;
    real bound;
    real request_delay;
    realtime fall_time;
    realtime release_time;
    realtime request_time;
    realtime ack_time;
    realtime drop_time;
    string access;
    if (write) access = $sformatf("write of %h", address);
    else access = $sformatf("read of %h", address);
    length = rand_range(4, 80);
    bound = 6.0 * reg_period + 24.0 * clk_period;
    request_delay = real'(rand_below(1000)) / 1000.0 * (2.0 * reg_period + length * clk_period - reg_period);
    sweep_end_time = -1.0;
    ack_time = -1.0;
    reg_drive_point();
    fork
      begin
        // kind 0: the request rises from two reg_clk cycles before the fall until the release, kind 1: the reset
        // falls 0 to 6 clk cycles after the request
        if (kind == 0) #(2.0 * reg_period);
        else begin
          wait (reg_req);
          #(clk_period * rand_range(0, 6));
        end
        rst_n = 1'b0;
        fall_time = $realtime;
        #(clk_period * length);
        rst_n = 1'b1;
        release_time = $realtime;
        @(negedge clk);
        while (!(cn_ready && rtt_ready && txr_ready)) @(negedge clk);
        sweep_end_time = $realtime;
      end
      begin
        if (kind == 0) #(request_delay);
        reg_drive_point();
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = value;
        request_time = $realtime;
        forever begin
          @(negedge reg_clk);
          if (reg_ack) begin
            ack_time = $realtime - reg_period / 2.0;
            break;
          end
          if (sweep_end_time > 0.0 && $realtime > sweep_end_time + bound + reg_period) break;
        end
      end
    join
    rdata = reg_rdata;
    if (ack_time >= 0.0)
      $display("register_hold: %s, rst_n low %0d cycles, request %0.1f ns after its fall, reg_ack %0.1f ns after the sweep's end",
               access, length, request_time - fall_time, ack_time - sweep_end_time);
    if (kind == 1 && ack_time >= 0.0 && ack_time < fall_time)
      fail("reg_ack rose before the reset that was meant to cut the access");
    if (ack_time < 0.0 || ack_time > sweep_end_time + bound)
      fail($sformatf("register %s held across rst_n (low %0d cycles, request %0.1f ns after its fall) not acknowledged within %0.1f ns of the sweep's end (reg_ack low %0.1f ns after it)",
                     access, length, request_time - fall_time, bound, $realtime - reg_period / 2.0 - sweep_end_time));
    early = ack_time < release_time;

    // The host lets go and the block completes the handshake
    reg_drive_point();
    reg_req = 1'b0;
    reg_write = 1'b0;
    drop_time = $realtime;
    while (reg_ack) begin
      @(negedge reg_clk);
      if ($realtime - drop_time > bound + reg_period)
        fail($sformatf("reg_ack still high %0.1f ns after reg_req fell, %s held across rst_n", bound, access));
    end
  endtask

  task automatic raw_read(input logic [7:0] address, output logic [31:0] data);
    realtime start;
    reg_drive_point();
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    start = $realtime;
    while (!reg_ack) begin
      @(negedge reg_clk);
      if ($realtime - start > REG_WATCHDOG_NS) fail($sformatf("no reg_ack for address %h", address));
    end
    data = reg_rdata;
    reg_drive_point();
    reg_req = 1'b0;
    while (reg_ack) @(negedge reg_clk);
  endtask

  // A write acknowledged before rst_n rose was let go during the reset and may be lost. Any other must be applied.
  task automatic held_write(input int kind, input logic [7:0] address, input logic [31:0] value,
                            input logic [31:0] reset_value);
    logic [31:0] data;
    bit early;
    held_access(kind, 1'b1, address, value, data, early);
    raw_read(address, data);
    if (data !== value && !(early && data === reset_value))
      fail($sformatf("register %h reads %h after a write of %h held across rst_n", address, data, value));
  endtask

  task automatic run_register_hold();
    logic [31:0] data;
    bit early;
    reset_both(8, 4);
    payload_on = 1'b1;
    grant_mode = 2;
    wait_ready();

    for (int trial = 0; trial < 8; trial++) begin
      held_access(trial % 2, 1'b0, REG_ID, 32'h0, data, early);
      if (data !== ID_VALUE) fail($sformatf("ID reads %h after a read held across rst_n", data));
    end
    for (int kind = 0; kind < 2; kind++) begin
      held_write(kind, REG_QUANTUM, 32'(rand_range(100, 60000)), 32'd16384);
      held_write(kind, REG_EVENT_COUNT, 32'h9000_0000 | 32'(rand_below(1 << 16)), 32'h0);
    end

    reset_both(8, 4);
    wait_ready();
    reg_expect(REG_ID, ID_VALUE);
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
    if (test_name == "random" || test_name == "resets" || test_name == "registers" || test_name == "reset_rules" ||
        test_name == "register_hold")
      reg_period = reg_period * 1.0073;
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
    reset_quiet = -64'sd1000000;
    reset_release = -64'sd1000000;
    bist_rise = -64'sd1000000;
    bist_quiet = -64'sd1000000;
    bist_fall = -64'sd1000000;
    grant_shown = 1'b0;
    payload_samples = 0;
    payload_checks = 0;
    reg_reset_active = 1'b0;
    reg_reset_release = -64'sd1000000;
    saturation_seen = 1'b0;
    foreach (counter_reads[i, j]) counter_reads[i][j] = 0;
    cut_answers = '{0, 0};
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
      "registers": begin
        run_registers();
        run_gap_table();
      end
      "gap_table": run_gap_table();
      "mbist": run_mbist();
      "workload": run_workload();
      "shift": run_shift();
      "counters": run_counters();
      "hold_pop": run_hold_pop();
      "slot_drain": begin
        slot_drain_case(1'b0);
        slot_drain_case(1'b1);
      end
      "request_cost": run_request_cost();
      "request_rate": run_request_rate();
      "wheel_rules": begin
        run_hold_pop();
        slot_drain_case(1'b0);
        slot_drain_case(1'b1);
        run_request_cost();
        run_request_rate();
      end
      "port_reset": run_port_reset();
      "register_hold": run_register_hold();
      "reset_rules": begin
        run_port_reset();
        run_register_hold();
      end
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
