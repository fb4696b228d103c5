// STUB: port list only
module bev_resampler
  import bev_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                tag_valid,
  input  logic [6:0]          tag_column,
  output logic                tag_pop,

  input  logic [63:0]         bin_full,
  output logic                rd_req,
  output logic [5:0]          rd_bin,
  input  logic                rd_grant,
  input  logic                rd_valid,
  input  logic [BIN_BITS-1:0] rd_data,

  // angle table read; always granted, data two cycles later
  output logic                at_rd_req,
  output logic [6:0]          at_rd_addr,
  input  logic                at_rd_valid,
  input  logic [63:0]         at_rd_data,

  // record port (partition pins; rec_tready flopped here, outputs from flops)
  output logic                rec_tvalid,
  input  logic                rec_tready,
  output logic [255:0]        rec_tdata,
  output logic                rec_tlast,
  output logic [13:0]         rec_tuser,

  output logic                ev_record,
  output logic                busy
);
endmodule
