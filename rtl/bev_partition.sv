// STUB: port list only
module bev_partition
  import bev_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         col_tvalid,
  output logic         col_tready,
  input  logic [255:0] col_tdata,
  input  logic         col_tlast,
  input  logic [6:0]   col_tuser,

  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic [255:0] rec_tdata,
  output logic         rec_tlast,
  output logic [13:0]  rec_tuser,

  output logic         col_free,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [8:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_error,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);
endmodule
