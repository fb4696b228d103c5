// Power-on and reset check of the APB bridge: the core takes no access that no APB transfer made
module power_on_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Minimum reset lengths at the specification's clocks, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 2;

  // An access that starts this many pclk cycles after the later release is served
  localparam int APB_SETTLE_CYCLES = 4;

  // The last PSLVERR of a core reset comes within this many pclk cycles of the later release
  localparam int APB_REFUSAL_CYCLES = 5;

  // PREADY can still rise at this many pclk edges after presetn falls, and the
  // APB side is still in reset at this many edges after presetn rises
  localparam int APB_RUN_ON_EDGES = 3;
  localparam int APB_RESET_EXIT_EDGES = 2;

  // The core side can still take a request at this many clk edges after presetn falls
  localparam int CORE_TAKE_EDGES = 3;

  localparam realtime CLK_HIGH_NS = 0.370;
  localparam realtime CLK_LOW_NS = 0.371;
  localparam realtime CLK_NS = CLK_HIGH_NS + CLK_LOW_NS;

  // The core reset reaches the bridge four clk edges after rst_n falls
  localparam int ARM_CYCLES = 8;

  // pclk starts this many clk cycles after rst_n rises when it starts late
  localparam int PCLK_DELAY_CYCLES = 20;

  localparam int APB_WAIT_LIMIT = 200;

  // Engine and partition registers
  localparam logic [13:0] ENGINE_ID = 14'h3000;
  localparam logic [13:0] ENGINE_STATUS = 14'h3004;
  localparam logic [13:0] IRQ_STATUS = 14'h3008;
  localparam logic [13:0] IRQ_ENABLE = 14'h300C;
  localparam logic [13:0] BAD_DEST_COUNT = 14'h3010;
  localparam logic [13:0] LENGTH_ERROR_COUNT = 14'h3014;
  localparam logic [13:0] MBIST_CTRL = 14'h3018;
  localparam logic [13:0] MBIST_STATUS = 14'h301C;
  localparam logic [13:0] PART_CTRL = 14'h400;
  localparam logic [13:0] PART_STATUS = 14'h404;
  localparam logic [13:0] PART_ID = 14'h41C;
  localparam logic [31:0] ENGINE_ID_VALUE = 32'h4245_5630;
  localparam logic [31:0] PARTITION_ID_VALUE = 32'h4245_5650;
  localparam int CAMERAS = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic s_col_tvalid = 1'b0;
  logic s_col_tready;
  logic [255:0] s_col_tdata = '0;
  logic s_col_tlast = 1'b0;
  logic [2:0] s_col_tdest = '0;
  logic [6:0] s_col_tuser = '0;
  logic [5:0] s_col_free;

  logic m_rec_tvalid;
  logic m_rec_tready = 1'b1;
  logic [255:0] m_rec_tdata;
  logic m_rec_tlast;
  logic [2:0] m_rec_tid;
  logic [13:0] m_rec_tuser;

  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [13:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic shift_clk0 = 1'b0;
  logic shift_clk1 = 1'b0;
  logic shift_clk2 = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bev_pool dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_col_tvalid (s_col_tvalid),
    .s_col_tready (s_col_tready),
    .s_col_tdata  (s_col_tdata),
    .s_col_tlast  (s_col_tlast),
    .s_col_tdest  (s_col_tdest),
    .s_col_tuser  (s_col_tuser),
    .s_col_free   (s_col_free),
    .m_rec_tvalid (m_rec_tvalid),
    .m_rec_tready (m_rec_tready),
    .m_rec_tdata  (m_rec_tdata),
    .m_rec_tlast  (m_rec_tlast),
    .m_rec_tid    (m_rec_tid),
    .m_rec_tuser  (m_rec_tuser),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .shift_clk0   (shift_clk0),
    .shift_clk1   (shift_clk1),
    .shift_clk2   (shift_clk2),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings
  string order = "core_first";
  string pclk_start = "late";
  string apb_start = "random";
  string sweep = "none";
  int pclk_period_ps = 10000;
  int core_lag_ps = 0;
  int events = 0;
  realtime pclk_ns;
  int core_reset_cycles;

  // Clocks: clk from time 0, pclk from time 0 or once the core has left reset, tck from 9 ns
  bit pclk_run = 1'b0;

  initial begin
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  initial begin
    wait (pclk_run);
    forever begin
      #(pclk_ns / 2.0);
      pclk = 1'b1;
      #(pclk_ns / 2.0);
      pclk = 1'b0;
    end
  end

  initial begin
    #9.0;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // Reporting
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("POWERON FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("POWERON %0.3f ns: %s", $realtime, message);
  endfunction

  // Register model: the engine's IRQ_ENABLE and each partition's CTRL, as the core's accesses leave them
  logic [31:0] irq_enable_model = '0;
  logic [31:0] ctrl_model [CAMERAS];

  function automatic void reset_model();
    irq_enable_model = '0;
    for (int n = 0; n < CAMERAS; n++) begin
      ctrl_model[n] = '0;
    end
  endfunction

  function automatic logic [13:0] part_address(input int n, input logic [13:0] offset);
    return 14'(n * 14'h800) + offset;
  endfunction

  function automatic logic [31:0] model_value(input logic [13:0] address);
    if (address == ENGINE_ID) begin
      return ENGINE_ID_VALUE;
    end
    if (address == IRQ_ENABLE) begin
      return irq_enable_model;
    end
    for (int n = 0; n < CAMERAS; n++) begin
      if (address == part_address(n, PART_CTRL)) begin
        return ctrl_model[n];
      end
    end
    return 'x;
  endfunction

  function automatic void model_write(input logic [13:0] address, input logic [31:0] data);
    if (address == IRQ_ENABLE) begin
      irq_enable_model = {30'h0, data[1:0]};
    end
    for (int n = 0; n < CAMERAS; n++) begin
      if (address == part_address(n, PART_CTRL)) begin
        ctrl_model[n] = {31'h0, data[0]};
      end
    end
  endfunction

  // Core reset as the APB side sees it
  // It ends at the rise of rst_n, or at the rise of presetn where presetn
  // was still low then, and every PSLVERR that it causes is timed from there.
  bit core_down = 1'b1;
  bit core_waits_for_presetn = 1'b0;
  bit released_by_presetn = 1'b0;
  realtime bridge_release_ns = 0.0;
  int refusals_in_reset = 0;
  int refusals_after_release [2] = '{0, 0};
  real latest_refusal_cycles [2] = '{-99.0, -99.0};
  real latest_refused_start_cycles [2] = '{-99.0, -99.0};

  always @(negedge rst_n) begin
    core_down = 1'b1;
    core_waits_for_presetn = 1'b0;
  end

  always @(posedge rst_n) begin
    reset_model();
    if (presetn === 1'b1) begin
      core_down = 1'b0;
      released_by_presetn = 1'b0;
      bridge_release_ns = $realtime;
    end else begin
      core_waits_for_presetn = 1'b1;
    end
  end

  // presetn edges, and the clk and pclk edges since
  int presetn_falls = 0;
  realtime presetn_rise_ns = 0.0;
  int clk_edges_since_fall = 0;
  realtime first_pclk_rise_ns = -1.0;

  always @(posedge presetn) begin
    presetn_rise_ns = $realtime;
    if (core_waits_for_presetn) begin
      core_waits_for_presetn = 1'b0;
      core_down = 1'b0;
      released_by_presetn = 1'b1;
      bridge_release_ns = $realtime;
    end
  end

  always @(posedge clk) begin
    clk_edges_since_fall++;
  end

  // Transfers that the bench made, and the accesses that the core took
  typedef struct {
    bit write;
    logic [13:0] address;
    logic [31:0] data;
    bit taken;
    bit abandoned;
    realtime abandoned_ns;
    logic [31:0] expected;
  } transfer_t;

  transfer_t transfers [$];
  int abandoned_transfers [$];
  bit transfer_open = 1'b0;
  int accesses = 0;
  int abandoned_requests = 0;
  int abandoned_taken_early = 0;
  realtime setup_ns = 0.0;
  bit monitor_armed = 1'b0;

  function automatic string access_text(input bit write, input logic [13:0] address, input logic [31:0] data);
    return $sformatf("%s 0x%04h, data 0x%08h", write ? "write" : "read", address, data);
  endfunction

  function automatic bit same_access(input int index, input bit write, input logic [13:0] address,
                                     input logic [31:0] data);
    return write === transfers[index].write && address === transfers[index].address
           && (!write || data === transfers[index].data);
  endfunction

  // A taken write changes the model, and a taken read gets its expected data
  function automatic void take(input int index);
    transfers[index].taken = 1'b1;
    if (transfers[index].write) begin
      model_write(transfers[index].address, transfers[index].data);
    end else begin
      transfers[index].expected = model_value(transfers[index].address);
    end
  endfunction

  // access_valid is a one-cycle pulse that comes with its fields, so we sample it mid-cycle
  always @(negedge clk) begin
    if (monitor_armed && dut.u_apb_bridge.access_valid !== 1'b0) begin
      logic write;
      logic [13:0] address;
      logic [31:0] data;
      int abandoned;
      write = dut.u_apb_bridge.access_write;
      address = dut.u_apb_bridge.access_addr;
      data = dut.u_apb_bridge.access_wdata;
      accesses++;

      // An abandoned request is matched by its fields, unless the current transfer has the same ones
      abandoned = -1;
      if (transfers.size() == 0 || transfers[$].taken || transfers[$].abandoned
          || !same_access(transfers.size() - 1, write, address, data)) begin
        foreach (abandoned_transfers[i]) begin
          if (!transfers[abandoned_transfers[i]].taken
              && same_access(abandoned_transfers[i], write, address, data)) begin
            abandoned = abandoned_transfers[i];
          end
        end
      end

      if (dut.u_apb_bridge.access_valid !== 1'b1) begin
        fail($sformatf("access_valid is %b", dut.u_apb_bridge.access_valid));
      end else if (abandoned >= 0) begin
        if (presetn_rise_ns > transfers[abandoned].abandoned_ns) begin
          fail($sformatf("request (%s) abandoned at %0.3f ns taken after presetn rose",
                         access_text(write, address, data), transfers[abandoned].abandoned_ns));
        end else if (clk_edges_since_fall > CORE_TAKE_EDGES) begin
          fail($sformatf("request (%s) abandoned at %0.3f ns taken at clk edge %0d after presetn fell",
                         access_text(write, address, data), transfers[abandoned].abandoned_ns, clk_edges_since_fall));
        end else begin
          abandoned_taken_early++;
        end
        take(abandoned);
      end else if (transfers.size() == 0) begin
        fail($sformatf("core access (%s) before any APB transfer", access_text(write, address, data)));
      end else if (transfers[$].taken) begin
        fail($sformatf("second core access (%s) for one APB transfer", access_text(write, address, data)));
      end else if (!same_access(transfers.size() - 1, write, address, data)) begin
        fail($sformatf("core access (%s) differs from the APB transfer (%s)", access_text(write, address, data),
                       access_text(transfers[$].write, transfers[$].address, transfers[$].data)));
      end
      if (abandoned < 0 && transfers.size() != 0) begin
        if (!transfers[$].taken && same_access(transfers.size() - 1, write, address, data)) begin
          take(transfers.size() - 1);
        end
        transfers[$].taken = 1'b1;
      end
    end
  end

  // Phase of the transfer under way, from the bus and the bridge
  localparam int PHASES = 7;
  string phase_names [PHASES] = '{"idle", "setup", "access", "raised", "taken", "acknowledged", "drain"};
  int presetn_phases [PHASES] = '{default: 0};
  int core_phases [PHASES] = '{default: 0};

  function automatic int transfer_phase();
    if (transfer_open) begin
      if (dut.u_apb_bridge.req !== 1'b1) begin
        return 2;
      end
      if (!transfers[$].taken) begin
        return 3;
      end
      return dut.u_apb_bridge.ack === 1'b1 ? 5 : 4;
    end
    if (psel === 1'b1 && penable === 1'b0) begin
      return 1;
    end
    return dut.u_apb_bridge.apb_state == dut.u_apb_bridge.APB_DRAIN ? 6 : 0;
  endfunction

  function automatic string phase_counts(input int counts [PHASES]);
    string text = "";
    for (int p = 0; p < PHASES; p++) begin
      text = {text, $sformatf("%s%s %0d", p == 0 ? "" : ", ", phase_names[p], counts[p])};
    end
    return text;
  endfunction

  // A transfer under way when presetn falls is abandoned, unless the core has taken it
  always @(negedge presetn) begin
    presetn_falls++;
    clk_edges_since_fall = 0;
    presetn_phases[transfer_phase()]++;
    if (transfer_open && !transfers[$].taken) begin
      transfers[$].abandoned = 1'b1;
      transfers[$].abandoned_ns = $realtime;
      abandoned_transfers.push_back(transfers.size() - 1);
      abandoned_requests++;
    end
  end

  always @(negedge rst_n) begin
    core_phases[transfer_phase()]++;
  end

  // Requests that the APB side raises after presetn has fallen
  int requests_after_fall = 0;

  always @(posedge dut.u_apb_bridge.req) begin
    if (presetn === 1'b0 && presetn_falls != 0) begin
      requests_after_fall++;
    end
  end

  // PREADY around presetn
  // Each pclk edge records whether presetn was low at it, how many edges
  // have passed since presetn changed, and the core reset as the APB side
  // sees it. PREADY is judged mid-cycle, and an answer is timed by its edge.
  realtime edge_ns = 0.0;
  bit edge_core_down = 1'b1;
  bit edge_released_by_presetn = 1'b0;
  realtime edge_release_ns = 0.0;
  int presetn_low_edges = 0;
  int presetn_high_edges = 0;
  bit edge_in_presetn = 1'b1;
  int run_on_readies = 0;

  always @(posedge pclk) begin
    if (first_pclk_rise_ns < 0.0) begin
      first_pclk_rise_ns = $realtime;
    end
    edge_ns = $realtime;
    edge_core_down = core_down;
    edge_released_by_presetn = released_by_presetn;
    edge_release_ns = bridge_release_ns;
    edge_in_presetn = presetn !== 1'b1;
    if (edge_in_presetn) begin
      presetn_low_edges++;
      presetn_high_edges = 0;
    end else begin
      presetn_high_edges++;
    end
  end

  always @(negedge presetn) begin
    presetn_low_edges = 0;
  end

  always @(negedge pclk) begin
    if (pready === 1'b1) begin
      if (edge_in_presetn && presetn_low_edges > APB_RUN_ON_EDGES) begin
        fail($sformatf("PREADY at pclk edge %0d after presetn fell", presetn_low_edges));
      end else if (!edge_in_presetn && presetn_high_edges <= APB_RESET_EXIT_EDGES) begin
        fail($sformatf("PREADY at pclk edge %0d after presetn rose", presetn_high_edges));
      end else if (edge_in_presetn && presetn_falls != 0) begin
        run_on_readies++;
      end
    end
  end

  // APB master
  // It drives a quarter period after the rising edge and samples PREADY
  // mid-cycle. presetn resets it too: the bus goes idle at once or at the
  // next drive time, and a PREADY after presetn has fallen is ignored.
  bit drop_at_once = 1'b1;

  task automatic idle_bus();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  endtask

  always @(negedge presetn) begin
    if (!drop_at_once) begin
      @(posedge pclk);
      #(pclk_ns / 4.0);
    end
    idle_bus();
  end

  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output bit answered,
                            output logic [31:0] expected);
    transfer_t transfer;
    int falls = presetn_falls;
    int index;
    int waits = 0;
    realtime started_ns;
    realtime ready_ns;
    realtime release_ns;
    bit core_was_down;
    bit by_presetn;
    read_data = 'x;
    error = 1'b1;
    answered = 1'b0;
    expected = 'x;

    // Setup and access phases
    @(posedge pclk);
    #(pclk_ns / 4.0);
    if (presetn !== 1'b1 || presetn_falls != falls) begin
      return;
    end
    started_ns = $realtime;
    setup_ns = started_ns;
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    @(posedge pclk);
    #(pclk_ns / 4.0);
    if (presetn !== 1'b1 || presetn_falls != falls) begin
      return;
    end
    penable = 1'b1;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.taken = 1'b0;
    transfer.abandoned = 1'b0;
    transfer.abandoned_ns = 0.0;
    transfer.expected = 'x;
    transfers.push_back(transfer);
    index = transfers.size() - 1;
    transfer_open = 1'b1;

    // Wait states
    forever begin
      @(negedge pclk);
      if (presetn_falls != falls) begin
        break;
      end
      if (pready === 1'b1) begin
        answered = 1'b1;
        ready_ns = edge_ns;
        core_was_down = edge_core_down;
        release_ns = edge_release_ns;
        by_presetn = edge_released_by_presetn;
        read_data = prdata;
        error = pslverr;
        break;
      end
      if (pready !== 1'b0) begin
        fail($sformatf("pready is %b during a transfer to 0x%04h", pready, address));
      end
      waits++;
      if (waits == APB_WAIT_LIMIT) begin
        fail($sformatf("transfer to 0x%04h not ended after %0d pclk cycles", address, waits));
        break;
      end
    end
    transfer_open = 1'b0;
    if (!answered) begin
      return;
    end
    @(posedge pclk);
    #(pclk_ns / 4.0);
    if (presetn_falls == falls) begin
      idle_bus();
    end

    if (error === 1'b0 && !transfers[index].taken) begin
      fail($sformatf("transfer to 0x%04h answered without a core access", address));
    end
    if (error !== 1'b0 && error !== 1'b1) begin
      fail($sformatf("pslverr is %b at the end of a transfer to 0x%04h", error, address));
    end
    expected = transfers[index].expected;

    // A PSLVERR after the core reset is timed from its release
    if (error === 1'b1 && core_was_down) begin
      refusals_in_reset++;
    end else if (error === 1'b1) begin
      real after;
      real start;
      after = (ready_ns - release_ns) / pclk_ns;
      start = (started_ns - release_ns) / pclk_ns;
      refusals_after_release[by_presetn]++;
      if (after > latest_refusal_cycles[by_presetn]) begin
        latest_refusal_cycles[by_presetn] = after;
      end
      if (start > latest_refused_start_cycles[by_presetn]) begin
        latest_refused_start_cycles[by_presetn] = start;
      end
      if (after > APB_REFUSAL_CYCLES) begin
        fail($sformatf("PSLVERR of a transfer to 0x%04h at %0.2f pclk cycles after the core's release by %s",
                       address, after, by_presetn ? "presetn" : "rst_n"));
      end
      if (start > APB_SETTLE_CYCLES) begin
        fail($sformatf({"transfer to 0x%04h that started %0.2f pclk cycles after the core's release by %s",
                        " ended with PSLVERR"}, address, start, by_presetn ? "presetn" : "rst_n"));
      end
    end
  endtask

  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    bit answered;
    logic [31:0] expected;
    apb_access(write, address, data, read_data, error, answered, expected);
    if (!answered) begin
      fail($sformatf("transfer to 0x%04h abandoned", address));
    end
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data, input string what);
    logic [31:0] read_data;
    logic error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: write of 0x%08h to 0x%04h ended with PSLVERR", what, data, address));
    end
  endtask

  task automatic apb_check(input logic [13:0] address, input logic [31:0] expected, input string what);
    logic [31:0] read_data;
    logic error;
    apb_transfer(1'b0, address, 32'h0, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: read of 0x%04h ended with PSLVERR", what, address));
    end else if (read_data !== expected) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, read_data, expected));
    end
  endtask

  // First accesses after the later release: PSLVERR with PRDATA 0 until the
  // core side is ready, then the ID. apb_access times the PSLVERR answers.
  task automatic first_accesses(input bit refusals, input string when);
    logic [31:0] read_data;
    logic error;
    int attempts = 0;
    do begin
      apb_transfer(1'b0, ENGINE_ID, 32'h0, read_data, error);
      attempts++;
      if (error === 1'b1 && read_data !== 32'h0) begin
        fail($sformatf("PSLVERR with PRDATA 0x%08h %s", read_data, when));
      end
      if (error === 1'b1 && !refusals) begin
        fail($sformatf("read of the engine ID that started %0.1f pclk cycles %s ended with PSLVERR",
                       (setup_ns - presetn_rise_ns) / pclk_ns, when));
      end
    end while (error === 1'b1 && attempts < 20);
    if (error === 1'b0 && read_data !== ENGINE_ID_VALUE) begin
      fail($sformatf("engine ID reads 0x%08h %s", read_data, when));
    end
    note($sformatf("engine ID served at read %0d %s", attempts, when));
  endtask

  // Every register that has a reset value, against the model, or only the
  // writable ones and the engine ID
  task automatic check_registers(input bit every, input string when);
    apb_check(ENGINE_ID, ENGINE_ID_VALUE, {"engine ID ", when});
    apb_check(IRQ_ENABLE, irq_enable_model, {"IRQ_ENABLE ", when});
    if (every) begin
      apb_check(ENGINE_STATUS, 32'h3F, {"engine STATUS ", when});
      apb_check(IRQ_STATUS, 32'h0, {"IRQ_STATUS ", when});
      apb_check(BAD_DEST_COUNT, 32'h0, {"BAD_DEST_COUNT ", when});
      apb_check(LENGTH_ERROR_COUNT, 32'h0, {"LENGTH_ERROR_COUNT ", when});
      apb_check(MBIST_CTRL, 32'h0, {"MBIST_CTRL ", when});
      apb_check(MBIST_STATUS, 32'h0, {"MBIST_STATUS ", when});
    end
    for (int n = 0; n < CAMERAS; n++) begin
      apb_check(part_address(n, PART_CTRL), ctrl_model[n], $sformatf("partition %0d CTRL %s", n, when));
      if (every) begin
        apb_check(part_address(n, PART_STATUS), {30'h0, ctrl_model[n][0], 1'b1},
                  $sformatf("partition %0d STATUS %s", n, when));
        for (logic [13:0] offset = 14'h408; offset <= 14'h418; offset += 14'h4) begin
          apb_check(part_address(n, offset), 32'h0, $sformatf("partition %0d counter 0x%03h %s", n, offset, when));
        end
        apb_check(part_address(n, PART_ID), PARTITION_ID_VALUE, $sformatf("partition %0d ID %s", n, when));
      end
    end
  endtask

  // Power-on state of the APB side
  // The request flop is high with a write of its own and the flush flag is
  // low. The presetn synchronizer holds ones, so presetn acts at the third
  // pclk edge. blocked_seen starts high with a low sample behind it, so the
  // core side drops blocked and then sees it answered at the first edge,
  // which APB_DRAIN lets pass without loading new fields. Every value is
  // released again at once, and the design runs on from it.
  logic [13:0] forced_address;
  logic [31:0] forced_data;

  task automatic force_apb_side();
    forced_address = pclk_period_ps > 10000 ? part_address(2, PART_CTRL) : IRQ_ENABLE;
    forced_data = pclk_period_ps > 10000 ? 32'h1 : 32'h3;
    note($sformatf("APB side starts with a request for a write of 0x%08h to 0x%04h", forced_data, forced_address));
    force dut.u_apb_bridge.apb_state = dut.u_apb_bridge.APB_DRAIN;
    force dut.u_apb_bridge.req = 1'b1;
    force dut.u_apb_bridge.flush = 1'b0;
    force dut.u_apb_bridge.pready = 1'b0;
    force dut.u_apb_bridge.pslverr = 1'b0;
    force dut.u_apb_bridge.hold_addr = forced_address;
    force dut.u_apb_bridge.hold_write = 1'b1;
    force dut.u_apb_bridge.hold_wdata = forced_data;
    force dut.u_apb_bridge.u_preset_sync.meta = 1'b1;
    force dut.u_apb_bridge.u_preset_sync.q = 1'b1;
    force dut.u_apb_bridge.u_ack_sync.meta = 3'b000;
    force dut.u_apb_bridge.u_ack_sync.q = 3'b001;
    #0.001;
    release dut.u_apb_bridge.apb_state;
    release dut.u_apb_bridge.req;
    release dut.u_apb_bridge.flush;
    release dut.u_apb_bridge.pready;
    release dut.u_apb_bridge.pslverr;
    release dut.u_apb_bridge.hold_addr;
    release dut.u_apb_bridge.hold_write;
    release dut.u_apb_bridge.hold_wdata;
    release dut.u_apb_bridge.u_preset_sync.meta;
    release dut.u_apb_bridge.u_preset_sync.q;
    release dut.u_apb_bridge.u_ack_sync.meta;
    release dut.u_apb_bridge.u_ack_sync.q;
  endtask

  // Power-on: rst_n and presetn low from time 0, each held at least its
  // minimum length with its clock running, released in the order asked
  realtime core_release_ns = 0.0;
  realtime apb_release_ns = 0.0;

  task automatic power_on();
    bit core_released = 1'b0;
    bit apb_released = 1'b0;
    if (pclk_start == "early") begin
      pclk_run = 1'b1;
    end
    fork
      begin
        repeat (ARM_CYCLES) @(posedge clk);
        monitor_armed = 1'b1;
      end
      begin
        repeat (core_reset_cycles) @(posedge clk);
        if (order == "apb_first") begin
          wait (apb_released);
          if (core_lag_ps != 0) begin
            #(core_lag_ps / 1000.0);
          end else begin
            repeat (4) @(posedge clk);
            #(CLK_HIGH_NS / 2.0);
          end
        end else begin
          #(CLK_HIGH_NS / 2.0);
        end
        rst_n = 1'b1;
        core_release_ns = $realtime;
        core_released = 1'b1;
      end
      begin
        if (pclk_start == "late") begin
          if (order == "core_first") begin
            wait (core_released);
            repeat (PCLK_DELAY_CYCLES) @(posedge clk);
          end else begin
            repeat (core_reset_cycles + PCLK_DELAY_CYCLES) @(posedge clk);
          end
          #0.1;
          pclk_run = 1'b1;
        end
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        if (order == "core_first" && !core_released) begin
          wait (core_released);
          @(posedge pclk);
        end
        #(pclk_ns / 4.0);
        presetn = 1'b1;
        apb_release_ns = $realtime;
        apb_released = 1'b1;
      end
      begin
        repeat (TAP_RESET_CYCLES) @(negedge tck);
        #1.0;
        trst_n = 1'b1;
      end
    join
    note($sformatf("rst_n released at %0.3f ns, presetn at %0.3f ns", core_release_ns, apb_release_ns));
  endtask

  // A reset of one domain alone, for its minimum length
  task automatic core_reset_alone();
    @(posedge clk);
    #(CLK_HIGH_NS / 2.0);
    rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge clk);
    #(CLK_HIGH_NS / 2.0);
    rst_n = 1'b1;
    core_release_ns = $realtime;
    reset_model();
  endtask

  task automatic apb_reset_alone();
    @(posedge pclk);
    #(pclk_ns / 4.0);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #(pclk_ns / 4.0);
    presetn = 1'b1;
    apb_release_ns = $realtime;
  endtask

  // Sweeps
  // Event i puts its reset at a fraction of a transfer taken from a
  // golden-ratio sequence, so that every phase of a transfer and of clk
  // against pclk is met. Two events in five fall near the first edge of the
  // access phase (1.75 pclk cycles after the setup), from 0.3 pclk cycles
  // before it to 6 clk cycles after, where the request is raised, crosses and
  // is taken. A reset edge is kept 2% of a period off the pclk edges, where
  // the bench and the synchronizer would race.
  function automatic real sweep_fraction(input int i, input real step);
    real position = i * step;
    return position - $floor(position);
  endfunction

  function automatic realtime sweep_offset(input int i, input real first, input real span);
    real fraction = sweep_fraction(i, 0.6180339887);
    if (i % 5 >= 3) begin
      return 1.45 * pclk_ns + fraction * (0.3 * pclk_ns + 6.0 * CLK_NS);
    end
    return (first + span * fraction) * pclk_ns;
  endfunction

  function automatic realtime off_pclk_edge(input realtime at_ns);
    real position = (at_ns - first_pclk_rise_ns) / pclk_ns;
    real phase = position - $floor(position);
    if (phase < 0.02 || phase > 0.98) begin
      return at_ns + 0.05 * pclk_ns;
    end
    return at_ns;
  endfunction

  // Traffic of reads and writes with their own data, to the engine and to every partition
  task automatic traffic_access(input int n, output bit write, output logic [13:0] address,
                                output logic [31:0] data);
    write = n % 2 == 0;
    address = n % 4 < 2 ? IRQ_ENABLE : part_address(n / 4 % CAMERAS, PART_CTRL);
    data = {16'(n), 14'h0, 2'(n / 2)};
  endtask

  function automatic void check_read(input bit write, input logic [13:0] address, input logic [31:0] read_data,
                                     input logic [31:0] expected, input string when);
    if (!write && expected !== 'x && read_data !== expected) begin
      fail($sformatf("0x%04h reads 0x%08h %s, expected 0x%08h", address, read_data, when, expected));
    end
  endfunction

  // presetn alone in mid-traffic
  // A served read goes ahead, then presetn falls from the idle cycle before
  // the next transfer to past its end, and stays low for its minimum length
  // or longer. The first access after presetn rises starts in the next cycle
  // and must be served, and a write is then read back.
  task automatic presetn_sweep();
    for (int i = 0; i < events; i++) begin
      bit write;
      logic [13:0] address;
      logic [31:0] data;
      logic [31:0] read_data;
      logic [31:0] expected;
      logic error;
      bit answered;
      realtime fall_ns;
      realtime low_ns;
      traffic_access(i, write, address, data);
      drop_at_once = i / 4 % 2 == 0;
      low_ns = (APB_RESET_CYCLES + (i % 3 == 2 ? 2.5 : 0.0)) * pclk_ns;

      apb_access(1'b0, ENGINE_ID, 32'h0, read_data, error, answered, expected);
      if (!answered || error !== 1'b0 || read_data !== ENGINE_ID_VALUE) begin
        fail($sformatf("read of the engine ID ahead of presetn event %0d: answered %b, PSLVERR %b, data 0x%08h",
                       i, answered, error, read_data));
      end
      fall_ns = off_pclk_edge($realtime + pclk_ns + sweep_offset(i, -0.9, 10.4));
      fork
        begin
          apb_access(write, address, data, read_data, error, answered, expected);
          if (answered && error === 1'b0) begin
            check_read(write, address, read_data, expected, "before presetn");
          end
        end
        begin
          #(fall_ns - $realtime);
          presetn = 1'b0;
          #(low_ns);
          presetn = 1'b1;
        end
      join

      apb_access(1'b0, ENGINE_ID, 32'h0, read_data, error, answered, expected);
      if (!answered || error !== 1'b0 || read_data !== ENGINE_ID_VALUE) begin
        fail($sformatf("first read after presetn event %0d: answered %b, PSLVERR %b, data 0x%08h",
                       i, answered, error, read_data));
      end
      if (write) begin
        apb_access(1'b0, address, 32'h0, read_data, error, answered, expected);
        check_read(1'b0, address, read_data, expected, "after presetn");
      end
    end
    drop_at_once = 1'b1;
  endtask

  // rst_n in mid-traffic, alone or with presetn
  // Traffic runs throughout, with an idle gap after every fifth transfer,
  // and each event starts at a fraction of a transfer after one has started.
  // rst_n alone lasts its minimum length or up to a clk cycle more. With
  // presetn, both fall together and either rst_n rises first, as at a
  // power-on that releases the core first, or presetn does and the traffic
  // meets the core still in reset.
  int setups = 0;

  always @(posedge psel) begin
    setups++;
  end

  task automatic core_reset_sweep();
    bit stop = 1'b0;
    int served = 0;
    realtime core_min_ns = core_reset_cycles * CLK_NS;
    fork
      begin
        int n = 0;
        while (!stop) begin
          bit write;
          logic [13:0] address;
          logic [31:0] data;
          logic [31:0] read_data;
          logic [31:0] expected;
          logic error;
          bit answered;
          wait (presetn === 1'b1);
          traffic_access(n, write, address, data);
          apb_access(write, address, data, read_data, error, answered, expected);
          if (answered && error === 1'b0) begin
            served++;
            check_read(write, address, read_data, expected, "in traffic");
          end
          n++;
          if (n % 5 == 0) begin
            #(3 * pclk_ns);
          end
        end
      end
      begin
        for (int i = 0; i < events; i++) begin
          int seen;
          int served_before;
          realtime core_low_ns;
          realtime apb_low_ns;
          real spread;
          seen = setups;
          wait (setups != seen);
          drop_at_once = i / 3 % 2 == 0;
          #(off_pclk_edge($realtime + sweep_offset(i, 0.0, 9.0)) - $realtime);
          apb_low_ns = APB_RESET_CYCLES * pclk_ns;
          spread = sweep_fraction(i, 0.7548776662);
          case (i % 3)
            0: begin
              rst_n = 1'b0;
              #(core_min_ns + spread * CLK_NS);
              rst_n = 1'b1;
            end
            1: begin
              core_low_ns = apb_low_ns - (0.1 + 2.9 * spread) * pclk_ns;
              if (core_low_ns < core_min_ns) begin
                core_low_ns = core_min_ns;
              end
              rst_n = 1'b0;
              presetn = 1'b0;
              #(core_low_ns);
              rst_n = 1'b1;
              #(apb_low_ns - core_low_ns);
              presetn = 1'b1;
            end
            default: begin
              core_low_ns = apb_low_ns + (0.1 + 6.0 * spread) * pclk_ns;
              rst_n = 1'b0;
              presetn = 1'b0;
              #(apb_low_ns);
              presetn = 1'b1;
              #(core_low_ns - apb_low_ns);
              rst_n = 1'b1;
            end
          endcase
          #((APB_REFUSAL_CYCLES + 1) * pclk_ns);
          served_before = served;
          wait (served != served_before);
        end
        stop = 1'b1;
      end
    join
    drop_at_once = 1'b1;
  endtask

  // A sweep that missed a phase, or never met the case that a check is for, fails
  task automatic check_coverage();
    int phases [PHASES];
    if (sweep == "presetn") begin
      phases = presetn_phases;
    end else begin
      phases = core_phases;
    end
    note($sformatf("%s fell in these phases: %s", sweep, phase_counts(phases)));
    for (int p = 0; p < PHASES; p++) begin
      if (phases[p] == 0) begin
        fail($sformatf("no %s event in the %s phase", sweep, phase_names[p]));
      end
    end
    if (sweep == "presetn") begin
      note($sformatf("%0d requests abandoned untaken, %0d of them taken before presetn acted", abandoned_requests,
                     abandoned_taken_early));
      note($sformatf("%0d requests raised and %0d PREADY after presetn fell", requests_after_fall, run_on_readies));
      if (requests_after_fall == 0) begin
        fail("no request raised after presetn fell");
      end
      if (run_on_readies == 0) begin
        fail("no PREADY after presetn fell");
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (refusals_after_release[r] == 0) begin
          fail($sformatf("no PSLVERR after a release by %s", r == 0 ? "rst_n" : "presetn"));
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("pclk_start=%s", pclk_start));
    void'($value$plusargs("apb_start=%s", apb_start));
    void'($value$plusargs("pclk_ps=%d", pclk_period_ps));
    void'($value$plusargs("core_lag_ps=%d", core_lag_ps));
    void'($value$plusargs("sweep=%s", sweep));
    void'($value$plusargs("events=%d", events));
    if (!(order inside {"core_first", "apb_first"}) || !(pclk_start inside {"early", "late"})
        || !(apb_start inside {"forced", "random"}) || !(sweep inside {"none", "presetn", "rst_n"})
        || pclk_period_ps < 10000 || core_lag_ps < 0 || (core_lag_ps != 0 && order != "apb_first")
        || (sweep != "none" && events <= 0)) begin
      $error("%s", $sformatf({"unknown settings: order %s, pclk_start %s, apb_start %s, pclk_ps %0d, core_lag_ps %0d,",
                             " sweep %s, events %0d"}, order, pclk_start, apb_start, pclk_period_ps, core_lag_ps,
                             sweep, events));
      $display("POWERON BENCH FAIL");
      $finish;
    end
    pclk_ns = pclk_period_ps / 1000.0;

    // A slower pclk needs rst_n for one pclk period plus two clk cycles
    core_reset_cycles = CORE_RESET_CYCLES;
    while (core_reset_cycles * CLK_NS < pclk_ns + 2 * CLK_NS) begin
      core_reset_cycles++;
    end
    note($sformatf("order %s, pclk %0.1f ns starting %s, APB side %s, rst_n %0d clk cycles", order, pclk_ns,
                   pclk_start, apb_start, core_reset_cycles));
    reset_model();

    // The design's assertions wait for the core reset, whose disable condition is unknown before it.
    // With a core lag the reads start as soon as presetn rises, while the core is still in reset.
    $assertoff(0, dut);
    fork
      begin
        if (apb_start == "forced") begin
          force_apb_side();
        end
      end
      power_on();
      begin
        if (core_lag_ps != 0) begin
          wait (presetn === 1'b1);
          first_accesses(1'b1, "after power-on");
        end
      end
    join
    $asserton(0, dut);
    if (core_lag_ps == 0) begin
      first_accesses(1'b1, "after power-on");
    end

    if (sweep == "none") begin
      check_registers(1'b1, "after power-on");

      // Values that only a core reset clears
      irq_enable_model = 32'h2;
      ctrl_model[4] = 32'h1;
      apb_write(IRQ_ENABLE, irq_enable_model, "before presetn alone");
      apb_write(part_address(4, PART_CTRL), ctrl_model[4], "before presetn alone");
      apb_reset_alone();
      first_accesses(1'b0, "after presetn alone");
      check_registers(1'b0, "after presetn alone");

      core_reset_alone();
      first_accesses(1'b1, "after rst_n alone");
      check_registers(1'b0, "after rst_n alone");
    end else begin
      if (sweep == "presetn") begin
        presetn_sweep();
      end else begin
        core_reset_sweep();
      end
      check_coverage();
      check_registers(1'b0, "after the sweep");
    end

    for (int r = 0; r < 2; r++) begin
      if (refusals_after_release[r] != 0) begin
        note($sformatf("%0d PSLVERR after a release by %s, the last at %0.2f pclk cycles, latest start %0.2f",
                       refusals_after_release[r], r == 0 ? "rst_n" : "presetn", latest_refusal_cycles[r],
                       latest_refused_start_cycles[r]));
      end
    end
    note($sformatf("%0d APB transfers, %0d core accesses, %0d PSLVERR in core reset, %0d failures", transfers.size(),
                   accesses, refusals_in_reset, failures));
    if (failures != 0 || transfers.size() == 0) begin
      $error("power-on check failed");
      $display("POWERON BENCH FAIL");
    end else begin
      $display("POWERON BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $error("watchdog: run not finished after 200 us");
    $display("POWERON BENCH FAIL");
    $finish;
  end

endmodule
