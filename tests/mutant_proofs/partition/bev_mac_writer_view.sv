// MAC array and ray writer as the partition joins them, with the write data shown only with rw_en
module bev_mac_writer_view
  import bev_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [1:0]                bank_full,
  input  logic [13:0]               bank_column,
  output logic [1:0]                bank_release,

  output logic                      depth_rd_en,
  output logic                      depth_rd_bank,
  output logic [5:0]                depth_rd_addr,
  input  logic [255:0]              depth_rd_data,
  output logic [1:0]                feat_rd_en,
  output logic                      feat_rd_bank,
  output logic [11:0]               feat_rd_addr,
  input  logic [511:0]              feat_rd_data,

  output logic                      busy,

  input  logic [63:0]               bin_full,
  output logic [63:0]               ray_bin_free,
  output logic                      rw_en,
  output logic [5:0]                rw_bin,
  output logic [6:0]                rw_chan,
  output logic [LANES*RAY_BITS-1:0] rw_data_taken,
  output logic                      rw_bin_last,
  output logic [6:0]                rw_column
);

  logic                      acc_valid;
  logic [5:0]                acc_bin;
  logic [6:0]                acc_chan;
  logic [LANES*ACC_BITS-1:0] acc_data;
  logic                      acc_bin_last;
  logic [6:0]                acc_column;
  logic [LANES*RAY_BITS-1:0] rw_data;

  bev_mac_array u_mac_array (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .busy          (busy)
  );

  bev_ray_writer u_ray_writer (
    .clk          (clk),
    .rst_n        (rst_n),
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

  // The ray macros take their write data only in a write, and every write has rw_en
  assign rw_data_taken = rw_data & {(LANES * RAY_BITS){rw_en}};

endmodule
