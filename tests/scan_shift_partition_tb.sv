// Scan shift through the eight chains of one partition
module scan_shift_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 5.0;
  localparam real PULSE = 0.25;

  logic clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic col_tready;
  logic rec_tvalid;
  logic [255:0] rec_tdata;
  logic rec_tlast;
  logic [13:0] rec_tuser;
  logic col_free;
  logic cfg_ready;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic cfg_error;
  logic mbist_done;
  logic mbist_fail;

  bev_partition dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .col_tvalid  (1'b0),
    .col_tready  (col_tready),
    .col_tdata   (256'h0),
    .col_tlast   (1'b0),
    .col_tuser   (7'h0),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (1'b0),
    .rec_tdata   (rec_tdata),
    .rec_tlast   (rec_tlast),
    .rec_tuser   (rec_tuser),
    .col_free    (col_free),
    .cfg_valid   (1'b0),
    .cfg_ready   (cfg_ready),
    .cfg_write   (1'b0),
    .cfg_addr    (9'h0),
    .cfg_wdata   (32'h0),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .cfg_error   (cfg_error),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_checker #(.CHAINS(8)) shift_check (
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock on the partition's clock pin, as the top's clock mux passes it
  initial begin
    #(PERIOD);
    forever begin
      clk = 1'b1;
      #(PULSE);
      clk = 1'b0;
      #(PERIOD - PULSE);
    end
  end

endmodule
