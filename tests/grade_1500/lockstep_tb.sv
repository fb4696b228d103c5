// Release 1.2's partition and the speed grade's in lockstep on one random stimulus
module lockstep_tb;
  import bev_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLE_LIMIT = 3_000_000;
  localparam int WAIT_LIMIT = 200_000;
  localparam int REPORT_LIMIT = 20;
  localparam int ENTRIES = 128;

  localparam logic [8:0] WORD_CTRL = 9'h100;
  localparam logic [8:0] WORD_STATUS = 9'h101;

  // Column kinds
  localparam int RANDOM = 0;
  localparam int POSITIVE = 1;
  localparam int NEGATIVE = 2;
  localparam int MIXED = 3;
  localparam int SPARSE = 4;
  localparam int EDGES = 5;
  localparam int KINDS = 6;

  // Angle table entries that merge many bins: 0 to 2 sixteen, about ten and all 64 bins a cell
  localparam int ENTRY_SIXTEEN = 0;
  localparam int ENTRY_TEN = 1;
  localparam int ENTRY_ALL = 2;

  typedef struct packed {
    logic         col_tready;
    logic         rec_tvalid;
    logic [255:0] rec_tdata;
    logic         rec_tlast;
    logic [13:0]  rec_tuser;
    logic         col_free;
    logic         cfg_ready;
    logic         cfg_rvalid;
    logic [31:0]  cfg_rdata;
    logic         cfg_error;
    logic [7:0]   scan_out;
  } pins_t;

  // Clock, 666.7 ps
  logic clk = 1'b0;

  initial begin
    forever begin
      #0.333;
      clk = 1'b1;
      #0.334;
      clk = 1'b0;
    end
  end

  // Shared inputs
  logic         rst_n = 1'b0;
  logic         col_tvalid = 1'b0;
  logic [255:0] col_tdata = '0;
  logic         col_tlast = 1'b0;
  logic [6:0]   col_tuser = '0;
  logic         rec_tready = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [8:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         mbist_start = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  // Both partitions
  // The macro models read the partition number from the instance name, so both
  // names begin with u_part0 and both copies get the same stuck cell.
  pins_t release_pins;
  pins_t grade_pins;
  logic  release_done;
  logic  release_fail;
  logic  grade_done;
  logic  grade_fail;

  release_bev_partition u_part0_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .col_tvalid  (col_tvalid),
    .col_tready  (release_pins.col_tready),
    .col_tdata   (col_tdata),
    .col_tlast   (col_tlast),
    .col_tuser   (col_tuser),
    .rec_tvalid  (release_pins.rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (release_pins.rec_tdata),
    .rec_tlast   (release_pins.rec_tlast),
    .rec_tuser   (release_pins.rec_tuser),
    .col_free    (release_pins.col_free),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (release_pins.cfg_ready),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (release_pins.cfg_rvalid),
    .cfg_rdata   (release_pins.cfg_rdata),
    .cfg_error   (release_pins.cfg_error),
    .mbist_start (mbist_start),
    .mbist_done  (release_done),
    .mbist_fail  (release_fail),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (release_pins.scan_out)
  );

  bev_partition u_part0_grade (
    .clk         (clk),
    .rst_n       (rst_n),
    .col_tvalid  (col_tvalid),
    .col_tready  (grade_pins.col_tready),
    .col_tdata   (col_tdata),
    .col_tlast   (col_tlast),
    .col_tuser   (col_tuser),
    .rec_tvalid  (grade_pins.rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (grade_pins.rec_tdata),
    .rec_tlast   (grade_pins.rec_tlast),
    .rec_tuser   (grade_pins.rec_tuser),
    .col_free    (grade_pins.col_free),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (grade_pins.cfg_ready),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (grade_pins.cfg_rvalid),
    .cfg_rdata   (grade_pins.cfg_rdata),
    .cfg_error   (grade_pins.cfg_error),
    .mbist_start (mbist_start),
    .mbist_done  (grade_done),
    .mbist_fail  (grade_fail),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (grade_pins.scan_out)
  );

  // Run settings
  int  seed;
  bit  stuck_cells;
  int  first_columns;
  int  second_columns;
  int  reset_columns;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stuck_cells = $test$plusargs("stuck_cells");
    if (!$value$plusargs("columns=%d", first_columns)) begin
      first_columns = 80;
    end
    second_columns = first_columns / 2;
    reset_columns = first_columns / 2;
  end

  // Comparison
  // Every pin is compared at every edge. mbist_done and mbist_fail of the speed
  // grade rise one cycle after release 1.2's and fall in the same cycle.
  // rec_tdata without rec_tvalid may differ from a core reset until the next
  // beat: the reset opens the run and record clock gates, and run_word then
  // reloads from merge_sum in the speed grade but from the adders in 1.2.
  longint cycle = 0;
  int     mismatches = 0;
  logic   release_done_before = 1'b0;
  logic   release_fail_before = 1'b0;
  int     done_rises = 0;
  int     fail_rises = 0;
  int     grade_done_rises = 0;
  int     grade_fail_rises = 0;
  logic   grade_done_before = 1'b0;
  logic   grade_fail_before = 1'b0;
  bit     idle_data_free = 1'b0;
  int     idle_data_differences = 0;

  function automatic void report_mismatch(input string pin, input logic [255:0] release_value,
                                          input logic [255:0] grade_value);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("mismatch at cycle %0d on %s: release 1.2 %h, speed grade %h", cycle, pin, release_value,
               grade_value);
    end
  endfunction

  function automatic void compare(input string pin, input logic [255:0] release_value, input logic [255:0] grade_value);
    if (release_value !== grade_value) begin
      report_mismatch(pin, release_value, grade_value);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    compare("col_tready", 256'(release_pins.col_tready), 256'(grade_pins.col_tready));
    compare("rec_tvalid", 256'(release_pins.rec_tvalid), 256'(grade_pins.rec_tvalid));
    if (release_pins.rec_tdata !== grade_pins.rec_tdata) begin
      if (idle_data_free && !release_pins.rec_tvalid && !grade_pins.rec_tvalid) begin
        idle_data_differences++;
      end else begin
        report_mismatch("rec_tdata", release_pins.rec_tdata, grade_pins.rec_tdata);
      end
    end
    if (!rst_n) begin
      idle_data_free = 1'b1;
    end else if (release_pins.rec_tvalid) begin
      idle_data_free = 1'b0;
    end
    compare("rec_tlast", 256'(release_pins.rec_tlast), 256'(grade_pins.rec_tlast));
    compare("rec_tuser", 256'(release_pins.rec_tuser), 256'(grade_pins.rec_tuser));
    compare("col_free", 256'(release_pins.col_free), 256'(grade_pins.col_free));
    compare("cfg_ready", 256'(release_pins.cfg_ready), 256'(grade_pins.cfg_ready));
    compare("cfg_rvalid", 256'(release_pins.cfg_rvalid), 256'(grade_pins.cfg_rvalid));
    compare("cfg_rdata", 256'(release_pins.cfg_rdata), 256'(grade_pins.cfg_rdata));
    compare("cfg_error", 256'(release_pins.cfg_error), 256'(grade_pins.cfg_error));
    compare("scan_out", 256'(release_pins.scan_out), 256'(grade_pins.scan_out));
    if (grade_done !== (release_done & release_done_before)) begin
      report_mismatch("mbist_done (one cycle behind)", 256'({release_done_before, release_done}), 256'(grade_done));
    end
    if (grade_fail !== (release_fail & release_fail_before)) begin
      report_mismatch("mbist_fail (one cycle behind)", 256'({release_fail_before, release_fail}), 256'(grade_fail));
    end

    done_rises <= done_rises + int'(release_done & ~release_done_before);
    fail_rises <= fail_rises + int'(release_fail & ~release_fail_before);
    grade_done_rises <= grade_done_rises + int'(grade_done & ~grade_done_before);
    grade_fail_rises <= grade_fail_rises + int'(grade_fail & ~grade_fail_before);
    release_done_before <= release_done;
    release_fail_before <= release_fail;
    grade_done_before <= grade_done;
    grade_fail_before <= grade_fail;

    if (cycle >= CYCLE_LIMIT) begin
      finish_run($sformatf("cycle limit of %0d reached", CYCLE_LIMIT));
    end
  end

  // Record monitor, on release 1.2's pins
  int records = 0;
  int beats = 0;
  int positive_saturated = 0;
  int negative_saturated = 0;

  always @(posedge clk) begin
    if (release_pins.rec_tvalid) begin
      beats++;
      records += int'(release_pins.rec_tlast);
      for (int channel = 0; channel < 16; channel++) begin
        positive_saturated += int'(release_pins.rec_tdata[16 * channel +: 16] == 16'h7fff);
        negative_saturated += int'(release_pins.rec_tdata[16 * channel +: 16] == 16'h8000);
      end
    end
  end

  // Back-pressure on the record port
  // The share of cycles with rec_tready high changes every few hundred cycles.
  int ready_percent = 100;

  always @(negedge clk) begin
    rec_tready <= ($urandom_range(99) < ready_percent);
  end

  initial begin
    forever begin
      repeat ($urandom_range(800, 200)) @(negedge clk);
      case ($urandom_range(4))
        0: ready_percent = 100;
        1: ready_percent = 80;
        2: ready_percent = 50;
        3: ready_percent = 20;
        default: ready_percent = 5;
      endcase
    end
  end

  // Column source
  // Depth beat b holds bin b's probability of row r in byte r, and feature beat
  // 64 + 3r + g holds channels 32g to 32g + 31 of row r. Each byte is a hash of
  // the column's own number, so a beat is formed only when it is sent.
  int columns_sent = 0;
  int batch = 0;
  bit source_busy = 1'b0;

  function automatic logic [31:0] mix(input logic [31:0] column, input int first, input int second);
    logic [31:0] value;
    value = (column * 32'h9e37_79b1) ^ (32'(first) * 32'h85eb_ca77) ^ (32'(second) * 32'hc2b2_ae3d);
    value ^= value >> 15;
    value *= 32'h2c1b_3c6d;
    value ^= value >> 12;
    value *= 32'h297a_2d39;
    value ^= value >> 15;
    return value;
  endfunction

  function automatic logic [7:0] depth_byte(input int kind, input logic [31:0] column, input int bin, input int row);
    logic [31:0] value;
    value = mix(column, bin, row);
    case (kind)
      RANDOM: return value[7:0];
      SPARSE: return (value[11:8] == 4'd0) ? value[7:0] : 8'd0;
      EDGES: begin
        case (value % 5)
          0: return 8'd0;
          1: return 8'd1;
          2: return 8'd127;
          3: return 8'd128;
          default: return 8'd255;
        endcase
      end
      default: return 8'd255;
    endcase
  endfunction

  function automatic logic [7:0] feature_byte(input int kind, input logic [31:0] column, input int row,
                                              input int channel);
    logic [31:0] value;
    value = mix(column, 1000 + row, channel);
    case (kind)
      POSITIVE: return 8'h7f;
      NEGATIVE: return 8'h80;
      MIXED: return channel[0] ? 8'h80 : 8'h7f;
      EDGES: begin
        case (value % 5)
          0: return 8'h80;
          1: return 8'hff;
          2: return 8'h00;
          3: return 8'h01;
          default: return 8'h7f;
        endcase
      end
      default: return value[7:0];
    endcase
  endfunction

  function automatic logic [255:0] column_beat(input int kind, input logic [31:0] column, input int beat);
    logic [255:0] data;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      if (beat < 64) begin
        data[8 * byte_index +: 8] = depth_byte(kind, column, beat, byte_index);
      end else begin
        data[8 * byte_index +: 8] = feature_byte(kind, column, (beat - 64) / 3, 32 * ((beat - 64) % 3) + byte_index);
      end
    end
    return data;
  endfunction

  // A record of `length` beats, sent when col_free is high unless `overflow` asks otherwise
  task automatic send_column(input int kind, input int column, input int length, input bit overflow);
    repeat (2) @(negedge clk);
    if (!overflow) begin
      while (!release_pins.col_free) begin
        @(negedge clk);
      end
    end
    for (int beat = 0; beat < length; beat++) begin
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(3, 1)) @(negedge clk);
      end
      col_tvalid <= 1'b1;
      col_tdata <= column_beat(kind, 32'(columns_sent), beat);
      col_tlast <= (beat == length - 1);
      col_tuser <= 7'(column);
      @(negedge clk);
      col_tvalid <= 1'b0;
      col_tlast <= 1'b0;
    end
    columns_sent++;
  endtask

  // Columns in random order, the first three of a batch saturating runs at both signs
  task automatic send_columns(input int count);
    int kind;
    int column;
    int length;
    bit overflow;
    for (int index = 0; index < count; index++) begin
      kind = $urandom_range(KINDS - 1);
      column = $urandom_range(127);
      length = RECORD_BEATS;
      overflow = 1'b0;
      case (index)
        0: begin
          kind = MIXED;
          column = ENTRY_ALL;
        end
        1: begin
          kind = POSITIVE;
          column = ENTRY_SIXTEEN;
        end
        2: begin
          kind = NEGATIVE;
          column = ENTRY_TEN;
        end
        default: begin
          case ($urandom_range(19))
            0: overflow = 1'b1;
            1: length = $urandom_range(RECORD_BEATS - 1, 1);
            default: ;
          endcase
        end
      endcase
      send_column(kind, column, length, overflow);
    end
  endtask

  // The source takes a batch of columns whenever the sequence asks for one
  initial begin
    forever begin
      @(negedge clk);
      if (batch > 0) begin
        send_columns(batch);
        batch = 0;
        source_busy = 1'b0;
      end
    end
  end

  task automatic start_columns(input int count);
    batch = count;
    source_busy = 1'b1;
  endtask

  // Configuration port, one request at a time
  int cfg_accesses = 0;

  task automatic cfg_access(input bit write, input logic [8:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    waited = 0;
    while (!release_pins.cfg_ready) begin
      @(negedge clk);
    end
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= write ? data : 32'($urandom);
    @(negedge clk);
    cfg_valid <= 1'b0;
    cfg_write <= 1'($urandom);
    cfg_addr <= 9'($urandom);
    cfg_wdata <= 32'($urandom);
    while (!release_pins.cfg_rvalid) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        finish_run($sformatf("no answer to the request at 0x%h", address));
      end
    end
    read_data = release_pins.cfg_rdata;
    error = release_pins.cfg_error;
    @(negedge clk);
    cfg_accesses++;
  endtask

  task automatic cfg_write_word(input logic [8:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    cfg_access(1'b1, address, data, read_data, error);
  endtask

  // Angle table
  // Entries 0 to 2 merge 16, about 10 and all 64 bins into a cell. The others
  // are random, from steps of 1/16 cell to steps that leave the grid at once.
  logic [63:0] entries [ENTRIES];

  function automatic logic [63:0] random_entry(input int entry);
    logic [15:0] x0;
    logic [15:0] y0;
    logic [15:0] dx;
    logic [15:0] dy;
    x0 = 16'($urandom_range(100 * 256));
    y0 = 16'($urandom_range(127 * 256));
    case (entry)
      ENTRY_SIXTEEN: begin
        dx = 16'h0010;
        dy = 16'h0000;
      end
      ENTRY_TEN: begin
        dx = 16'h001a;
        dy = 16'h0005;
      end
      ENTRY_ALL: begin
        dx = 16'h0000;
        dy = 16'h0000;
      end
      default: begin
        case ($urandom_range(3))
          0: begin
            dx = 16'($signed(10'($urandom)));
            dy = 16'($signed(10'($urandom)));
          end
          1: begin
            dx = 16'($signed(6'($urandom)));
            dy = 16'($signed(6'($urandom)));
          end
          2: begin
            x0 = 16'($signed(16'($urandom_range(160 * 256)) - 16'(16 * 256)));
            y0 = 16'($signed(16'($urandom_range(160 * 256)) - 16'(16 * 256)));
            dx = 16'($signed(9'($urandom)));
            dy = 16'($signed(9'($urandom)));
          end
          default: begin
            x0 = 16'(5 * 256);
            dx = 16'hffc0;
            dy = 16'($signed(5'($urandom)));
          end
        endcase
      end
    endcase
    return {dy, dx, y0, x0};
  endfunction

  task automatic write_entry(input int entry);
    cfg_write_word({1'b0, 7'(entry), 1'b0}, entries[entry][31:0]);
    cfg_write_word({1'b0, 7'(entry), 1'b1}, entries[entry][63:32]);
  endtask

  task automatic load_table();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entries[entry] = random_entry(entry);
      write_entry(entry);
    end
  endtask

  // Random requests while columns run: entries rewritten and read back, and registers read
  task automatic cfg_traffic();
    logic [31:0] read_data;
    logic        error;
    int          entry;
    while (source_busy) begin
      repeat ($urandom_range(400, 20)) @(negedge clk);
      entry = $urandom_range(3, 127);
      case ($urandom_range(3))
        0: begin
          entries[entry] = random_entry(entry);
          write_entry(entry);
        end
        1: cfg_access(1'b0, {1'b0, 7'(entry), 1'($urandom)}, '0, read_data, error);
        default: cfg_access(1'b0, {1'b1, 8'($urandom_range(8))}, '0, read_data, error);
      endcase
    end
  endtask

  task automatic drain();
    logic [31:0] status;
    logic        error;
    int          polls;
    polls = 0;
    do begin
      repeat (50) @(negedge clk);
      cfg_access(1'b0, WORD_STATUS, '0, status, error);
      polls++;
      if (polls > 2000) begin
        finish_run("the partition does not drain");
      end
    end while (!status[0]);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    $display("core reset at cycle %0d for %0d cycles", cycle, cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
    while (!release_pins.cfg_ready) begin
      @(negedge clk);
    end
  endtask

  // Memory BIST
  // A start needs the partition disabled and drained. No request goes to the
  // configuration port until both copies report done, as the top holds them.
  int bist_runs = 0;

  task automatic run_bist();
    int waited;
    cfg_write_word(WORD_CTRL, 32'd0);
    drain();
    @(negedge clk);
    mbist_start <= 1'b1;
    @(negedge clk);
    mbist_start <= 1'b0;
    start_columns(1);
    waited = 0;
    while (!(release_done && grade_done)) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        finish_run("BIST does not finish");
      end
    end
    if (release_fail !== stuck_cells) begin
      report_mismatch("mbist_fail against the stuck cells", 256'(stuck_cells), 256'(release_fail));
    end
    wait (!source_busy);
    repeat (2) @(negedge clk);
    bist_runs++;
  endtask

  // Sequence
  int resets = 0;

  initial begin
    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    while (!release_pins.cfg_ready) begin
      @(negedge clk);
    end

    // Table, then columns with requests beside them
    load_table();
    cfg_write_word(WORD_CTRL, 32'd1);
    start_columns(first_columns);
    cfg_traffic();
    drain();

    // BIST, then the table again, as software does
    run_bist();
    load_table();
    cfg_write_word(WORD_CTRL, 32'd1);
    start_columns(second_columns);
    cfg_traffic();
    drain();

    // A core reset in mid-traffic
    start_columns(reset_columns);
    repeat ($urandom_range(30000, 2000)) @(negedge clk);
    core_reset($urandom_range(24, 16));
    resets++;
    cfg_write_word(WORD_CTRL, 32'd1);
    wait (!source_busy);
    drain();

    // BIST cut by a core reset, then the table, a few columns and a whole BIST.
    // The macro models count a session's operations when they have a stuck
    // cell, so runs with stuck cells leave the cut out.
    if (!stuck_cells) begin
      cfg_write_word(WORD_CTRL, 32'd0);
      drain();
      @(negedge clk);
      mbist_start <= 1'b1;
      @(negedge clk);
      mbist_start <= 1'b0;
      repeat ($urandom_range(1800, 2)) @(negedge clk);
      core_reset($urandom_range(24, 16));
      resets++;
    end
    load_table();
    cfg_write_word(WORD_CTRL, 32'd1);
    start_columns(4);
    cfg_traffic();
    drain();
    run_bist();

    finish_run("");
  end

  task automatic finish_run(input string failure);
    $display("seed %0d: %0d cycles, %0d columns, %0d records in %0d beats, %0d channels saturated high and %0d low",
             seed, cycle, columns_sent, records, beats, positive_saturated, negative_saturated);
    $display("seed %0d: %0d configuration requests, %0d BIST runs, mbist_done rose %0d and %0d times and mbist_fail %0d and %0d times (release 1.2, speed grade)",
             seed, cfg_accesses, bist_runs, done_rises, grade_done_rises, fail_rises, grade_fail_rises);
    $display("seed %0d: %0d core resets, after which rec_tdata differed without rec_tvalid in %0d cycles", seed, resets,
             idle_data_differences);
    if (failure == "" && (positive_saturated == 0 || negative_saturated == 0)) begin
      failure = "no run saturated at both signs";
    end
    if (failure == "" && (done_rises != bist_runs || grade_done_rises != bist_runs)) begin
      failure = "mbist_done did not rise once a BIST run in both copies";
    end
    if (failure == "" && stuck_cells && (fail_rises != bist_runs || grade_fail_rises != bist_runs)) begin
      failure = "mbist_fail did not rise once a BIST run in both copies";
    end
    if (mismatches > 0) begin
      $display("%0d mismatches", mismatches);
      failure = (failure == "") ? "pins differ" : failure;
    end
    if (failure == "") begin
      $display("LOCKSTEP BENCH PASS");
    end else begin
      $display("LOCKSTEP BENCH FAIL: %s", failure);
    end
    $finish;
  endtask

endmodule
