// STUB: port list only
module bev_part_mbist
  import bev_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        running,

  // [0] the twelve 64x256 macros, [1] the angle table
  output logic        bist_en,
  output logic [1:0]  bist_ce,
  output logic        bist_we,
  output logic [6:0]  bist_addr,
  output logic        bist_wbit,
  output logic        bist_check,
  output logic        bist_expect,
  // [5:0] column buffer, [11:6] ray buffer, [12] angle table
  input  logic [12:0] bist_fail
);
endmodule
