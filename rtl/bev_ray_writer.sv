// STUB: port list only
module bev_ray_writer
  import bev_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      acc_valid,
  input  logic [5:0]                acc_bin,
  input  logic [6:0]                acc_chan,
  input  logic [LANES*ACC_BITS-1:0] acc_data,
  input  logic                      acc_bin_last,
  input  logic [6:0]                acc_column,

  // slot state from the ray buffer, permission to the MAC sequencer
  input  logic [63:0]               bin_full,
  output logic [63:0]               ray_bin_free,

  // ray write register
  output logic                      rw_en,
  output logic [5:0]                rw_bin,
  output logic [6:0]                rw_chan,
  output logic [LANES*RAY_BITS-1:0] rw_data,
  output logic                      rw_bin_last,
  output logic [6:0]                rw_column
);
endmodule
