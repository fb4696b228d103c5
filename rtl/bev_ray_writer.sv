// Ray writer: rounds each finished slice to 16 bits and writes it to the ray buffer
module bev_ray_writer
  import bev_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      acc_valid,
  input  logic [5:0]                acc_bin,
  input  logic [6:0]                acc_chan,
  input  logic [LANES*ACC_BITS-1:0] acc_data,
  input  logic                      acc_bin_last,
  input  logic [6:0]                acc_column,

  // slot state from the ray buffer, permission to the MAC sequencer
  input  logic [63:0]               bin_full,
  output logic [63:0]               ray_bin_free,

  // ray write register
  output logic                      rw_en,
  output logic [5:0]                rw_bin,
  output logic [6:0]                rw_chan,
  output logic [LANES*RAY_BITS-1:0] rw_data,
  output logic                      rw_bin_last,
  output logic [6:0]                rw_column
);

  logic [LANES*RAY_BITS-1:0] rounded;

  // Round half up, (acc + 128) >>> 8. The low 16 bits of the shift always hold the whole result.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_round
    assign rounded[RAY_BITS * lane +: RAY_BITS] =
      RAY_BITS'((acc_data[ACC_BITS * lane +: ACC_BITS] + ACC_BITS'(128)) >> 8);
  end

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
      rw_data <= rounded;
      rw_bin_last <= acc_bin_last;
      rw_column <= acc_column;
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
