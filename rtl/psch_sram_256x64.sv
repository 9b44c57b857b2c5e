// 256-word by 64-bit single-port SRAM with its BIST collar and macro clock gate.
module psch_sram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        scan_en,

  // FUNCTIONAL PORT
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST COLLAR
  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int BITS = 64;
  localparam int GROUPS = BITS / 4;

  logic macro_clock;
  logic macro_enable;
  logic macro_write;
  logic [7:0] macro_address;
  logic [BITS-1:0] macro_wdata;
  logic [BITS-1:0] macro_rdata;
  logic [GROUPS-1:0] group_mismatch;
  logic [GROUPS-1:0] group_mismatch_next;

  // PORT SELECT
  assign macro_enable = bist_active ? bist_enable : ce;
  assign macro_write = bist_active ? bist_write : we;
  assign macro_address = bist_active ? bist_address : addr;
  assign macro_wdata = bist_active ? {BITS{bist_data}} : wdata;

  // MACRO CLOCK
  // The clock runs only in cycles with chip enable, and never in shift. Read data is used only in the cycle
  // after its access, so a held output is never read.
  psch_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (macro_enable && !(test_mode && scan_en)),
    .gated_clock (macro_clock)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  assign rdata = macro_rdata;

  // BIST COMPARE
  // Mismatches are reduced by four bits and registered, so the macro output sees only one gate pair before a flop.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      if (bist_expect) begin
        group_mismatch_next[g] = !(&macro_rdata[4*g +: 4]);
      end else begin
        group_mismatch_next[g] = |macro_rdata[4*g +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      group_mismatch <= '0;
      bist_fail <= 1'b0;
    end else begin
      group_mismatch <= bist_compare ? group_mismatch_next : '0;
      bist_fail <= bist_fail || (|group_mismatch);
    end
  end

endmodule
