// Core reset synchronizer and reset pipeline. rst_n is synchronized, and the
// core reset is released two clk cycles after the synchronizer's output rises
// but asserted as soon as it falls. It then reaches the partitions' rst_n pins
// one stage later and the top's own logic two stages later, so with the
// partitions' pin flop both sides enter and leave reset on the same edge.
// port_enable falls one edge before that reset and rises one edge after it,
// so the stream handshake flops that take it in never move while the logic
// behind them is in reset. record_enable is the same register again, for the
// record port at the other end of the strip.
module bev_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  output logic [5:0] part_rst_n,
  output logic       top_rst_n,
  output logic       port_enable,
  output logic       record_enable
);

  logic rst_sync_n;
  logic release_1;
  logic release_2;
  logic core_release;

  bev_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // Release stretch
  // The core reset is held two more cycles, so that the APB side on pclk sees
  // it even when the synchronizer loses an edge. The two flops need no reset,
  // since core_release is low whenever rst_sync_n is and their power-on values
  // can only lengthen a reset. They are ordinary scan flops, so capture needs
  // no test-mode bypass of the core reset.
  always_ff @(posedge clk) begin
    release_1 <= rst_sync_n;
    release_2 <= release_1;
  end

  assign core_release = rst_sync_n & release_1 & release_2;

  // Reset pipeline
  always_ff @(posedge clk) begin
    part_rst_n <= {6{core_release}};
    top_rst_n <= part_rst_n[0];
  end

  // We take the early end of the pipeline for assertion and the late end for
  // release, so port_enable brackets the whole reset of the top's logic. The
  // column port and the record port stand 800 um apart, and each takes its
  // own copy, placed beside it.
  always_ff @(posedge clk) begin
    port_enable <= core_release & top_rst_n;
    record_enable <= core_release & top_rst_n;
  end

endmodule
