// Two-flop synchronizer whose bits may each resolve a change one edge early or late, in place of rtl/bev_sync.sv
module bev_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int EARLY = 0;
  localparam int NOMINAL = 1;
  localparam int LATE = 2;

  // Samples of d at this edge and the three before it
  logic [WIDTH-1:0] sample [4];
  int               delay [WIDTH];
  int               direction = LATE;
  bit               spread = 1'b1;
  bit               independent = 1'b0;
  bit [31:0]        state;
  int               changes = 0;
  int               moved = 0;

  // Plain two flops beside the model, which q must follow when no bit moves
  logic [WIDTH-1:0] nominal_meta;
  logic [WIDTH-1:0] nominal_q;

  function automatic bit [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Each instance draws from its own stream, seeded from +seed and its path
  initial begin
    string path;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($test$plusargs("sync_nominal")) begin
      spread = 1'b0;
    end
    if ($test$plusargs("sync_independent")) begin
      independent = 1'b1;
    end
    path = $sformatf("%m");
    state = 32'h9E37_79B9 ^ seed;
    for (int i = 0; i < path.len(); i++) begin
      state = (state ^ path[i]) * 32'h0100_0193;
    end
    if (state == 0) begin
      state = 1;
    end
    for (int i = 0; i < 4; i++) begin
      sample[i] = '0;
    end
    nominal_meta = '0;
    nominal_q = '0;
    for (int i = 0; i < WIDTH; i++) begin
      delay[i] = NOMINAL;
    end
  end

  // Nominal is the second flop, q taking the sample of the edge before. A
  // bit's delay is drawn when it changes after three quiet edges, and kept
  // otherwise, so q never steps back to an older value. All bits of one
  // change move the same way, early or late: the crossing's max delay is
  // far below a tck period, so one change can reach the first flops only on
  // two neighbouring edges. +sync_independent lets each bit move either way,
  // a spread of two edges, for probes only.
  always @(posedge clk) begin
    bit quiet;
    sample[3] = sample[2];
    sample[2] = sample[1];
    sample[1] = sample[0];
    sample[0] = d;
    quiet = (sample[1] === sample[2]) && (sample[2] === sample[3]);
    if (spread && quiet && (sample[0] !== sample[1])) begin
      direction = (next_random() & 1) ? EARLY : LATE;
    end
    for (int i = 0; i < WIDTH; i++) begin
      if (spread && (sample[0][i] !== sample[1][i]) && (sample[1][i] === sample[2][i]) &&
          (sample[2][i] === sample[3][i])) begin
        if (independent) begin
          delay[i] = next_random() % 3;
        end else begin
          delay[i] = (next_random() & 1) ? direction : NOMINAL;
        end
        changes++;
        if (delay[i] != NOMINAL) begin
          moved++;
        end
      end
      q[i] <= sample[delay[i]][i];
    end
    nominal_meta <= d;
    nominal_q <= nominal_meta;
  end

  always @(negedge clk) begin
    if (!spread && q !== nominal_q) begin
      $error("synchronizer model %m: q %b differs from two flops %b", q, nominal_q);
      $display("FAIL at %0.3f ns: synchronizer model: q differs from two flops", $realtime);
    end
  end

endmodule
