// Saturating add of the speed grade's merge against release 1.2's add_saturate
module merge_proof
  import bev_pkg::*;
(
  input  logic [RAY_BITS-1:0] run_value,
  input  logic [RAY_BITS-1:0] bin_value
);

  // saturate and the merge_sum expression from the speed grade, add_saturate from 1.2
  `include "merge_functions.svh"

  logic [RAY_BITS:0] merge_sum;

  assign merge_sum = `MERGE_SUM;

  always_comb begin
    merge_equal : assert (saturate(merge_sum) == add_saturate(run_value, bin_value));
  end

endmodule
