// Two-flop synchronizer that takes a change at its second or third edge, in place of rtl/bev_sync.sv
package sync_model_pkg;

  // Edges to a change of the core reset synchronizer's input, by direction, and of every other one
  int reset_fall_edges = 2;
  int reset_rise_edges = 2;
  int other_edges = 2;

endpackage

module bev_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  import sync_model_pkg::*;

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] missed = '0;
  bit               core_reset = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 10 <= path.len(); i++) begin
      if (path.substr(i, i + 9) == "u_rst_sync") begin
        core_reset = 1'b1;
      end
    end
  end

  function automatic bit third_edge(input logic value);
    if (core_reset) begin
      return value ? (reset_rise_edges == 3) : (reset_fall_edges == 3);
    end
    return other_edges == 3;
  endfunction

  // A change taken at the third edge is missed once by the first flop, as when
  // it resolves to the old value after going metastable.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] != meta[i] && !missed[i] && third_edge(d[i])) begin
        missed[i] <= 1'b1;
      end else begin
        meta[i] <= d[i];
        missed[i] <= 1'b0;
      end
    end
    q <= meta;
  end

endmodule
