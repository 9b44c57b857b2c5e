// Four-state check that no control output of the scheduler is unknown once its resets have acted.
`timescale 1ns/1ps

module psch_fourstate_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real REG_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 3;         // edges from a reset falling to its registers holding reset values
  localparam real RUN_LIMIT_NS = 200000.0;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cn_valid = 1'b0;
  logic cn_ready;
  logic [31:0] cn_data = '0;
  logic rtt_valid = 1'b0;
  logic rtt_ready;
  logic [47:0] rtt_data = '0;
  logic txr_valid = 1'b0;
  logic txr_ready;
  logic [31:0] txr_data = '0;
  logic grant_valid;
  logic grant_ready = 1'b0;
  logic [31:0] grant_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [543:0] tx_payload_in = '0;
  logic [543:0] tx_payload_out;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic mbist_mode = 1'b0;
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

  // CLOCKS
  // The register clock starts 1.9 ns late so that its edges never line up with the core clock's.
  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #1.9;
    forever #(REG_PERIOD / 2.0) reg_clk = !reg_clk;
  end

  // CYCLE COUNTS
  longint cycle = 0;
  longint reg_cycle = 0;
  bit checking = 1'b0;
  longint core_fall_cycle = 0;
  longint reg_fall_cycle = 0;
  longint grants = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // VERDICT
  string phase = "power-up";

  task automatic fail(input string message);
    $display("FOURSTATE FAIL: %s, %s, core cycle %0d, time %0t", message, phase, cycle, $realtime);
    $fatal(1, "four-state check failed");
  endtask

  // OUTPUT CHECKS
  // Outputs are sampled at the falling edge of their clock, from the third rising edge after their reset fell.
  always @(negedge clk) begin
    if (checking && cycle >= core_fall_cycle + SETTLE_CYCLES) begin
      if ($isunknown(cn_ready)) fail($sformatf("cn_ready is %b", cn_ready));
      if ($isunknown(rtt_ready)) fail($sformatf("rtt_ready is %b", rtt_ready));
      if ($isunknown(txr_ready)) fail($sformatf("txr_ready is %b", txr_ready));
      if ($isunknown(grant_valid)) fail($sformatf("grant_valid is %b", grant_valid));
      if ($isunknown(mbist_done)) fail($sformatf("mbist_done is %b", mbist_done));
      if ($isunknown(mbist_fail)) fail($sformatf("mbist_fail is %b", mbist_fail));
      if (grant_valid === 1'b1 && $isunknown(grant_data)) fail($sformatf("grant_data is %h with grant_valid", grant_data));
      if (grant_valid === 1'b1 && grant_ready) grants <= grants + 1;
    end
  end

  always @(negedge reg_clk) begin
    if (checking && reg_cycle >= reg_fall_cycle + SETTLE_CYCLES) begin
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail($sformatf("reg_rdata is %h with reg_ack", reg_rdata));
    end
  end

  // DRIVERS
  // Inputs change a quarter period after a rising edge.
  task automatic core_step();
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
  endtask

  task automatic reg_step();
    @(posedge reg_clk);
    #(REG_PERIOD / 4.0);
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    longint start;
    reg_step();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    start = reg_cycle;
    while (reg_ack !== 1'b1) begin
      reg_step();
      if (reg_cycle - start > 200) fail($sformatf("no reg_ack for address %h", address));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
    while (reg_ack !== 1'b0) begin
      reg_step();
      if (reg_cycle - start > 400) fail($sformatf("reg_ack stays high after address %h", address));
    end
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_access(1'b0, address, 32'h0, data);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic send_cn(input logic [31:0] data);
    core_step();
    cn_valid = 1'b1;
    cn_data = data;
    do @(negedge clk); while (cn_ready !== 1'b1);
    core_step();
    cn_valid = 1'b0;
  endtask

  task automatic send_rtt(input logic [47:0] data);
    core_step();
    rtt_valid = 1'b1;
    rtt_data = data;
    do @(negedge clk); while (rtt_ready !== 1'b1);
    core_step();
    rtt_valid = 1'b0;
  endtask

  task automatic send_txr(input logic [31:0] data);
    core_step();
    txr_valid = 1'b1;
    txr_data = data;
    do @(negedge clk); while (txr_ready !== 1'b1);
    core_step();
    txr_valid = 1'b0;
  endtask

  // Ready is sampled at the falling edge, and the transfer takes place at the next rising edge.
  task automatic wait_core_ready();
    longint start;
    start = cycle;
    while (!(cn_ready === 1'b1 && rtt_ready === 1'b1 && txr_ready === 1'b1)) begin
      core_step();
      if (cycle - start > 2000) fail("event ports not ready after initialisation");
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;

    // Power-up with unknown state, then both resets at their minimum lengths
    repeat (10) core_step();
    phase = "reset";
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_fall_cycle = cycle;
    reg_fall_cycle = reg_cycle;
    checking = 1'b1;
    fork
      #(CLK_PERIOD * CORE_RESET_CYCLES) rst_n = 1'b1;
      #(REG_PERIOD * REG_RESET_CYCLES) reg_rst_n = 1'b1;
    join

    // Initialisation sweep
    phase = "initialisation";
    wait_core_ready();
    $display("fourstate: ports ready at core cycle %0d", cycle);

    // Registers
    phase = "register traffic";
    reg_expect(8'h00, 32'h5053_4348);
    reg_expect(8'h01, 32'h0);
    reg_write_value(8'h02, 32'd1);
    reg_write_value(8'h03, 32'd512);
    reg_expect(8'h03, 32'd512);

    // Events, requests and grants, with grant_ready toggling
    phase = "traffic";
    fork
      begin
        for (int flow = 0; flow < 16; flow++) begin
          send_cn({20'h0, 2'(flow % 4), 10'(flow)});
          send_rtt({14'h0, 24'(1000 * flow), 10'(flow)});
        end
      end
      begin
        for (int flow = 0; flow < 16; flow++) send_txr({22'(700 + 100 * flow), 10'(flow + 3)});
      end
      begin
        repeat (3000) begin
          core_step();
          grant_ready = (cycle % 7) != 0;
        end
        grant_ready = 1'b1;
      end
      begin
        reg_write_value(8'h18, 32'd5);
        reg_access(1'b0, 8'h19, 32'h0, data);
        reg_access(1'b0, 8'h1A, 32'h0, data);
        reg_access(1'b0, 8'h1B, 32'h0, data);
        reg_access(1'b0, 8'h11, 32'h0, data);
        reg_access(1'b0, 8'h13, 32'h0, data);
      end
    join
    if (grants == 0) fail("no grant during traffic");
    repeat (200) core_step();

    phase = "end";
    $display("fourstate: %0d core cycles, %0d grants", cycle, grants);
    $display("FOURSTATE PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog");
  end

endmodule
