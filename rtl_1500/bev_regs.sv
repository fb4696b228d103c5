// Engine registers and the partitions' configuration ports. An access from the
// bridge reads or writes an engine register at once, asks the BIST controller
// for a start, or goes to one partition as a single configuration request.
// The BIST start check reads STATUS of all six partitions over the same ports.
// Forwarding waits while a check is pending, and CTRL writes and angle-table
// accesses are refused from the check until BIST is done, so no APB write can
// slip between the check and the start it leads to.
module bev_regs
  import bev_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // access from the bridge, held until the response
  input  logic             access_valid,
  input  logic [13:0]      access_addr,
  input  logic             access_write,
  input  logic [31:0]      access_wdata,
  output logic             response_valid,
  output logic [31:0]      response_rdata,
  output logic             response_error,

  // events and status
  input  logic [5:0]       col_free,
  input  logic             bad_dest_event,
  input  logic             length_error_event,
  output logic             irq,

  // BIST controller
  output logic             mbist_start_request,
  input  logic             mbist_start_answer,
  input  logic             mbist_start_refused,
  input  logic             mbist_check_request,
  output logic             mbist_check_done,
  output logic [5:0]       mbist_check_enabled,
  output logic [5:0]       mbist_check_drained,
  output logic [5:0]       mbist_check_error,
  input  logic             mbist_running,
  input  logic             mbist_done,
  input  logic             mbist_fail,
  input  logic             mbist_refused,
  input  logic [5:0]       mbist_fail_vector,

  // configuration ports, one request at a time on each
  output logic [5:0]       cfg_valid,
  input  logic [5:0]       cfg_ready,
  output logic             cfg_write,
  output logic [8:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [5:0]       cfg_rvalid,
  input  logic [5:0][31:0] cfg_rdata,
  input  logic [5:0]       cfg_error
);

  localparam logic [2:0] ENGINE_REGION = 3'd6;
  localparam logic [8:0] WORD_CTRL = 9'h100;
  localparam logic [8:0] WORD_STATUS = 9'h101;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd2;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd3;
  localparam logic [2:0] REG_BAD_DEST_COUNT = 3'd4;
  localparam logic [2:0] REG_LENGTH_ERROR_COUNT = 3'd5;
  localparam logic [2:0] REG_MBIST_CTRL = 3'd6;
  localparam logic [2:0] REG_MBIST_STATUS = 3'd7;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_START,
    ACCESS_ISSUE,
    ACCESS_FORWARD
  } access_state_t;

  typedef enum logic [1:0] {
    CHECK_IDLE,
    CHECK_BUSY,
    CHECK_DONE
  } check_state_t;

  access_state_t access_state;
  check_state_t  check_state;

  logic [2:0]  region;
  logic [8:0]  word;
  logic [2:0]  engine_reg;
  logic        misaligned;
  logic        to_partition;
  logic        to_engine;
  logic        engine_writable;
  logic        engine_write;
  logic [31:0] engine_rdata;
  logic        protected_word;

  logic [2:0]  target;
  logic [5:0]  target_select;
  logic [31:0] target_rdata;
  logic        selected_valid;
  logic [31:0] selected_rdata;
  logic        selected_error;
  logic [5:0]  cfg_ready_seen;
  logic        bus_held;
  logic        forward_issue;
  logic        forward_refuse;
  logic        check_issue;
  logic [5:0]  check_answered;

  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  count_event;
  logic [31:0] bad_dest_count;
  logic [31:0] length_error_count;

  // Address decode
  assign region = access_addr[13:11];
  assign word = access_addr[10:2];
  assign engine_reg = access_addr[4:2];
  assign misaligned = |access_addr[1:0];
  assign to_partition = region < 3'(CAMERAS);
  assign to_engine = (region == ENGINE_REGION) && (access_addr[10:5] == '0);
  assign engine_writable = (engine_reg == REG_IRQ_STATUS) || (engine_reg == REG_IRQ_ENABLE) || (engine_reg == REG_MBIST_CTRL);
  assign engine_write = (access_state == ACCESS_IDLE) && access_valid && !misaligned && to_engine && access_write;

  always_comb begin
    case (engine_reg)
      REG_ID: engine_rdata = ENGINE_ID;
      REG_STATUS: engine_rdata = {26'd0, col_free};
      REG_IRQ_STATUS: engine_rdata = {30'd0, irq_status};
      REG_IRQ_ENABLE: engine_rdata = {30'd0, irq_enable};
      REG_BAD_DEST_COUNT: engine_rdata = bad_dest_count;
      REG_LENGTH_ERROR_COUNT: engine_rdata = length_error_count;
      REG_MBIST_STATUS: engine_rdata = {18'd0, mbist_fail_vector, 4'd0, mbist_refused, mbist_fail, mbist_done, mbist_running};
      default: engine_rdata = '0;
    endcase
  end

  // While a start is checked or BIST runs, the angle tables and CTRL writes are closed
  assign protected_word = (word < WORD_CTRL) || ((word == WORD_CTRL) && access_write);

  // Answers of the partitions
  // Each answer is registered under its partition's column, since the wire
  // from an upper-row partition to these registers takes most of a cycle.
  // The addressed partition's answer is registered once more beside the
  // response, so the wire from the outer columns ends in a plain AND-OR.
  // Requests wait for the registered answer, so the two extra cycles only
  // lengthen an access.
  wire [5:0]       answer_valid;
  wire [5:0][31:0] answer_rdata;
  wire [5:0]       answer_error;

  for (genvar n = 0; n < CAMERAS; n++) begin : gen_answer
    logic        valid;
    logic [31:0] rdata;
    logic        error;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= cfg_rvalid[n];
      end
    end

    always_ff @(posedge clk) begin
      rdata <= cfg_rdata[n];
      error <= cfg_error[n];
    end

    assign answer_valid[n] = valid;
    assign answer_rdata[n] = rdata;
    assign answer_error[n] = error;
  end

  // Answer of the addressed partition
  assign target_select = 6'b1 << target;

  always_comb begin
    target_rdata = '0;
    for (int n = 0; n < CAMERAS; n++) begin
      target_rdata = target_rdata | (answer_rdata[n] & {32{target_select[n]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= (access_state == ACCESS_FORWARD) && |(answer_valid & target_select);
    end
  end

  always_ff @(posedge clk) begin
    selected_rdata <= target_rdata;
    selected_error <= |(answer_error & target_select);
  end

  // Bus arbitration: a pending start check goes first
  assign bus_held = mbist_check_request;
  assign forward_issue = (access_state == ACCESS_ISSUE) && !bus_held && !(mbist_running && protected_word) && |(cfg_ready_seen & target_select);
  assign forward_refuse = (access_state == ACCESS_ISSUE) && (mbist_running || mbist_check_request) && protected_word;
  assign check_issue = (check_state == CHECK_IDLE) && mbist_check_request && (access_state != ACCESS_FORWARD) && (&cfg_ready_seen);

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      target <= '0;
      response_valid <= 1'b0;
      response_rdata <= '0;
      response_error <= 1'b0;
      mbist_start_request <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      mbist_start_request <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_valid) begin
            if (misaligned || !(to_partition || to_engine) || (to_engine && access_write && !engine_writable)) begin
              response_valid <= 1'b1;
              response_rdata <= '0;
              response_error <= 1'b1;
            end else if (to_engine && access_write && (engine_reg == REG_MBIST_CTRL) && access_wdata[0]) begin
              mbist_start_request <= 1'b1;
              access_state <= ACCESS_START;
            end else if (to_engine) begin
              response_valid <= 1'b1;
              response_rdata <= access_write ? '0 : engine_rdata;
              response_error <= 1'b0;
            end else begin
              target <= region;
              access_state <= ACCESS_ISSUE;
            end
          end
        end
        ACCESS_START: begin
          if (mbist_start_answer) begin
            response_valid <= 1'b1;
            response_rdata <= '0;
            response_error <= mbist_start_refused;
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_ISSUE: begin
          if (forward_refuse) begin
            response_valid <= 1'b1;
            response_rdata <= '0;
            response_error <= 1'b1;
            access_state <= ACCESS_IDLE;
          end else if (forward_issue) begin
            access_state <= ACCESS_FORWARD;
          end
        end
        default: begin
          if (selected_valid) begin
            response_valid <= 1'b1;
            response_rdata <= selected_rdata;
            response_error <= selected_error;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Start check reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_state <= CHECK_IDLE;
      check_answered <= '0;
      mbist_check_done <= 1'b0;
    end else begin
      mbist_check_done <= 1'b0;
      case (check_state)
        CHECK_IDLE: begin
          if (check_issue) begin
            check_answered <= '0;
            check_state <= CHECK_BUSY;
          end
        end
        CHECK_BUSY: begin
          check_answered <= check_answered | answer_valid;
          if (&(check_answered | answer_valid)) begin
            mbist_check_done <= 1'b1;
            check_state <= CHECK_DONE;
          end
        end
        default: begin
          if (!mbist_check_request) begin
            check_state <= CHECK_IDLE;
          end
        end
      endcase
    end
  end

  for (genvar n = 0; n < CAMERAS; n++) begin : gen_check
    always_ff @(posedge clk) begin
      if (check_state == CHECK_BUSY && answer_valid[n]) begin
        mbist_check_enabled[n] <= answer_rdata[n][1];
        mbist_check_drained[n] <= answer_rdata[n][0];
        mbist_check_error[n] <= answer_error[n];
      end
    end
  end

  // Configuration request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_ready_seen <= '0;
    end else begin
      cfg_ready_seen <= cfg_ready;
      if (forward_issue) begin
        cfg_valid <= target_select;
      end else if (check_issue) begin
        cfg_valid <= '1;
      end else begin
        cfg_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_issue) begin
      cfg_write <= access_write;
      cfg_addr <= word;
      cfg_wdata <= access_wdata;
    end else if (check_issue) begin
      cfg_write <= 1'b0;
      cfg_addr <= WORD_STATUS;
    end
  end

  // Error counters
  // Each counter is split at bit 16. The upper half steps on a flag, set one
  // event ahead, that the lower half is all ones, so no carry crosses 32 bits
  // in one cycle and the count still reads exact in every cycle.
  assign count_event = {length_error_event, bad_dest_event};

  for (genvar i = 0; i < 2; i++) begin : gen_counter
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low <= '0;
        high <= '0;
        low_full <= 1'b0;
      end else if (count_event[i]) begin
        low <= low + 16'd1;
        low_full <= low == 16'hFFFE;
        if (low_full) begin
          high <= high + 16'd1;
        end
      end
    end

    if (i == 0) begin : gen_bad_dest
      assign bad_dest_count = {high, low};
    end else begin : gen_length_error
      assign length_error_count = {high, low};
    end
  end

  // Interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (engine_write && engine_reg == REG_IRQ_STATUS) begin
        irq_status <= (irq_status & ~access_wdata[1:0]) | count_event;
      end else begin
        irq_status <= irq_status | count_event;
      end
      if (engine_write && engine_reg == REG_IRQ_ENABLE) begin
        irq_enable <= access_wdata[1:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
