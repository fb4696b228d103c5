// Partition configuration port, registers and event counters. A request is
// captured at the pins and decoded in the next cycle. Register words are
// answered from the decode, and angle-table words wait for the table, which
// yields its macro to the resampler. Every request gets exactly one cycle of
// cfg_rvalid.
module bev_part_regs
  import bev_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // configuration port (partition pins; inputs flopped here, outputs from flops)
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  // angle table access
  output logic        tb_req,
  output logic        tb_write,
  output logic [7:0]  tb_addr,
  output logic [31:0] tb_wdata,
  input  logic        tb_ack,
  input  logic [31:0] tb_rdata,

  // effective enable (CTRL.ENABLE and not running BIST)
  output logic        enable,

  input  logic        receiving,
  input  logic [1:0]  bank_full,
  input  logic        mac_busy,
  input  logic        ray_empty,
  input  logic        resampler_busy,

  input  logic        ev_column,
  input  logic        ev_length_error,
  input  logic        ev_discard,
  input  logic        ev_overflow,
  input  logic        ev_record,

  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_fail
);

  localparam logic [7:0] WORD_CTRL = 8'h00;
  localparam logic [7:0] WORD_STATUS = 8'h01;
  localparam logic [7:0] WORD_COLUMNS = 8'h02;
  localparam logic [7:0] WORD_RECORDS = 8'h03;
  localparam logic [7:0] WORD_LENGTH_ERRORS = 8'h04;
  localparam logic [7:0] WORD_DISCARDS = 8'h05;
  localparam logic [7:0] WORD_OVERFLOWS = 8'h06;
  localparam logic [7:0] WORD_ID = 8'h07;

  logic        request_valid;
  logic        request_write;
  logic [8:0]  request_addr;
  logic [31:0] request_wdata;

  logic        ctrl_enable;
  logic [31:0] column_count;
  logic [31:0] record_count;
  logic [31:0] length_error_count;
  logic [31:0] discard_count;
  logic [31:0] overflow_count;

  logic        drained;
  logic [31:0] status;
  logic        register_known;
  logic        register_writable;
  logic [31:0] register_rdata;

  logic        table_busy;
  logic        accepted;
  logic        table_word;
  logic        table_request;
  logic        register_error;
  logic        register_answer;
  logic        ctrl_update;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= 1'b1;
    end
  end

  // Status word
  assign drained = ~receiving & ~|bank_full & ~mac_busy & ray_empty & ~resampler_busy;

  assign status = {21'b0,
                   mbist_fail,
                   mbist_done,
                   mbist_running,
                   1'b0,
                   resampler_busy,
                   mac_busy,
                   receiving,
                   bank_full,
                   enable,
                   drained};

  // Register decode
  always_comb begin
    register_known = 1'b1;
    register_writable = 1'b0;
    register_rdata = '0;
    case (request_addr[7:0])
      WORD_CTRL: begin
        register_writable = 1'b1;
        register_rdata = {31'b0, ctrl_enable};
      end
      WORD_STATUS: begin
        register_rdata = status;
      end
      WORD_COLUMNS: begin
        register_rdata = column_count;
      end
      WORD_RECORDS: begin
        register_rdata = record_count;
      end
      WORD_LENGTH_ERRORS: begin
        register_rdata = length_error_count;
      end
      WORD_DISCARDS: begin
        register_rdata = discard_count;
      end
      WORD_OVERFLOWS: begin
        register_rdata = overflow_count;
      end
      WORD_ID: begin
        register_rdata = PARTITION_ID;
      end
      default: begin
        register_known = 1'b0;
      end
    endcase
  end

  // Request dispatch
  // A request that arrives while a table access is outstanding breaks the
  // port protocol, so we drop it rather than answer twice.
  assign accepted = request_valid & ~table_busy;
  assign table_word = ~request_addr[8];
  assign table_request = accepted & table_word & ~mbist_running;

  assign register_error = ~register_known
                        | (request_write & ~register_writable)
                        | (request_write & mbist_running);
  assign register_answer = accepted & (table_word ? mbist_running : 1'b1);
  assign ctrl_update = accepted & ~table_word & request_write & ~register_error;

  // Angle table handoff
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_req <= 1'b0;
      table_busy <= 1'b0;
    end else begin
      tb_req <= table_request;
      if (table_request) begin
        table_busy <= 1'b1;
      end else if (tb_ack) begin
        table_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      tb_write <= request_write;
      tb_addr <= request_addr[7:0];
      tb_wdata <= request_wdata;
    end
  end

  // Answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= register_answer | (table_busy & tb_ack);
      cfg_error <= register_answer & (table_word | register_error);
      if (table_busy & tb_ack & ~tb_write) begin
        cfg_rdata <= tb_rdata;
      end else if (register_answer & ~table_word & ~request_write & ~register_error) begin
        cfg_rdata <= register_rdata;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

  // Control and effective enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      enable <= 1'b0;
    end else begin
      if (ctrl_update) begin
        ctrl_enable <= request_wdata[0];
      end
      enable <= ctrl_enable & ~mbist_running;
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_count <= '0;
      record_count <= '0;
      length_error_count <= '0;
      discard_count <= '0;
      overflow_count <= '0;
    end else begin
      if (ev_column) begin
        column_count <= column_count + 1'b1;
      end
      if (ev_record) begin
        record_count <= record_count + 1'b1;
      end
      if (ev_length_error) begin
        length_error_count <= length_error_count + 1'b1;
      end
      if (ev_discard) begin
        discard_count <= discard_count + 1'b1;
      end
      if (ev_overflow) begin
        overflow_count <= overflow_count + 1'b1;
      end
    end
  end

endmodule
