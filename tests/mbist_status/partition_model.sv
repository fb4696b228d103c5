// Start check and the six partitions' BIST engines, as bev_mbist_ctrl sees them
module partition_model (
  input  logic       clk,

  input  logic       check_request,
  output logic       check_done,
  output logic [5:0] check_enabled,
  output logic [5:0] check_drained,
  output logic [5:0] check_error,

  input  logic       mbist_start,
  output logic [5:0] mbist_done,
  output logic [5:0] mbist_fail
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTITIONS = 6;

  // Settings for the next check and run, written by the bench
  int         check_cycles = 8;
  logic [5:0] next_enabled = '0;
  logic [5:0] next_drained = '1;
  logic [5:0] next_error = '0;
  int         drop_cycles [PARTITIONS];
  int         run_cycles [PARTITIONS];
  int         fail_cycles [PARTITIONS];
  logic [5:0] run_fail = '0;

  // Counts and times for the bench
  int      checks = 0;
  int      starts = 0;
  realtime check_time;
  realtime check_end_time;

  initial begin
    check_done = 1'b0;
    check_enabled = '0;
    check_drained = '0;
    check_error = '0;
    mbist_done = '0;
    mbist_fail = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      drop_cycles[p] = 2;
      run_cycles[p] = 100;
      fail_cycles[p] = 50;
    end
  end

  // Start check
  // Inputs change on the falling edge of clk, so check_done is sampled on
  // the rising edge check_cycles after the one that raised check_request.
  always begin
    @(posedge check_request);
    checks++;
    check_time = $realtime;
    repeat (check_cycles) @(negedge clk);
    check_enabled = next_enabled;
    check_drained = next_drained;
    check_error = next_error;
    check_done = 1'b1;
    @(negedge clk);
    check_done = 1'b0;
    check_end_time = $realtime;
  end

  // BIST engines
  // Each partition drops done and fail a few cycles after the start, can
  // raise fail during the run, and raises done at its own last cycle.
  always begin
    int cycle;
    bit finished;
    @(posedge clk);
    if (mbist_start === 1'b1) begin
      starts++;
      cycle = 0;
      finished = 1'b0;
      while (!finished) begin
        @(negedge clk);
        cycle++;
        finished = 1'b1;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (cycle == drop_cycles[p]) begin
            mbist_done[p] = 1'b0;
            mbist_fail[p] = 1'b0;
          end
          if (run_fail[p] && cycle == fail_cycles[p]) begin
            mbist_fail[p] = 1'b1;
          end
          if (cycle == run_cycles[p]) begin
            mbist_done[p] = 1'b1;
          end
          if (cycle < run_cycles[p]) begin
            finished = 1'b0;
          end
        end
      end
    end
  end

endmodule
