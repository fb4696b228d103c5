// Scan shift through the sixteen chains of the engine, with the staggered shift clocks
module scan_shift_pool_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Return-to-zero pulses of the three stagger groups
  localparam real PERIOD = 5.0;
  localparam real PULSE = 0.25;
  localparam real GROUP_OFFSET [3] = '{0.0, 1.667, 3.333};

  logic [2:0] shift_clk = '0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic s_col_tready;
  logic [5:0] s_col_free;
  logic m_rec_tvalid;
  logic [255:0] m_rec_tdata;
  logic m_rec_tlast;
  logic [2:0] m_rec_tid;
  logic [13:0] m_rec_tuser;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic tdo;

  // Core, APB and test clocks stay low, since the clock muxes pass the shift clocks
  bev_pool dut (
    .clk          (1'b0),
    .rst_n        (1'b0),
    .s_col_tvalid (1'b0),
    .s_col_tready (s_col_tready),
    .s_col_tdata  (256'h0),
    .s_col_tlast  (1'b0),
    .s_col_tdest  (3'h0),
    .s_col_tuser  (7'h0),
    .s_col_free   (s_col_free),
    .m_rec_tvalid (m_rec_tvalid),
    .m_rec_tready (1'b0),
    .m_rec_tdata  (m_rec_tdata),
    .m_rec_tlast  (m_rec_tlast),
    .m_rec_tid    (m_rec_tid),
    .m_rec_tuser  (m_rec_tuser),
    .pclk         (1'b0),
    .presetn      (1'b0),
    .paddr        (14'h0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'h0),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .tck          (1'b0),
    .trst_n       (1'b0),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .shift_clk0   (shift_clk[0]),
    .shift_clk1   (shift_clk[1]),
    .shift_clk2   (shift_clk[2]),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_checker #(.CHAINS(16)) shift_check (
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  for (genvar group = 0; group < 3; group++) begin : gen_shift_clock
    initial begin
      #(PERIOD + GROUP_OFFSET[group]);
      forever begin
        shift_clk[group] = 1'b1;
        #(PULSE);
        shift_clk[group] = 1'b0;
        #(PERIOD - PULSE);
      end
    end
  end

endmodule
