// REFUSED of the BIST controller when a TAP start and an APB start meet, read in MBIST_STATUS and in the TAP's capture
module refused_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime TCK_NS = 20.0;
  localparam int CORE_RESET_CYCLES = 16;

  // A settled capture comes this many tck cycles after the change that it
  // must show, well past the synchronizer's two cycles
  localparam int SETTLE_TCK = 8;

  localparam int ANSWER_LIMIT = 64;
  localparam int POLL_LIMIT = 400;
  localparam int START_LIMIT = 20000;

  // Runs last 1,500 to 3,000 clk cycles, long enough for captures while BIST runs
  localparam int RUN_SHORTEST = 1500;
  localparam int RUN_LONGEST = 3000;

  // MBIST_STATUS and the MBIST data register
  localparam int RUNNING = 0;
  localparam int DONE = 1;
  localparam int FAIL = 2;
  localparam int REFUSED = 3;
  localparam logic [15:0] START = 16'h0001;
  localparam logic [15:0] START_LOW = 16'h0000;

  // The item's own message, which the fault target looks for
  localparam string REFUSED_LOST = "refused start lost";

  real     clk_ps;
  realtime clk_ns;
  realtime tck_phase_ns;
  int      seed;
  string   test;
  int      gap_first;
  int      gap_last;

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
    if (!$value$plusargs("test=%s", test)) begin
      test = "single";
    end
    if (!$value$plusargs("gap_first=%d", gap_first)) begin
      gap_first = 1;
    end
    if (!$value$plusargs("gap_last=%d", gap_last)) begin
      gap_last = 32;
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

  // MBIST_STATUS as the register file reads it
  function automatic logic [31:0] mbist_status();
    return {18'd0, fail_vector, 4'd0, refused, fail, done, running};
  endfunction

  // Monitors
  int answers = 0;
  bit last_answer_refused;
  int runs_started = 0;
  int during_captures = 0;

  // Time of the last change of the status word
  realtime status_change_time = 0.0;
  logic [9:0] status_last = '0;

  always @(posedge clk) begin
    if ({fail_vector, refused, fail, done, running} !== status_last) begin
      status_change_time = $realtime;
    end
    status_last <= {fail_vector, refused, fail, done, running};
    if (apb_answer === 1'b1) begin
      answers++;
      last_answer_refused = apb_refused;
    end
    if (mbist_start === 1'b1) begin
      runs_started++;
    end
  end

  // A register read: a wrong REFUSED alone is the item's own failure
  function automatic void check_status(string when, logic [31:0] expected);
    logic [31:0] value;
    value = mbist_status();
    if (value !== expected) begin
      if ((value ^ expected) === (32'd1 << REFUSED) && expected[REFUSED]) begin
        fail_check(REFUSED_LOST, $sformatf("MBIST_STATUS 0x%0h %s, expected 0x%0h", value, when, expected));
      end else begin
        fail_check("status", $sformatf("MBIST_STATUS 0x%0h %s, expected 0x%0h", value, when, expected));
      end
    end
  endfunction

  // The MBIST data register for a status word in MBIST_STATUS's layout
  function automatic logic [15:0] capture_of(logic [31:0] status, logic [15:0] start_level);
    return {5'd0, status[13:8], status[3:0], start_level[0]};
  endfunction

  // A TAP capture: a wrong REFUSED alone is the item's own failure
  function automatic void check_capture(string when, logic [15:0] captured, logic [15:0] expected);
    if (captured !== expected) begin
      if ((captured ^ expected) === (16'd1 << (REFUSED + 1)) && expected[REFUSED + 1]) begin
        fail_check(REFUSED_LOST, $sformatf("TAP capture 0x%04h %s, expected 0x%04h", captured, when, expected));
      end else begin
        fail_check("capture", $sformatf("TAP capture 0x%04h %s, expected 0x%04h", captured, when, expected));
      end
    end
  endfunction

  // Run lengths in clk cycles
  // The partitions finish within a few cycles of one another.
  task automatic plan_run(int shortest, int longest);
    int length;
    length = $urandom_range(shortest, longest);
    for (int p = 0; p < 6; p++) begin
      u_partitions.drop_cycles[p] = $urandom_range(2, 4);
      u_partitions.run_cycles[p] = length + $urandom_range(0, 3);
      u_partitions.fail_cycles[p] = 1;
    end
    u_partitions.run_fail = '0;
  endtask

  task automatic plan_check(int cycles, logic [5:0] enabled, logic [5:0] drained, logic [5:0] error);
    u_partitions.check_cycles = cycles;
    u_partitions.next_enabled = enabled;
    u_partitions.next_drained = drained;
    u_partitions.next_error = error;
  endtask

  task automatic wait_check_end(int checks_before);
    wait (u_partitions.checks > checks_before);
    wait (check_request === 1'b0);
    @(negedge clk);
  endtask

  // APB start: one pulse, then its answer
  task automatic apb_start_and_answer(bit expect_refused, string label);
    int count_before;
    count_before = answers;
    @(negedge clk);
    apb_start = 1'b1;
    @(negedge clk);
    apb_start = 1'b0;
    fork
      begin
        wait (answers > count_before);
        @(negedge clk);
      end
      begin
        repeat (u_partitions.check_cycles + ANSWER_LIMIT) @(negedge clk);
      end
    join_any
    disable fork;
    if (answers != count_before + 1) begin
      fail_check("answer", $sformatf("%s: %0d answers to one APB start", label, answers - count_before));
    end else if (last_answer_refused != expect_refused) begin
      fail_check("answer", $sformatf("%s: APB start answered with refused %0b, expected %0b", label,
        last_answer_refused, expect_refused));
    end
  endtask

  // TAP polls from the start of the run, with a check of every settled
  // capture that shows RUNNING, then a settled capture once BIST has ended
  task automatic poll_run(string label, int runs_before, logic [31:0] expected_during, logic [31:0] expected_after,
                          logic [15:0] start_level);
    logic [15:0] captured;
    int polls;
    wait (runs_started > runs_before);
    polls = 0;
    while (!(done === 1'b1 && running === 1'b0) && polls < POLL_LIMIT) begin
      u_tester.scan_mbist(start_level, captured);
      polls++;
      if (captured[RUNNING + 1] === 1'b1 && u_tester.capture_time - status_change_time >= SETTLE_TCK * TCK_NS) begin
        during_captures++;
        check_capture({label, ", while BIST runs"}, captured, capture_of(expected_during, start_level));
      end
    end
    if (polls >= POLL_LIMIT) begin
      fail_check("run", $sformatf("%s: BIST did not end", label));
      return;
    end
    check_status({label, ", after the run"}, expected_after);
    settled_capture({label, ", after the run"}, expected_after, start_level);
  endtask

  // MBIST_STATUS in the first cycle of the run and half way through
  task automatic watch_run(string label, int runs_before, logic [31:0] expected);
    fork
      begin
        wait (runs_started > runs_before && running === 1'b1);
        @(negedge clk);
        check_status({label, ", first cycle of the run"}, expected);
        repeat (u_partitions.run_cycles[0] / 2) @(negedge clk);
        check_status({label, ", half way through the run"}, expected);
      end
      begin
        repeat (START_LIMIT) @(negedge clk);
        fail_check("run", $sformatf("%s: BIST did not start", label));
      end
    join_any
    disable fork;
  endtask

  task automatic settled_capture(string label, logic [31:0] expected, logic [15:0] start_level);
    logic [15:0] captured;
    repeat (SETTLE_TCK) @(posedge tck);
    u_tester.scan_mbist(start_level, captured);
    check_capture(label, captured, capture_of(expected, start_level));
  endtask

  // A TAP start: START low, then high
  task automatic tap_start_scan();
    logic [15:0] captured;
    u_tester.scan_mbist(START_LOW, captured);
    u_tester.scan_mbist(START, captured);
  endtask

  task automatic expect_runs(string label, int count_before, int count);
    if (runs_started - count_before != count) begin
      fail_check("run", $sformatf("%s: %0d BIST runs started, expected %0d", label, runs_started - count_before, count));
    end
  endtask

  // Meet with the TAP start first
  // The APB start reaches the controller in cycle gap of the TAP start's
  // check, counted from the edge after check_request rises, and the check
  // ends in that cycle or up to 7 cycles later.
  task automatic meet_tap_first(int gap);
    string label;
    int count_before;
    int check_cycles;
    check_cycles = gap + $urandom_range(0, 7);
    label = $sformatf("TAP start, APB start in cycle %0d of a %0d-cycle check", gap, check_cycles);
    plan_check(check_cycles, '0, '1, '0);
    plan_run(RUN_SHORTEST, RUN_LONGEST);
    count_before = runs_started;
    fork
      begin
        tap_start_scan();
        poll_run(label, count_before, 32'h9, 32'hA, START);
      end
      begin
        int answers_before;
        @(posedge check_request);
        repeat (gap - 1) @(negedge clk);
        answers_before = answers;
        @(negedge clk);
        apb_start = 1'b1;
        @(negedge clk);
        apb_start = 1'b0;
        repeat (ANSWER_LIMIT) @(negedge clk);
        if (answers != answers_before + 1) begin
          fail_check("answer", $sformatf("%s: %0d answers to the APB start", label, answers - answers_before));
        end else if (!last_answer_refused) begin
          fail_check("answer", $sformatf("%s: the APB start was not refused", label));
        end
      end
      watch_run(label, count_before, 32'h9);
    join
    expect_runs(label, count_before, 1);
  endtask

  // Meet with the APB start first
  // The TAP waits in Pause-DR with START 1 shifted in, and START rises three
  // tck edges after it leaves. The APB start is timed so that its check
  // begins about gap cycles before that edge, and the check lasts at least
  // four cycles more, past the synchronizer.
  int gaps_inside = 0;

  task automatic meet_apb_first(int gap);
    string label;
    int count_before;
    int check_cycles;
    realtime start_edge;
    realtime check_start;
    realtime tap_edge;
    logic [15:0] captured;
    check_cycles = gap + 4 + $urandom_range(0, 7);
    plan_check(check_cycles, '0, '1, '0);
    plan_run(RUN_SHORTEST, RUN_LONGEST);
    count_before = runs_started;
    u_tester.scan_mbist(START_LOW, captured);
    u_tester.shift_mbist(START, captured);
    u_tester.to_pause();
    @(posedge tck);
    start_edge = $realtime + 3 * TCK_NS;
    label = $sformatf("APB start, TAP start about %0d cycles into a %0d-cycle check", gap, check_cycles);
    fork
      begin
        u_tester.pause_to_update();
        u_tester.leave_update(1'b0);
        tap_edge = $realtime;
        poll_run(label, count_before, 32'h9, 32'hA, START);
      end
      begin
        #(start_edge - (gap + 1) * clk_ns - $realtime);
        apb_start_and_answer(1'b0, label);
      end
      begin
        @(posedge check_request);
        check_start = $realtime;
      end
      watch_run(label, count_before, 32'h9);
    join
    // The controller acts on START at the third clk edge after it rises
    if (tap_edge + 3 * clk_ns < check_start + check_cycles * clk_ns) begin
      gaps_inside++;
    end
    $display("%s: START rose %0.1f cycles after check_request", label, (tap_edge - check_start) / clk_ns);
    expect_runs(label, count_before, 1);
  endtask

  // A start that meets no other one, from either port, reads REFUSED 0
  task automatic plain_start(bit from_tap);
    string label;
    int count_before;
    label = from_tap ? "TAP start alone after a meeting" : "APB start alone after a meeting";
    plan_check($urandom_range(4, 40), '0, '1, '0);
    plan_run(RUN_SHORTEST, RUN_LONGEST);
    count_before = runs_started;
    if (from_tap) begin
      fork
        begin
          tap_start_scan();
          poll_run(label, count_before, 32'h1, 32'h2, START);
        end
        watch_run(label, count_before, 32'h1);
      join
    end else begin
      fork
        apb_start_and_answer(1'b0, label);
        watch_run(label, count_before, 32'h1);
        poll_run(label, count_before, 32'h1, 32'h2, START);
      join
    end
    expect_runs(label, count_before, 1);
  endtask

  // Single starts, refused checks and starts during a run
  task automatic single_starts();
    int count_before;
    int checks_before;
    logic [15:0] captured;

    // TAP start refused by an enabled partition
    plan_check(6, 6'b000100, '1, '0);
    count_before = runs_started;
    checks_before = u_partitions.checks;
    tap_start_scan();
    wait_check_end(checks_before);
    check_status("TAP start refused by partition 2 enabled", 32'h8);
    settled_capture("TAP start refused by partition 2 enabled", 32'h8, START);
    expect_runs("TAP start refused", count_before, 0);

    // APB start accepted
    plan_check(9, '0, '1, '0);
    plan_run(RUN_SHORTEST, RUN_LONGEST);
    count_before = runs_started;
    fork
      apb_start_and_answer(1'b0, "APB start accepted");
      watch_run("APB start accepted", count_before, 32'h1);
      poll_run("APB start accepted", count_before, 32'h1, 32'h2, START);
    join
    expect_runs("APB start accepted", count_before, 1);

    // APB start refused by a partition that has not drained; DONE stays
    plan_check(5, '0, 6'b101111, '0);
    count_before = runs_started;
    apb_start_and_answer(1'b1, "APB start refused by partition 4 not drained");
    check_status("APB start refused by partition 4 not drained", 32'hA);
    settled_capture("APB start refused by partition 4 not drained", 32'hA, START);
    expect_runs("APB start refused", count_before, 0);

    // TAP start accepted
    plan_check(7, '0, '1, '0);
    plan_run(RUN_SHORTEST, RUN_LONGEST);
    count_before = runs_started;
    fork
      begin
        tap_start_scan();
        poll_run("TAP start accepted", count_before, 32'h1, 32'h2, START);
      end
      watch_run("TAP start accepted", count_before, 32'h1);
    join
    expect_runs("TAP start accepted", count_before, 1);

    // APB start refused by a configuration error of partition 5
    plan_check(11, '0, '1, 6'b100000);
    count_before = runs_started;
    apb_start_and_answer(1'b1, "APB start refused by an error of partition 5");
    check_status("APB start refused by an error of partition 5", 32'hA);
    settled_capture("APB start refused by an error of partition 5", 32'hA, START);
    expect_runs("APB start refused by an error", count_before, 0);

    // TAP start during a run that APB started; the run outlasts two scans
    plan_check(8, '0, '1, '0);
    plan_run(3 * RUN_LONGEST, 3 * RUN_LONGEST);
    count_before = runs_started;
    u_tester.scan_mbist(START_LOW, captured);
    apb_start_and_answer(1'b0, "APB start, then a TAP start while BIST runs");
    wait (runs_started > count_before && running === 1'b1);
    @(negedge clk);
    check_status("APB start, first cycle of the run", 32'h1);
    u_tester.scan_mbist(START, captured);
    repeat (6) @(negedge clk);
    if (running !== 1'b1) begin
      fail_check("run", "the run ended before the TAP start");
    end
    check_status("TAP start while BIST runs", 32'h9);
    poll_run("TAP start while BIST runs", count_before, 32'h9, 32'hA, START);
    expect_runs("TAP start while BIST runs", count_before, 1);

    // APB start during a run that the TAP started
    plan_check(6, '0, '1, '0);
    plan_run(3 * RUN_LONGEST, 3 * RUN_LONGEST);
    count_before = runs_started;
    tap_start_scan();
    wait (runs_started > count_before && running === 1'b1);
    apb_start_and_answer(1'b1, "APB start while BIST runs");
    check_status("APB start while BIST runs", 32'h9);
    poll_run("APB start while BIST runs", count_before, 32'h9, 32'hA, START);
    expect_runs("APB start while BIST runs", count_before, 1);

    // A last accepted start clears REFUSED
    plan_check(4, '0, '1, '0);
    plan_run(RUN_SHORTEST, RUN_LONGEST);
    count_before = runs_started;
    fork
      apb_start_and_answer(1'b0, "APB start after a refused one");
      watch_run("APB start after a refused one", count_before, 32'h1);
      poll_run("APB start after a refused one", count_before, 32'h1, 32'h2, START);
    join
    expect_runs("APB start after a refused one", count_before, 1);
  endtask

  // Sequence
  initial begin
    logic [3:0] ir_captured;
    int cases;
    #0;
    process::self().srandom(seed);
    $display("test %s, seed %0d, clk %0.1f ps, tck %0.1f ns from %0.3f ns", test, seed, clk_ps, TCK_NS, tck_phase_ns);
    plan_check(8, '0, '1, '0);
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    u_tester.reset_port();
    u_tester.load_ir(4'h8, ir_captured);
    if (ir_captured[1:0] !== 2'b01) begin
      fail_check("capture", $sformatf("instruction register captured %04b", ir_captured));
    end
    check_status("after reset", 32'h0);

    cases = 0;
    case (test)
      "tap_first": begin
        for (int gap = gap_first; gap <= gap_last; gap++) begin
          meet_tap_first(gap);
          plain_start(gap % 2 == 0);
          cases++;
        end
      end
      "apb_first": begin
        for (int gap = gap_first; gap <= gap_last; gap++) begin
          meet_apb_first(gap);
          plain_start(gap % 2 == 1);
          cases++;
        end
        $display("totals: the TAP start reached the controller inside the check in %0d of %0d cases", gaps_inside, cases);
        if (gaps_inside != gap_last - gap_first + 1) begin
          fail_check("sweep", $sformatf("the TAP start came inside the check in %0d of %0d cases", gaps_inside, cases));
        end
      end
      "single": begin
        single_starts();
        cases = 8;
      end
      default: begin
        fail_check("settings", {"unknown test ", test});
      end
    endcase

    $display("totals: %0d cases, %0d BIST runs, %0d APB answers, %0d settled captures while BIST ran, %0d failures",
      cases, runs_started, answers, during_captures, failures);
    if (failures == 0) begin
      $display("REFUSED BENCH PASS");
    end else begin
      $error("REFUSED bench failed");
      $display("REFUSED BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    fail_check("watchdog", "not finished after 5 ms");
    $display("REFUSED BENCH FAIL");
    $finish;
  end

endmodule
