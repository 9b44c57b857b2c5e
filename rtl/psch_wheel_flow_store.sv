// Flow bank ports of the wheel with write buffers, read forwarding and the register window read.
module psch_wheel_flow_store
  import psch_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic slot_phase,
  input  logic init_active,
  input  logic [ROW_BITS-1:0] init_row,

  // READS
  // Channel 0 carries the pop in read slots and the request read in write slots, channel 1 the tail read in
  // write slots. The two share a bank in one cycle only when one of them is forwarded. The register window uses
  // channel 0 in a read slot without a pop.
  input  logic [1:0] read_valid,
  input  logic [1:0][FLOW_BITS-1:0] read_flow,
  output logic [1:0][FLOW_WORD_BITS-1:0] read_word,

  // WRITES
  input  logic write_valid,
  input  logic [FLOW_BITS-1:0] write_flow,
  input  logic [FLOW_WORD_BITS-1:0] write_word,
  output logic [BANKS-1:0][2:0] buffer_used,
  output logic [BANKS-1:0] buffer_draining,
  input  logic [FLOW_BITS-1:0] query_flow,
  output logic query_hit,

  // REGISTER WINDOW
  input  logic window_flow_request,
  input  logic [FLOW_BITS-1:0] window_flow,
  output logic window_flow_done,
  output logic [FLOW_WORD_BITS-1:0] window_flow_rdata,
  output logic window_urgent,

  // FLOW BANK PORTS
  output logic [BANKS-1:0] flow_ce,
  output logic [BANKS-1:0] flow_we,
  output logic [BANKS-1:0][ROW_BITS-1:0] flow_addr,
  output logic [BANKS-1:0][FLOW_WORD_BITS-1:0] flow_wdata,
  input  logic [BANKS-1:0][FLOW_WORD_BITS-1:0] flow_rdata
);

  localparam int ENTRIES = 4;
  localparam int CHANNELS = 2;
  localparam int WAIT_LIMIT = 8;

  // WRITE BUFFERS
  logic [ENTRIES-1:0] entry_valid [BANKS];
  logic [ROW_BITS-1:0] entry_row [BANKS][ENTRIES];
  logic [FLOW_WORD_BITS-1:0] entry_word [BANKS][ENTRIES];

  // WINDOW STATE
  logic window_busy;
  logic window_data;
  logic window_done_hold;
  logic [3:0] window_wait_count;
  logic window_waiting;

  assign window_waiting = window_flow_request && !window_busy && !window_done_hold && !init_active;
  assign window_urgent = window_waiting && window_wait_count >= 4'(WAIT_LIMIT - 1);

  // BANK USE
  logic [CHANNELS-1:0] channel_valid;
  logic [FLOW_BITS-1:0] channel_flow [CHANNELS];
  logic [BANKS-1:0] bank_read;
  logic window_issue;

  assign window_issue = window_waiting && slot_phase && !read_valid[0];
  assign channel_valid = {read_valid[1], read_valid[0] || window_issue};

  logic [1:0] channel_bank [CHANNELS];
  logic [ROW_BITS-1:0] channel_row [CHANNELS];

  always_comb begin
    channel_flow[0] = window_issue ? window_flow : read_flow[0];
    channel_flow[1] = read_flow[1];
    for (int c = 0; c < CHANNELS; c++) begin
      channel_bank[c] = channel_flow[c][1:0];
      channel_row[c] = channel_flow[c][FLOW_BITS-1:2];
    end
  end

  // A read that finds its row in the buffer leaves the bank free for a drain.
  logic [CHANNELS-1:0] forward_hit_next;

  always_comb begin
    bank_read = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (channel_valid[c] && !forward_hit_next[c] && channel_bank[c] == 2'(b)) begin
          bank_read[b] = 1'b1;
        end
      end
    end
  end

  // A bank that no channel addresses drains for certain, and the count needs no compare result.
  logic [BANKS-1:0] bank_claimed;

  always_comb begin
    bank_claimed = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (channel_valid[c] && channel_bank[c] == 2'(b)) begin
          bank_claimed[b] = 1'b1;
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      buffer_used[b] = 3'($countones(entry_valid[b]));
      buffer_draining[b] = !init_active && !bank_claimed[b] && entry_valid[b] != '0;
    end
  end

  // DRAIN SELECTION
  logic [BANKS-1:0] drain;
  logic [ENTRIES-1:0] drain_entry [BANKS];
  logic [ROW_BITS-1:0] drain_row [BANKS];
  logic [FLOW_WORD_BITS-1:0] drain_word [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain_entry[b] = '0;
      for (int j = ENTRIES - 1; j >= 0; j--) begin
        if (entry_valid[b][j]) begin
          drain_entry[b] = '0;
          drain_entry[b][j] = 1'b1;
        end
      end
      drain[b] = !init_active && !bank_read[b] && entry_valid[b] != '0;
      drain_row[b] = '0;
      drain_word[b] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (drain_entry[b][j]) begin
          drain_row[b] = drain_row[b] | entry_row[b][j];
          drain_word[b] = drain_word[b] | entry_word[b][j];
        end
      end
    end
  end

  // WRITE ALLOCATION
  // A write to a row already in the buffer replaces that entry, so every row has at most one entry and the
  // forwarding needs no age order. An entry that drains in the same cycle stays valid with the new word.
  logic [1:0] write_bank;
  logic [ROW_BITS-1:0] write_row;
  logic [ENTRIES-1:0] write_match;
  logic [ENTRIES-1:0] write_free;
  logic [ENTRIES-1:0] write_entry;

  assign write_bank = write_flow[1:0];
  assign write_row = write_flow[FLOW_BITS-1:2];

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      write_match[j] = entry_valid[write_bank][j] && entry_row[write_bank][j] == write_row;
    end
    write_free = '0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      if (!entry_valid[write_bank][j]) begin
        write_free = '0;
        write_free[j] = 1'b1;
      end
    end
    write_entry = (write_match != '0) ? write_match : write_free;
  end

  logic [ENTRIES-1:0] entry_valid_next [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (write_valid && write_bank == 2'(b) && write_entry[j]) begin
          entry_valid_next[b][j] = 1'b1;
        end else begin
          entry_valid_next[b][j] = entry_valid[b][j] && !(drain[b] && drain_entry[b][j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset || init_active) begin
        entry_valid[b] <= '0;
      end else begin
        entry_valid[b] <= entry_valid_next[b];
      end
    end
  end

  // ENTRY QUERY
  // Tells in the next cycle whether the queried row has an entry then.
  logic query_hit_next;
  logic [1:0] query_bank;
  logic [ROW_BITS-1:0] query_row;

  assign query_bank = query_flow[1:0];
  assign query_row = query_flow[FLOW_BITS-1:2];

  always_comb begin
    query_hit_next = write_valid && write_flow == query_flow;
    for (int j = 0; j < ENTRIES; j++) begin
      if (entry_valid_next[query_bank][j] && entry_row[query_bank][j] == query_row) begin
        query_hit_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    query_hit <= query_hit_next;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (write_valid && write_bank == 2'(b) && write_entry[j]) begin
          entry_row[b][j] <= write_row;
          entry_word[b][j] <= write_word;
        end
      end
    end
  end

  // READ FORWARDING
  // Each read compares its row with the buffer as it stands after this cycle's write, and registers the match,
  // so the select behind the SRAM output is a single AND-OR level.
  logic [FLOW_WORD_BITS-1:0] forward_word_next [CHANNELS];
  logic [CHANNELS-1:0] forward_hit;
  logic [FLOW_WORD_BITS-1:0] forward_word [CHANNELS];
  logic [BANKS-1:0] sram_select [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      forward_hit_next[c] = write_valid && write_flow == channel_flow[c];
      forward_word_next[c] = write_word;
      if (!forward_hit_next[c]) begin
        forward_word_next[c] = '0;
        for (int j = 0; j < ENTRIES; j++) begin
          if (entry_valid[channel_bank[c]][j] && entry_row[channel_bank[c]][j] == channel_row[c]) begin
            forward_hit_next[c] = 1'b1;
            forward_word_next[c] = forward_word_next[c] | entry_word[channel_bank[c]][j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_valid[c]) begin
        forward_hit[c] <= forward_hit_next[c];
        forward_word[c] <= forward_word_next[c];
        for (int b = 0; b < BANKS; b++) begin
          sram_select[c][b] <= !forward_hit_next[c] && channel_bank[c] == 2'(b);
        end
      end
    end
  end

  logic [FLOW_WORD_BITS-1:0] channel_word [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_word[c] = forward_hit[c] ? forward_word[c] : '0;
      for (int b = 0; b < BANKS; b++) begin
        if (sram_select[c][b]) begin
          channel_word[c] = channel_word[c] | flow_rdata[b];
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      read_word[c] = channel_word[c];
    end
  end

  // WINDOW READ
  always_ff @(posedge clk) begin
    if (reset || init_active) begin
      window_busy <= 1'b0;
      window_data <= 1'b0;
      window_done_hold <= 1'b0;
      window_flow_done <= 1'b0;
      window_wait_count <= '0;
    end else begin
      window_data <= window_issue;
      window_flow_done <= window_data;
      window_done_hold <= window_data;
      if (window_issue) begin
        window_busy <= 1'b1;
      end else if (window_data) begin
        window_busy <= 1'b0;
      end
      if (window_issue) begin
        window_wait_count <= '0;
      end else if (window_waiting && window_wait_count != 4'(WAIT_LIMIT)) begin
        window_wait_count <= window_wait_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_data) begin
      window_flow_rdata <= channel_word[0];
    end
  end

  // BANK PORTS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (init_active) begin
        flow_ce[b] = 1'b1;
        flow_we[b] = 1'b1;
        flow_addr[b] = init_row;
        flow_wdata[b] = {{(FLOW_WORD_BITS - FLOW_BITS){1'b0}}, init_row, 2'(b)};
      end else begin
        flow_ce[b] = bank_read[b] || drain[b];
        flow_we[b] = drain[b];
        flow_addr[b] = drain_row[b];
        for (int c = 0; c < CHANNELS; c++) begin
          if (channel_valid[c] && !forward_hit_next[c] && channel_bank[c] == 2'(b)) begin
            flow_addr[b] = channel_row[c];
          end
        end
        flow_wdata[b] = drain_word[b];
      end
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset && !init_active) begin
      assert (!write_valid || write_entry != '0);
      assert (!(read_valid[0] && read_valid[1] && !forward_hit_next[0]
        && !forward_hit_next[1] && read_flow[0][1:0] == read_flow[1][1:0]));
      assert (!(read_valid[0] && read_valid[1] && slot_phase));
    end
  end

endmodule
