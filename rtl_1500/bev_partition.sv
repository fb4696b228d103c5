// Camera partition: column input, MAC array, ray buffer, resampler and their control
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

  logic                          reset_n;
  logic                          enable;

  logic                          cb_wr_en;
  logic                          cb_wr_bank;
  logic [1:0]                    cb_wr_macro;
  logic [5:0]                    cb_wr_addr;
  logic [255:0]                  cb_wr_data;
  logic [1:0]                    bank_full;
  logic [13:0]                   bank_column;
  logic [1:0]                    bank_release;

  logic                          depth_rd_en;
  logic                          depth_rd_bank;
  logic [5:0]                    depth_rd_addr;
  logic [255:0]                  depth_rd_data;
  logic [1:0]                    feat_rd_en;
  logic                          feat_rd_bank;
  logic [11:0]                   feat_rd_addr;
  logic [511:0]                  feat_rd_data;

  logic                          acc_valid;
  logic [5:0]                    acc_bin;
  logic [6:0]                    acc_chan;
  logic [LANES*(RAY_BITS+1)-1:0] acc_data;
  logic                          acc_bin_last;
  logic [6:0]                    acc_column;
  logic [63:0]                   ray_bin_free;

  logic                          rw_en;
  logic [5:0]                    rw_bin;
  logic [6:0]                    rw_chan;
  logic [LANES*RAY_BITS-1:0]     rw_data;
  logic                          rw_bin_last;
  logic [6:0]                    rw_column;
  logic [63:0]                   bin_full;

  logic                          tag_valid;
  logic [6:0]                    tag_column;
  logic                          tag_pop;
  logic                          rd_req;
  logic [5:0]                    rd_bin;
  logic                          rd_grant;
  logic                          rd_valid;
  logic [BIN_BITS-1:0]           rd_data;

  logic                          at_rd_req;
  logic [6:0]                    at_rd_addr;
  logic                          at_rd_valid;
  logic [63:0]                   at_rd_data;
  logic                          tb_req;
  logic                          tb_write;
  logic [7:0]                    tb_addr;
  logic [31:0]                   tb_wdata;
  logic                          tb_ack;
  logic [31:0]                   tb_rdata;

  logic                          receiving;
  logic                          mac_busy;
  logic                          ray_empty;
  logic                          resampler_busy;
  logic                          ev_column;
  logic                          ev_length_error;
  logic                          ev_discard;
  logic                          ev_overflow;
  logic                          ev_record;

  logic                          mbist_running;
  logic                          bist_en;
  logic [1:0]                    bist_ce;
  logic                          bist_we;
  logic [6:0]                    bist_addr;
  logic                          bist_wbit;
  logic                          bist_check;
  logic                          bist_expect;
  logic [12:0]                   bist_fail;

  // Reset pin register
  // Every unit resets from this flop, so the pin drives one load and the
  // reset tree starts inside the partition.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Column side
  bev_col_in u_col_in (
    .clk             (clk),
    .rst_n           (reset_n),
    .col_tvalid      (col_tvalid),
    .col_tready      (col_tready),
    .col_tdata       (col_tdata),
    .col_tlast       (col_tlast),
    .col_tuser       (col_tuser),
    .col_free        (col_free),
    .enable          (enable),
    .cb_wr_en        (cb_wr_en),
    .cb_wr_bank      (cb_wr_bank),
    .cb_wr_macro     (cb_wr_macro),
    .cb_wr_addr      (cb_wr_addr),
    .cb_wr_data      (cb_wr_data),
    .bank_full       (bank_full),
    .bank_column     (bank_column),
    .bank_release    (bank_release),
    .ev_column       (ev_column),
    .ev_length_error (ev_length_error),
    .ev_discard      (ev_discard),
    .ev_overflow     (ev_overflow),
    .receiving       (receiving)
  );

  bev_col_buffer u_col_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .cb_wr_en      (cb_wr_en),
    .cb_wr_bank    (cb_wr_bank),
    .cb_wr_macro   (cb_wr_macro),
    .cb_wr_addr    (cb_wr_addr),
    .cb_wr_data    (cb_wr_data),
    .depth_rd_en   (depth_rd_en),
    .depth_rd_bank (depth_rd_bank),
    .depth_rd_addr (depth_rd_addr),
    .depth_rd_data (depth_rd_data),
    .feat_rd_en    (feat_rd_en),
    .feat_rd_bank  (feat_rd_bank),
    .feat_rd_addr  (feat_rd_addr),
    .feat_rd_data  (feat_rd_data),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce[0]),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr[5:0]),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[5:0])
  );

  bev_mac_array u_mac_array (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .bank_full     (bank_full),
    .bank_column   (bank_column),
    .bank_release  (bank_release),
    .depth_rd_en   (depth_rd_en),
    .depth_rd_bank (depth_rd_bank),
    .depth_rd_addr (depth_rd_addr),
    .depth_rd_data (depth_rd_data),
    .feat_rd_en    (feat_rd_en),
    .feat_rd_bank  (feat_rd_bank),
    .feat_rd_addr  (feat_rd_addr),
    .feat_rd_data  (feat_rd_data),
    .ray_bin_free  (ray_bin_free),
    .acc_valid     (acc_valid),
    .acc_bin       (acc_bin),
    .acc_chan      (acc_chan),
    .acc_data      (acc_data),
    .acc_bin_last  (acc_bin_last),
    .acc_column    (acc_column),
    .busy          (mac_busy)
  );

  bev_ray_writer u_ray_writer (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .acc_valid    (acc_valid),
    .acc_bin      (acc_bin),
    .acc_chan     (acc_chan),
    .acc_data     (acc_data),
    .acc_bin_last (acc_bin_last),
    .acc_column   (acc_column),
    .bin_full     (bin_full),
    .ray_bin_free (ray_bin_free),
    .rw_en        (rw_en),
    .rw_bin       (rw_bin),
    .rw_chan      (rw_chan),
    .rw_data      (rw_data),
    .rw_bin_last  (rw_bin_last),
    .rw_column    (rw_column)
  );

  // Ray side
  bev_ray_buffer u_ray_buffer (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rw_en       (rw_en),
    .rw_bin      (rw_bin),
    .rw_chan     (rw_chan),
    .rw_data     (rw_data),
    .rw_bin_last (rw_bin_last),
    .rw_column   (rw_column),
    .bin_full    (bin_full),
    .tag_valid   (tag_valid),
    .tag_column  (tag_column),
    .tag_pop     (tag_pop),
    .rd_req      (rd_req),
    .rd_bin      (rd_bin),
    .rd_grant    (rd_grant),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce[0]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[5:0]),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[11:6]),
    .empty       (ray_empty)
  );

  bev_resampler u_resampler (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .tag_valid   (tag_valid),
    .tag_column  (tag_column),
    .tag_pop     (tag_pop),
    .bin_full    (bin_full),
    .rd_req      (rd_req),
    .rd_bin      (rd_bin),
    .rd_grant    (rd_grant),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .at_rd_req   (at_rd_req),
    .at_rd_addr  (at_rd_addr),
    .at_rd_valid (at_rd_valid),
    .at_rd_data  (at_rd_data),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (rec_tdata),
    .rec_tlast   (rec_tlast),
    .rec_tuser   (rec_tuser),
    .ev_record   (ev_record),
    .busy        (resampler_busy)
  );

  bev_angle_table u_angle_table (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .at_rd_req   (at_rd_req),
    .at_rd_addr  (at_rd_addr),
    .at_rd_valid (at_rd_valid),
    .at_rd_data  (at_rd_data),
    .tb_req      (tb_req),
    .tb_write    (tb_write),
    .tb_addr     (tb_addr),
    .tb_wdata    (tb_wdata),
    .tb_ack      (tb_ack),
    .tb_rdata    (tb_rdata),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce[1]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[12])
  );

  // Control
  bev_part_regs u_part_regs (
    .clk             (clk),
    .rst_n           (reset_n),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .tb_req          (tb_req),
    .tb_write        (tb_write),
    .tb_addr         (tb_addr),
    .tb_wdata        (tb_wdata),
    .tb_ack          (tb_ack),
    .tb_rdata        (tb_rdata),
    .enable          (enable),
    .receiving       (receiving),
    .bank_full       (bank_full),
    .mac_busy        (mac_busy),
    .ray_empty       (ray_empty),
    .resampler_busy  (resampler_busy),
    .ev_column       (ev_column),
    .ev_length_error (ev_length_error),
    .ev_discard      (ev_discard),
    .ev_overflow     (ev_overflow),
    .ev_record       (ev_record),
    .mbist_running   (mbist_running),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  bev_part_mbist u_part_mbist (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .running     (mbist_running),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail)
  );

endmodule
