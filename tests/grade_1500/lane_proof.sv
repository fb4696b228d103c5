// Split accumulate and carry resolve of the speed grade against release 1.x's accumulator and rounding
module lane_proof
  import bev_pkg::*;
(
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   bank_full,
  input  logic [13:0]  bank_column,
  input  logic [255:0] depth_rd_data,
  input  logic [511:0] feat_rd_data,
  input  logic [63:0]  bin_full
);

  localparam int GROUP_LANES = 8;
  localparam int CHECKED_LANES = 2;
  localparam int CHECKED [CHECKED_LANES] = '{0, LANES - 1};

  // Clock
  (* gclk *) logic formal_clock;
  logic clk;

  always_ff @(posedge formal_clock) begin
    clk <= ~clk;
  end

  // MAC array and ray writer as the partition connects them
  logic [1:0]                    bank_release;
  logic                          depth_rd_en;
  logic                          depth_rd_bank;
  logic [5:0]                    depth_rd_addr;
  logic [1:0]                    feat_rd_en;
  logic                          feat_rd_bank;
  logic [11:0]                   feat_rd_addr;
  logic [63:0]                   ray_bin_free;
  logic                          acc_valid;
  logic [5:0]                    acc_bin;
  logic [6:0]                    acc_chan;
  logic [LANES*(RAY_BITS+1)-1:0] acc_data;
  logic                          acc_bin_last;
  logic [6:0]                    acc_column;
  logic                          busy;
  logic                          rw_en;
  logic [5:0]                    rw_bin;
  logic [6:0]                    rw_chan;
  logic [LANES*RAY_BITS-1:0]     rw_data;
  logic                          rw_bin_last;
  logic [6:0]                    rw_column;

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

  // Reference clear
  // Our own copy of the first-row flag, loaded as the lanes' copies are. Each lane's
  // copies must equal it from the first reset on, so a copy that strays is caught too.
  logic reference_clear;
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_clear <= 1'b0;
      reset_done <= 1'b1;
    end else begin
      reference_clear <= u_mac_array.first_d3;
    end
  end

  // Checked lanes
  // The reference takes the lane's own product register and clock, so it adds exactly
  // the products that the lane adds. The sby script cuts the multipliers loose, so the
  // product is any 16-bit value.
  for (genvar k = 0; k < CHECKED_LANES; k++) begin : gen_checked
    localparam int INDEX = CHECKED[k];
    localparam int GROUP = INDEX / GROUP_LANES;
    localparam int LANE = INDEX % GROUP_LANES;

    logic                lane_clock;
    logic                data_clock;
    logic signed [15:0]  product;
    logic [11:0]         acc_low;
    logic [11:0]         acc_high;
    logic                acc_carry;
    logic                clear_low;
    logic                clear_high;

    assign lane_clock = u_mac_array.gen_group[GROUP].lane_clk;
    assign data_clock = u_ray_writer.gen_group[GROUP].data_clk;
    assign product = u_mac_array.gen_group[GROUP].gen_lane[LANE].product;
    assign acc_low = u_mac_array.gen_group[GROUP].gen_lane[LANE].acc_low;
    assign acc_high = u_mac_array.gen_group[GROUP].gen_lane[LANE].acc_high;
    assign acc_carry = u_mac_array.gen_group[GROUP].gen_lane[LANE].acc_carry;
    assign clear_low = u_mac_array.clear_low_copy[INDEX];
    assign clear_high = u_mac_array.clear_high_copy[INDEX];

    // Release 1.x's lane: a 24-bit sum of the products since the clear
    logic [23:0] addend;
    logic [23:0] sum;
    logic        cleared = 1'b0;
    logic [15:0] rounded;

    assign addend = {{8{product[15]}}, product};

    always_ff @(posedge lane_clock) begin
      sum <= reference_clear ? addend : sum + addend;
      if (reference_clear && reset_done) begin
        cleared <= 1'b1;
      end
    end

    assign rounded = 16'((sum + 24'd128) >> 8);

    // Value written by the ray writer
    logic        written_valid = 1'b0;
    logic [15:0] written_expected;

    always_ff @(posedge data_clock) begin
      written_valid <= cleared;
      written_expected <= rounded;
    end

    // Speed grade's lane
    logic [23:0] split_value;
    logic [15:0] resolved;

    assign split_value = {12'(acc_high + 12'(acc_carry)), 12'd0} + 24'(acc_low);
    assign resolved = {12'(acc_high + 12'(acc_carry)), acc_low[11:8]};

    always_comb begin
      lane_order : assert ((!written_valid || cleared) && (!cleared || reset_done));
      if (reset_done) begin
        lane_clears_equal : assert (clear_low == reference_clear && clear_high == reference_clear);
      end
      if (cleared) begin
        lane_value : assert (split_value == sum + 24'd128);
        lane_resolve : assert (resolved == rounded);
      end
      if (written_valid) begin
        lane_written : assert (rw_data[RAY_BITS * INDEX +: RAY_BITS] == written_expected);
      end
    end
  end

endmodule
