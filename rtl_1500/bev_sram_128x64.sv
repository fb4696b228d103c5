// 128x64 single-port SRAM with the memory BIST mux and compare
module bev_sram_128x64 (
  input  logic         clk,
  input  logic         test_mode,

  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [6:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [6:0]   macro_addr;
  logic [63:0]  macro_wdata;
  logic         bist_select;
  logic         bist_ce_local;
  logic         bist_we_local;
  logic [6:0]   bist_addr_local;
  logic         bist_wbit_local;
  logic         bist_check_local;
  logic         bist_expect_local;
  logic         all_ones;
  logic         any_one;
  logic         mismatch;

  // BIST input registers
  // Each BIST input is registered beside the macro, so that the engine's
  // broadcast drives one flop a wrapper. Every operation and compare therefore
  // comes a cycle after the engine issues it. No reset is needed, since bist_en,
  // bist_ce, bist_we and bist_check are reset and the other three count only
  // under bist_select or bist_check_local.
  always_ff @(posedge clk) begin
    bist_select <= bist_en;
    bist_ce_local <= bist_ce;
    bist_we_local <= bist_we;
    bist_addr_local <= bist_addr;
    bist_wbit_local <= bist_wbit;
    bist_check_local <= bist_check;
    bist_expect_local <= bist_expect;
  end

  // BIST mux
  // bist_select lags running by a cycle, as the operations lag the engine, so it
  // spans every operation that reaches the macro.
  assign macro_ce = (bist_select ? bist_ce_local : ce) & ~test_mode;
  assign macro_we = bist_select ? bist_we_local : we;
  assign macro_addr = bist_select ? bist_addr_local : addr;
  assign macro_wdata = bist_select ? {64{bist_wbit_local}} : wdata;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Compare in the cycle after the read, while rd_out holds the word
  // Both reductions are formed without the expected value, which then drives one select.
  assign all_ones = &rdata;
  assign any_one = |rdata;
  assign mismatch = bist_expect_local ? ~all_ones : any_one;

  always_ff @(posedge clk) begin
    bist_fail <= bist_check_local & mismatch;
  end

endmodule
