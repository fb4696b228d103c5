// STUB: port list only
module bev_col_in
  import bev_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // column port (partition pins; inputs flopped here, outputs from flops)
  input  logic         col_tvalid,
  output logic         col_tready,
  input  logic [255:0] col_tdata,
  input  logic         col_tlast,
  input  logic [6:0]   col_tuser,
  output logic         col_free,

  input  logic         enable,

  // column buffer write port (write registers, placed above the column-buffer row)
  output logic         cb_wr_en,
  output logic         cb_wr_bank,
  output logic [1:0]   cb_wr_macro,
  output logic [5:0]   cb_wr_addr,
  output logic [255:0] cb_wr_data,

  // bank handoff to the MAC sequencer
  output logic [1:0]   bank_full,
  output logic [13:0]  bank_column,
  input  logic [1:0]   bank_release,

  // one-cycle events for the counters
  output logic         ev_column,
  output logic         ev_length_error,
  output logic         ev_discard,
  output logic         ev_overflow,
  output logic         receiving
);
endmodule
