// TAP captures of the BIST status across the end of failing runs, with each synchronizer bit resolving early or late
module capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime TCK_NS = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int POLL_LIMIT = 400;

  // Polls after the one that shows the run's end
  localparam int POLLS_AFTER = 2;

  // The MBIST data register
  localparam int START_BIT = 0;
  localparam int RUNNING = 1;
  localparam int DONE = 2;
  localparam int FAIL = 3;
  localparam int REFUSED = 4;

  // The item's own message, which the fault target looks for
  localparam string MIXED = "capture mixes two status words";

  real     clk_ps;
  realtime clk_ns;
  realtime tck_phase_ns;
  int      seed;
  int      runs;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       tck = 1'b0;

  logic       apb_start = 1'b0;
  logic       apb_answer;
  logic       apb_refused;
  logic       tap_start;
  logic       check_request;
  logic       check_done;
  logic [5:0] check_enabled;
  logic [5:0] check_drained;
  logic [5:0] check_error;
  logic       mbist_start;
  logic [5:0] mbist_done;
  logic [5:0] mbist_fail;
  logic       running;
  logic       done;
  logic       fail;
  logic       refused;
  logic [5:0] fail_vector;

  logic       trst_n;
  logic       tms;
  logic       tdi;
  logic       tdo;

  bev_mbist_ctrl u_mbist_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_start     (apb_start),
    .apb_answer    (apb_answer),
    .apb_refused   (apb_refused),
    .tap_start     (tap_start),
    .check_request (check_request),
    .check_done    (check_done),
    .check_enabled (check_enabled),
    .check_drained (check_drained),
    .check_error   (check_error),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .running       (running),
    .done          (done),
    .fail          (fail),
    .refused       (refused),
    .fail_vector   (fail_vector)
  );

  bev_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_start  (tap_start),
    .mbist_status ({fail_vector, refused, fail, done, running})
  );

  partition_model u_partitions (
    .clk           (clk),
    .check_request (check_request),
    .check_done    (check_done),
    .check_enabled (check_enabled),
    .check_drained (check_drained),
    .check_error   (check_error),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  tap_driver u_tester (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // Settings
  initial begin
    if (!$value$plusargs("clk_ps=%f", clk_ps)) begin
      clk_ps = 740.7;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("runs=%d", runs)) begin
      runs = 200;
    end
    clk_ns = clk_ps / 1000.0;
    void'($urandom(seed));
    tck_phase_ns = ($urandom_range(0, 19999) / 1000.0);
  end

  // Clocks
  // Edges are placed at multiples of the half period from time 0, so the
  // period holds on average at the timescale's precision. tck starts at a
  // random phase.
  initial begin
    #0;
    for (longint edge_count = 1; ; edge_count++) begin
      #(edge_count * clk_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    #0;
    #(tck_phase_ns);
    forever begin
      #(TCK_NS / 2.0);
      tck = ~tck;
    end
  end

  // Failures
  int failures = 0;

  function automatic void fail_check(string kind, string message);
    $display("FAIL at %0.3f ns: %s: %s", $realtime, kind, message);
    failures++;
  endfunction

  // Status at the end of each run, from the controller's outputs
  // Run 0 stands for the state after reset.
  localparam int MAX_RUNS = 4096;
  logic [9:0] end_word [MAX_RUNS];
  realtime    end_time [MAX_RUNS];
  int         runs_started = 0;
  int         runs_ended = 0;

  initial begin
    end_word[0] = '0;
    end_time[0] = 0.0;
  end

  logic running_last = 1'b0;

  always @(negedge clk) begin
    if (rst_n && running === 1'b1 && !running_last) begin
      runs_started++;
    end
    if (rst_n && running === 1'b0 && running_last) begin
      runs_ended++;
      end_word[runs_ended] = {fail_vector, refused, fail, done, running};
      end_time[runs_ended] = $realtime;
    end
    running_last = running;
  end

  // Rule
  // A capture with DONE 1 shows the FAIL bits of the run whose end it
  // shows: the current run once a capture has shown it running, the one
  // before until then. A capture with RUNNING 0 after one that showed the
  // current run running shows that run's end: DONE 1 and its FAIL bits.
  int  captures = 0;
  int  done_captures = 0;
  int  after_captures = 0;
  bit  seen_running = 1'b0;
  realtime oldest_stale = 0.0;

  function automatic void check_capture(int run, logic [15:0] captured, realtime capture_time);
    int shown;
    logic [9:0] word;
    captures++;
    shown = seen_running ? run : run - 1;
    if (captured[DONE]) begin
      done_captures++;
      if (shown > runs_ended) begin
        fail_check(MIXED, $sformatf("run %0d: capture 0x%04h shows DONE 1 before the run has ended", run, captured));
      end else begin
        word = end_word[shown];
        if (captured[FAIL] !== word[2] || captured[10:5] !== word[9:4]) begin
          fail_check(MIXED, $sformatf({"run %0d: capture 0x%04h shows DONE 1 with FAIL %0b and partition FAIL %06b, ",
            "run %0d ended with FAIL %0b and partition FAIL %06b"}, run, captured, captured[FAIL], captured[10:5],
            shown, word[2], word[9:4]));
        end
      end
    end
    if (seen_running && !captured[RUNNING]) begin
      after_captures++;
      word = end_word[run];
      if (run > runs_ended) begin
        fail_check(MIXED, $sformatf("run %0d: capture 0x%04h shows RUNNING 0 before the run has ended", run, captured));
      end else if (captured[DONE] !== 1'b1 || captured[FAIL] !== word[2] || captured[10:5] !== word[9:4]) begin
        fail_check(MIXED, $sformatf({"run %0d: capture 0x%04h shows RUNNING 0 with DONE %0b, FAIL %0b and partition ",
          "FAIL %06b, the run ended with FAIL %0b and partition FAIL %06b"}, run, captured, captured[DONE],
          captured[FAIL], captured[10:5], word[2], word[9:4]));
      end
    end
    if (captured[RUNNING] && run <= runs_started) begin
      seen_running = 1'b1;
    end

    // How long after the run's end a capture still showed it running
    if (run <= runs_ended && captured[RUNNING] && capture_time > end_time[run]) begin
      if (capture_time - end_time[run] > oldest_stale) begin
        oldest_stale = capture_time - end_time[run];
      end
    end
  endfunction

  // Runs
  // Every run fails in at least one partition. Its length is drawn over
  // more than one poll loop (20 tck cycles), so the end of the run falls in
  // every phase of the loop, and is long enough for a poll to see it run.
  task automatic plan_run();
    int length;
    int shortest;
    int spread;
    logic [5:0] failing;
    shortest = int'(1000.0 / clk_ns);
    spread = int'(800.0 / clk_ns);
    length = shortest + $urandom_range(0, spread);
    failing = $urandom_range(1, 63);
    for (int p = 0; p < 6; p++) begin
      u_partitions.drop_cycles[p] = $urandom_range(2, 4);
      u_partitions.run_cycles[p] = length + $urandom_range(0, 3);
      u_partitions.fail_cycles[p] = $urandom_range(5, length - 1);
    end
    u_partitions.run_fail = failing;
    u_partitions.check_cycles = $urandom_range(4, 40);
  endtask

  // Odd runs start from the TAP, even ones from APB with START held at its
  // level. Polls run back to back, Update-DR straight into Select-DR-Scan.
  task automatic one_run(int run);
    logic [15:0] captured;
    logic [15:0] start_level;
    int polls;
    int after;
    bit tap;
    tap = run % 2 == 1;
    plan_run();
    seen_running = 1'b0;
    if (tap) begin
      start_level = 16'h0001;
      u_tester.shift_mbist(16'h0000, captured);
      check_capture(run, captured, u_tester.capture_time);
      u_tester.to_update();
      u_tester.leave_update(1'b1);
      u_tester.shift_mbist(start_level, captured);
      check_capture(run, captured, u_tester.capture_time);
      u_tester.to_update();
      u_tester.leave_update(1'b1);
    end else begin
      start_level = {15'd0, tap_start};
      fork
        begin
          repeat ($urandom_range(1, 600)) @(negedge clk);
          apb_start = 1'b1;
          @(negedge clk);
          apb_start = 1'b0;
        end
      join_none
    end
    polls = 0;
    after = -1;
    while (after < POLLS_AFTER && polls < POLL_LIMIT) begin
      u_tester.shift_mbist(start_level, captured);
      check_capture(run, captured, u_tester.capture_time);
      u_tester.to_update();
      u_tester.leave_update(1'b1);
      polls++;
      if (after >= 0) begin
        after++;
      end else if (seen_running && captured[DONE] && !captured[RUNNING]) begin
        after = 0;
      end
      if (captured[START_BIT] !== start_level[0]) begin
        fail_check("capture", $sformatf("run %0d: START captured as %0b, held at %0b", run, captured[START_BIT],
          start_level[0]));
      end
    end
    if (polls >= POLL_LIMIT) begin
      fail_check("run", $sformatf("run %0d: no capture showed its end after %0d polls", run, polls));
    end
    wait fork;
  endtask

  // Sequence
  initial begin
    logic [3:0] ir_captured;
    #0;
    process::self().srandom(seed);
    $display("seed %0d, %0d runs, clk %0.1f ps, tck %0.1f ns from %0.3f ns", seed, runs, clk_ps, TCK_NS, tck_phase_ns);
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    u_tester.reset_port();
    u_tester.load_ir(4'h8, ir_captured);
    if (ir_captured[1:0] !== 2'b01) begin
      fail_check("capture", $sformatf("instruction register captured %04b", ir_captured));
    end

    for (int run = 1; run <= runs && run < MAX_RUNS; run++) begin
      one_run(run);
      if (runs_started != run || runs_ended != run) begin
        fail_check("run", $sformatf("run %0d: %0d runs started and %0d ended", run, runs_started, runs_ended));
        break;
      end
    end

    $display("totals: %0d runs, %0d captures, %0d with DONE 1, %0d with RUNNING 0 after the run was seen, %0d failures",
      runs_ended, captures, done_captures, after_captures, failures);
    $display("totals: status synchronizer bits changed %0d times, %0d of them one edge early or late",
      u_tap.u_status_sync.changes, u_tap.u_status_sync.moved);
    $display("lag: the latest capture that still showed a run running came %0.1f ns (%0.2f tck cycles) after its end",
      oldest_stale, oldest_stale / TCK_NS);
    if (done_captures < runs || after_captures < runs) begin
      fail_check("coverage", "fewer captures after the runs' ends than runs");
    end
    if (failures == 0) begin
      $display("CAPTURE BENCH PASS");
    end else begin
      $error("CAPTURE bench failed");
      $display("CAPTURE BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    fail_check("watchdog", "not finished after 20 ms");
    $display("CAPTURE BENCH FAIL");
    $finish;
  end

endmodule
