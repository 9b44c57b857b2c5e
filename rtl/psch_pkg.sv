// Shared widths, word layouts and register addresses of the pacing scheduler.
package psch_pkg;

  // SIZES
  localparam int FLOWS = 1024;
  localparam int FLOW_BITS = 10;
  localparam int BANKS = 4;
  localparam int ROW_BITS = 8;
  localparam int RATE_BITS = 14;
  localparam int ALPHA_BITS = 12;
  localparam int RTT_BITS = 24;
  localparam int BYTE_BITS = 22;
  localparam int SLOT_BITS = 22;
  localparam int BUCKET_BITS = 9;
  localparam int COUNT_BITS = 11;
  localparam int GAP_BITS = 9;
  localparam int PAYLOAD_BITS = 544;
  localparam int HOLD_ENTRIES = 8;

  // RATE WORD
  localparam int RATE_WORD_BITS = 64;
  localparam int RC_LSB = 0;
  localparam int RT_LSB = 14;
  localparam int ALPHA_LSB = 28;
  localparam int LAST_RTT_LSB = 40;

  // FLOW WORD
  localparam int FLOW_WORD_BITS = 32;
  localparam int LINK_LSB = 0;
  localparam int AMOUNT_LSB = 10;

  // BUCKET WORD
  localparam int BUCKET_WORD_BITS = 32;
  localparam int HEAD_LSB = 0;
  localparam int TAIL_LSB = 10;
  localparam int COUNT_LSB = 20;

  // CONGESTION NOTIFICATION TYPES
  localparam logic [1:0] CN_CONGESTED = 2'd0;
  localparam logic [1:0] CN_INCREASE = 2'd1;
  localparam logic [1:0] CN_ALPHA_DECAY = 2'd2;
  localparam logic [1:0] CN_RESERVED = 2'd3;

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

  // RESET VALUES
  localparam logic [31:0] ID_VALUE = 32'h5053_4348;
  localparam logic [3:0] SLOT_SHIFT_RESET = 4'd4;
  localparam logic [21:0] QUANTUM_RESET = 22'd16384;
  localparam logic [13:0] MIN_RATE_RESET = 14'd40;
  localparam logic [13:0] MAX_RATE_RESET = 14'd16000;
  localparam logic [13:0] AI_STEP_RESET = 14'd40;
  localparam logic [3:0] ALPHA_SHIFT_RESET = 4'd4;
  localparam logic [23:0] RTT_HIGH_RESET = 24'd20000;
  localparam logic [3:0] MD_SHIFT_RESET = 4'd2;
  localparam logic [3:0] GRAD_SHIFT_RESET = 4'd4;
  localparam logic [11:0] ALPHA_INIT = 12'd4095;

endpackage
