// Scan shift: a random pattern into every chain, checked bit by bit at each scan output
module scan_shift_checker #(
  parameter int CHAINS = 8
) (
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // The bench's shift clocks pulse in the first 3.6 ns of each 5 ns period,
  // from the second period on, so scan_in changes and scan_out is read at
  // 4.2 ns into every period. A bit driven in period n reaches the output of
  // a chain of L flops in period n + L.
  localparam real PERIOD = 5.0;
  localparam real SAMPLE = 4.2;
  localparam int PATTERN_BITS = 64;
  localparam int REPORTED_MISMATCHES = 3;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit known [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] state = 32'h1BE7_0001;
  int failures = 0;

  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  task automatic check(input int period, input int chain);
    int bit_index;
    logic expected;
    logic seen;
    bit_index = period - length[chain];
    seen = scan_out[chain];
    if (bit_index < -1) begin
      return;
    end

    // The pattern's first bit must not arrive a period early
    if (bit_index == -1) begin
      checked[chain]++;
      if (seen !== 1'bx) begin
        mismatches[chain]++;
        $display("SCAN chain %0d: output %b one period before the pattern's first bit, expected x",
                 chain, seen);
      end
      return;
    end

    expected = pattern[chain][bit_index] ^ inverted[chain];
    checked[chain]++;
    if (seen !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= REPORTED_MISMATCHES) begin
        $display("SCAN chain %0d: bit %0d reads %b in period %0d, expected %b", chain, bit_index, seen,
                 period, expected);
      end
    end
  endtask

  initial begin
    int value;
    int longest;

    scan_in = 'x;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      known[chain] = $value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) &&
                     $value$plusargs($sformatf("inverted_%0d=%%d", chain), value) && length[chain] > 0;
      inverted[chain] = value[0];
      if (known[chain] && length[chain] > longest) begin
        longest = length[chain];
      end
    end

    #(SAMPLE);
    for (int period = 0; period < longest + PATTERN_BITS; period++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (known[chain]) begin
          check(period, chain);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit());
        scan_in[chain] = pattern[chain][period];
      end
      #(PERIOD);
    end

    // One verdict a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!known[chain]) begin
        failures++;
        $display("SCAN chain %0d FAIL: no expected length and polarity given", chain);
      end else if (mismatches[chain] != 0 || checked[chain] < PATTERN_BITS + 1) begin
        failures++;
        $display("SCAN chain %0d FAIL: %0d flops, %s, %0d of %0d bits wrong", chain, length[chain],
                 inverted[chain] ? "inverted" : "true", mismatches[chain], checked[chain]);
      end else begin
        $display("SCAN chain %0d PASS: %0d flops, %s, %0d bits checked", chain, length[chain],
                 inverted[chain] ? "inverted" : "true", checked[chain]);
      end
    end
    if (failures != 0) begin
      $error("scan shift check failed");
      $display("SCAN BENCH FAIL");
    end else begin
      $display("SCAN BENCH PASS");
    end
    $finish;
  end

endmodule
