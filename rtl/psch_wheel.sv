// Timer wheel with per-flow lists, grant sizing, reinsertion and the request path.
module psch_wheel
  import psch_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic slot_phase,
  input  logic init_active,
  input  logic [ROW_BITS-1:0] init_row,
  input  logic bist_active,

  // REQUESTS
  input  logic request_valid,
  output logic request_ready,
  input  logic [FLOW_BITS-1:0] request_flow,
  input  logic [BYTE_BITS-1:0] request_bytes,

  // GRANTS
  output logic grant_valid,
  input  logic grant_ready,
  output logic [31:0] grant_data,

  // RATE READS
  output logic [BANKS-1:0] rate_read,
  output logic [BANKS-1:0][ROW_BITS-1:0] rate_row,
  input  logic [BANKS-1:0] rate_valid,
  input  logic [BANKS-1:0][RATE_BITS-1:0] rate_current,
  input  logic [BANKS-1:0] read_slot_claim,

  // HOLD LIST
  output logic [HOLD_ENTRIES-1:0] hold_valid,
  output logic [HOLD_ENTRIES-1:0][FLOW_BITS-1:0] hold_flow,

  // BUCKET BANK PORTS
  output logic [1:0] bucket_ce,
  output logic [1:0] bucket_we,
  output logic [1:0][ROW_BITS-1:0] bucket_addr,
  output logic [1:0][BUCKET_WORD_BITS-1:0] bucket_wdata,
  input  logic [1:0][BUCKET_WORD_BITS-1:0] bucket_rdata,

  // FLOW BANK PORTS
  output logic [BANKS-1:0] flow_ce,
  output logic [BANKS-1:0] flow_we,
  output logic [BANKS-1:0][ROW_BITS-1:0] flow_addr,
  output logic [BANKS-1:0][FLOW_WORD_BITS-1:0] flow_wdata,
  input  logic [BANKS-1:0][FLOW_WORD_BITS-1:0] flow_rdata,

  // REGISTERS
  input  logic [BYTE_BITS-1:0] quantum,
  input  logic [3:0] slot_shift,
  input  logic slot_shift_written,
  input  logic [SLOT_BITS-1:0] now_value,
  input  logic now_written,
  input  logic window_flow_request,
  input  logic [FLOW_BITS-1:0] window_flow,
  output logic window_flow_done,
  output logic [FLOW_WORD_BITS-1:0] window_flow_rdata,

  // STATUS
  output logic [SLOT_BITS-1:0] now,
  output logic slot_change_pending,
  output logic grant_sent,
  output logic request_waited
);

  localparam int HOLD_BITS = $clog2(HOLD_ENTRIES);
  localparam int STAGES = 5;
  localparam int GRANT_DEPTH = 4;
  localparam int OCCUPIED_BIT = 31;
  localparam logic [2:0] REQUEST_QUIET = 3'd4;   // intake request queue depth

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_REINSERT = 3'd1;
  localparam logic [2:0] KIND_IDLE = 3'd2;
  localparam logic [2:0] KIND_ADVANCE = 3'd3;
  localparam logic [2:0] KIND_REQUEST_READ = 3'd4;
  localparam logic [2:0] KIND_REQUEST_INSERT = 3'd5;

  localparam logic [2:0] REQUEST_EMPTY = 3'd0;
  localparam logic [2:0] REQUEST_READY = 3'd1;
  localparam logic [2:0] REQUEST_READING = 3'd2;
  localparam logic [2:0] REQUEST_ROOM_WAIT = 3'd3;
  localparam logic [2:0] REQUEST_INSERT_READY = 3'd4;
  localparam logic [2:0] REQUEST_INSERTING = 3'd5;

  logic clear;

  assign clear = reset || init_active || bist_active;

  // SLOT STATE
  logic [3:0] active_shift;
  logic [8:0] slot_width_mask;           // W - 1
  logic [8:0] slot_timer;                // cycles left before the next advance, loaded one cycle after it
  logic [8:0] advances_since_grant;
  logic [BUCKET_BITS-1:0] next_slot;
  logic [FLOW_BITS-1:0] current_head;
  logic [BANKS-1:0] current_head_bank;
  logic [COUNT_BITS-1:0] current_count;
  logic current_occupied;
  logic shift_pending;
  logic now_pending;
  logic [COUNT_BITS-1:0] queued_count;

  assign slot_width_mask = 9'((1 << active_shift) - 1);
  assign next_slot = now[BUCKET_BITS-1:0] + 9'd1;
  assign slot_change_pending = shift_pending || now_pending;

  // OPERATION PIPELINE
  // Index k holds the operation in its k-th cycle after the start. Operations start only in read slots, so the
  // stages of one parity are empty and two operations never use the same step in one cycle.
  logic [2:0] stage_kind [1:STAGES];
  logic [FLOW_BITS-1:0] stage_flow [1:STAGES];
  logic [BYTE_BITS-1:0] stage_amount [1:STAGES];
  logic [BUCKET_BITS-1:0] stage_target [1:STAGES];
  logic [HOLD_BITS-1:0] stage_index [1:STAGES];
  logic [FLOW_BITS-1:0] stage_tail [2:STAGES];
  logic stage_has_tail [3:STAGES];
  logic stage1_forward;
  logic [FLOW_BITS-1:0] stage2_head;
  logic [COUNT_BITS-1:0] stage2_count;
  logic stage2_has_tail;
  logic [BUCKET_WORD_BITS-1:0] stage3_bucket_word;
  logic [FLOW_WORD_BITS-1:0] stage3_word;
  logic stage4_idle;
  logic stage4_fits;
  logic [FLOW_BITS-1:0] stage4_link;
  logic [BYTE_BITS-1:0] stage4_request_amount;
  logic [BYTE_BITS-1:0] stage5_tail_bytes;

  function automatic logic is_insertion(input logic [2:0] kind);
    return kind == KIND_REINSERT || kind == KIND_REQUEST_INSERT;
  endfunction

  function automatic logic [BANKS-1:0] bank_decode(input logic [1:0] bank);
    logic [BANKS-1:0] onehot;
    onehot = '0;
    onehot[bank] = 1'b1;
    return onehot;
  endfunction

  assign stage2_has_tail = stage2_count != '0;

  // HOLD LIST
  logic [HOLD_ENTRIES-1:0] hold_waiting;                  // popped, operation not started
  logic [BYTE_BITS-1:0] hold_remaining [HOLD_ENTRIES];
  logic [HOLD_ENTRIES-1:0] hold_idle;
  logic [GAP_BITS-1:0] hold_gap [HOLD_ENTRIES];
  logic [HOLD_ENTRIES-1:0] hold_gap_ready;
  logic [HOLD_BITS-1:0] allocate_pointer;
  logic [HOLD_BITS-1:0] issue_pointer;
  logic [HOLD_BITS-1:0] gap_pointer;
  logic [HOLD_BITS:0] hold_count;

  // REQUEST STATE
  logic [2:0] request_state;
  logic [FLOW_BITS-1:0] request_held_flow;
  logic [BYTE_BITS-1:0] request_held_bytes;
  logic [SLOT_BITS-1:0] request_paced;
  logic [BUCKET_BITS-1:0] request_target;
  logic request_counted;
  logic request_steal_due;               // a pop was skipped for the request and its hole has not come yet
  logic request_waiting;
  logic request_flow_held;
  logic request_flow_blocked;
  logic request_skip;
  logic request_steal;
  logic request_head_wait;
  logic [2:0] request_quiet_count;
  logic pop_ready;                       // registered pop decision (POP)

  always_comb begin
    request_flow_held = 1'b0;
    for (int i = 0; i < HOLD_ENTRIES; i++) begin
      if (hold_valid[i] && hold_flow[i] == request_held_flow) begin
        request_flow_held = 1'b1;
      end
    end
  end

  // A flow whose request waits to read its flow word is not popped, since a flow can be popped again in the
  // first read slot after its reinsertion and the request would never start. The request therefore blocks on the
  // current head only when that pop was decided before the request arrived.
  assign request_waiting = request_state == REQUEST_READY || request_state == REQUEST_INSERT_READY;
  assign request_flow_blocked = request_flow_held
    || (pop_ready && current_occupied && current_head == request_held_flow);

  // GRANT STATE
  logic [2:0] grants_outstanding;        // popped and not yet transferred
  logic grant_transfer;

  // FLOW STORE
  logic [1:0] read_valid;
  logic [1:0][FLOW_BITS-1:0] read_flow;
  logic [1:0][FLOW_WORD_BITS-1:0] read_word;
  logic write_valid;
  logic [FLOW_BITS-1:0] write_flow;
  logic [FLOW_WORD_BITS-1:0] write_word;
  logic [BANKS-1:0][2:0] buffer_used;
  logic [BANKS-1:0] buffer_draining;
  logic tail_entry_present;
  logic window_urgent;

  psch_wheel_flow_store u_flow_store (
    .clk(clk),
    .reset(reset || bist_active),
    .slot_phase(slot_phase),
    .init_active(init_active),
    .init_row(init_row),
    .read_valid(read_valid),
    .read_flow(read_flow),
    .read_word(read_word),
    .write_valid(write_valid),
    .write_flow(write_flow),
    .write_word(write_word),
    .buffer_used(buffer_used),
    .buffer_draining(buffer_draining),
    .query_flow(stage_tail[3]),
    .query_hit(tail_entry_present),
    .window_flow_request(window_flow_request),
    .window_flow(window_flow),
    .window_flow_done(window_flow_done),
    .window_flow_rdata(window_flow_rdata),
    .window_urgent(window_urgent),
    .flow_ce(flow_ce),
    .flow_we(flow_we),
    .flow_addr(flow_addr),
    .flow_wdata(flow_wdata),
    .flow_rdata(flow_rdata)
  );

  // POP
  // The decision is registered in the write slot before, so the rate read and the flow bank address come from
  // flops. The flow word read in the pop gives the next head one cycle later, so pops run every two cycles. A
  // reinsertion that stalls for buffer room costs one pop, whose missing reinsertion lets the ones behind it
  // catch up, so that the stall does not delay every later reinsertion. A register access that has waited 8
  // cycles for a rate bank takes that bank's next read slot, so a pop whose head flow lies in that bank waits for
  // the read slot after it.
  logic pop_go;
  logic pop_ready_next;
  logic [HOLD_BITS:0] pops_owed;
  logic reinsert_stalled;
  logic [BANKS-1:0] rate_bank_claimed;

  always_ff @(posedge clk) begin
    if (clear) begin
      rate_bank_claimed <= '0;
    end else begin
      rate_bank_claimed <= read_slot_claim;
    end
  end

  assign pop_go = pop_ready && current_occupied && (current_head_bank & rate_bank_claimed) == '0;

  assign pop_ready_next = !slot_phase
    && hold_count < (HOLD_BITS + 1)'(HOLD_ENTRIES)
    && grants_outstanding < 3'(GRANT_DEPTH)
    && pops_owed == '0
    && !request_skip
    && !request_head_wait
    && !window_urgent;

  logic stall_seen;

  always_ff @(posedge clk) begin
    if (clear) begin
      stall_seen <= 1'b0;
    end else begin
      stall_seen <= reinsert_stalled;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pops_owed <= '0;
    end else if (stall_seen && pops_owed != '1) begin
      pops_owed <= pops_owed + (HOLD_BITS + 1)'(1);
    end else if (!slot_phase && pops_owed != '0 && current_occupied) begin
      pops_owed <= pops_owed - (HOLD_BITS + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pop_ready <= 1'b0;
    end else begin
      pop_ready <= pop_ready_next;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rate_read[b] = pop_go && current_head_bank[b];
      rate_row[b] = current_head[FLOW_BITS-1:2];
    end
  end

  // POP PIPELINE
  logic pop1_valid;
  logic [FLOW_BITS-1:0] pop1_flow;
  logic [HOLD_BITS-1:0] pop1_index;
  logic pop2_valid;
  logic [FLOW_BITS-1:0] pop2_flow;
  logic [HOLD_BITS-1:0] pop2_index;
  logic [BYTE_BITS-1:0] pop2_pending;
  logic pop3_valid;
  logic pop4_valid;
  logic pop5_valid;                      // the pop's gap is ready in the next cycle
  logic [FLOW_BITS-1:0] pop3_flow;
  logic [HOLD_BITS-1:0] pop3_index;
  logic [BYTE_BITS-1:0] pop3_pending;

  always_ff @(posedge clk) begin
    if (clear) begin
      pop1_valid <= 1'b0;
      pop2_valid <= 1'b0;
      pop3_valid <= 1'b0;
      pop4_valid <= 1'b0;
      pop5_valid <= 1'b0;
    end else begin
      pop1_valid <= pop_go;
      pop2_valid <= pop1_valid;
      pop3_valid <= pop2_valid;
      pop4_valid <= pop3_valid;
      pop5_valid <= pop4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_go) begin
      pop1_flow <= current_head;
      pop1_index <= allocate_pointer;
    end
    if (pop1_valid) begin
      pop2_flow <= pop1_flow;
      pop2_index <= pop1_index;
      pop2_pending <= read_word[0][FLOW_WORD_BITS-1:AMOUNT_LSB];
    end
    if (pop2_valid) begin
      pop3_flow <= pop2_flow;
      pop3_index <= pop2_index;
      pop3_pending <= pop2_pending;
    end
  end

  // GRANT SIZE AND GAP
  logic [RATE_BITS-1:0] pop_rate;
  logic bytes_valid;
  logic [BYTE_BITS-1:0] bytes;
  logic gap_valid;
  logic [GAP_BITS-1:0] gap;

  always_comb begin
    pop_rate = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (rate_valid[b]) begin
        pop_rate = pop_rate | rate_current[b];
      end
    end
  end

  psch_gap u_gap (
    .clk(clk),
    .reset(clear),
    .operand_valid(pop2_valid),
    .pending(pop2_pending),
    .rate(pop_rate),
    .quantum(quantum),
    .slot_shift(active_shift),
    .bytes_valid(bytes_valid),
    .bytes(bytes),
    .gap_valid(gap_valid),
    .gap(gap)
  );

  // GRANT QUEUE
  psch_wheel_grant_queue u_grant_queue (
    .clk(clk),
    .reset(clear),
    .push_valid(bytes_valid),
    .push_data({bytes, pop3_flow}),
    .grant_valid(grant_valid),
    .grant_ready(grant_ready),
    .grant_data(grant_data),
    .transfer(grant_transfer)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      grants_outstanding <= '0;
    end else begin
      grants_outstanding <= grants_outstanding + 3'(pop_go) - 3'(grant_transfer);
    end
  end

  // OPERATION CHOICE
  // Reinsertions come first, but a list operation of a request that meets an on-time reinsertion in the next read
  // slot skips one pop and takes that reinsertion's slot. That reinsertion and the ones behind it start one read
  // slot late, until the hole that the skipped pop leaves six cycles later. A late reinsertion is never displaced
  // again, so a reinsertion starts at most 8 cycles after its pop without bank contention, and each list operation
  // of a request costs one pop. An advance that lost a slot to a request goes before the next one.
  logic [HOLD_BITS-1:0] issue_index;
  logic reinsert_ready;
  logic [GAP_BITS-1:0] issue_gap;
  logic [FLOW_BITS-1:0] issue_flow;
  logic [3:0] scheduled_count [BANKS];
  logic reinsert_room;
  logic request_room;
  logic advance_allowed;
  logic advance_deferred;
  logic request_candidate;
  logic start_slot;
  logic start_reinsert;
  logic start_idle;
  logic start_advance;
  logic start_request_read;
  logic start_request_insert;
  logic [2:0] start_kind;
  logic [BUCKET_BITS-1:0] start_target;
  logic [BYTE_BITS-1:0] start_amount;
  logic [FLOW_BITS-1:0] start_flow;
  logic apply_waiting;
  logic apply_change;
  logic pipeline_empty;

  assign issue_index = issue_pointer;
  assign issue_flow = hold_flow[issue_index];
  assign issue_gap = hold_gap_ready[issue_index] ? hold_gap[issue_index] : gap;
  assign reinsert_ready = hold_waiting[issue_index]
    && (hold_gap_ready[issue_index] || (gap_valid && gap_pointer == issue_index));

  // REQUEST SLOT
  // Decided in the write slot before. A reinsertion whose gap comes in this cycle is on time. A skip is made only
  // for an on-time reinsertion in the next read slot, so that the request takes that slot and the hole ends the
  // run of late reinsertions that it starts. A skip ahead of a late one would leave its hole to an earlier run.
  // The pointer moves one cycle after a start, so the entry after it is the next one then.
  logic [HOLD_BITS-1:0] issue_next;
  logic reinsert_on_time_next;

  assign issue_next = issue_pointer + HOLD_BITS'(stage_kind[1] == KIND_REINSERT || stage_kind[1] == KIND_IDLE);
  assign reinsert_on_time_next = pop5_valid && !(hold_waiting[issue_next] && hold_gap_ready[issue_next]);
  assign request_skip = !slot_phase
    && !request_steal_due
    && reinsert_on_time_next
    && stage_kind[1] != KIND_REQUEST_READ
    && stage_kind[1] != KIND_REQUEST_INSERT
    && (request_state == REQUEST_INSERT_READY || (request_state == REQUEST_READY && !request_flow_held));

  // WRITE BUFFER ROOM
  // A new operation starts only if every write still to come fits in its bank's buffer. The count is taken from
  // registers, so the write of this cycle is added and is never taken as merged, and of the later drains only
  // the one of this cycle in a bank that no read addresses is counted. That drain may remove the entry that a
  // tail write was to land on, so the tail write is then counted. A tail
  // write to a flow that has an entry, is written now, or is written by the operation two slots back, lands on
  // that flow's entry or on the one that its drain freed, so it takes no extra entry. An insertion whose tail is
  // not known yet keeps one entry free in every bank.
  logic pending_tail_early;
  logic pending_flow;
  logic pending_tail_late;
  logic [BUCKET_BITS-1:0] stage2_distance;  // slot of the operation two back, less now
  logic [BUCKET_BITS-1:0] stage4_distance;
  logic reinsert_tail_known;
  logic request_tail_known;
  logic reinsert_reserve;
  logic request_reserve;

  assign pending_tail_early = is_insertion(stage_kind[4]) && stage_has_tail[4]
    && !(tail_entry_present && !buffer_draining[stage_tail[4][1:0]]);
  assign pending_flow = stage_kind[2] != KIND_NONE && stage_kind[2] != KIND_ADVANCE;
  assign pending_tail_late = is_insertion(stage_kind[2]) && stage2_has_tail
    && !(write_valid && write_flow == stage_tail[2]);

  always_ff @(posedge clk) begin
    stage2_distance <= stage_target[1] - now[BUCKET_BITS-1:0];
    stage4_distance <= stage_target[3] - now[BUCKET_BITS-1:0];
  end

  assign reinsert_tail_known = (is_insertion(stage_kind[2]) && issue_gap == stage2_distance)
    || (is_insertion(stage_kind[4]) && issue_gap == stage4_distance);
  assign request_tail_known = (is_insertion(stage_kind[2]) && request_target == stage_target[2])
    || (is_insertion(stage_kind[4]) && request_target == stage_target[4]);
  assign reinsert_reserve = !hold_idle[issue_index] && !reinsert_tail_known;
  assign request_reserve = request_state == REQUEST_INSERT_READY && !request_tail_known;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      scheduled_count[b] = 4'(buffer_used[b]) - 4'(buffer_draining[b]);
      if (write_valid && write_flow[1:0] == 2'(b)) begin
        scheduled_count[b] = scheduled_count[b] + 4'd1;
      end
      if (pending_tail_early && stage_tail[4][1:0] == 2'(b)) begin
        scheduled_count[b] = scheduled_count[b] + 4'd1;
      end
      if (pending_flow && stage_flow[2][1:0] == 2'(b)) begin
        scheduled_count[b] = scheduled_count[b] + 4'd1;
      end
      if (pending_tail_late && stage_tail[2][1:0] == 2'(b)) begin
        scheduled_count[b] = scheduled_count[b] + 4'd1;
      end
    end
  end

  always_comb begin
    reinsert_room = 1'b1;
    request_room = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (scheduled_count[b] + 4'(issue_flow[1:0] == 2'(b)) + 4'(reinsert_reserve) > 4'd4) begin
        reinsert_room = 1'b0;
      end
      if (scheduled_count[b] + 4'(request_held_flow[1:0] == 2'(b)) + 4'(request_reserve) > 4'd4) begin
        request_room = 1'b0;
      end
    end
  end

  always_comb begin
    pipeline_empty = 1'b1;
    for (int k = 1; k <= STAGES; k++) begin
      if (stage_kind[k] != KIND_NONE) begin
        pipeline_empty = 1'b0;
      end
    end
  end

  // A pending change stops the advances once the wheel has drained, so that the operations in flight finish.
  // The intake drops a zero-byte request at its queue head in one cycle, so the queue is empty only once
  // request_valid has been low for as many cycles as it holds requests.
  assign apply_waiting = slot_change_pending
    && queued_count == '0
    && request_state == REQUEST_EMPTY
    && request_quiet_count == REQUEST_QUIET
    && hold_count == '0
    && grants_outstanding == '0
    && advances_since_grant == 9'd511;
  assign apply_change = apply_waiting && pipeline_empty;

  assign start_slot = slot_phase && !clear && !apply_change;

  assign advance_allowed = !apply_waiting
    && !current_occupied
    && grants_outstanding == '0
    && slot_timer == '0
    && !(is_insertion(stage_kind[2]) && stage_target[2] == next_slot);

  // A tail written in this cycle is forwarded to the tail read of the next one, which then leaves its bank to
  // the request read.
  assign request_candidate = (request_state == REQUEST_READY
      && !request_flow_blocked
      && !(pending_tail_late && stage_tail[2][1:0] == request_held_flow[1:0])
      && request_room)
    || (request_state == REQUEST_INSERT_READY && request_room);

  // The bucket address, flow and amount are chosen from the candidates alone, so that the room checks do not
  // reach the bank pins or the slot counter. A ready reinsertion that lacks room, or a waiting request that
  // cannot start, therefore leaves the slot unused. Counters and pointers follow the start one cycle later.
  logic select_reinsert;
  logic select_advance;

  assign request_steal = request_steal_due
    && reinsert_ready
    && !hold_gap_ready[issue_index]
    && ((request_state == REQUEST_READY
          && !request_flow_blocked
          && !(pending_tail_late && stage_tail[2][1:0] == request_held_flow[1:0]))
        || request_state == REQUEST_INSERT_READY);
  assign select_reinsert = reinsert_ready && !request_steal;
  assign select_advance = !reinsert_ready && advance_allowed && (advance_deferred || !request_waiting);

  // An idle write carries its gap here and adds now in the next cycle, which an advance cannot change between.
  always_comb begin
    if (select_reinsert) begin
      start_flow = issue_flow;
      start_amount = hold_idle[issue_index] ? BYTE_BITS'(issue_gap) : hold_remaining[issue_index];
      start_target = now[BUCKET_BITS-1:0] + issue_gap;
    end else begin
      start_flow = request_held_flow;
      start_amount = request_held_bytes;
      start_target = select_advance ? next_slot : request_target;
    end
  end

  always_comb begin
    start_reinsert = 1'b0;
    start_idle = 1'b0;
    start_advance = 1'b0;
    start_request_read = 1'b0;
    start_request_insert = 1'b0;
    if (start_slot) begin
      if (select_reinsert) begin
        start_reinsert = reinsert_room && !hold_idle[issue_index];
        start_idle = reinsert_room && hold_idle[issue_index];
      end else if (select_advance) begin
        start_advance = 1'b1;
      end else if (request_candidate) begin
        start_request_read = request_state == REQUEST_READY;
        start_request_insert = request_state == REQUEST_INSERT_READY;
      end
    end
  end

  always_comb begin
    start_kind = KIND_NONE;
    if (start_reinsert) begin
      start_kind = KIND_REINSERT;
    end else if (start_idle) begin
      start_kind = KIND_IDLE;
    end else if (start_advance) begin
      start_kind = KIND_ADVANCE;
    end else if (start_request_read) begin
      start_kind = KIND_REQUEST_READ;
    end else if (start_request_insert) begin
      start_kind = KIND_REQUEST_INSERT;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      advance_deferred <= 1'b0;
    end else if (start_advance) begin
      advance_deferred <= 1'b0;
    end else if (start_slot && !reinsert_ready && advance_allowed && request_waiting) begin
      advance_deferred <= 1'b1;
    end
  end

  // STAGE 1: BUCKET WORD OR REQUEST READ
  // An insertion into the slot of the operation just before it takes that operation's new bucket word, which
  // the bank does not hold until the next cycle.
  logic [BUCKET_WORD_BITS-1:0] bucket_read_word;
  logic [OCCUPIED_BIT-1:0] bucket_word;

  assign bucket_read_word = bucket_rdata[stage_target[1][0]];
  assign bucket_word = stage1_forward ? stage3_bucket_word[OCCUPIED_BIT-1:0] : bucket_read_word[OCCUPIED_BIT-1:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int k = 1; k <= STAGES; k++) begin
        stage_kind[k] <= KIND_NONE;
      end
    end else begin
      stage_kind[1] <= start_kind;
      for (int k = 2; k <= STAGES; k++) begin
        stage_kind[k] <= stage_kind[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_flow[1] <= start_flow;
    stage_amount[1] <= start_amount;
    stage_target[1] <= start_target;
    stage_index[1] <= issue_index;
    stage1_forward <= is_insertion(stage_kind[2]) && stage_target[2] == start_target;
    stage_amount[2] <= (stage_kind[1] == KIND_IDLE) ? now + stage_amount[1] : stage_amount[1];
    for (int k = 3; k <= STAGES; k++) begin
      stage_amount[k] <= stage_amount[k-1];
    end
    for (int k = 2; k <= STAGES; k++) begin
      stage_flow[k] <= stage_flow[k-1];
      stage_target[k] <= stage_target[k-1];
      stage_index[k] <= stage_index[k-1];
    end
    stage_tail[2] <= bucket_word[TAIL_LSB +: FLOW_BITS];
    stage2_head <= bucket_word[HEAD_LSB +: FLOW_BITS];
    stage2_count <= bucket_word[COUNT_LSB +: COUNT_BITS];
    for (int k = 3; k <= STAGES; k++) begin
      stage_tail[k] <= stage_tail[k-1];
    end
    stage_has_tail[3] <= stage2_has_tail;
    for (int k = 4; k <= STAGES; k++) begin
      stage_has_tail[k] <= stage_has_tail[k-1];
    end
  end

  // STAGE 2: NEW BUCKET WORD AND REQUEST WORD
  // The unused top bit of the bucket word marks an occupied slot, so that an advance loads it without a compare.
  logic [FLOW_BITS-1:0] new_head;

  assign new_head = stage2_has_tail ? stage2_head : stage_flow[2];

  always_ff @(posedge clk) begin
    stage3_bucket_word <= {1'b1, stage2_count + COUNT_BITS'(1), stage_flow[2], new_head};
    stage3_word <= read_word[0];
  end

  // STAGE 3: BUCKET WRITE, TAIL READ AND REQUEST SUM
  logic [BYTE_BITS:0] request_sum;
  logic request_flow_idle;

  assign request_sum = {1'b0, stage3_word[FLOW_WORD_BITS-1:AMOUNT_LSB]} + {1'b0, stage_amount[3]};
  assign request_flow_idle = stage3_word[LINK_LSB +: FLOW_BITS] == stage_flow[3];

  always_ff @(posedge clk) begin
    stage4_idle <= request_flow_idle;
    stage4_fits <= !request_sum[BYTE_BITS];
    stage4_link <= stage3_word[LINK_LSB +: FLOW_BITS];
    stage4_request_amount <= request_flow_idle ? stage3_word[FLOW_WORD_BITS-1:AMOUNT_LSB] : request_sum[BYTE_BITS-1:0];
  end

  // STAGE 4: FLOW WORD AND TAIL WORD
  always_ff @(posedge clk) begin
    stage5_tail_bytes <= read_word[1][FLOW_WORD_BITS-1:AMOUNT_LSB];
  end

  // FLOW STORE ACCESS
  logic write_flow_word;
  logic write_request_word;
  logic write_tail_word;

  assign write_flow_word = is_insertion(stage_kind[4]) || stage_kind[4] == KIND_IDLE;
  assign write_request_word = stage_kind[4] == KIND_REQUEST_READ && !stage4_idle && stage4_fits && !request_flow_held;
  assign write_tail_word = is_insertion(stage_kind[5]) && stage_has_tail[5];

  always_comb begin
    read_valid[0] = pop_go || stage_kind[1] == KIND_REQUEST_READ;
    read_flow[0] = pop_go ? current_head : stage_flow[1];
    read_valid[1] = is_insertion(stage_kind[3]) && stage_has_tail[3];
    read_flow[1] = stage_tail[3];
  end

  always_comb begin
    write_valid = write_flow_word || write_request_word || write_tail_word;
    write_flow = stage_flow[4];
    write_word = {stage_amount[4], stage_flow[4]};
    if (is_insertion(stage_kind[4])) begin
      write_word = {stage_amount[4], stage_flow[4] ^ FLOW_BITS'(1)};
    end else if (stage_kind[4] == KIND_REQUEST_READ) begin
      write_word = {stage4_request_amount, stage4_link};
    end else if (write_tail_word) begin
      write_flow = stage_tail[5];
      write_word = {stage5_tail_bytes, stage_flow[5]};
    end
  end

  // BUCKET BANK PORTS
  logic bucket_read;
  logic bucket_write;

  assign bucket_read = start_slot && (select_reinsert || select_advance || request_state == REQUEST_INSERT_READY);
  assign bucket_write = is_insertion(stage_kind[3]) || stage_kind[3] == KIND_ADVANCE;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (init_active) begin
        bucket_ce[j] = 1'b1;
        bucket_we[j] = 1'b1;
        bucket_addr[j] = init_row;
        bucket_wdata[j] = '0;
      end else if (bucket_write) begin
        bucket_ce[j] = stage_target[3][0] == 1'(j);
        bucket_we[j] = stage_target[3][0] == 1'(j);
        bucket_addr[j] = stage_target[3][BUCKET_BITS-1:1];
        bucket_wdata[j] = (stage_kind[3] == KIND_ADVANCE) ? '0 : stage3_bucket_word;
      end else begin
        bucket_ce[j] = bucket_read && start_target[0] == 1'(j);
        bucket_we[j] = 1'b0;
        bucket_addr[j] = start_target[BUCKET_BITS-1:1];
        bucket_wdata[j] = '0;
      end
    end
  end

  // CURRENT SLOT
  logic [FLOW_BITS-1:0] head_next;

  always_comb begin
    head_next = current_head;
    if (stage_kind[1] == KIND_ADVANCE) begin
      head_next = bucket_read_word[HEAD_LSB +: FLOW_BITS];
    end else if (pop1_valid) begin
      head_next = read_word[0][LINK_LSB +: FLOW_BITS];
    end
  end

  assign request_head_wait = request_state == REQUEST_READY && head_next == request_held_flow;

  always_ff @(posedge clk) begin
    if (clear) begin
      current_head <= '0;
      current_head_bank <= 4'b0001;
      current_count <= '0;
      current_occupied <= 1'b0;
    end else begin
      current_head <= head_next;
      current_head_bank <= bank_decode(head_next[1:0]);
      if (stage_kind[1] == KIND_ADVANCE) begin
        current_count <= bucket_read_word[COUNT_LSB +: COUNT_BITS];
        current_occupied <= bucket_read_word[OCCUPIED_BIT];
      end else if (pop_go) begin
        current_count <= current_count - COUNT_BITS'(1);
        current_occupied <= current_count != COUNT_BITS'(1);
      end
    end
  end

  // SLOT COUNTER
  always_ff @(posedge clk) begin
    if (clear) begin
      now <= '0;
      slot_timer <= '0;
      advances_since_grant <= 9'd511;
      active_shift <= slot_shift;
      shift_pending <= 1'b0;
      now_pending <= 1'b0;
    end else begin
      if (apply_change) begin
        if (shift_pending) begin
          active_shift <= slot_shift;
        end
        if (now_pending) begin
          now <= now_value;
        end
        shift_pending <= 1'b0;
        now_pending <= 1'b0;
        slot_timer <= slot_width_mask;
      end else begin
        if (slot_shift_written) begin
          shift_pending <= slot_shift != active_shift;
        end
        if (now_written) begin
          now_pending <= 1'b1;
        end
        if (start_advance) begin
          now <= now + SLOT_BITS'(1);
        end
        if (grant_transfer) begin
          slot_timer <= slot_width_mask;
        end else if (stage_kind[1] == KIND_ADVANCE) begin
          slot_timer <= slot_width_mask - 9'd1;
        end else if (slot_timer != '0) begin
          slot_timer <= slot_timer - 9'd1;
        end
      end
      if (grant_transfer) begin
        advances_since_grant <= '0;
      end else if (stage_kind[1] == KIND_ADVANCE && advances_since_grant != 9'd511) begin
        advances_since_grant <= advances_since_grant + 9'd1;
      end
    end
  end

  // QUEUED FLOWS
  always_ff @(posedge clk) begin
    if (clear) begin
      queued_count <= '0;
    end else begin
      if (stage_kind[1] == KIND_REQUEST_INSERT) begin
        queued_count <= queued_count + COUNT_BITS'(1);
      end else if (stage_kind[1] == KIND_IDLE) begin
        queued_count <= queued_count - COUNT_BITS'(1);
      end
    end
  end

  // HOLD LIST UPDATE
  logic [HOLD_ENTRIES-1:0] hold_remove;
  logic stage_reinsertion;

  assign stage_reinsertion = stage_kind[1] == KIND_REINSERT || stage_kind[1] == KIND_IDLE;

  always_comb begin
    hold_remove = '0;
    if (stage_kind[4] == KIND_REINSERT || stage_kind[4] == KIND_IDLE) begin
      hold_remove[stage_index[4]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      hold_valid <= '0;
      hold_waiting <= '0;
      hold_gap_ready <= '0;
      allocate_pointer <= '0;
      issue_pointer <= '0;
      gap_pointer <= '0;
      hold_count <= '0;
    end else begin
      for (int i = 0; i < HOLD_ENTRIES; i++) begin
        if (pop_go && allocate_pointer == HOLD_BITS'(i)) begin
          hold_valid[i] <= 1'b1;
          hold_waiting[i] <= 1'b1;
          hold_gap_ready[i] <= 1'b0;
        end else begin
          if (hold_remove[i]) begin
            hold_valid[i] <= 1'b0;
          end
          if (stage_reinsertion && stage_index[1] == HOLD_BITS'(i)) begin
            hold_waiting[i] <= 1'b0;
          end
          if (gap_valid && gap_pointer == HOLD_BITS'(i)) begin
            hold_gap_ready[i] <= 1'b1;
          end
        end
      end
      if (pop_go) begin
        allocate_pointer <= allocate_pointer + HOLD_BITS'(1);
      end
      if (stage_reinsertion) begin
        issue_pointer <= issue_pointer + HOLD_BITS'(1);
      end
      if (gap_valid) begin
        gap_pointer <= gap_pointer + HOLD_BITS'(1);
      end
      hold_count <= hold_count + (HOLD_BITS + 1)'(pop_go) - (HOLD_BITS + 1)'(hold_remove != '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD_ENTRIES; i++) begin
      if (pop_go && allocate_pointer == HOLD_BITS'(i)) begin
        hold_flow[i] <= current_head;
      end
      if (bytes_valid && pop3_index == HOLD_BITS'(i)) begin
        hold_remaining[i] <= pop3_pending - bytes;
        hold_idle[i] <= pop3_pending == bytes;
      end
      if (gap_valid && gap_pointer == HOLD_BITS'(i)) begin
        hold_gap[i] <= gap;
      end
    end
  end

  // REQUESTS
  logic [SLOT_BITS-1:0] paced_distance;
  logic paced_ahead;

  assign request_ready = request_state == REQUEST_EMPTY && !clear;
  assign paced_distance = request_paced - now;
  assign paced_ahead = paced_distance[SLOT_BITS-1:BUCKET_BITS] == '0 && paced_distance[BUCKET_BITS-1:0] != '0;

  always_ff @(posedge clk) begin
    request_target <= paced_ahead ? request_paced[BUCKET_BITS-1:0] : next_slot;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      request_state <= REQUEST_EMPTY;
      request_counted <= 1'b0;
      request_waited <= 1'b0;
    end else begin
      request_waited <= 1'b0;
      case (request_state)
        REQUEST_EMPTY: begin
          if (request_valid && request_ready) begin
            request_state <= REQUEST_READY;
            request_counted <= 1'b0;
          end
        end
        REQUEST_READY: begin
          if (stage_kind[1] == KIND_REQUEST_READ) begin
            request_state <= REQUEST_READING;
          end
        end
        REQUEST_READING: begin
          if (stage_kind[4] == KIND_REQUEST_READ) begin
            if (stage4_idle) begin
              request_state <= REQUEST_INSERT_READY;
            end else if (request_flow_held) begin
              request_state <= REQUEST_READY;
            end else if (!stage4_fits) begin
              request_state <= REQUEST_ROOM_WAIT;
              request_counted <= 1'b1;
              request_waited <= !request_counted;
            end else begin
              request_state <= REQUEST_EMPTY;
            end
          end
        end
        REQUEST_ROOM_WAIT: begin
          if (pop_go && current_head == request_held_flow) begin
            request_state <= REQUEST_READY;
          end
        end
        REQUEST_INSERT_READY: begin
          if (stage_kind[1] == KIND_REQUEST_INSERT) begin
            request_state <= REQUEST_INSERTING;
          end
        end
        REQUEST_INSERTING: begin
          if (stage_kind[4] == KIND_REQUEST_INSERT) begin
            request_state <= REQUEST_EMPTY;
          end
        end
        default: begin
          request_state <= REQUEST_EMPTY;
        end
      endcase
    end
  end

  // A read slot that was free or taken from a reinsertion ends the skip.
  always_ff @(posedge clk) begin
    if (clear) begin
      request_steal_due <= 1'b0;
    end else if (request_skip) begin
      request_steal_due <= 1'b1;
    end else if (start_slot && (!reinsert_ready || request_steal)) begin
      request_steal_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear || !slot_change_pending || request_valid) begin
      request_quiet_count <= '0;
    end else if (request_quiet_count != REQUEST_QUIET) begin
      request_quiet_count <= request_quiet_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_ready) begin
      request_held_flow <= request_flow;
      request_held_bytes <= request_bytes;
    end
    if (stage_kind[4] == KIND_REQUEST_READ && stage4_idle) begin
      request_paced <= SLOT_BITS'(stage4_request_amount);
    end
  end

  // STATUS PULSES
  always_ff @(posedge clk) begin
    if (clear) begin
      grant_sent <= 1'b0;
    end else begin
      grant_sent <= grant_transfer;
    end
  end

  // INVARIANTS
  // A reinsertion that starts on time writes its flow word 10 cycles after the pop and its tail word 11 cycles
  // after. It can start late only behind a stall for buffer room, a request that took its slot or another late
  // reinsertion, so a late start must follow a read slot in which one was ready. Without a stall it starts at
  // most 8 cycles after the pop.
  logic previous_slot_reinsertion;
  logic [3:0] hold_age [HOLD_ENTRIES];
  logic [HOLD_ENTRIES-1:0] hold_contended;
  logic [3:0] stall_window;

  always_ff @(posedge clk) begin
    if (clear) begin
      stall_window <= '0;
    end else if (reinsert_stalled) begin
      stall_window <= 4'd15;
    end else if (stall_window != '0) begin
      stall_window <= stall_window - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD_ENTRIES; i++) begin
      if (clear) begin
        hold_contended[i] <= 1'b0;
      end else if (pop_go && allocate_pointer == HOLD_BITS'(i)) begin
        hold_age[i] <= 4'd1;
        hold_contended[i] <= reinsert_stalled || stall_window != '0;
      end else begin
        if (hold_age[i] != 4'd15) begin
          hold_age[i] <= hold_age[i] + 4'd1;
        end
        if (reinsert_stalled) begin
          hold_contended[i] <= 1'b1;
        end
      end
    end
  end

  assign reinsert_stalled = start_slot && select_reinsert && !reinsert_room;

  always_ff @(posedge clk) begin
    if (slot_phase) begin
      previous_slot_reinsertion <= start_slot && reinsert_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!start_advance || (!current_occupied && grants_outstanding == '0 && slot_timer == '0));
      assert (!bucket_write || stage_kind[3] == KIND_ADVANCE || stage_target[3] != now[BUCKET_BITS-1:0]);
      assert (!start_reinsert || start_target != now[BUCKET_BITS-1:0]);
      assert (!start_request_insert || start_target != now[BUCKET_BITS-1:0]);
      assert (!(start_reinsert || start_idle) || !hold_gap_ready[issue_index] || previous_slot_reinsertion);
      assert (!(start_reinsert || start_idle) || hold_age[issue_index] <= 4'd8 || hold_contended[issue_index]);
      assert (!(start_slot && request_steal) || start_request_read || start_request_insert || !request_room);
      assert (!pop2_valid || rate_valid != '0);
      assert (!bytes_valid || pop3_valid);
      assert (!current_occupied || current_count != '0);
      assert (!pop_go || slot_phase);
    end
  end

endmodule
