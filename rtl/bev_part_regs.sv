// STUB: port list only
module bev_part_regs
  import bev_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // configuration port (partition pins; inputs flopped here, outputs from flops)
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  // angle table access
  output logic        tb_req,
  output logic        tb_write,
  output logic [7:0]  tb_addr,
  output logic [31:0] tb_wdata,
  input  logic        tb_ack,
  input  logic [31:0] tb_rdata,

  // effective enable (CTRL.ENABLE and not running BIST)
  output logic        enable,

  input  logic        receiving,
  input  logic [1:0]  bank_full,
  input  logic        mac_busy,
  input  logic        ray_empty,
  input  logic        resampler_busy,

  input  logic        ev_column,
  input  logic        ev_length_error,
  input  logic        ev_discard,
  input  logic        ev_overflow,
  input  logic        ev_record,

  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_fail
);
endmodule
