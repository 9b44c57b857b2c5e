// Grant size and rate-to-gap conversion, one operation a cycle, bytes after one cycle and gap after four.
module psch_gap
  import psch_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // OPERAND
  input  logic operand_valid,
  input  logic [BYTE_BITS-1:0] pending,
  input  logic [RATE_BITS-1:0] rate,
  input  logic [BYTE_BITS-1:0] quantum,
  input  logic [3:0] slot_shift,

  // RESULTS
  output logic bytes_valid,
  output logic [BYTE_BITS-1:0] bytes,
  output logic gap_valid,
  output logic [GAP_BITS-1:0] gap
);

  localparam int RECIPROCAL_BITS = 16;
  localparam int PRODUCT_BITS = BYTE_BITS + RECIPROCAL_BITS;
  localparam int SHIFT_BITS = 5;
  localparam int CAP_BITS = BYTE_BITS + 1;

  // RECIPROCAL TABLE
  // Entry i is ceil(2^23 / (256 + i)). The items are printed by scripts/reciprocal_table.py.
  logic [7:0] table_index;
  logic [RECIPROCAL_BITS-1:0] reciprocal;

  always_comb begin
    case (table_index)
      8'd0: reciprocal = 16'd32768;
      8'd1: reciprocal = 16'd32641;
      8'd2: reciprocal = 16'd32514;
      8'd3: reciprocal = 16'd32389;
      8'd4: reciprocal = 16'd32264;
      8'd5: reciprocal = 16'd32141;
      8'd6: reciprocal = 16'd32018;
      8'd7: reciprocal = 16'd31896;
      8'd8: reciprocal = 16'd31776;
      8'd9: reciprocal = 16'd31656;
      8'd10: reciprocal = 16'd31537;
      8'd11: reciprocal = 16'd31419;
      8'd12: reciprocal = 16'd31301;
      8'd13: reciprocal = 16'd31185;
      8'd14: reciprocal = 16'd31069;
      8'd15: reciprocal = 16'd30955;
      8'd16: reciprocal = 16'd30841;
      8'd17: reciprocal = 16'd30728;
      8'd18: reciprocal = 16'd30616;
      8'd19: reciprocal = 16'd30505;
      8'd20: reciprocal = 16'd30394;
      8'd21: reciprocal = 16'd30284;
      8'd22: reciprocal = 16'd30175;
      8'd23: reciprocal = 16'd30067;
      8'd24: reciprocal = 16'd29960;
      8'd25: reciprocal = 16'd29853;
      8'd26: reciprocal = 16'd29747;
      8'd27: reciprocal = 16'd29642;
      8'd28: reciprocal = 16'd29538;
      8'd29: reciprocal = 16'd29434;
      8'd30: reciprocal = 16'd29331;
      8'd31: reciprocal = 16'd29229;
      8'd32: reciprocal = 16'd29128;
      8'd33: reciprocal = 16'd29027;
      8'd34: reciprocal = 16'd28927;
      8'd35: reciprocal = 16'd28827;
      8'd36: reciprocal = 16'd28729;
      8'd37: reciprocal = 16'd28631;
      8'd38: reciprocal = 16'd28533;
      8'd39: reciprocal = 16'd28436;
      8'd40: reciprocal = 16'd28340;
      8'd41: reciprocal = 16'd28245;
      8'd42: reciprocal = 16'd28150;
      8'd43: reciprocal = 16'd28056;
      8'd44: reciprocal = 16'd27963;
      8'd45: reciprocal = 16'd27870;
      8'd46: reciprocal = 16'd27777;
      8'd47: reciprocal = 16'd27686;
      8'd48: reciprocal = 16'd27595;
      8'd49: reciprocal = 16'd27504;
      8'd50: reciprocal = 16'd27414;
      8'd51: reciprocal = 16'd27325;
      8'd52: reciprocal = 16'd27236;
      8'd53: reciprocal = 16'd27148;
      8'd54: reciprocal = 16'd27061;
      8'd55: reciprocal = 16'd26974;
      8'd56: reciprocal = 16'd26887;
      8'd57: reciprocal = 16'd26801;
      8'd58: reciprocal = 16'd26716;
      8'd59: reciprocal = 16'd26631;
      8'd60: reciprocal = 16'd26547;
      8'd61: reciprocal = 16'd26463;
      8'd62: reciprocal = 16'd26380;
      8'd63: reciprocal = 16'd26297;
      8'd64: reciprocal = 16'd26215;
      8'd65: reciprocal = 16'd26133;
      8'd66: reciprocal = 16'd26052;
      8'd67: reciprocal = 16'd25971;
      8'd68: reciprocal = 16'd25891;
      8'd69: reciprocal = 16'd25812;
      8'd70: reciprocal = 16'd25732;
      8'd71: reciprocal = 16'd25654;
      8'd72: reciprocal = 16'd25576;
      8'd73: reciprocal = 16'd25498;
      8'd74: reciprocal = 16'd25421;
      8'd75: reciprocal = 16'd25344;
      8'd76: reciprocal = 16'd25267;
      8'd77: reciprocal = 16'd25192;
      8'd78: reciprocal = 16'd25116;
      8'd79: reciprocal = 16'd25041;
      8'd80: reciprocal = 16'd24967;
      8'd81: reciprocal = 16'd24893;
      8'd82: reciprocal = 16'd24819;
      8'd83: reciprocal = 16'd24746;
      8'd84: reciprocal = 16'd24673;
      8'd85: reciprocal = 16'd24601;
      8'd86: reciprocal = 16'd24529;
      8'd87: reciprocal = 16'd24457;
      8'd88: reciprocal = 16'd24386;
      8'd89: reciprocal = 16'd24315;
      8'd90: reciprocal = 16'd24245;
      8'd91: reciprocal = 16'd24175;
      8'd92: reciprocal = 16'd24106;
      8'd93: reciprocal = 16'd24037;
      8'd94: reciprocal = 16'd23968;
      8'd95: reciprocal = 16'd23900;
      8'd96: reciprocal = 16'd23832;
      8'd97: reciprocal = 16'd23764;
      8'd98: reciprocal = 16'd23697;
      8'd99: reciprocal = 16'd23630;
      8'd100: reciprocal = 16'd23564;
      8'd101: reciprocal = 16'd23498;
      8'd102: reciprocal = 16'd23432;
      8'd103: reciprocal = 16'd23367;
      8'd104: reciprocal = 16'd23302;
      8'd105: reciprocal = 16'd23238;
      8'd106: reciprocal = 16'd23173;
      8'd107: reciprocal = 16'd23110;
      8'd108: reciprocal = 16'd23046;
      8'd109: reciprocal = 16'd22983;
      8'd110: reciprocal = 16'd22920;
      8'd111: reciprocal = 16'd22858;
      8'd112: reciprocal = 16'd22796;
      8'd113: reciprocal = 16'd22734;
      8'd114: reciprocal = 16'd22672;
      8'd115: reciprocal = 16'd22611;
      8'd116: reciprocal = 16'd22551;
      8'd117: reciprocal = 16'd22490;
      8'd118: reciprocal = 16'd22430;
      8'd119: reciprocal = 16'd22370;
      8'd120: reciprocal = 16'd22311;
      8'd121: reciprocal = 16'd22251;
      8'd122: reciprocal = 16'd22193;
      8'd123: reciprocal = 16'd22134;
      8'd124: reciprocal = 16'd22076;
      8'd125: reciprocal = 16'd22018;
      8'd126: reciprocal = 16'd21960;
      8'd127: reciprocal = 16'd21903;
      8'd128: reciprocal = 16'd21846;
      8'd129: reciprocal = 16'd21789;
      8'd130: reciprocal = 16'd21733;
      8'd131: reciprocal = 16'd21676;
      8'd132: reciprocal = 16'd21621;
      8'd133: reciprocal = 16'd21565;
      8'd134: reciprocal = 16'd21510;
      8'd135: reciprocal = 16'd21455;
      8'd136: reciprocal = 16'd21400;
      8'd137: reciprocal = 16'd21346;
      8'd138: reciprocal = 16'd21291;
      8'd139: reciprocal = 16'd21237;
      8'd140: reciprocal = 16'd21184;
      8'd141: reciprocal = 16'd21130;
      8'd142: reciprocal = 16'd21077;
      8'd143: reciprocal = 16'd21025;
      8'd144: reciprocal = 16'd20972;
      8'd145: reciprocal = 16'd20920;
      8'd146: reciprocal = 16'd20868;
      8'd147: reciprocal = 16'd20816;
      8'd148: reciprocal = 16'd20764;
      8'd149: reciprocal = 16'd20713;
      8'd150: reciprocal = 16'd20662;
      8'd151: reciprocal = 16'd20611;
      8'd152: reciprocal = 16'd20561;
      8'd153: reciprocal = 16'd20511;
      8'd154: reciprocal = 16'd20461;
      8'd155: reciprocal = 16'd20411;
      8'd156: reciprocal = 16'd20361;
      8'd157: reciprocal = 16'd20312;
      8'd158: reciprocal = 16'd20263;
      8'd159: reciprocal = 16'd20214;
      8'd160: reciprocal = 16'd20165;
      8'd161: reciprocal = 16'd20117;
      8'd162: reciprocal = 16'd20069;
      8'd163: reciprocal = 16'd20021;
      8'd164: reciprocal = 16'd19973;
      8'd165: reciprocal = 16'd19926;
      8'd166: reciprocal = 16'd19879;
      8'd167: reciprocal = 16'd19832;
      8'd168: reciprocal = 16'd19785;
      8'd169: reciprocal = 16'd19738;
      8'd170: reciprocal = 16'd19692;
      8'd171: reciprocal = 16'd19646;
      8'd172: reciprocal = 16'd19600;
      8'd173: reciprocal = 16'd19554;
      8'd174: reciprocal = 16'd19509;
      8'd175: reciprocal = 16'd19464;
      8'd176: reciprocal = 16'd19419;
      8'd177: reciprocal = 16'd19374;
      8'd178: reciprocal = 16'd19329;
      8'd179: reciprocal = 16'd19285;
      8'd180: reciprocal = 16'd19240;
      8'd181: reciprocal = 16'd19196;
      8'd182: reciprocal = 16'd19153;
      8'd183: reciprocal = 16'd19109;
      8'd184: reciprocal = 16'd19066;
      8'd185: reciprocal = 16'd19022;
      8'd186: reciprocal = 16'd18979;
      8'd187: reciprocal = 16'd18936;
      8'd188: reciprocal = 16'd18894;
      8'd189: reciprocal = 16'd18851;
      8'd190: reciprocal = 16'd18809;
      8'd191: reciprocal = 16'd18767;
      8'd192: reciprocal = 16'd18725;
      8'd193: reciprocal = 16'd18683;
      8'd194: reciprocal = 16'd18642;
      8'd195: reciprocal = 16'd18601;
      8'd196: reciprocal = 16'd18559;
      8'd197: reciprocal = 16'd18518;
      8'd198: reciprocal = 16'd18478;
      8'd199: reciprocal = 16'd18437;
      8'd200: reciprocal = 16'd18397;
      8'd201: reciprocal = 16'd18356;
      8'd202: reciprocal = 16'd18316;
      8'd203: reciprocal = 16'd18276;
      8'd204: reciprocal = 16'd18237;
      8'd205: reciprocal = 16'd18197;
      8'd206: reciprocal = 16'd18158;
      8'd207: reciprocal = 16'd18118;
      8'd208: reciprocal = 16'd18079;
      8'd209: reciprocal = 16'd18041;
      8'd210: reciprocal = 16'd18002;
      8'd211: reciprocal = 16'd17963;
      8'd212: reciprocal = 16'd17925;
      8'd213: reciprocal = 16'd17887;
      8'd214: reciprocal = 16'd17849;
      8'd215: reciprocal = 16'd17811;
      8'd216: reciprocal = 16'd17773;
      8'd217: reciprocal = 16'd17735;
      8'd218: reciprocal = 16'd17698;
      8'd219: reciprocal = 16'd17661;
      8'd220: reciprocal = 16'd17624;
      8'd221: reciprocal = 16'd17587;
      8'd222: reciprocal = 16'd17550;
      8'd223: reciprocal = 16'd17513;
      8'd224: reciprocal = 16'd17477;
      8'd225: reciprocal = 16'd17440;
      8'd226: reciprocal = 16'd17404;
      8'd227: reciprocal = 16'd17368;
      8'd228: reciprocal = 16'd17332;
      8'd229: reciprocal = 16'd17297;
      8'd230: reciprocal = 16'd17261;
      8'd231: reciprocal = 16'd17226;
      8'd232: reciprocal = 16'd17190;
      8'd233: reciprocal = 16'd17155;
      8'd234: reciprocal = 16'd17120;
      8'd235: reciprocal = 16'd17085;
      8'd236: reciprocal = 16'd17051;
      8'd237: reciprocal = 16'd17016;
      8'd238: reciprocal = 16'd16981;
      8'd239: reciprocal = 16'd16947;
      8'd240: reciprocal = 16'd16913;
      8'd241: reciprocal = 16'd16879;
      8'd242: reciprocal = 16'd16845;
      8'd243: reciprocal = 16'd16811;
      8'd244: reciprocal = 16'd16778;
      8'd245: reciprocal = 16'd16744;
      8'd246: reciprocal = 16'd16711;
      8'd247: reciprocal = 16'd16678;
      8'd248: reciprocal = 16'd16645;
      8'd249: reciprocal = 16'd16612;
      8'd250: reciprocal = 16'd16579;
      8'd251: reciprocal = 16'd16546;
      8'd252: reciprocal = 16'd16514;
      8'd253: reciprocal = 16'd16481;
      8'd254: reciprocal = 16'd16449;
      8'd255: reciprocal = 16'd16417;
    endcase
  end

  // STAGE 1: CAP, MINIMUM, LEADING ONE AND TABLE
  // A register write can store a rate of zero, which is taken as one so that a grant never has zero bytes. The
  // zero test only selects the cap at the end, and the normalization of zero already equals that of one.
  logic rate_zero;
  logic [CAP_BITS-1:0] rate_times_511;
  logic [CAP_BITS-1:0] cap;
  logic pending_below_quantum;
  logic pending_below_cap;
  logic quantum_below_cap;
  logic [BYTE_BITS-1:0] bytes_next;
  logic [3:0] leading_zeros;

  assign rate_zero = rate == '0;
  assign rate_times_511 = {rate, 9'd0} - CAP_BITS'(rate);

  always_comb begin
    if (rate_zero) begin
      cap = CAP_BITS'((CAP_BITS'(511) << slot_shift) >> 8);
    end else begin
      cap = CAP_BITS'(({8'd0, rate_times_511} << slot_shift) >> 8);
    end
  end

  assign pending_below_quantum = pending < quantum;
  assign pending_below_cap = CAP_BITS'(pending) < cap;
  assign quantum_below_cap = CAP_BITS'(quantum) < cap;

  always_comb begin
    if (pending_below_quantum && pending_below_cap) begin
      bytes_next = pending;
    end else if (!pending_below_quantum && quantum_below_cap) begin
      bytes_next = quantum;
    end else begin
      bytes_next = cap[BYTE_BITS-1:0];
    end
  end

  always_comb begin
    leading_zeros = 4'd13;
    for (int b = 0; b < RATE_BITS; b++) begin
      if (rate[b]) begin
        leading_zeros = 4'(13 - b);
      end
    end
  end

  assign table_index = 8'((rate << leading_zeros) >> 5);

  logic stage1_valid;
  logic [RECIPROCAL_BITS-1:0] stage1_reciprocal;
  logic [3:0] stage1_leading_zeros;
  logic [3:0] stage1_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      bytes <= bytes_next;
      stage1_reciprocal <= reciprocal;
      stage1_leading_zeros <= leading_zeros;
      stage1_shift <= slot_shift;
    end
  end

  assign bytes_valid = stage1_valid;

  // STAGE 2: CARRY-SAVE PRODUCT
  // The sixteen rows of the 22 x 16 product are reduced to two by six layers of full adders, and the rows are
  // added in the next stage, so that each stage holds about half of the multiply.
  localparam int LAYERS = 6;

  function automatic int layer_rows(input int layer);
    int rows;
    rows = RECIPROCAL_BITS;
    for (int l = 0; l < layer; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  logic [PRODUCT_BITS-1:0] tree [LAYERS+1][RECIPROCAL_BITS];

  always_comb begin
    for (int j = 0; j < RECIPROCAL_BITS; j++) begin
      tree[0][j] = stage1_reciprocal[j] ? PRODUCT_BITS'(bytes) << j : '0;
    end
    for (int l = 0; l < LAYERS; l++) begin
      for (int j = 0; j < RECIPROCAL_BITS; j++) begin
        tree[l+1][j] = '0;
      end
      for (int g = 0; g < RECIPROCAL_BITS / 3; g++) begin
        if (g < layer_rows(l) / 3) begin
          tree[l+1][2*g] = tree[l][3*g] ^ tree[l][3*g+1] ^ tree[l][3*g+2];
          tree[l+1][2*g+1] = ((tree[l][3*g] & tree[l][3*g+1]) | (tree[l][3*g] & tree[l][3*g+2])
            | (tree[l][3*g+1] & tree[l][3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < layer_rows(l) % 3) begin
          tree[l+1][2*(layer_rows(l)/3)+r] = tree[l][3*(layer_rows(l)/3)+r];
        end
      end
    end
  end

  logic stage2_valid;
  logic [PRODUCT_BITS-1:0] stage2_sum;
  logic [PRODUCT_BITS-1:0] stage2_carry;
  logic [SHIFT_BITS-1:0] stage2_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_sum <= tree[LAYERS][0];
      stage2_carry <= tree[LAYERS][1];
      stage2_shift <= SHIFT_BITS'(20) + SHIFT_BITS'(stage1_shift) - SHIFT_BITS'(stage1_leading_zeros);
    end
  end

  // STAGE 3: PRODUCT
  logic stage3_valid;
  logic [PRODUCT_BITS-1:0] stage3_product;
  logic [SHIFT_BITS-1:0] stage3_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_product <= stage2_sum + stage2_carry;
      stage3_shift <= stage2_shift;
    end
  end

  // STAGE 4: SHIFT, ROUND UP AND CLAMP
  // Clamping at 511 keeps the reinsertion out of the current slot, and the byte cap keeps the exact gap below it.
  logic [PRODUCT_BITS-1:0] quotient;
  logic [PRODUCT_BITS-1:0] remainder_mask;
  logic remainder_nonzero;
  logic quotient_large;
  logic [GAP_BITS-1:0] gap_next;

  assign quotient = stage3_product >> stage3_shift;
  assign remainder_mask = ~({PRODUCT_BITS{1'b1}} << stage3_shift);
  assign remainder_nonzero = (stage3_product & remainder_mask) != '0;
  assign quotient_large = (quotient[PRODUCT_BITS-1:GAP_BITS] != '0) || (quotient[GAP_BITS-1:0] == '1);
  assign gap_next = quotient_large ? '1 : quotient[GAP_BITS-1:0] + GAP_BITS'(remainder_nonzero);

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_valid <= 1'b0;
    end else begin
      gap_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      gap <= gap_next;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!gap_valid || gap != '0);
      assert (!bytes_valid || bytes != '0);
    end
  end

endmodule
