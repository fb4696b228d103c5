// Memory BIST of the engine, started and read over APB and the TAP
module bist_gates_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CAMERAS = 6;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 2;
  localparam int APB_SETTLE_CYCLES = 2;

  localparam int APB_WAIT_LIMIT = 200;
  localparam int POLL_LIMIT = 400;

  localparam logic [13:0] ENGINE_ID = 14'h3000;
  localparam logic [13:0] MBIST_CTRL = 14'h3018;
  localparam logic [13:0] MBIST_STATUS = 14'h301C;
  localparam logic [13:0] PART_CTRL = 14'h400;
  localparam logic [13:0] PART_STATUS = 14'h404;
  localparam logic [31:0] ENGINE_ID_VALUE = 32'h4245_5630;

  localparam logic [3:0] IR_MBIST = 4'h8;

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

  int failures = 0;
  int unknown_samples = 0;
  int cycle = 0;
  bit apb_armed = 1'b0;
  string order = "core_last";

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("BIST FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // APB outputs stay known from the end of the APB reset on
  always @(negedge pclk) begin
    if (apb_armed && ($isunknown(pready) || $isunknown(pslverr) || (pready === 1'b1 && $isunknown(prdata)))) begin
      unknown_samples++;
      fail($sformatf("pready %b, pslverr %b, prdata %h", pready, pslverr, prdata));
    end
  end

  // APB transfer; error is 1 for PSLVERR and X for a transfer that never ended
  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(posedge pclk);
    #1.0;
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    error = 1'bx;
    read_data = 'x;
    while (waits < APB_WAIT_LIMIT) begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      waits++;
    end
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    if (waits == APB_WAIT_LIMIT) begin
      fail($sformatf("APB transfer to 0x%04h not ended after %0d pclk cycles", address, waits));
    end
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%04h ended with PSLVERR %b", address, error));
    end
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%08h to 0x%04h ended with PSLVERR %b", data, address, error));
    end
  endtask

  function automatic logic [13:0] part_address(input int camera, input logic [13:0] offset);
    return 14'(camera * 14'h800) + offset;
  endfunction

  // TAP: TMS and TDI change after the falling edge, TDO is read at the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    #1.0;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // From Run-Test/Idle through one IR or DR scan and back
  task automatic tap_scan(input bit instruction, input int length, input logic [15:0] data_in,
                          output logic [15:0] data_out);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction) begin
      tap_step(1'b1, 1'b0, bit_out);
    end
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Power-on, in the same two orders as the reset check
  task automatic power_on();
    fork
      begin
        if (order == "core_last") begin
          wait (presetn === 1'b1);
        end else begin
          repeat (CORE_RESET_CYCLES) @(posedge clk);
        end
        @(posedge clk);
        #0.185;
        rst_n = 1'b1;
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
      end
    join
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    logic error;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_transfer(1'b0, ENGINE_ID, 32'h0, data, error);
      if (error === 1'b0) begin
        if (data !== ENGINE_ID_VALUE) begin
          fail($sformatf("engine ID reads 0x%08h", data));
        end
        return;
      end
    end
    fail("every read of the engine ID ended with PSLVERR");
  endtask

  initial begin
    logic [31:0] data;
    logic [15:0] tap_status;
    int polls;
    int start_cycle;

    void'($value$plusargs("order=%s", order));
    if (order != "minimum" && order != "core_last") begin
      $error("unknown reset order %s", order);
      $finish;
    end
    $assertoff(0, dut);
    power_on();
    $asserton(0, dut);
    wait_core_ready();

    // Every partition disabled and drained after reset
    for (int n = 0; n < CAMERAS; n++) begin
      apb_read(part_address(n, PART_CTRL), data);
      if (data !== 32'h0) begin
        fail($sformatf("partition %0d CTRL reads 0x%08h after reset", n, data));
      end
      apb_read(part_address(n, PART_STATUS), data);
      if (data !== 32'h1) begin
        fail($sformatf("partition %0d STATUS reads 0x%08h after reset, expected DRAINED only", n, data));
      end
    end
    apb_read(MBIST_STATUS, data);
    if (data !== 32'h0) begin
      fail($sformatf("MBIST_STATUS reads 0x%08h after reset", data));
    end

    // Start from APB and poll until done
    start_cycle = cycle;
    apb_write(MBIST_CTRL, 32'h1);
    polls = 0;
    do begin
      apb_read(MBIST_STATUS, data);
      polls++;
    end while (data[1] !== 1'b1 && polls < POLL_LIMIT);
    $display("BIST MBIST_STATUS 0x%08h after %0d polls, %0d clk cycles from the start", data, polls,
             cycle - start_cycle);
    if (data[1] !== 1'b1) begin
      fail($sformatf("BIST not done after %0d polls", polls));
    end else if (data !== 32'h2) begin
      fail($sformatf("MBIST_STATUS 0x%08h, expected DONE alone (failing partitions %b)", data, data[13:8]));
    end

    for (int n = 0; n < CAMERAS; n++) begin
      apb_read(part_address(n, PART_STATUS), data);
      $display("BIST partition %0d STATUS 0x%08h", n, data);
      if (data[10:8] !== 3'b010) begin
        fail($sformatf("partition %0d STATUS 0x%08h after BIST, expected MBIST_DONE without MBIST_FAIL", n, data));
      end
    end

    // The same result through the TAP
    tap_step(1'b0, 1'b0, tap_status[0]);
    tap_scan(1'b1, 4, {12'h0, IR_MBIST}, tap_status);
    tap_scan(1'b0, 16, 16'h0, tap_status);
    $display("BIST TAP MBIST register 0x%04h", tap_status);
    if (tap_status !== 16'h0004) begin
      fail($sformatf("TAP MBIST register 0x%04h, expected DONE alone", tap_status));
    end

    $display("BIST %0d unknown APB samples, %0d failures", unknown_samples, failures);
    if (failures != 0) begin
      $error("BIST check failed");
      $display("BIST BENCH FAIL");
    end else begin
      $display("BIST BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $error("watchdog: run not finished after 200 us");
    $display("BIST BENCH FAIL");
    $finish;
  end

endmodule
