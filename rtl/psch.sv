// Transmit pacing scheduler top level.
module psch
  import psch_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // CONGESTION NOTIFICATIONS
  input  logic         cn_valid,
  output logic         cn_ready,
  input  logic [31:0]  cn_data,

  // RTT SAMPLES
  input  logic         rtt_valid,
  output logic         rtt_ready,
  input  logic [47:0]  rtt_data,

  // TRANSMIT REQUESTS
  input  logic         txr_valid,
  output logic         txr_ready,
  input  logic [31:0]  txr_data,

  // GRANTS
  output logic         grant_valid,
  input  logic         grant_ready,
  output logic [31:0]  grant_data,

  // REGISTER PORT
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // CROSSING BUS
  input  logic [543:0] tx_payload_in,
  output logic [543:0] tx_payload_out,

  // TEST
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Clock groups by floorplan region. The DFT stage regroups registers by placement.
  localparam int WEST = 0;
  localparam int CENTRE = 1;
  localparam int SOUTH = 2;
  localparam int EAST = 3;

  // CLOCKS
  logic shift_select;
  logic [3:0] shift_clk;
  logic [3:0] group_clock;
  logic front_clock;

  assign shift_select = test_mode && scan_en;

  psch_shift_clocks u_shift_clocks (
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .shift_clk (shift_clk)
  );

  for (genvar g = 0; g < 4; g++) begin : gen_group_mux
    psch_clock_mux u_group_mux (
      .functional_clock (clk),
      .test_clock       (shift_clk[g]),
      .select_test      (shift_select),
      .clock            (group_clock[g])
    );
  end

  psch_clock_mux u_front_mux (
    .functional_clock (reg_clk),
    .test_clock       (shift_clk[0]),
    .select_test      (shift_select),
    .clock            (front_clock)
  );

  // RESETS
  logic core_reset;
  logic core_reset_synced;
  logic front_reset;
  logic unit_reset;
  logic bist_active;

  psch_reset_sync u_core_reset (
    .clk          (group_clock[CENTRE]),
    .raw_reset_n  (rst_n),
    .test_mode    (test_mode),
    .reset        (core_reset),
    .reset_synced (core_reset_synced)
  );

  psch_reset_sync u_reg_reset (
    .clk          (front_clock),
    .raw_reset_n  (reg_rst_n),
    .test_mode    (test_mode),
    .reset        (front_reset),
    .reset_synced ()
  );

  // Memory BIST holds the traffic units in reset, so the sweep after it starts them exactly as after rst_n. Shift
  // holds them too. Scan flops ignore the reset there, but the RTL's registers stay consistent while the groups
  // are clocked a quarter period apart.
  assign unit_reset = core_reset || bist_active || shift_select;

  // The intake's ready flops see a reset only at the edge that applies it, so the ready outputs are also gated by the
  // resets themselves. The core reset is taken from its synchronizer flop rather than the test bypass, so that no
  // port path starts at rst_n.
  logic ports_stop;

  assign ports_stop = core_reset_synced || bist_active || shift_select;

  // CROSSING PIPELINE
  psch_crossing u_crossing (
    .clk_west    (group_clock[WEST]),
    .clk_east    (group_clock[EAST]),
    .payload_in  (tx_payload_in),
    .payload_out (tx_payload_out)
  );

  // Chains are stitched by the DFT stage of the flow
  assign scan_out = '0;

  // INITIALISATION
  logic init_active;
  logic [ROW_BITS-1:0] init_row;
  logic slot_phase;
  logic ports_enable;

  psch_init u_init (
    .clk          (group_clock[CENTRE]),
    .reset        (unit_reset),
    .init_active  (init_active),
    .init_row     (init_row),
    .slot_phase   (slot_phase),
    .ports_enable (ports_enable)
  );

  // REGISTER PORT
  logic front_request;
  logic front_write;
  logic [7:0] front_address;
  logic [31:0] front_wdata;
  logic core_ack;
  logic [31:0] core_rdata;

  psch_reg_front u_reg_front (
    .clk           (front_clock),
    .reset         (front_reset),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .front_request (front_request),
    .front_write   (front_write),
    .front_address (front_address),
    .front_wdata   (front_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  logic [3:0] slot_shift;
  logic slot_shift_written;
  logic [SLOT_BITS-1:0] now_value;
  logic now_written;
  logic [BYTE_BITS-1:0] quantum;
  logic [RATE_BITS-1:0] min_rate;
  logic [RATE_BITS-1:0] max_rate;
  logic [RATE_BITS-1:0] ai_step;
  logic [3:0] alpha_shift;
  logic [RTT_BITS-1:0] rtt_high;
  logic [3:0] md_shift;
  logic [3:0] grad_shift;

  logic [LANES-1:0] event_applied;
  logic grant_sent;
  logic request_waited;
  logic [SLOT_BITS-1:0] now;
  logic slot_change_pending;

  logic [BANKS-1:0] window_rate_request;
  logic window_rate_write;
  logic [ROW_BITS-1:0] window_rate_row;
  logic [RATE_WORD_BITS-1:0] window_rate_wdata;
  logic [BANKS-1:0] window_rate_done;
  logic [BANKS-1:0][RATE_WORD_BITS-1:0] window_rate_rdata;
  logic window_flow_request;
  logic [FLOW_BITS-1:0] window_flow;
  logic window_flow_done;
  logic [FLOW_WORD_BITS-1:0] window_flow_rdata;

  logic [9:0] mbist_result;
  logic mbist_result_done;

  psch_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                 (group_clock[CENTRE]),
    .reset               (core_reset),
    .front_request       (front_request),
    .front_write         (front_write),
    .front_address       (front_address),
    .front_wdata         (front_wdata),
    .core_ack            (core_ack),
    .core_rdata          (core_rdata),
    .init_active         (init_active),
    .bist_active         (bist_active),
    .slot_change_pending (slot_change_pending),
    .now                 (now),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .mbist_result        (mbist_result),
    .mbist_result_done   (mbist_result_done),
    .event_applied       (event_applied),
    .grant_sent          (grant_sent),
    .request_waited      (request_waited),
    .slot_shift          (slot_shift),
    .slot_shift_written  (slot_shift_written),
    .now_value           (now_value),
    .now_written         (now_written),
    .quantum             (quantum),
    .min_rate            (min_rate),
    .max_rate            (max_rate),
    .ai_step             (ai_step),
    .alpha_shift         (alpha_shift),
    .rtt_high            (rtt_high),
    .md_shift            (md_shift),
    .grad_shift          (grad_shift),
    .window_rate_request (window_rate_request),
    .window_rate_write   (window_rate_write),
    .window_rate_row     (window_rate_row),
    .window_rate_wdata   (window_rate_wdata),
    .window_rate_done    (window_rate_done),
    .window_rate_rdata   (window_rate_rdata),
    .window_flow_request (window_flow_request),
    .window_flow         (window_flow),
    .window_flow_done    (window_flow_done),
    .window_flow_rdata   (window_flow_rdata)
  );

  // MEMORY BIST
  logic bist_enable;
  logic bist_write;
  logic [ROW_BITS-1:0] bist_address;
  logic bist_data;
  logic bist_compare;
  logic bist_expect;
  logic bist_clear;
  logic [BANKS-1:0] rate_bank_fail;
  logic [1:0] bucket_bank_fail;
  logic [BANKS-1:0] flow_bank_fail;

  psch_mbist u_mbist (
    .clk          (group_clock[CENTRE]),
    .reset        (core_reset),
    .mbist_mode   (mbist_mode),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .macro_fail   ({flow_bank_fail, bucket_bank_fail, rate_bank_fail}),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .result_fail  (mbist_result),
    .result_done  (mbist_result_done)
  );

  // EVENT INTAKE
  logic [LANES-1:0] event_valid;
  logic [LANES-1:0] event_ready;
  logic [LANES-1:0] event_is_rtt;
  logic [LANES-1:0][FLOW_BITS-1:0] event_flow;
  logic [LANES-1:0][1:0] event_type;
  logic [LANES-1:0][RTT_BITS-1:0] event_rtt;
  logic request_enable;
  logic request_valid;
  logic request_ready;
  logic [FLOW_BITS-1:0] request_flow;
  logic [BYTE_BITS-1:0] request_bytes;

  // Transmit requests stop while a slot width or NOW change waits for the wheel to drain
  assign request_enable = !slot_change_pending;

  psch_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk            (group_clock[CENTRE]),
    .reset          (unit_reset),
    .ports_stop     (ports_stop),
    .ports_enable   (ports_enable),
    .request_enable (request_enable),
    .cn_valid       (cn_valid),
    .cn_ready       (cn_ready),
    .cn_data        (cn_data),
    .rtt_valid      (rtt_valid),
    .rtt_ready      (rtt_ready),
    .rtt_data       (rtt_data),
    .txr_valid      (txr_valid),
    .txr_ready      (txr_ready),
    .txr_data       (txr_data),
    .event_valid    (event_valid),
    .event_ready    (event_ready),
    .event_is_rtt   (event_is_rtt),
    .event_flow     (event_flow),
    .event_type     (event_type),
    .event_rtt      (event_rtt),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_flow   (request_flow),
    .request_bytes  (request_bytes)
  );

  // RATE LANES
  // Bank b belongs to lane b mod LANES. Each lane sees only the bank signals of its own banks.
  logic [BANKS-1:0] rate_read;
  logic [BANKS-1:0][ROW_BITS-1:0] rate_row;
  logic [BANKS-1:0] rate_valid;
  logic [BANKS-1:0][RATE_BITS-1:0] rate_current;
  logic [HOLD_ENTRIES-1:0] hold_valid;
  logic [HOLD_ENTRIES-1:0][FLOW_BITS-1:0] hold_flow;

  logic [LANES-1:0][BANKS-1:0] lane_sram_ce;
  logic [LANES-1:0][BANKS-1:0] lane_sram_we;
  logic [LANES-1:0][BANKS-1:0][ROW_BITS-1:0] lane_sram_addr;
  logic [LANES-1:0][BANKS-1:0][RATE_WORD_BITS-1:0] lane_sram_wdata;
  logic [LANES-1:0][BANKS-1:0] lane_rate_valid;
  logic [LANES-1:0][BANKS-1:0][RATE_BITS-1:0] lane_rate_current;
  logic [LANES-1:0][BANKS-1:0] lane_window_done;
  logic [LANES-1:0][BANKS-1:0][RATE_WORD_BITS-1:0] lane_window_rdata;
  logic [LANES-1:0][BANKS-1:0] lane_read_slot_claim;
  logic [BANKS-1:0] read_slot_claim;
  logic [BANKS-1:0][RATE_WORD_BITS-1:0] rate_bank_rdata;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [BANKS-1:0] owned;
    logic [BANKS-1:0][RATE_WORD_BITS-1:0] owned_rdata;

    for (genvar b = 0; b < BANKS; b++) begin : gen_owned
      assign owned[b] = (b % LANES) == l;
      assign owned_rdata[b] = owned[b] ? rate_bank_rdata[b] : '0;
    end

    psch_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk                 (group_clock[l < (LANES + 1) / 2 ? WEST : EAST]),
      .reset               (unit_reset),
      .slot_phase          (slot_phase),
      .init_active         (init_active),
      .init_row            (init_row),
      .event_valid         (event_valid[l]),
      .event_ready         (event_ready[l]),
      .event_is_rtt        (event_is_rtt[l]),
      .event_flow          (event_flow[l]),
      .event_type          (event_type[l]),
      .event_rtt           (event_rtt[l]),
      .sram_ce             (lane_sram_ce[l]),
      .sram_we             (lane_sram_we[l]),
      .sram_addr           (lane_sram_addr[l]),
      .sram_wdata          (lane_sram_wdata[l]),
      .sram_rdata          (owned_rdata),
      .rate_read           (rate_read & owned),
      .rate_row            (rate_row),
      .rate_valid          (lane_rate_valid[l]),
      .rate_current        (lane_rate_current[l]),
      .hold_valid          (hold_valid),
      .hold_flow           (hold_flow),
      .window_rate_request (window_rate_request & owned),
      .window_rate_write   (window_rate_write),
      .window_rate_row     (window_rate_row),
      .window_rate_wdata   (window_rate_wdata),
      .window_rate_done    (lane_window_done[l]),
      .window_rate_rdata   (lane_window_rdata[l]),
      .read_slot_claim     (lane_read_slot_claim[l]),
      .min_rate            (min_rate),
      .max_rate            (max_rate),
      .ai_step             (ai_step),
      .alpha_shift         (alpha_shift),
      .rtt_high            (rtt_high),
      .md_shift            (md_shift),
      .grad_shift          (grad_shift),
      .event_applied       (event_applied[l])
    );
  end

  // RATE BANKS
  for (genvar b = 0; b < BANKS; b++) begin : gen_rate_bank
    localparam int OWNER = b % LANES;

    assign rate_valid[b] = lane_rate_valid[OWNER][b];
    assign rate_current[b] = lane_rate_current[OWNER][b];
    assign window_rate_done[b] = lane_window_done[OWNER][b];
    assign window_rate_rdata[b] = lane_window_rdata[OWNER][b];
    assign read_slot_claim[b] = lane_read_slot_claim[OWNER][b];

    psch_sram_256x64 u_rate_bank (
      .clk          (group_clock[b < BANKS / 2 ? WEST : EAST]),
      .reset        (core_reset),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .ce           (lane_sram_ce[OWNER][b]),
      .we           (lane_sram_we[OWNER][b]),
      .addr         (lane_sram_addr[OWNER][b]),
      .wdata        (lane_sram_wdata[OWNER][b]),
      .rdata        (rate_bank_rdata[b]),
      .bist_active  (bist_active),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (rate_bank_fail[b])
    );
  end

  // TIMER WHEEL
  logic [1:0] bucket_ce;
  logic [1:0] bucket_we;
  logic [1:0][ROW_BITS-1:0] bucket_addr;
  logic [1:0][BUCKET_WORD_BITS-1:0] bucket_wdata;
  logic [1:0][BUCKET_WORD_BITS-1:0] bucket_rdata;
  logic [BANKS-1:0] flow_ce;
  logic [BANKS-1:0] flow_we;
  logic [BANKS-1:0][ROW_BITS-1:0] flow_addr;
  logic [BANKS-1:0][FLOW_WORD_BITS-1:0] flow_wdata;
  logic [BANKS-1:0][FLOW_WORD_BITS-1:0] flow_rdata;

  psch_wheel u_wheel (
    .clk                 (group_clock[SOUTH]),
    .reset               (unit_reset),
    .slot_phase          (slot_phase),
    .init_active         (init_active),
    .init_row            (init_row),
    .bist_active         (bist_active),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request_flow        (request_flow),
    .request_bytes       (request_bytes),
    .rate_read           (rate_read),
    .rate_row            (rate_row),
    .rate_valid          (rate_valid),
    .rate_current        (rate_current),
    .read_slot_claim     (read_slot_claim),
    .hold_valid          (hold_valid),
    .hold_flow           (hold_flow),
    .grant_valid         (grant_valid),
    .grant_ready         (grant_ready),
    .grant_data          (grant_data),
    .window_flow_request (window_flow_request),
    .window_flow         (window_flow),
    .window_flow_done    (window_flow_done),
    .window_flow_rdata   (window_flow_rdata),
    .slot_shift          (slot_shift),
    .slot_shift_written  (slot_shift_written),
    .now_value           (now_value),
    .now_written         (now_written),
    .quantum             (quantum),
    .grant_sent          (grant_sent),
    .request_waited      (request_waited),
    .now                 (now),
    .slot_change_pending (slot_change_pending),
    .bucket_ce           (bucket_ce),
    .bucket_we           (bucket_we),
    .bucket_addr         (bucket_addr),
    .bucket_wdata        (bucket_wdata),
    .bucket_rdata        (bucket_rdata),
    .flow_ce             (flow_ce),
    .flow_we             (flow_we),
    .flow_addr           (flow_addr),
    .flow_wdata          (flow_wdata),
    .flow_rdata          (flow_rdata)
  );

  // BUCKET AND FLOW BANKS
  for (genvar b = 0; b < 2; b++) begin : gen_bucket_bank
    psch_sram_256x32 u_bucket_bank (
      .clk          (group_clock[SOUTH]),
      .reset        (core_reset),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .ce           (bucket_ce[b]),
      .we           (bucket_we[b]),
      .addr         (bucket_addr[b]),
      .wdata        (bucket_wdata[b]),
      .rdata        (bucket_rdata[b]),
      .bist_active  (bist_active),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bucket_bank_fail[b])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_flow_bank
    psch_sram_256x32 u_flow_bank (
      .clk          (group_clock[SOUTH]),
      .reset        (core_reset),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .ce           (flow_ce[b]),
      .we           (flow_we[b]),
      .addr         (flow_addr[b]),
      .wdata        (flow_wdata[b]),
      .rdata        (flow_rdata[b]),
      .bist_active  (bist_active),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (flow_bank_fail[b])
    );
  end

endmodule
