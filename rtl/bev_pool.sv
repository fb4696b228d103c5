// STUB: port list only
module bev_pool
  import bev_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_col_tvalid,
  output logic         s_col_tready,
  input  logic [255:0] s_col_tdata,
  input  logic         s_col_tlast,
  input  logic [2:0]   s_col_tdest,
  input  logic [6:0]   s_col_tuser,
  output logic [5:0]   s_col_free,

  output logic         m_rec_tvalid,
  input  logic         m_rec_tready,
  output logic [255:0] m_rec_tdata,
  output logic         m_rec_tlast,
  output logic [2:0]   m_rec_tid,
  output logic [13:0]  m_rec_tuser,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [13:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         shift_clk0,
  input  logic         shift_clk1,
  input  logic         shift_clk2,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);
endmodule
