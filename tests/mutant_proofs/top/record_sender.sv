// Sender of records of BEATS beats at a partition's record pins. A beat goes
// out only when go is high and rec_tready was high two edges before, and go
// can stall a record at any beat. The data comes straight from free inputs.
module record_sender #(
  parameter int BEATS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic go,
  input  logic rec_tready,
  output logic rec_tvalid,
  output logic rec_tlast
);

  logic       ready_sampled;
  logic [3:0] beat;
  logic       send;

  assign send = go & ready_sampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= 1'b0;
      rec_tvalid <= 1'b0;
      rec_tlast <= 1'b0;
      beat <= '0;
    end else begin
      ready_sampled <= rec_tready;
      rec_tvalid <= send;
      rec_tlast <= send & (beat == 4'(BEATS - 1));
      if (send) begin
        beat <= (beat == 4'(BEATS - 1)) ? 4'd0 : beat + 4'd1;
      end
    end
  end

endmodule
