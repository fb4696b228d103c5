// Ray writer: resolves the carry of each finished slice and writes the 16-bit bins to the ray buffer
module bev_ray_writer
  import bev_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // each lane's {acc_carry, acc_high, acc_low[11:8]}
  input  logic                          acc_valid,
  input  logic [5:0]                    acc_bin,
  input  logic [6:0]                    acc_chan,
  input  logic [LANES*(RAY_BITS+1)-1:0] acc_data,
  input  logic                          acc_bin_last,
  input  logic [6:0]                    acc_column,

  // slot state from the ray buffer, permission to the MAC sequencer
  input  logic [63:0]                   bin_full,
  output logic [63:0]                   ray_bin_free,

  // ray write register
  output logic                          rw_en,
  output logic [5:0]                    rw_bin,
  output logic [6:0]                    rw_chan,
  output logic [LANES*RAY_BITS-1:0]     rw_data,
  output logic                          rw_bin_last,
  output logic [6:0]                    rw_column
);

  localparam int GROUP_LANES = 8;
  localparam int GROUPS = LANES / GROUP_LANES;
  localparam int HIGH_BITS = RAY_BITS - 4;

  // Write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rw_en <= 1'b0;
    end else begin
      rw_en <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      rw_bin <= acc_bin;
      rw_chan <= acc_chan;
      rw_bin_last <= acc_bin_last;
      rw_column <= acc_column;
    end
  end

  // Write data beside each lane group
  // The lanes loaded 128 at the first row, so (sum + 128) >>> 8 is the high half plus its
  // pending carry, above bits 11 to 8 of the low half.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic data_clk;

    bev_clock_gate u_data_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (acc_valid),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    for (genvar lane = 0; lane < GROUP_LANES; lane++) begin : gen_lane
      localparam int INDEX = group * GROUP_LANES + lane;

      logic [RAY_BITS:0]   slice_sum;
      logic [RAY_BITS-1:0] lane_data;

      assign slice_sum = acc_data[(RAY_BITS + 1) * INDEX +: RAY_BITS + 1];

      always_ff @(posedge data_clk) begin
        lane_data <= {slice_sum[RAY_BITS-1:4] + HIGH_BITS'(slice_sum[RAY_BITS]), slice_sum[3:0]};
      end

      assign rw_data[RAY_BITS * INDEX +: RAY_BITS] = lane_data;
    end
  end

  // Slot permission
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_bin_free <= '0;
    end else begin
      ray_bin_free <= ~bin_full;
    end
  end

endmodule
