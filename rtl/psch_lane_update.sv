// Rate update of one rate word by a congestion notification or an RTT sample.
module psch_lane_update
  import psch_pkg::*;
(
  input  logic [RATE_WORD_BITS-1:0] word,
  input  logic is_rtt,
  input  logic [1:0] event_type,
  input  logic [RTT_BITS-1:0] rtt,
  input  logic [RATE_BITS-1:0] min_rate,
  input  logic [RATE_BITS-1:0] max_rate,
  input  logic [RATE_BITS-1:0] ai_step,
  input  logic [3:0] alpha_shift,
  input  logic [RTT_BITS-1:0] rtt_high,
  input  logic [3:0] md_shift,
  input  logic [3:0] grad_shift,
  output logic [RATE_WORD_BITS-1:0] result
);

  logic [RATE_BITS-1:0] rc;
  logic [RATE_BITS-1:0] rt;
  logic [ALPHA_BITS-1:0] alpha;
  logic [RTT_BITS-1:0] last;

  assign rc = word[RC_LSB +: RATE_BITS];
  assign rt = word[RT_LSB +: RATE_BITS];
  assign alpha = word[ALPHA_LSB +: ALPHA_BITS];
  assign last = word[LAST_RTT_LSB +: RTT_BITS];

  // CONGESTED
  logic [RATE_BITS+ALPHA_BITS-1:0] product;
  logic [RATE_BITS-1:0] decrease;
  logic [RATE_BITS-1:0] congested_rc;
  logic [ALPHA_BITS:0] alpha_room;
  logic [ALPHA_BITS-1:0] alpha_raised;

  assign product = rc * alpha;
  assign decrease = RATE_BITS'(product >> 13);
  assign congested_rc = rc - decrease;
  assign alpha_room = 13'd4096 - {1'b0, alpha};
  assign alpha_raised = alpha + ALPHA_BITS'(alpha_room >> alpha_shift);

  // The bounds of the decreased rate are tested on the decrease itself, against rc less each bound, so the two
  // compares run beside the subtractor instead of behind it.
  logic [RATE_BITS:0] min_margin;
  logic [RATE_BITS:0] max_margin;
  logic congested_low;
  logic congested_high;

  assign min_margin = {1'b0, rc} - {1'b0, min_rate};
  assign max_margin = {1'b0, rc} - {1'b0, max_rate};
  assign congested_low = min_margin[RATE_BITS] || {1'b0, decrease} > min_margin;
  assign congested_high = !max_margin[RATE_BITS] && {1'b0, decrease} < max_margin;

  // RATE INCREASE AND ALPHA DECAY
  // Both sums of the new current rate are formed at once, and the target compare picks one.
  logic [ALPHA_BITS-1:0] alpha_decayed;
  logic [RATE_BITS:0] target_sum;
  logic target_capped;
  logic [RATE_BITS-1:0] increased_rt;
  logic [RATE_BITS:0] open_sum;
  logic [RATE_BITS:0] capped_sum;
  logic [RATE_BITS-1:0] increased_rc;

  assign alpha_decayed = alpha - (alpha >> alpha_shift);
  assign target_sum = rt + ai_step;
  assign target_capped = target_sum > {1'b0, max_rate};
  assign increased_rt = target_capped ? max_rate : target_sum[RATE_BITS-1:0];
  assign open_sum = {1'b0, rc} + {1'b0, rt} + {1'b0, ai_step};
  assign capped_sum = {1'b0, rc} + {1'b0, max_rate};
  assign increased_rc = RATE_BITS'(target_capped ? capped_sum >> 1 : open_sum >> 1);

  // RTT SAMPLE
  logic [RATE_BITS-1:0] high_rc;
  logic [RATE_BITS-1:0] rising_rc;
  logic [RATE_BITS:0] falling_rc;

  assign high_rc = rc - (rc >> md_shift);
  assign rising_rc = rc - (rc >> grad_shift);
  assign falling_rc = rc + ai_step;

  // SELECT
  logic [RATE_BITS:0] next_rc;
  logic [RATE_BITS:0] next_rt;
  logic [ALPHA_BITS-1:0] next_alpha;
  logic [RTT_BITS-1:0] next_last;

  always_comb begin
    next_rc = {1'b0, rc};
    next_rt = {1'b0, rt};
    next_alpha = alpha;
    next_last = last;

    if (is_rtt) begin
      next_last = rtt;
      if (rtt > rtt_high) begin
        next_rc = {1'b0, high_rc};
      end else if (rtt > last) begin
        next_rc = {1'b0, rising_rc};
      end else begin
        next_rc = falling_rc;
      end
    end else begin
      case (event_type)
        CN_CONGESTED: begin
          next_rt = {1'b0, rc};
          next_alpha = alpha_raised;
        end
        CN_INCREASE: begin
          next_alpha = alpha_decayed;
          next_rt = {1'b0, increased_rt};
          next_rc = {1'b0, increased_rc};
        end
        CN_ALPHA_DECAY: begin
          next_alpha = alpha_decayed;
        end
        default: begin
        end
      endcase
    end
  end

  // CLAMP
  // A minimum above the maximum ends at the maximum, as the bounds are applied in that order.
  logic [RATE_BITS-1:0] low_rate;
  logic congested;
  logic [RATE_BITS-1:0] clamped_rc;
  logic [RATE_BITS-1:0] clamped_rt;

  assign low_rate = min_rate > max_rate ? max_rate : min_rate;
  assign congested = !is_rtt && event_type == CN_CONGESTED;

  function automatic logic [RATE_BITS-1:0] clamp(input logic [RATE_BITS:0] value, input logic [RATE_BITS-1:0] low,
                                                 input logic [RATE_BITS-1:0] minimum,
                                                 input logic [RATE_BITS-1:0] maximum);
    if (value < {1'b0, minimum}) begin
      return low;
    end else if (value > {1'b0, maximum}) begin
      return maximum;
    end
    return value[RATE_BITS-1:0];
  endfunction

  always_comb begin
    if (!congested) begin
      clamped_rc = clamp(next_rc, low_rate, min_rate, max_rate);
    end else if (congested_low) begin
      clamped_rc = low_rate;
    end else if (congested_high) begin
      clamped_rc = max_rate;
    end else begin
      clamped_rc = congested_rc;
    end
  end

  assign clamped_rt = clamp(next_rt, low_rate, min_rate, max_rate);

  // A reserved notification leaves the word as it is, without a clamp
  assign result = !is_rtt && event_type == CN_RESERVED ? word : {next_last, next_alpha, clamped_rt, clamped_rc};

endmodule
