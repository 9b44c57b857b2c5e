// Rate update, grant size and gap rules of the pacing scheduler, as the testbench expects them.
package psch_tb_pkg;

  // SIZES
  localparam int FLOWS = 1024;
  localparam int PAYLOAD_BITS = 544;
  localparam longint SLOT_MASK = 64'h3F_FFFF;
  localparam int BYTES_MAX = 4194303;
  localparam longint COUNT_MAX = 64'hFFFF_FFFF;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_SLOT_SHIFT = 8'h02;
  localparam logic [7:0] REG_QUANTUM = 8'h03;
  localparam logic [7:0] REG_MIN_RATE = 8'h04;
  localparam logic [7:0] REG_MAX_RATE = 8'h05;
  localparam logic [7:0] REG_AI_STEP = 8'h06;
  localparam logic [7:0] REG_ALPHA_SHIFT = 8'h07;
  localparam logic [7:0] REG_RTT_HIGH = 8'h08;
  localparam logic [7:0] REG_MD_SHIFT = 8'h09;
  localparam logic [7:0] REG_GRAD_SHIFT = 8'h0A;
  localparam logic [7:0] REG_EVENT_COUNT = 8'h10;
  localparam logic [7:0] REG_GRANT_COUNT = 8'h11;
  localparam logic [7:0] REG_WAIT_COUNT = 8'h12;
  localparam logic [7:0] REG_NOW = 8'h13;
  localparam logic [7:0] REG_MBIST_RESULT = 8'h14;
  localparam logic [7:0] REG_WINDOW_FLOW = 8'h18;
  localparam logic [7:0] REG_WINDOW_RATE_LOW = 8'h19;
  localparam logic [7:0] REG_WINDOW_RATE_HIGH = 8'h1A;
  localparam logic [7:0] REG_WINDOW_FLOW_WORD = 8'h1B;

  localparam logic [31:0] ID_VALUE = 32'h5053_4348;

  // PARAMETER REGISTERS
  typedef struct {
    int unsigned slot_shift;
    int unsigned quantum;
    int unsigned min_rate;
    int unsigned max_rate;
    int unsigned ai_step;
    int unsigned alpha_shift;
    int unsigned rtt_high;
    int unsigned md_shift;
    int unsigned grad_shift;
  } params_t;

  function automatic params_t reset_params();
    params_t p;
    p.slot_shift = 4;
    p.quantum = 16384;
    p.min_rate = 40;
    p.max_rate = 16000;
    p.ai_step = 40;
    p.alpha_shift = 4;
    p.rtt_high = 20000;
    p.md_shift = 2;
    p.grad_shift = 4;
    return p;
  endfunction

  // Value that a register holds after a write, or -1 for an address that ignores writes.
  function automatic longint stored_value(logic [7:0] address, logic [31:0] data);
    longint unsigned value;
    case (address)
      REG_SLOT_SHIFT, REG_ALPHA_SHIFT, REG_MD_SHIFT, REG_GRAD_SHIFT: begin
        value = data[3:0];
        if (value < 1) value = 1;
        if (value > 8) value = 8;
      end
      REG_QUANTUM: begin
        value = data[21:0];
        if (value == 0) value = 1;
      end
      REG_MIN_RATE: begin
        value = data[13:0];
        if (value == 0) value = 1;
      end
      REG_MAX_RATE, REG_AI_STEP: value = data[13:0];
      REG_RTT_HIGH: value = data[23:0];
      REG_NOW: value = data[21:0];
      REG_WINDOW_FLOW: value = data[9:0];
      REG_WINDOW_RATE_HIGH, REG_WINDOW_RATE_LOW: value = data;
      REG_EVENT_COUNT, REG_GRANT_COUNT, REG_WAIT_COUNT: value = data;
      default: value = -1;
    endcase
    return longint'(value);
  endfunction

  function automatic bit is_parameter(logic [7:0] address);
    return address inside {REG_MIN_RATE, REG_MAX_RATE, REG_AI_STEP, REG_ALPHA_SHIFT, REG_RTT_HIGH, REG_MD_SHIFT,
                           REG_GRAD_SHIFT};
  endfunction

  // A counter holds its written value plus what it counted since, and stops at the top.
  function automatic longint saturated(longint value);
    return value > COUNT_MAX ? COUNT_MAX : value;
  endfunction

  function automatic params_t write_param(params_t p, logic [7:0] address, logic [31:0] data);
    params_t q;
    int unsigned value;
    q = p;
    value = int'(stored_value(address, data));
    case (address)
      REG_SLOT_SHIFT: q.slot_shift = value;
      REG_QUANTUM: q.quantum = value;
      REG_MIN_RATE: q.min_rate = value;
      REG_MAX_RATE: q.max_rate = value;
      REG_AI_STEP: q.ai_step = value;
      REG_ALPHA_SHIFT: q.alpha_shift = value;
      REG_RTT_HIGH: q.rtt_high = value;
      REG_MD_SHIFT: q.md_shift = value;
      REG_GRAD_SHIFT: q.grad_shift = value;
      default: ;
    endcase
    return q;
  endfunction

  function automatic longint read_param(params_t p, logic [7:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_SLOT_SHIFT: return p.slot_shift;
      REG_QUANTUM: return p.quantum;
      REG_MIN_RATE: return p.min_rate;
      REG_MAX_RATE: return p.max_rate;
      REG_AI_STEP: return p.ai_step;
      REG_ALPHA_SHIFT: return p.alpha_shift;
      REG_RTT_HIGH: return p.rtt_high;
      REG_MD_SHIFT: return p.md_shift;
      REG_GRAD_SHIFT: return p.grad_shift;
      default: return -1;
    endcase
  endfunction

  // RATE WORD
  function automatic logic [63:0] rate_word(int unsigned rc, int unsigned rt, int unsigned alpha,
                                            int unsigned last);
    return {last[23:0], alpha[11:0], rt[13:0], rc[13:0]};
  endfunction

  function automatic logic [63:0] initial_rate_word(int unsigned max_rate);
    return rate_word(max_rate, max_rate, 4095, 0);
  endfunction

  function automatic int unsigned clamp_rate(int unsigned value, params_t p);
    int unsigned result;
    result = value;
    if (result < p.min_rate) result = p.min_rate;
    if (result > p.max_rate) result = p.max_rate;
    return result;
  endfunction

  // Congestion notification. A reserved type changes no field and is clamped only when clamp is set.
  function automatic logic [63:0] apply_cn(logic [63:0] word, int unsigned kind, params_t p, bit clamp = 1);
    int unsigned rc;
    int unsigned rt;
    int unsigned alpha;
    int unsigned last;
    rc = word[13:0];
    rt = word[27:14];
    alpha = word[39:28];
    last = word[63:40];
    case (kind)
      0: begin
        rt = rc;
        rc = rc - ((rc * alpha) >> 13);
        alpha = alpha + ((4096 - alpha) >> p.alpha_shift);
      end
      1: begin
        alpha = alpha - (alpha >> p.alpha_shift);
        rt = rt + p.ai_step;
        if (rt > p.max_rate) rt = p.max_rate;
        rc = (rc + rt) >> 1;
      end
      2: alpha = alpha - (alpha >> p.alpha_shift);
      default: ;
    endcase
    if (kind != 3 || clamp) begin
      rc = clamp_rate(rc, p);
      rt = clamp_rate(rt, p);
    end
    return rate_word(rc, rt, alpha, last);
  endfunction

  // RTT sample
  function automatic logic [63:0] apply_rtt(logic [63:0] word, int unsigned sample, params_t p);
    int unsigned rc;
    int unsigned rt;
    int unsigned alpha;
    int unsigned last;
    rc = word[13:0];
    rt = word[27:14];
    alpha = word[39:28];
    last = word[63:40];
    if (sample > p.rtt_high) rc = rc - (rc >> p.md_shift);
    else if (sample > last) rc = rc - (rc >> p.grad_shift);
    else rc = rc + p.ai_step;
    last = sample;
    rc = clamp_rate(rc, p);
    rt = clamp_rate(rt, p);
    return rate_word(rc, rt, alpha, last);
  endfunction

  // GRANT SIZE AND GAP
  function automatic longint grant_cap(int unsigned rc, int unsigned k);
    return (longint'(511) * rc * (longint'(1) << k)) >> 8;
  endfunction

  // The gap with the reciprocal table's entry moved by delta, which the table test uses to choose its grant sizes
  function automatic int unsigned gap_slots_moved(longint bytes, int unsigned rc, int unsigned k, int delta);
    int unsigned p;
    int unsigned n;
    int unsigned index;
    longint reciprocal;
    longint product;
    longint gap;
    int unsigned shift;
    p = 13;
    while (p > 0 && rc[p] == 1'b0) p--;
    n = rc << (13 - p);
    index = (n >> 5) & 255;
    reciprocal = ((longint'(1) << 23) + 256 + index - 1) / (256 + index);
    reciprocal = reciprocal + longint'(delta);
    product = bytes * reciprocal;
    shift = 7 + k + p;
    gap = (product + (longint'(1) << shift) - 1) >> shift;
    if (gap > 511) gap = 511;
    return int'(gap);
  endfunction

  function automatic int unsigned gap_slots(longint bytes, int unsigned rc, int unsigned k);
    return gap_slots_moved(bytes, rc, k, 0);
  endfunction

endpackage
