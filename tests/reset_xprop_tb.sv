// Reset check of the engine: no control output is unknown after reset
module reset_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 2;

  // Outputs must be known from this many cycles of their clock after the release
  localparam int CORE_SETTLE_CYCLES = 8;
  localparam int APB_SETTLE_CYCLES = 2;

  localparam int RUN_CYCLES = 400;
  localparam int APB_WAIT_LIMIT = 200;

  localparam logic [13:0] ENGINE_ID = 14'h3000;
  localparam logic [31:0] ENGINE_ID_VALUE = 32'h4245_5630;
  localparam logic [31:0] IDCODE_VALUE = 32'h1BE7_0001;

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

  // Clocks: 740 ps core, 10 ns APB, 20 ns test
  initial begin
    forever begin
      #0.371;
      clk = 1'b1;
      #0.370;
      clk = 1'b0;
    end
  end

  initial begin
    #9.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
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

  // Check state
  int failures = 0;
  int samples = 0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  bit tap_armed = 1'b0;
  bit values_armed = 1'b0;
  string order = "minimum";

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("XPROP FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

`define CHECK_KNOWN(signal) \
    samples++; \
    if ($isunknown(signal)) begin \
      fail($sformatf("%s is %b", `"signal`", signal)); \
    end

  // Core clock outputs, sampled mid-cycle
  // scan_out is left out. Once the chains are stitched it shows the last
  // register of each chain, which in func mode is often a data register
  // without reset.
  always @(negedge clk) begin
    if (core_armed) begin
      `CHECK_KNOWN(s_col_tready)
      `CHECK_KNOWN(s_col_free)
      `CHECK_KNOWN(m_rec_tvalid)
      `CHECK_KNOWN(m_rec_tlast)
      `CHECK_KNOWN(irq)
    end
  end

  // With no column sent, the outputs must also hold their idle values. This
  // is what catches a bad reset in a run from a random two-state start.
  always @(negedge clk) begin
    if (values_armed) begin
      samples++;
      if (s_col_tready !== 1'b1) begin
        fail($sformatf("s_col_tready is %b with no column sent", s_col_tready));
      end
      if (s_col_free !== 6'h3F) begin
        fail($sformatf("s_col_free is %b with every bank empty", s_col_free));
      end
      if (m_rec_tvalid !== 1'b0) begin
        fail($sformatf("m_rec_tvalid is %b with no column sent", m_rec_tvalid));
      end
      if (irq !== 1'b0) begin
        fail($sformatf("irq is %b with every interrupt disabled", irq));
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      `CHECK_KNOWN(pready)
      `CHECK_KNOWN(pslverr)
      if (pready === 1'b1) begin
        `CHECK_KNOWN(prdata)
      end
    end
  end

  always @(posedge tck) begin
    if (tap_armed) begin
      `CHECK_KNOWN(tdo)
    end
  end

  // One APB read, repeated while the core side still refuses it
  task automatic apb_read_id(input string when);
    logic [31:0] data;
    logic error;
    int waits;
    for (int attempt = 0; attempt < 20; attempt++) begin
      @(posedge pclk);
      #1.0;
      paddr = ENGINE_ID;
      pwrite = 1'b0;
      psel = 1'b1;
      @(posedge pclk);
      #1.0;
      penable = 1'b1;
      waits = 0;
      do begin
        @(posedge pclk);
        waits++;
      end while (pready !== 1'b1 && waits < APB_WAIT_LIMIT);
      // PSLVERR belongs to the edge that ends the transfer, like PRDATA
      data = prdata;
      error = pslverr;
      #1.0;
      psel = 1'b0;
      penable = 1'b0;
      if (waits == APB_WAIT_LIMIT) begin
        fail($sformatf("read of the engine ID %s not ended after %0d pclk cycles", when, waits));
        return;
      end
      if (error === 1'b0) begin
        $display("XPROP engine ID 0x%08h %s, at read %0d", data, when, attempt + 1);
        if (data !== ENGINE_ID_VALUE) begin
          fail($sformatf("engine ID reads 0x%08h %s", data, when));
        end
        return;
      end
    end
    fail($sformatf("every read of the engine ID %s ended with PSLVERR", when));
  endtask

  // IDCODE through the TAP: TMS and TDI change after the falling edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    #1.0;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_read_idcode(input string when);
    logic bit_out;
    logic [31:0] captured;
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    $display("XPROP IDCODE 0x%08h %s", captured, when);
    if (captured !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads 0x%08h %s", captured, when));
    end
  endtask

  task automatic traffic(input string when);
    fork
      apb_read_id(when);
      tap_read_idcode(when);
      repeat (RUN_CYCLES) @(posedge clk);
    join
  endtask

  // Core reset alone, for exactly its minimum length
  task automatic core_reset();
    @(posedge clk);
    #0.185;
    values_armed = 1'b0;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.185;
    rst_n = 1'b1;
    repeat (CORE_SETTLE_CYCLES) @(posedge clk);
    values_armed = 1'b1;
  endtask

  task automatic apb_reset();
    @(posedge pclk);
    #1.0;
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
  endtask

  task automatic tap_reset();
    @(negedge tck);
    #1.0;
    trst_n = 1'b0;
    repeat (TAP_RESET_CYCLES) @(negedge tck);
    #1.0;
    trst_n = 1'b1;
  endtask

  // Power-on: every reset is low from time 0, and each is released a quarter
  // cycle after an edge of its own clock. With +order=minimum each lasts its
  // minimum length, so rst_n rises before presetn. With +order=core_last
  // rst_n rises one clk edge after presetn.
  // The design's assertions are off until the core reset has reached every
  // register, because before that their disable condition is itself unknown.
  initial begin
    void'($value$plusargs("order=%s", order));
    if (order != "minimum" && order != "core_last") begin
      $error("unknown reset order %s", order);
      $finish;
    end
    $display("XPROP power-on reset order %s", order);
    $assertoff(0, dut);
    fork
      begin
        if (order == "core_last") begin
          wait (presetn === 1'b1);
          @(posedge clk);
        end else begin
          repeat (CORE_RESET_CYCLES) @(posedge clk);
        end
        #0.185;
        rst_n = 1'b1;
        $asserton(0, dut);
        repeat (CORE_SETTLE_CYCLES) @(posedge clk);
        core_armed = 1'b1;
        values_armed = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1.0;
        presetn = 1'b1;
        repeat (APB_SETTLE_CYCLES) @(posedge pclk);
        apb_armed = 1'b1;
      end
      begin
        repeat (TAP_RESET_CYCLES) @(negedge tck);
        #1.0;
        trst_n = 1'b1;
        tap_armed = 1'b1;
      end
    join
    traffic("after power-on");

    // Each reset alone at its minimum length
    core_reset();
    traffic("after the core reset");
    apb_reset();
    traffic("after the APB reset");
    tap_reset();
    traffic("after the TAP reset");

    $display("XPROP %0d samples checked, %0d failures", samples, failures);
    if (samples == 0 || failures != 0) begin
      $error("reset check failed");
      $display("XPROP BENCH FAIL");
    end else begin
      $display("XPROP BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #40000.0;
    $error("watchdog: run not finished after 40 us");
    $display("XPROP BENCH FAIL");
    $finish;
  end

endmodule
