// Scan load, capture and unload through all sixteen chains of the psch netlist.
`timescale 1ns / 1ps

module psch_scan_tb;

  parameter int SHIFTS = 348;
  parameter string LOAD_FILE = "load.mem";
  parameter string PAYLOAD_FILE = "payload.mem";
  parameter string UNLOAD_FILE = "unload.mem";

  localparam realtime TEST_HALF = 1.25;
  localparam realtime CORE_HALF = 0.625;
  localparam realtime SETTLE = 5.0;

  // PORTS
  logic         clk = 0;
  logic         reg_clk = 0;
  logic         test_clk = 0;
  logic         rst_n = 1;
  logic         reg_rst_n = 1;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic         mbist_mode = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;
  logic         cn_valid = 0;
  logic [31:0]  cn_data = 0;
  logic         cn_ready;
  logic         rtt_valid = 0;
  logic [47:0]  rtt_data = 0;
  logic         rtt_ready;
  logic         txr_valid = 0;
  logic [31:0]  txr_data = 0;
  logic         txr_ready;
  logic         grant_valid;
  logic         grant_ready = 0;
  logic [31:0]  grant_data;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [7:0]   reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         mbist_done;
  logic         mbist_fail;
  logic [543:0] tx_payload_in = 0;
  logic [543:0] tx_payload_out;

  psch dut (.*);

  // PATTERNS
  // Word j of a pass holds bit j of every chain, chain i in bit i.
  logic [15:0]  load [0:3*SHIFTS-1];
  logic [15:0]  unload [0:3*SHIFTS-1];
  logic [543:0] payload [0:0];

  // SHIFT
  // Test clock cycle n pulses shift_clk(n mod 4), so each chain is strobed just before its group's rising edge and
  // its next bit is applied just after the falling edge.
  task automatic shift_pass(input int pass);
    int group;
    int bit_index;

    for (int chain = 0; chain < 16; chain++) begin
      scan_in[chain] = load[pass*SHIFTS][chain];
    end

    for (int cycle = 0; cycle < 4*SHIFTS; cycle++) begin
      group = cycle % 4;
      bit_index = cycle / 4;
      for (int chain = 4*group; chain < 4*group + 4; chain++) begin
        unload[pass*SHIFTS + bit_index][chain] = scan_out[chain];
      end

      test_clk = 1;
      #(TEST_HALF);
      test_clk = 0;
      #0.1;

      if (bit_index + 1 < SHIFTS) begin
        for (int chain = 4*group; chain < 4*group + 4; chain++) begin
          scan_in[chain] = load[pass*SHIFTS + bit_index + 1][chain];
        end
      end
      #(TEST_HALF - 0.1);
    end
  endtask

  initial begin
    $readmemb(LOAD_FILE, load);
    $readmemh(PAYLOAD_FILE, payload);

    // GENERATOR RESET
    // The shift clock ring resets on test_clk while test_mode is low. The gates stay closed, so no shift clock
    // pulses.
    #(SETTLE);
    repeat (4) begin
      test_clk = 1;
      #(TEST_HALF);
      test_clk = 0;
      #(TEST_HALF);
    end

    // LOAD
    #(SETTLE);
    test_mode = 1;
    #(SETTLE);
    scan_en = 1;
    #(SETTLE);
    shift_pass(0);

    // CAPTURE
    // Every clock is low while scan_en changes. One clk pulse, reg_clk held low.
    #(SETTLE);
    scan_en = 0;
    scan_in = 0;
    tx_payload_in = payload[0];
    #(SETTLE);
    clk = 1;
    #(CORE_HALF);
    clk = 0;
    #(SETTLE);

    // UNLOAD AND LOAD
    scan_en = 1;
    #(SETTLE);
    shift_pass(1);

    // SCAN ENABLE TOGGLE WITHOUT CAPTURE
    #(SETTLE);
    scan_en = 0;
    #(SETTLE);
    scan_en = 1;
    #(SETTLE);
    shift_pass(2);

    $writememb(UNLOAD_FILE, unload);
    $display("scan bench done at %0t", $time);
    $finish;
  end

endmodule
