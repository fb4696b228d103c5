// STUB: port list only
module bev_mac_array
  import bev_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // bank handoff from bev_col_in
  input  logic [1:0]                bank_full,
  input  logic [13:0]               bank_column,
  output logic [1:0]                bank_release,

  // column buffer reads
  output logic                      depth_rd_en,
  output logic                      depth_rd_bank,
  output logic [5:0]                depth_rd_addr,
  input  logic [255:0]              depth_rd_data,
  output logic [1:0]                feat_rd_en,
  output logic                      feat_rd_bank,
  output logic [11:0]               feat_rd_addr,
  input  logic [511:0]              feat_rd_data,

  // bin b of a column starts only when ray_bin_free[b]
  input  logic [63:0]               ray_bin_free,

  // finished slice, one cycle, never stalled
  output logic                      acc_valid,
  output logic [5:0]                acc_bin,
  output logic [6:0]                acc_chan,
  output logic [LANES*ACC_BITS-1:0] acc_data,
  output logic                      acc_bin_last,
  output logic [6:0]                acc_column,

  output logic                      busy
);
endmodule
