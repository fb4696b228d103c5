// Core reset stretch at clk 666.7 ps, and the APB side's view of the core reset at pclk 10 ns
module reset_stretch_tb;
  import sync_model_pkg::*;

  timeunit 1ns;
  timeprecision 10fs;

  localparam realtime CLK_PERIOD = 0.6667;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int STRETCH_CYCLES = 2;
  localparam int PHASES = 32;
  localparam int CASES = 8;

  // Core reset minimum: the 16 cycles at the pin, less the cycle that the
  // synchronizer can lose, plus the stretch
  localparam int MINIMUM_CYCLES = RESET_CYCLES - 1 + STRETCH_CYCLES;

  // PSLVERR window after rst_n rises: blocked is raised by the sixth clk edge,
  // and three pclk edges each way and a clk part under one pclk period follow
  localparam realtime LAST_REFUSAL = 6 * CLK_PERIOD + 6 * PCLK_PERIOD - RESET_CYCLES * CLK_PERIOD;
  localparam realtime LAST_REFUSAL_END = LAST_REFUSAL + PCLK_PERIOD;
  localparam realtime SETTLE = 120.0;

  // Clocks
  logic    clk = 1'b0;
  logic    pclk = 1'b0;
  realtime pclk_target;
  bit      pclk_realign = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // The low phase before pclk_target is stretched so that a rising edge lands there
  initial begin
    #3.1;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      if (pclk_realign) begin
        #(pclk_target - $realtime);
        pclk_realign = 1'b0;
      end else begin
        #(PCLK_PERIOD / 2);
      end
    end
  end

  // Reset control and the bridge, as the top connects them
  logic        rst_n = 1'b0;
  logic [5:0]  part_rst_n;
  logic        top_rst_n;
  logic        port_enable;
  logic        record_enable;

  logic        presetn = 1'b0;
  logic [13:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        access_valid;
  logic [13:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        response_valid;
  logic [31:0] response_rdata;

  // The script defines RECORD_ENABLE when the reset control has that output
  bev_reset_ctrl u_reset_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .part_rst_n    (part_rst_n),
    .top_rst_n     (top_rst_n),
`ifdef RECORD_ENABLE
    .record_enable (record_enable),
`endif
    .port_enable   (port_enable)
  );

  bev_apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .clk            (clk),
    .rst_n          (top_rst_n),
    .access_valid   (access_valid),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (1'b0)
  );

  // Register file stand-in: answers every access in the next cycle with its address
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= access_valid;
    end
    response_rdata <= 32'(access_addr);
  end

  // APB master
  // Back-to-back reads, each logged with the pclk edge that first samples its
  // access phase, the edge that ends it and its answer.
  localparam int LOG_SIZE = 4096;

  realtime     transfer_first [LOG_SIZE];
  realtime     transfer_end [LOG_SIZE];
  bit          transfer_error [LOG_SIZE];
  bit          transfer_data_wrong [LOG_SIZE];
  int          transfers = 0;
  bit          sampled = 1'b0;
  realtime     first_sample;

  always @(posedge pclk) begin
    if (!presetn) begin
      psel <= 1'b0;
      penable <= 1'b0;
      sampled = 1'b0;
    end else if (psel && penable) begin
      if (!sampled) begin
        first_sample = $realtime;
        sampled = 1'b1;
      end
      if (pready) begin
        transfer_first[transfers % LOG_SIZE] = first_sample;
        transfer_end[transfers % LOG_SIZE] = $realtime;
        transfer_error[transfers % LOG_SIZE] = pslverr;
        transfer_data_wrong[transfers % LOG_SIZE] = !pslverr && prdata != 32'(paddr);
        transfers++;
        sampled = 1'b0;
        penable <= 1'b0;
        paddr <= paddr + 14'd4;
      end
    end else if (psel) begin
      penable <= 1'b1;
    end else begin
      psel <= 1'b1;
    end
  end

  // Reset monitor
  // Edges count from the change of rst_n, the first clk edge after it being 1.
  // Signals 0 to 5 are part_rst_n, 6 is top_rst_n and 7 port_enable.
  localparam int TOP = 6;
  localparam int ENABLE = 7;

  realtime    last_edge;
  int         edges_after_fall = 0;
  int         edges_after_rise = 0;
  logic [7:0] watched;
  logic [7:0] watched_before = '0;
  realtime    fall_time [8];
  realtime    rise_time [8];
  int         fall_edge [8];
  int         rise_edge [8];
  bit         blocked_seen_rose = 1'b0;

  assign watched = {port_enable, top_rst_n, part_rst_n};

  always @(posedge clk) begin
    last_edge = $realtime;
    edges_after_fall++;
    edges_after_rise++;
  end

  always @(negedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (watched[i] !== watched_before[i]) begin
        if (!watched[i]) begin
          fall_time[i] = last_edge;
          fall_edge[i] = edges_after_fall;
        end else begin
          rise_time[i] = last_edge;
          rise_edge[i] = edges_after_rise;
        end
      end
    end
    watched_before = watched;
  end

  // record_enable is the same register as port_enable, for the record port
  int record_enable_differences = 0;

`ifdef RECORD_ENABLE
  always @(negedge clk) begin
    if (record_enable !== port_enable) begin
      record_enable_differences++;
    end
  end
`endif

  // The APB side samples the core reset when its copy of blocked rises
  always @(posedge u_apb_bridge.blocked_seen) begin
    blocked_seen_rose = 1'b1;
  end

  // Checks
  int      failures = 0;
  int      trials = 0;
  int      part_minimum [PHASES];
  int      top_minimum [PHASES];
  int      part_maximum [PHASES];
  int      shortest = 1000;
  realtime latest_refusal_end = -1000.0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL at %0.3f ns: %s", $realtime, message);
      end
    end
  endtask

  function automatic int cycles_of(input realtime length);
    return int'(length / CLK_PERIOD);
  endfunction

  // One trial: rst_n low for exactly 16 cycles from a given phase of clk, with a
  // pclk edge at a given offset from the rise
  task automatic trial(input int fall_edges, input int rise_edges, input int phase, input realtime pclk_offset);
    realtime fall;
    realtime rise;
    realtime start;
    int      next_edge;
    int      part_cycles;
    int      top_cycles;
    int      refusals;
    realtime refusal_end;
    string   label;

    // Synchronizers and clocks for this trial
    reset_fall_edges = fall_edges;
    reset_rise_edges = rise_edges;
    start = $realtime;
    next_edge = int'((start + 30.0) / CLK_PERIOD) + 1;
    fall = (next_edge + 0.5) * CLK_PERIOD + (phase + 0.5) * CLK_PERIOD / PHASES;
    rise = fall + RESET_CYCLES * CLK_PERIOD;
    pclk_target = rise + pclk_offset;
    while (pclk_target > start + 31.0) begin
      pclk_target -= PCLK_PERIOD;
    end
    pclk_realign = 1'b1;

    // Reset at the minimum length
    #(fall - $realtime);
    blocked_seen_rose = 1'b0;
    rst_n = 1'b0;
    edges_after_fall = 0;
    #(rise - $realtime);
    rst_n = 1'b1;
    edges_after_rise = 0;
    #(SETTLE);

    label = $sformatf("phase %0d (%0.1f ps), synchronizer at %0d edges to fall and %0d to rise, others at %0d",
                      phase, (phase + 0.5) * CLK_PERIOD * 1000.0 / PHASES, fall_edges, rise_edges, other_edges);

    // Lengths in clk cycles and ns
    for (int i = 0; i < 8; i++) begin
      check(fall_time[i] > fall && rise_time[i] > rise,
            $sformatf("%s did not fall and rise, %s",
                      (i == TOP) ? "top_rst_n" : (i == ENABLE) ? "port_enable" : $sformatf("part_rst_n[%0d]", i), label));
    end
    for (int i = 0; i < 6; i++) begin
      part_cycles = cycles_of(rise_time[i] - fall_time[i]);
      check(part_cycles >= MINIMUM_CYCLES,
            $sformatf("part_rst_n[%0d] low %0d cycles (%0.3f ns), less than %0d, %s", i, part_cycles,
                      rise_time[i] - fall_time[i], MINIMUM_CYCLES, label));
    end
    part_cycles = cycles_of(rise_time[0] - fall_time[0]);
    top_cycles = cycles_of(rise_time[TOP] - fall_time[TOP]);
    check(top_cycles >= MINIMUM_CYCLES,
          $sformatf("top_rst_n low %0d cycles (%0.3f ns), less than %0d, %s", top_cycles,
                    rise_time[TOP] - fall_time[TOP], MINIMUM_CYCLES, label));

    // Edges: assertion as in 1.x, release two cycles later
    for (int i = 0; i < 6; i++) begin
      check(fall_edge[i] == fall_edges + 1 && rise_edge[i] == rise_edges + STRETCH_CYCLES + 1,
            $sformatf("part_rst_n[%0d] fell at edge %0d and rose at edge %0d, not %0d and %0d, %s", i,
                      fall_edge[i], rise_edge[i], fall_edges + 1,
                      rise_edges + STRETCH_CYCLES + 1, label));
    end
    check(fall_edge[TOP] == fall_edges + 2 && rise_edge[TOP] == rise_edges + STRETCH_CYCLES + 2,
          $sformatf("top_rst_n fell at edge %0d and rose at edge %0d, not %0d and %0d, %s", fall_edge[TOP],
                    rise_edge[TOP], fall_edges + 2, rise_edges + STRETCH_CYCLES + 2, label));
    check(fall_edge[ENABLE] == fall_edges + 1 && rise_edge[ENABLE] == rise_edges + STRETCH_CYCLES + 3,
          $sformatf("port_enable fell at edge %0d and rose at edge %0d, not %0d and %0d, %s", fall_edge[ENABLE],
                    rise_edge[ENABLE], fall_edges + 1, rise_edges + STRETCH_CYCLES + 3, label));

    // APB side: it samples the core reset, refuses no access after the window,
    // and serves every access that it does not refuse with its own data
    refusals = 0;
    refusal_end = -1000.0;
    for (int index = (transfers > LOG_SIZE) ? transfers - LOG_SIZE : 0; index < transfers; index++) begin
      if (transfer_end[index % LOG_SIZE] > fall) begin
        if (transfer_error[index % LOG_SIZE]) begin
          refusals++;
          refusal_end = transfer_end[index % LOG_SIZE] - rise;
        end
        check(!(transfer_error[index % LOG_SIZE] && transfer_first[index % LOG_SIZE] >= rise + LAST_REFUSAL),
              $sformatf("an access first sampled %0.3f ns after rst_n rose ended with PSLVERR, %s",
                        transfer_first[index % LOG_SIZE] - rise, label));
        check(!transfer_data_wrong[index % LOG_SIZE], $sformatf("an access was served with wrong data, %s", label));
      end
    end
    check(blocked_seen_rose, $sformatf("the APB side did not sample the core reset, %s", label));
    check(refusal_end < LAST_REFUSAL_END,
          $sformatf("the last PSLVERR ended %0.3f ns after rst_n rose, not within %0.3f ns, %s", refusal_end,
                    LAST_REFUSAL_END, label));

    $display("trial %0d, %s, pclk edge %0.2f ns after the rise: part_rst_n low %0d cycles (%0.3f ns), top_rst_n low %0d cycles (%0.3f ns), %s",
             trials, label, pclk_offset, part_cycles, rise_time[0] - fall_time[0], top_cycles,
             rise_time[TOP] - fall_time[TOP],
             (refusals == 0) ? "no PSLVERR" : $sformatf("%0d PSLVERR, the last ending %0.3f ns after the rise", refusals, refusal_end));

    part_minimum[phase] = (part_cycles < part_minimum[phase]) ? part_cycles : part_minimum[phase];
    part_maximum[phase] = (part_cycles > part_maximum[phase]) ? part_cycles : part_maximum[phase];
    top_minimum[phase] = (top_cycles < top_minimum[phase]) ? top_cycles : top_minimum[phase];
    shortest = (part_cycles < shortest) ? part_cycles : shortest;
    shortest = (top_cycles < shortest) ? top_cycles : shortest;
    latest_refusal_end = (refusal_end > latest_refusal_end) ? refusal_end : latest_refusal_end;
    trials++;
  endtask

  // Sequence
  // Every case of the core reset synchronizer (2 or 3 edges to each change) and
  // of the others, at every phase, with the pclk offset stepping through 10 ns.
  initial begin
    for (int phase = 0; phase < PHASES; phase++) begin
      part_minimum[phase] = 1000;
      part_maximum[phase] = 0;
      top_minimum[phase] = 1000;
    end
    repeat (6) @(posedge pclk);
    presetn = 1'b1;
    repeat (30) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    #200.0;

    for (int index = 0; index < CASES; index++) begin
      other_edges = 2 + index / 4;
      for (int phase = 0; phase < PHASES; phase++) begin
        trial(2 + index % 2, 2 + (index / 2) % 2, phase, 0.25 + ((7 * phase + 3 * index) % 10) * 1.0);
      end
    end

    $display("phase  offset (ps)  part_rst_n low (cycles)  shortest (ns)  top_rst_n shortest (cycles)");
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("%5d  %11.1f  %23s  %13.3f  %27d", phase, (phase + 0.5) * CLK_PERIOD * 1000.0 / PHASES,
               $sformatf("%0d to %0d", part_minimum[phase], part_maximum[phase]), part_minimum[phase] * CLK_PERIOD,
               top_minimum[phase]);
    end
    $display("shortest core reset %0d cycles (%0.3f ns), minimum %0d cycles (%0.3f ns), pclk period %0.1f ns",
             shortest, shortest * CLK_PERIOD, MINIMUM_CYCLES, MINIMUM_CYCLES * CLK_PERIOD, PCLK_PERIOD);
    $display("last PSLVERR ended %0.3f ns after rst_n rose, limit %0.3f ns", latest_refusal_end, LAST_REFUSAL_END);
`ifdef RECORD_ENABLE
    check(record_enable_differences == 0, $sformatf("record_enable differed from port_enable in %0d cycles",
                                                    record_enable_differences));
`else
    check(1'b0, "the reset control has no record_enable");
`endif
    $display("%0d trials at %0d phases, %0d failures", trials, PHASES, failures);
    if (failures == 0 && trials == CASES * PHASES) begin
      $display("RESET STRETCH BENCH PASS");
    end else begin
      $display("RESET STRETCH BENCH FAIL");
    end
    $finish;
  end

endmodule
