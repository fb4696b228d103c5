// STUB: port list only
module bev_ray_buffer
  import bev_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,

  // write port; a write always wins the macros
  input  logic                      rw_en,
  input  logic [5:0]                rw_bin,
  input  logic [6:0]                rw_chan,
  input  logic [LANES*RAY_BITS-1:0] rw_data,
  input  logic                      rw_bin_last,
  input  logic [6:0]                rw_column,

  output logic [63:0]               bin_full,

  // column tags, pushed by the write that completes bin 0
  output logic                      tag_valid,
  output logic [6:0]                tag_column,
  input  logic                      tag_pop,

  // resampler read of a whole bin; rd_valid and rd_data two cycles after the grant
  input  logic                      rd_req,
  input  logic [5:0]                rd_bin,
  output logic                      rd_grant,
  output logic                      rd_valid,
  output logic [BIN_BITS-1:0]       rd_data,

  input  logic                      bist_en,
  input  logic                      bist_ce,
  input  logic                      bist_we,
  input  logic [5:0]                bist_addr,
  input  logic                      bist_wbit,
  input  logic                      bist_check,
  input  logic                      bist_expect,
  output logic [5:0]                bist_fail,

  output logic                      empty
);
endmodule
