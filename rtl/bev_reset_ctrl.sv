// Core reset synchronizer and reset pipeline. rst_n is synchronized for
// assertion and release, then reaches the partitions' rst_n pins one stage
// later and the top's own logic two stages later, so with the partitions' pin
// flop both sides enter and leave reset on the same edge. port_enable falls one
// edge before that reset and rises one edge after it, so the stream handshake
// flops that take it in never move while the logic behind them is in reset.
module bev_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  output logic [5:0] part_rst_n,
  output logic       top_rst_n,
  output logic       port_enable
);

  logic rst_sync_n;

  bev_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // Reset pipeline
  always_ff @(posedge clk) begin
    part_rst_n <= {6{rst_sync_n}};
    top_rst_n <= part_rst_n[0];
  end

  // We take the early end of the pipeline for assertion and the late end for
  // release, so port_enable brackets the whole reset of the top's logic.
  always_ff @(posedge clk) begin
    port_enable <= rst_sync_n & top_rst_n;
  end

endmodule
