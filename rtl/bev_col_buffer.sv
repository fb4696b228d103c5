// STUB: port list only
module bev_col_buffer
  import bev_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // write port from bev_col_in; macro 0 depth, 1 features A, 2 features B
  input  logic         cb_wr_en,
  input  logic         cb_wr_bank,
  input  logic [1:0]   cb_wr_macro,
  input  logic [5:0]   cb_wr_addr,
  input  logic [255:0] cb_wr_data,

  // depth read; data registered below the row, valid two cycles after depth_rd_en
  input  logic         depth_rd_en,
  input  logic         depth_rd_bank,
  input  logic [5:0]   depth_rd_addr,
  output logic [255:0] depth_rd_data,

  // feature reads, [0] macro A and [1] macro B; data {B, A}, valid two cycles after
  input  logic [1:0]   feat_rd_en,
  input  logic         feat_rd_bank,
  input  logic [11:0]  feat_rd_addr,
  output logic [511:0] feat_rd_data,

  // memory BIST, shared by the six macros
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [5:0]   bist_fail
);
endmodule
