// 64x256 single-port SRAM with the memory BIST mux and compare
module bev_sram_64x256 (
  input  logic         clk,
  input  logic         test_mode,

  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic         mismatch;

  // BIST mux
  assign macro_ce = (bist_en ? bist_ce : ce) & ~test_mode;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {256{bist_wbit}} : wdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Compare in the cycle after the read, while rd_out holds the word
  assign mismatch = |(rdata ^ {256{bist_expect}});

  always_ff @(posedge clk) begin
    bist_fail <= bist_check & mismatch;
  end

endmodule
