// Event intake: port buffers, per-lane event queues in arrival order, and the request queue to the wheel.
module psch_intake
  import psch_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic ports_stop,              // reset reaches the intake at the next edge, straight from flops
  input  logic ports_enable,
  input  logic request_enable,

  // CONGESTION NOTIFICATIONS
  input  logic cn_valid,
  output logic cn_ready,
  input  logic [31:0] cn_data,

  // RTT SAMPLES
  input  logic rtt_valid,
  output logic rtt_ready,
  input  logic [47:0] rtt_data,

  // TRANSMIT REQUESTS
  input  logic txr_valid,
  output logic txr_ready,
  input  logic [31:0] txr_data,

  // LANE EVENTS
  output logic [LANES-1:0] event_valid,
  input  logic [LANES-1:0] event_ready,
  output logic [LANES-1:0] event_is_rtt,
  output logic [LANES-1:0][FLOW_BITS-1:0] event_flow,
  output logic [LANES-1:0][1:0] event_type,
  output logic [LANES-1:0][RTT_BITS-1:0] event_rtt,

  // WHEEL REQUESTS
  output logic request_valid,
  input  logic request_ready,
  output logic [FLOW_BITS-1:0] request_flow,
  output logic [BYTE_BITS-1:0] request_bytes
);

  localparam int EVENT_DEPTH = 4;
  localparam int REQUEST_DEPTH = 4;
  localparam int CN_WIDTH = FLOW_BITS + 2;
  localparam int RTT_WIDTH = FLOW_BITS + RTT_BITS;
  localparam int EVENT_WIDTH = RTT_BITS + 1 + FLOW_BITS;
  localparam int REQUEST_WIDTH = BYTE_BITS + FLOW_BITS;
  localparam int COUNT_WIDTH = $clog2(EVENT_DEPTH) + 1;

  function automatic logic [1:0] lane_of(input logic [1:0] bank);
    return 2'(bank % LANES);
  endfunction

  // PORT BUFFERS
  logic [1:0] cn_count;
  logic cn_head_valid;
  logic [CN_WIDTH-1:0] cn_head;
  logic [1:0] cn_head_older;
  logic [1:0] cn_second_bank;
  logic [1:0] cn_new_older;
  logic cn_go;
  logic cn_transfer;

  logic [1:0] rtt_count;
  logic rtt_head_valid;
  logic [RTT_WIDTH-1:0] rtt_head;
  logic [1:0] rtt_head_older;
  logic [1:0] rtt_second_bank;
  logic [1:0] rtt_new_older;
  logic rtt_go;

  // A new entry is younger than every entry that stays in the other buffer, and a notification is older than a
  // sample that arrives in the same cycle.
  assign cn_transfer = cn_valid && cn_ready;
  assign cn_new_older = rtt_count - {1'b0, rtt_go};
  assign rtt_new_older = cn_count - {1'b0, cn_go} + {1'b0, cn_transfer};

  psch_intake_skid #(
    .WIDTH(CN_WIDTH)
  ) u_cn_skid (
    .clk(clk),
    .reset(reset),
    .flush(!ports_enable),
    .accept(ports_enable),
    .stop(ports_stop),
    .in_valid(cn_valid),
    .in_ready(cn_ready),
    .in_data(cn_data[CN_WIDTH-1:0]),
    .in_older(cn_new_older),
    .count(cn_count),
    .head_valid(cn_head_valid),
    .head_data(cn_head),
    .head_older(cn_head_older),
    .second_bank(cn_second_bank),
    .pop(cn_go),
    .other_pop(rtt_go)
  );

  psch_intake_skid #(
    .WIDTH(RTT_WIDTH)
  ) u_rtt_skid (
    .clk(clk),
    .reset(reset),
    .flush(!ports_enable),
    .accept(ports_enable),
    .stop(ports_stop),
    .in_valid(rtt_valid),
    .in_ready(rtt_ready),
    .in_data(rtt_data[RTT_WIDTH-1:0]),
    .in_older(rtt_new_older),
    .count(rtt_count),
    .head_valid(rtt_head_valid),
    .head_data(rtt_head),
    .head_older(rtt_head_older),
    .second_bank(rtt_second_bank),
    .pop(rtt_go),
    .other_pop(cn_go)
  );

  // LANE SELECT
  logic [1:0] cn_lane;
  logic [1:0] cn_second_lane;
  logic [1:0] rtt_lane;
  logic [1:0] rtt_second_lane;
  logic same_lane;
  logic cn_first;

  assign cn_lane = lane_of(cn_head[1:0]);
  assign cn_second_lane = lane_of(cn_second_bank);
  assign rtt_lane = lane_of(rtt_head[1:0]);
  assign rtt_second_lane = lane_of(rtt_second_bank);
  assign same_lane = cn_lane == rtt_lane;
  assign cn_first = cn_head_valid && cn_head_older == 2'd0;

  logic [LANES-1:0][COUNT_WIDTH-1:0] queue_count;
  logic cn_room;
  logic cn_room_two;
  logic rtt_room;

  assign cn_room = queue_count[cn_lane] <= COUNT_WIDTH'(EVENT_DEPTH - 1);
  assign cn_room_two = queue_count[cn_lane] <= COUNT_WIDTH'(EVENT_DEPTH - 2);
  assign rtt_room = queue_count[rtt_lane] <= COUNT_WIDTH'(EVENT_DEPTH - 1);

  // The older head goes when its lane has room. The younger head may not pass an older entry of the same lane that
  // stays in the other buffer, so events of one lane keep their arrival order.
  always_comb begin
    if (cn_first) begin
      cn_go = cn_room;
      rtt_go = rtt_head_valid;
      if (same_lane && !cn_go) begin
        rtt_go = 1'b0;
      end
      if (rtt_head_older == 2'd2 && cn_second_lane == rtt_lane) begin
        rtt_go = 1'b0;
      end
      if (same_lane && cn_go) begin
        rtt_go = rtt_go && cn_room_two;
      end else begin
        rtt_go = rtt_go && rtt_room;
      end
    end else begin
      rtt_go = rtt_head_valid && rtt_room;
      cn_go = cn_head_valid;
      if (same_lane && !rtt_go) begin
        cn_go = 1'b0;
      end
      if (cn_head_older == 2'd2 && rtt_second_lane == cn_lane) begin
        cn_go = 1'b0;
      end
      if (same_lane && rtt_go) begin
        cn_go = cn_go && cn_room_two;
      end else begin
        cn_go = cn_go && cn_room;
      end
    end
  end

  // EVENT QUEUES
  logic [EVENT_WIDTH-1:0] cn_event;
  logic [EVENT_WIDTH-1:0] rtt_event;

  assign cn_event = {{(RTT_BITS - 2){1'b0}}, cn_head[FLOW_BITS +: 2], 1'b0, cn_head[FLOW_BITS-1:0]};
  assign rtt_event = {rtt_head[FLOW_BITS +: RTT_BITS], 1'b1, rtt_head[FLOW_BITS-1:0]};

  for (genvar l = 0; l < LANES; l++) begin : gen_queue
    logic cn_here;
    logic rtt_here;
    logic cn_leads;
    logic [1:0] write_valid;
    logic [1:0][EVENT_WIDTH-1:0] write_data;
    logic [EVENT_WIDTH-1:0] head;

    assign cn_here = cn_go && cn_lane == l[1:0];
    assign rtt_here = rtt_go && rtt_lane == l[1:0];
    assign cn_leads = cn_here && (cn_first || !rtt_here);
    assign write_valid = {cn_here && rtt_here, cn_here || rtt_here};
    assign write_data[0] = cn_leads ? cn_event : rtt_event;
    assign write_data[1] = cn_leads ? rtt_event : cn_event;

    psch_intake_queue #(
      .WIDTH(EVENT_WIDTH),
      .DEPTH(EVENT_DEPTH)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .flush(!ports_enable),
      .write_valid(write_valid),
      .write_data(write_data),
      .head_valid(event_valid[l]),
      .head_data(head),
      .pop(event_valid[l] && event_ready[l]),
      .count(queue_count[l])
    );

    assign event_flow[l] = head[FLOW_BITS-1:0];
    assign event_is_rtt[l] = head[FLOW_BITS];
    assign event_rtt[l] = head[FLOW_BITS+1 +: RTT_BITS];
    assign event_type[l] = head[FLOW_BITS+1 +: 2];
  end

  // REQUEST QUEUE
  // Requests are written straight from the port. A zero-byte request is dropped when it reaches the head.
  logic [$clog2(REQUEST_DEPTH):0] request_count;
  logic [$clog2(REQUEST_DEPTH):0] request_count_next;
  logic request_head_valid;
  logic [REQUEST_WIDTH-1:0] request_head;
  logic request_pop;
  logic txr_room;
  logic txr_transfer;

  // Same gate as the event buffers
  assign txr_ready = txr_room && !ports_stop;
  assign txr_transfer = txr_valid && txr_ready;

  psch_intake_queue #(
    .WIDTH(REQUEST_WIDTH),
    .DEPTH(REQUEST_DEPTH)
  ) u_request_queue (
    .clk(clk),
    .reset(reset),
    .flush(!ports_enable),
    .write_valid({1'b0, txr_transfer}),
    .write_data({{REQUEST_WIDTH{1'b0}}, txr_data}),
    .head_valid(request_head_valid),
    .head_data(request_head),
    .pop(request_pop),
    .count(request_count)
  );

  assign request_flow = request_head[FLOW_BITS-1:0];
  assign request_bytes = request_head[FLOW_BITS +: BYTE_BITS];
  assign request_valid = request_head_valid && request_bytes != '0;
  assign request_pop = request_head_valid && (request_ready || request_bytes == '0);
  assign request_count_next = request_count + {{$clog2(REQUEST_DEPTH){1'b0}}, txr_transfer} - {{$clog2(REQUEST_DEPTH){1'b0}}, request_pop};

  always_ff @(posedge clk) begin
    if (reset || !ports_enable) begin
      txr_room <= 1'b0;
    end else begin
      txr_room <= request_enable && request_count_next != ($clog2(REQUEST_DEPTH) + 1)'(REQUEST_DEPTH);
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!cn_head_valid || rtt_head_valid || cn_head_older == 2'd0);
      assert (!rtt_head_valid || cn_head_valid || rtt_head_older == 2'd0);
      assert (!(cn_head_valid && rtt_head_valid) || ((cn_head_older == 2'd0) != (rtt_head_older == 2'd0)));
    end
  end

endmodule
