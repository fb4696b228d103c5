// STUB: port list only
module bev_angle_table
  import bev_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        at_rd_req,
  input  logic [6:0]  at_rd_addr,
  output logic        at_rd_valid,
  output logic [63:0] at_rd_data,

  // configuration access: tb_req for one cycle, tb_ack for one cycle when done
  input  logic        tb_req,
  input  logic        tb_write,
  input  logic [7:0]  tb_addr,
  input  logic [31:0] tb_wdata,
  output logic        tb_ack,
  output logic [31:0] tb_rdata,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);
endmodule
