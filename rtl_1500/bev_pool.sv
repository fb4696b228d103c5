// Camera-to-BEV pooling engine: six partitions and the shared top logic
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

  logic [2:0]          group_clk;
  logic                apb_clk;

  logic [5:0]          part_rst_n;
  logic                top_rst_n;
  logic                port_enable;
  logic                record_enable;

  logic [5:0]          col_tvalid;
  logic [5:0]          col_tready;
  logic [2:0][255:0]   col_tdata;
  logic [2:0]          col_tlast;
  logic [2:0][6:0]     col_tuser;
  logic [5:0]          col_free;
  logic                bad_dest_event;
  logic                length_error_event;

  logic [5:0]          rec_tvalid;
  logic [5:0]          rec_tready;
  logic [5:0][255:0]   rec_tdata;
  logic [5:0]          rec_tlast;
  logic [5:0][13:0]    rec_tuser;

  logic                access_valid;
  logic [13:0]         access_addr;
  logic                access_write;
  logic [31:0]         access_wdata;
  logic                response_valid;
  logic [31:0]         response_rdata;
  logic                response_error;

  logic [5:0]          cfg_valid;
  logic [5:0]          cfg_ready;
  logic                cfg_write;
  logic [8:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [5:0]          cfg_rvalid;
  logic [5:0][31:0]    cfg_rdata;
  logic [5:0]          cfg_error;

  logic                mbist_start_request;
  logic                mbist_start_answer;
  logic                mbist_start_refused;
  logic                mbist_check_request;
  logic                mbist_check_done;
  logic [5:0]          mbist_check_enabled;
  logic [5:0]          mbist_check_drained;
  logic [5:0]          mbist_check_error;
  logic                mbist_start;
  logic [5:0]          mbist_done;
  logic [5:0]          mbist_fail;
  logic                mbist_running;
  logic                mbist_finished;
  logic                mbist_failed;
  logic                mbist_refused;
  logic [5:0]          mbist_fail_vector;
  logic                tap_mbist_start;

  // Scan chains run from scan_in through the east, middle and west partition
  // of a row. The top's own segments are stitched after placement between the
  // west partitions' outputs and scan_out.
  logic [7:0]          chain_2_to_1;
  logic [7:0]          chain_1_to_0;
  logic [7:0]          chain_5_to_4;
  logic [7:0]          chain_4_to_3;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]          chain_0_to_top;
  logic [7:0]          chain_3_to_top;
  /* verilator lint_on UNUSEDSIGNAL */

  // Clock selection by stagger group
  bev_clock_mux u_group0_mux (
    .clk_func  (clk),
    .clk_test  (shift_clk0),
    .test_mode (test_mode),
    .clk_out   (group_clk[0])
  );

  bev_clock_mux u_group1_mux (
    .clk_func  (clk),
    .clk_test  (shift_clk1),
    .test_mode (test_mode),
    .clk_out   (group_clk[1])
  );

  bev_clock_mux u_group2_mux (
    .clk_func  (clk),
    .clk_test  (shift_clk2),
    .test_mode (test_mode),
    .clk_out   (group_clk[2])
  );

  bev_clock_mux u_pclk_mux (
    .clk_func  (pclk),
    .clk_test  (shift_clk0),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  // Resets
  bev_reset_ctrl u_reset_ctrl (
    .clk           (group_clk[0]),
    .rst_n         (rst_n),
    .part_rst_n    (part_rst_n),
    .top_rst_n     (top_rst_n),
    .port_enable   (port_enable),
    .record_enable (record_enable)
  );

  // Column distribution
  bev_col_dist u_col_dist (
    .clk                (group_clk[0]),
    .rst_n              (top_rst_n),
    .port_enable        (port_enable),
    .scan_en            (scan_en),
    .s_col_tvalid       (s_col_tvalid),
    .s_col_tready       (s_col_tready),
    .s_col_tdata        (s_col_tdata),
    .s_col_tlast        (s_col_tlast),
    .s_col_tdest        (s_col_tdest),
    .s_col_tuser        (s_col_tuser),
    .s_col_free         (s_col_free),
    .col_tvalid         (col_tvalid),
    .col_tready         (col_tready),
    .col_tdata          (col_tdata),
    .col_tlast          (col_tlast),
    .col_tuser          (col_tuser),
    .col_free           (col_free),
    .bad_dest_event     (bad_dest_event),
    .length_error_event (length_error_event)
  );

  // Record merge
  bev_rec_merge u_rec_merge (
    .clk          (group_clk[0]),
    .rst_n        (top_rst_n),
    .port_enable  (record_enable),
    .scan_en      (scan_en),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .rec_tdata    (rec_tdata),
    .rec_tlast    (rec_tlast),
    .rec_tuser    (rec_tuser),
    .m_rec_tvalid (m_rec_tvalid),
    .m_rec_tready (m_rec_tready),
    .m_rec_tdata  (m_rec_tdata),
    .m_rec_tlast  (m_rec_tlast),
    .m_rec_tid    (m_rec_tid),
    .m_rec_tuser  (m_rec_tuser)
  );

  // APB
  bev_apb_bridge u_apb_bridge (
    .pclk           (apb_clk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .clk            (group_clk[0]),
    .rst_n          (top_rst_n),
    .access_valid   (access_valid),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  bev_regs u_regs (
    .clk                 (group_clk[0]),
    .rst_n               (top_rst_n),
    .access_valid        (access_valid),
    .access_addr         (access_addr),
    .access_write        (access_write),
    .access_wdata        (access_wdata),
    .response_valid      (response_valid),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
    .col_free            (s_col_free),
    .bad_dest_event      (bad_dest_event),
    .length_error_event  (length_error_event),
    .irq                 (irq),
    .mbist_start_request (mbist_start_request),
    .mbist_start_answer  (mbist_start_answer),
    .mbist_start_refused (mbist_start_refused),
    .mbist_check_request (mbist_check_request),
    .mbist_check_done    (mbist_check_done),
    .mbist_check_enabled (mbist_check_enabled),
    .mbist_check_drained (mbist_check_drained),
    .mbist_check_error   (mbist_check_error),
    .mbist_running       (mbist_running),
    .mbist_done          (mbist_finished),
    .mbist_fail          (mbist_failed),
    .mbist_refused       (mbist_refused),
    .mbist_fail_vector   (mbist_fail_vector),
    .cfg_valid           (cfg_valid),
    .cfg_ready           (cfg_ready),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rdata           (cfg_rdata),
    .cfg_error           (cfg_error)
  );

  // Memory BIST and test access
  bev_mbist_ctrl u_mbist_ctrl (
    .clk           (group_clk[0]),
    .rst_n         (top_rst_n),
    .apb_start     (mbist_start_request),
    .apb_answer    (mbist_start_answer),
    .apb_refused   (mbist_start_refused),
    .tap_start     (tap_mbist_start),
    .check_request (mbist_check_request),
    .check_done    (mbist_check_done),
    .check_enabled (mbist_check_enabled),
    .check_drained (mbist_check_drained),
    .check_error   (mbist_check_error),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .running       (mbist_running),
    .done          (mbist_finished),
    .fail          (mbist_failed),
    .refused       (mbist_refused),
    .fail_vector   (mbist_fail_vector)
  );

  bev_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_start  (tap_mbist_start),
    .mbist_status ({mbist_fail_vector, mbist_refused, mbist_failed, mbist_finished, mbist_running})
  );

  // Held low until the top's segments are stitched
  assign scan_out = '0;

  // Partitions, camera N in u_partN
  bev_partition u_part0 (
    .clk         (group_clk[0]),
    .rst_n       (part_rst_n[0]),
    .col_tvalid  (col_tvalid[0]),
    .col_tready  (col_tready[0]),
    .col_tdata   (col_tdata[0]),
    .col_tlast   (col_tlast[0]),
    .col_tuser   (col_tuser[0]),
    .rec_tvalid  (rec_tvalid[0]),
    .rec_tready  (rec_tready[0]),
    .rec_tdata   (rec_tdata[0]),
    .rec_tlast   (rec_tlast[0]),
    .rec_tuser   (rec_tuser[0]),
    .col_free    (col_free[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_ready   (cfg_ready[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .cfg_error   (cfg_error[0]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[0]),
    .mbist_fail  (mbist_fail[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_1_to_0),
    .scan_out    (chain_0_to_top)
  );

  bev_partition u_part1 (
    .clk         (group_clk[1]),
    .rst_n       (part_rst_n[1]),
    .col_tvalid  (col_tvalid[1]),
    .col_tready  (col_tready[1]),
    .col_tdata   (col_tdata[1]),
    .col_tlast   (col_tlast[1]),
    .col_tuser   (col_tuser[1]),
    .rec_tvalid  (rec_tvalid[1]),
    .rec_tready  (rec_tready[1]),
    .rec_tdata   (rec_tdata[1]),
    .rec_tlast   (rec_tlast[1]),
    .rec_tuser   (rec_tuser[1]),
    .col_free    (col_free[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_ready   (cfg_ready[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .cfg_error   (cfg_error[1]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[1]),
    .mbist_fail  (mbist_fail[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_2_to_1),
    .scan_out    (chain_1_to_0)
  );

  bev_partition u_part2 (
    .clk         (group_clk[2]),
    .rst_n       (part_rst_n[2]),
    .col_tvalid  (col_tvalid[2]),
    .col_tready  (col_tready[2]),
    .col_tdata   (col_tdata[2]),
    .col_tlast   (col_tlast[2]),
    .col_tuser   (col_tuser[2]),
    .rec_tvalid  (rec_tvalid[2]),
    .rec_tready  (rec_tready[2]),
    .rec_tdata   (rec_tdata[2]),
    .rec_tlast   (rec_tlast[2]),
    .rec_tuser   (rec_tuser[2]),
    .col_free    (col_free[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_ready   (cfg_ready[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .cfg_error   (cfg_error[2]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[2]),
    .mbist_fail  (mbist_fail[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (chain_2_to_1)
  );

  bev_partition u_part3 (
    .clk         (group_clk[0]),
    .rst_n       (part_rst_n[3]),
    .col_tvalid  (col_tvalid[3]),
    .col_tready  (col_tready[3]),
    .col_tdata   (col_tdata[0]),
    .col_tlast   (col_tlast[0]),
    .col_tuser   (col_tuser[0]),
    .rec_tvalid  (rec_tvalid[3]),
    .rec_tready  (rec_tready[3]),
    .rec_tdata   (rec_tdata[3]),
    .rec_tlast   (rec_tlast[3]),
    .rec_tuser   (rec_tuser[3]),
    .col_free    (col_free[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_ready   (cfg_ready[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .cfg_error   (cfg_error[3]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[3]),
    .mbist_fail  (mbist_fail[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_4_to_3),
    .scan_out    (chain_3_to_top)
  );

  bev_partition u_part4 (
    .clk         (group_clk[1]),
    .rst_n       (part_rst_n[4]),
    .col_tvalid  (col_tvalid[4]),
    .col_tready  (col_tready[4]),
    .col_tdata   (col_tdata[1]),
    .col_tlast   (col_tlast[1]),
    .col_tuser   (col_tuser[1]),
    .rec_tvalid  (rec_tvalid[4]),
    .rec_tready  (rec_tready[4]),
    .rec_tdata   (rec_tdata[4]),
    .rec_tlast   (rec_tlast[4]),
    .rec_tuser   (rec_tuser[4]),
    .col_free    (col_free[4]),
    .cfg_valid   (cfg_valid[4]),
    .cfg_ready   (cfg_ready[4]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[4]),
    .cfg_rdata   (cfg_rdata[4]),
    .cfg_error   (cfg_error[4]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[4]),
    .mbist_fail  (mbist_fail[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_5_to_4),
    .scan_out    (chain_4_to_3)
  );

  bev_partition u_part5 (
    .clk         (group_clk[2]),
    .rst_n       (part_rst_n[5]),
    .col_tvalid  (col_tvalid[5]),
    .col_tready  (col_tready[5]),
    .col_tdata   (col_tdata[2]),
    .col_tlast   (col_tlast[2]),
    .col_tuser   (col_tuser[2]),
    .rec_tvalid  (rec_tvalid[5]),
    .rec_tready  (rec_tready[5]),
    .rec_tdata   (rec_tdata[5]),
    .rec_tlast   (rec_tlast[5]),
    .rec_tuser   (rec_tuser[5]),
    .col_free    (col_free[5]),
    .cfg_valid   (cfg_valid[5]),
    .cfg_ready   (cfg_ready[5]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[5]),
    .cfg_rdata   (cfg_rdata[5]),
    .cfg_error   (cfg_error[5]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[5]),
    .mbist_fail  (mbist_fail[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (chain_5_to_4)
  );

endmodule
